004: buffers on the top's west and east ports
=============================================

Sign-off of the first routed top found no buffer at any of its 3,475 signal
ports, since the top had left its ports to the tiles' own buffers, and hold
into the tiles' pass-through pins short by up to 10.5 ps at the fast corner::

    fail port_buffers: 3475 ports meet logic with no buffer or pad between
    fail hold/func/FF: -0.010537 ns ... pt_east_in[163] to u_stop4/pt_in[163]; 515 of 10703 endpoints miss

A first try gave every port a buffer at its pin after global placement. The
agent and scan ports on the north and south edges sit over their tiles, and
no row reaches there (the tap step cuts the rows beside the tiles even with a
row halo of 0 in y), so the legalizer moved their buffers along the edge by
up to 46 um. The global route then overflowed by 127,147 tracks in the
strips between the die edge and the tiles, and the run was stopped there.

The kept version buffers only the ports on the west and east edges, beside
their pins in the end channels, the buffers of one row side by side. Those
of the pass-through nets keep the repairs off both of their nets, as before.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before
     - After
   * - Ports without a buffer
     - 3,475
     - 2,409
   * - Setup WNS, all corners (ps)
     - +37.1
     - +26.0
   * - Hold WNS in function, SS / TT / FF (ps)
     - -6.3 / -8.5 / -10.5
     - -3.4 / -3.1 / -7.3
   * - Hold endpoints that miss in function, FF
     - 515
     - 285
   * - Hold WNS in shift (ps)
     - -431
     - -446
   * - Overflow, router violations
     - 0, 0
     - 0, 0

Open: the 2,409 agent and scan ports over the tiles have no buffer of the
top's own, and hold into the tiles' agent pins misses by up to 7.3 ps in
function mode, which only the tile's views or the top's clock balance can
mend. The shift and capture hold misses are in the test-mode constraints'
phase clocks and were not analysed further here.
