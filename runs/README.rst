Runs
====

Each layout run that decided something has a record here. Figures are
sign-off's where it ran, else the router's own at the stage named. WNS and
TNS are setup at the slow corner, hold WNS is the worst of all corners in
function mode, and
area is the standard cells' (tiles left out at the top).

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
     - Commit
   * - `001 <001-tile-pins.rst>`_
     - 2026-12-23
     - tile
     - detailed route
     - -5.4
     - -33.7
     - -25.5
     - 0
     - 0
     - 3,658
     - 5293ee9
   * - `002 <002-tile-ring-hold.rst>`_
     - 2026-12-23
     - tile
     - GDS, views
     - +4.0
     - 0
     - -26.5
     - 0
     - 0
     - 3,658
     - d9564b5
   * - `003 <003-top-banks.rst>`_
     - 2026-12-23
     - top
     - GDS
     - +37.1
     - 0
     - -10.5
     - 0
     - 0
     - 1,970
     - 52cc525
   * - `004 <004-top-port-buffers.rst>`_
     - 2026-12-23
     - top
     - GDS
     - +26.0
     - 0
     - -7.3
     - 0
     - 0
     - 2,122
     - 3baec6a
   * - `005 <005-tile-closed.rst>`_
     - 2026-12-23
     - tile
     - GDS, views
     - +7.9
     - 0
     - +6.8
     - 0
     - 0
     - 3,753
     - 5094dc7
   * - `006 <006-top-new-views.rst>`_
     - 2026-12-23
     - top
     - GDS
     - -11.6
     - -18.1
     - -13.6
     - 0
     - 0
     - 2,180
     - 5094dc7
   * - `007 <007-tile-signoff.rst>`_
     - 2026-12-23
     - tile
     - whole sign-off
     - +7.9
     - 0
     - +6.8
     - 0
     - 0
     - 3,718
     - 5094dc7
   * - `008 <008-agent-hold.rst>`_
     - 2026-12-23
     - both
     - GDS, views
     - +1.2
     - 0
     - +3.7
     - 0
     - 0
     - 2,147
     - d1a7982
   * - `009 <009-top-signoff.rst>`_
     - 2026-12-23
     - top
     - whole sign-off
     - -11.6
     - -18.1
     - -463
     - 0
     - 43,094
     - 2,180
     - 5094dc7
   * - `007 <007-tile-signoff.rst>`_ (rerun)
     - 2026-12-23
     - tile
     - whole sign-off, recorded
     - +3.4
     - 0
     - +4.1
     - 0
     - 0
     - 3,692
     - d1a7982
   * - `010 <010-test-hold-and-strips.rst>`_
     - 2026-12-23
     - both
     - GDS, views
     - +0.7
     - 0
     - +0.5
     - 0
     - router 30
     - 2,348
     - 372cdce
   * - `011 <011-whole-signoff.rst>`_
     - 2026-12-23
     - both
     - whole sign-off; tile recorded
     - +10.8
     - 0
     - +10.4
     - 0
     - 3,204
     - 2,348
     - 2c922df
   * - `012 <012-pin-tracks-and-eco.rst>`_
     - 2026-12-23
     - both
     - whole sign-off of both, recorded; top after its hold ECO
     - +3.5
     - 0
     - +12.0
     - 0
     - 0
     - 2,260
     - d7b9725
   * - `013 <013-agent-hold-reference.rst>`_
     - 2026-12-23
     - both
     - whole sign-off of both, recorded; top after its hold ECO
     - +12.0
     - 0
     - +10.7
     - 0
     - 0
     - 2,254
     - 5ac40b8
   * - `014 <014-shift-ir.rst>`_
     - 2026-12-23
     - both
     - shift power and IR of both levels
     - 
     - 
     - 
     - 
     - 
     - 
     - 3472e08
   * - `015 <015-mutants.rst>`_
     - 2026-12-23
     - both
     - bench and mutants of both levels
     - 
     - 
     - 
     - 
     - 
     - 
     - 3a8f7e0
   * - `016 <016-release.rst>`_
     - 2026-12-23
     - both
     - clean ``make signoff``, release 1.0; hand-off views
     - +12.0
     - 0
     - +10.7
     - 0
     - 0
     - 2,254
     - 97dca9d
   * - `017 <017-rebuild.rst>`_
     - 2026-12-23
     - both
     - clean ``make signoff`` on a new machine; hand-off read-back
     - +12.0
     - 0
     - +10.7
     - 0
     - 0
     - 2,254
     - 93ecd6d
   * - `018 <018-top-mutants.rst>`_
     - 2026-12-24
     - top
     - directed checks for the top's surviving mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 9d6a450
   * - `019 <019-tile-lane.rst>`_
     - 2026-12-23
     - tile
     - bench and mutants of the tile; message lane rule
     - 
     - 
     - 
     - 
     - 
     - 
     - cb83bae
   * - `020 <020-reset-length.rst>`_
     - 2026-12-24
     - top
     - bench reset runs at the derived minimum lengths
     - 
     - 
     - 
     - 
     - 
     - 
     - 3ac7369
   * - `021 <021-top-mutants-bench-build.rst>`_
     - 2026-12-24
     - top
     - bench and mutants of the top after the bench's build fix
     - 
     - 
     - 
     - 
     - 
     - 
     - 6ecbbbb
   * - `022 <022-release.rst>`_
     - 2026-12-24
     - both
     - clean ``make signoff``, release 1.1; hand-off views
     - +12.0
     - 0
     - +10.7
     - 0
     - 0
     - 2,254
     - 95a95d6
   * - `023 <023-controller-fix.rst>`_
     - 2026-12-24
     - top
     - controller ECO on release 1.1's routed top, whole sign-off
     - +12.0
     - 0
     - +10.7
     - 0
     - 0
     - 2,256
     - ead4e87
   * - `024 <024-release-1.2-first.rst>`_
     - 2026-12-24
     - both
     - clean ``make signoff``, release 1.2; stopped by the release script
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 1d8acc7
   * - `025 <025-release-1.2.rst>`_
     - 2026-12-24
     - both
     - clean ``make signoff``, release 1.2; phase arrival, hand-off views
     - +12.0
     - 0
     - +10.7
     - 0
     - 0
     - 2,256
     - 5a15dad
   * - `026 <026-spares.rst>`_
     - 2026-12-24
     - tile
     - detailed route, views; spare cells
     - +7.2
     - 0
     - +2.6
     - 3
     - 0
     - 3,763
     - 61fc27b
   * - `026 <026-spares.rst>`_
     - 2026-12-24
     - top
     - hold ECO; spare cells
     - +19.1
     - 0
     - +12.0
     - 1
     - 0
     - 2,339
     - 61fc27b
   * - `027 <027-release-2.0.rst>`_
     - 2026-12-25
     - tile
     - ``make signoff``, release 2.0; SIGNOFF PASS
     - +7.3
     - 0
     - +2.2
     - 1
     - 0
     - 3,774
     - 618e865
   * - `027 <027-release-2.0.rst>`_
     - 2026-12-25
     - top
     - ``make signoff``, release 2.0; sign-off run again at 648f6d9
     - +31.1
     - 0
     - +9.9
     - 1
     - 0
     - 2,302
     - 648f6d9
   * - `028 <028-release-2.1.rst>`_
     - 2026-12-25
     - tile
     - ``make signoff``, release 2.1; SIGNOFF PASS
     - +7.3
     - 0
     - +2.2
     - 1
     - 0
     - 3,774
     - bf5745d
   * - `028 <028-release-2.1.rst>`_
     - 2026-12-25
     - top
     - ``make signoff``, release 2.1; SIGNOFF OPEN on the ``tool:`` rows
     - +31.1
     - 0
     - +9.9
     - 1
     - 0
     - 2,302
     - bf5745d
   * - `029 <029-occupancy-reset.rst>`_
     - 2026-12-26
     - both
     - bench ring reset run reads every estimate after a reset in traffic; clean ``make signoff`` with record 028's figures
     - 
     - 
     - 
     - 
     - 
     - 
     - e1dd86e
