# commit	95a95d6d60438ef1daf32af24b086aa4fa516583
# tree	clean
# written	2026-12-24 05:05 UTC
# run	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
# run	sign-off run build/signoff/bf_ring-shift (PARTIAL, started 2026-12-24 04:47 UTC)
# run	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
# run	sign-off run build/signoff/bf_tile-shift (PARTIAL, started 2026-12-24 03:25 UTC)
# note	bf_tile SPEF: the corners SS, TT, FF are one extraction, because the kit has a single set of extraction rules
# note	bf_tile SDC sources /opt/signoff/sdc.tcl, the sign-off's SDC helpers (at_mean_arrival, mean_clock_arrival), which the reader must supply
# note	bf_tile SDC: read the files of sdc/MODE in their number order with sdc/ as the working folder
# note	bf_ring.v instantiates bf_tile 8 times; bf_tile.v is its netlist
# note	bf_ring SPEF: the corners SS, TT, FF are one extraction, because the kit has a single set of extraction rules
# note	bf_ring SDC sources /opt/signoff/sdc.tcl, the sign-off's SDC helpers (at_mean_arrival, mean_clock_arrival), which the reader must supply
# note	bf_ring SDC: read the files of sdc/MODE in their number order with sdc/ as the working folder
# note	compare.log ends: FLAT TIMING PASS
# note	ir_sum.log ends: IR SUM PASS
path	sha256	bytes	made_by
bf_ring/bf_ring.gds	2d7b90c7a13f00201528e49e565f11f5953d7387d8ef182a81a9dbfa7cd248d2	71085248	layout build/bf_ring/results/asap7/bf_ring/eco/6_final.gds
bf_ring/bf_ring.lef	8f8b40f00e9525f686cbeac4d617c43cfd08570bf8032c61c29b84ae42cf1a01	579318	write_abstract_lef on build/bf_ring/results/asap7/bf_ring/eco/6_final.odb (scripts/handoff_views.tcl)
bf_ring/bf_ring.pg.v	8938c38cf700461fd2057e1236b77911228ea68a58ec298cbbac121dfa385b63	3066667	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/bf_ring.v	9742f581ed10c531e524ff21d062bcee9f9efc10a0636a53eea9bc4ec434d296	2537905	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/bf_ring_fast.latency	8998a517d7cd91d4f97400bf004ea6ca8694fbe6bcda4b4fd161a10fc282f28b	45	mean clock arrival beside bf_ring/bf_ring_fast.lib
bf_ring/bf_ring_fast.lib	00ea119af70561ef67f855f907d1e03bdc468bfd63ae6b0e6a64694d2ffc3954	8918996	write_timing_model, mode func, on sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC) layout/final.def and parasitics/FF.spef (scripts/handoff_views.tcl)
bf_ring/bf_ring_slow.latency	91ccac180f6eb76232bc86ad4a68b0779ae340e1d7a4707801c8a08b1b50566c	46	mean clock arrival beside bf_ring/bf_ring_slow.lib
bf_ring/bf_ring_slow.lib	62976b661934e3372c3d1e60916531e3d6de50546a759009a5294df2cef6e160	9152101	write_timing_model, mode func, on sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC) layout/final.def and parasitics/SS.spef (scripts/handoff_views.tcl)
bf_ring/bf_ring_typical.latency	348ce827e98e9e04a748adcbb002eff069ad25d7491b4d78e23998a084e9487b	46	mean clock arrival beside bf_ring/bf_ring_typical.lib
bf_ring/bf_ring_typical.lib	77b013fb50bca65a9c619785b05a550a1ae86449dee72151d85e2c930cd83fa5	8996487	write_timing_model, mode func, on sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC) layout/final.def and parasitics/TT.spef (scripts/handoff_views.tcl)
bf_ring/chain_description.log	15aa5fd2e3856aeb80433d2a751235bca8b6da5825f21d50f20996d058734dc1	15000	scripts/chain_description.tcl on build/bf_ring/results/asap7/bf_ring/eco/6_final.odb
bf_ring/chains.txt	447aae0327dc60988addcfc8dcecaea9f57c13cc7d848b6d1aefb3e6f7001d6d	2430832	scripts/chain_description.tcl on build/bf_ring/results/asap7/bf_ring/eco/6_final.odb
bf_ring/ir/func_VDD.log	c9f83cbc5eeac78d05b06dac3a813f745e5b9e557be1595d0a571c290fe768aa	627	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/ir/func_VSS.log	0d20db579081485d257b95afe320711335b482d788b73942f0df821d6bf4f627	627	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/ir/shift_VDD.log	dfaf54110cc2d25b9ff5eecffe3baf8354849f2d5d35ba1b62af05dc31ff9cac	627	sign-off run build/signoff/bf_ring-shift (PARTIAL, started 2026-12-24 04:47 UTC)
bf_ring/ir/shift_VSS.log	c2cfe1f86bc2e0f299a7109e209f9fc5283c9a4f1ed93a3af5a1d7d8fc4ad4f7	627	sign-off run build/signoff/bf_ring-shift (PARTIAL, started 2026-12-24 04:47 UTC)
bf_ring/ir/summary.tsv	80601ef86a35b8ffc4aee6a2b76e6a18567cebf0c66b00690bb6d0091ccd9158	343	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC), sign-off run build/signoff/bf_ring-shift (PARTIAL, started 2026-12-24 04:47 UTC)
bf_ring/pin_order.tsv	4715b21782b0fe601cde14dbb7ca2366ff1e709debc03168c6186a051e9719ff	354889	bf_ring/pins.txt, clocks from sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC) timing/MODE/SS/effective.sdc, budgets (min/max) from signoff/bf_ring.toml [[timing.port]]
bf_ring/pins.txt	4b2d3991ea2bfc3c0663a98beefd9dba856842053396a0b8c6e81a24fd28df24	237175	scripts/chain_description.tcl on build/bf_ring/results/asap7/bf_ring/eco/6_final.odb
bf_ring/sdc/capture/01_bf_ring_capture.sdc	077686d1099c511cb598c2af5696ee1842113ce6914a132ac70fccbc84bd04a2	278	constraints/bf_ring_capture.sdc (mode capture)
bf_ring/sdc/constraints/bf_ring_test.tcl	6a9264b2c272e78b2d5f63a50fc400cd3cb0e2b8be9ddf02fb535f78fc5451fa	4332	constraints/bf_ring_test.tcl, sourced by the mode files
bf_ring/sdc/func/01_bf_ring_func.sdc	566012c81b8af39bd59c7eff7512262d5e73ba3c31a99f50a38c29a9a9913022	246	constraints/bf_ring_func.sdc (mode func)
bf_ring/sdc/func/02_bf_ring.sdc	ada8b8495f63db3e66fa823f888faa7f14931dd1b3df2a5a80dff91c3126cd18	4479	constraints/bf_ring.sdc (mode func)
bf_ring/sdc/func/03_bf_ring_func_crossings.sdc	3e4173eeb671c99c7f76f93e450b549559dda1174669f4b5e8ccdd89b5fdb33d	344	constraints/bf_ring_func_crossings.sdc (mode func)
bf_ring/sdc/shift/01_bf_ring_shift.sdc	97a0c4ad948a11d1d263e4b49ed3cb0bacf7aeaf9d3e532eb16fd51f16005471	301	constraints/bf_ring_shift.sdc (mode shift)
bf_ring/sdc/tcc_shift/01_bf_ring_tcc_shift.sdc	bcd4321e0122e3333a912110e38dc13fa05829f35183c2ed4e36c1db47fef39d	1746	constraints/bf_ring_tcc_shift.sdc (mode tcc_shift)
bf_ring/spef/bf_ring_FF.spef	0946997ee4a3bf09a666ddded3a443dbb5424da552b57b773b8676d4f6f797df	34447685	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/spef/bf_ring_SS.spef	0946997ee4a3bf09a666ddded3a443dbb5424da552b57b773b8676d4f6f797df	34447685	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/spef/bf_ring_TT.spef	0946997ee4a3bf09a666ddded3a443dbb5424da552b57b773b8676d4f6f797df	34447685	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/capture/FF/hold.rpt	0aa6042784487f3bcc6360671edf714901cf3f020a86927c99e4db157d348c2d	78233	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/capture/FF/setup.rpt	bc287bd8c0976635e7860989976414a27b2c020663e5be180145fd7d72f21280	86528	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/capture/SS/hold.rpt	145c548975f75ef2c1644b214a5bfe668a6bd11225fd715c895c008c795e0e98	78183	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/capture/SS/setup.rpt	b15d5a3eae3ccf6e96bb4bb39c0565aa8c6087dda19acd9c93109dcbebda473a	86608	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/capture/TT/hold.rpt	738189a3e326a31e20ad41efd3e322ce3e85420d5f592b60f5015543f1cfd38e	78177	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/capture/TT/setup.rpt	5e343786f585be0205f57962e3de68a4a11b47f3d3eadb2adbc5d368c48819fd	86528	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/func/FF/hold.rpt	93cda69ff45377fd09337c9eea9ca1fd9747bce21f6531851b9cc518b4d0408b	54888	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/func/FF/setup.rpt	9ef3e27777d19bfbcb0f726c6f9eb69b8952b67132e64622fa21074697fa8f9b	71006	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/func/SS/hold.rpt	db5380b5f349128d80bb47c8253ac0ca7c4e6c1cf18728f9d9bb89627e0117a8	54824	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/func/SS/setup.rpt	981ffec7bfb758a543bccc5daeebf5be5678b9768c109805c0ac447b4bce74c6	70926	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/func/TT/hold.rpt	8172c348ad274f83d1bbbb5adf235d7651f142bfe4f76fb165d87815e5954166	54830	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/func/TT/setup.rpt	b77ff101fa83c3aacf2ac384e35d7106149967fadd24bf0ce763b69bcfd8451c	70685	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/port_budgets.tsv	369a7f2cbb024a33c8e04b7928b86a6f9ab14c5e7bd9cf63584516893a67174e	621883	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC), timing/MODE/SS/effective.sdc
bf_ring/timing/shift/FF/hold.rpt	0aa6042784487f3bcc6360671edf714901cf3f020a86927c99e4db157d348c2d	78233	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/shift/FF/setup.rpt	bc287bd8c0976635e7860989976414a27b2c020663e5be180145fd7d72f21280	86528	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/shift/SS/hold.rpt	145c548975f75ef2c1644b214a5bfe668a6bd11225fd715c895c008c795e0e98	78183	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/shift/SS/setup.rpt	b15d5a3eae3ccf6e96bb4bb39c0565aa8c6087dda19acd9c93109dcbebda473a	86608	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/shift/TT/hold.rpt	738189a3e326a31e20ad41efd3e322ce3e85420d5f592b60f5015543f1cfd38e	78177	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/shift/TT/setup.rpt	5e343786f585be0205f57962e3de68a4a11b47f3d3eadb2adbc5d368c48819fd	86528	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/summary.tsv	7f4f74e0c308d977efefb93321d8e6963f467ab82cf07ae45deaa3cd2d951819	13352	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/tcc_shift/FF/hold.rpt	0105e05ad58837ebc941f2a28694c4ed73fa55f5ccf1fbff06c6e90b6973fbf3	11291	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/tcc_shift/FF/setup.rpt	5dfd16d3794f24ec50f908384c12e6feb3ce0d5c1b68ffd527f7fd3d35c44394	13977	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/tcc_shift/SS/hold.rpt	ee4131bf8f27c9eb7feb610c658e598bb03afeda652ab5e92f73cbc2d60ffe33	11291	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/tcc_shift/SS/setup.rpt	d5ad2daada2b14cdc657c0675abb0594a076696b01a14b9732d789d82dc4ee52	13977	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/tcc_shift/TT/hold.rpt	c8f859ce7dd31f8ed364ac0694951baadaef8089a0c604a0f53041db51988095	11291	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_ring/timing/tcc_shift/TT/setup.rpt	f2f7dbcfc98c38e5c3e7f491d0424e47aca86bd7f50876dc8d574fd074d06618	13977	sign-off run build/signoff/bf_ring-func (OPEN, started 2026-12-24 03:48 UTC)
bf_tile/bf_tile.gds	3be466ed86f45752450a87768b8f9ea15685b87d5d390033e0b167ce01d47006	33526060	layout build/bf_tile/results/asap7/bf_tile/base/6_final.gds
bf_tile/bf_tile.lef	a5924fd49814ad65870a0b2cce88c220f8732e5fc57a4a2c6a2884f700317ee5	313465	tile abstract build/bf_tile/results/asap7/bf_tile/base/bf_tile.lef
bf_tile/bf_tile.pg.v	9f3d35d2b7e51cc1de4bb1149f21013b3aceaa8816ab66c1efa461bf4229f27b	3729866	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/bf_tile.v	bc4a766bb59b906c7efa1b044a41ad051502084a127f0be151acd1055fdffeb7	3007304	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/bf_tile_fast.latency	77b05b2cda738df645e1a077ab6b51fc031fe8771b77165a05b61d13f3e1f6ed	6	tile mean clock arrival build/bf_tile/results/asap7/bf_tile/base/bf_tile_fast.latency
bf_tile/bf_tile_fast.lib	e123d862b44b1efabaee1c67f166bf8d9a78d94eeffcaa289f908d4a6aa2bb6d	4197385	tile timing model build/bf_tile/results/asap7/bf_tile/base/bf_tile_fast.lib
bf_tile/bf_tile_slow.latency	5d5c90f6c534418e59e4b55019f1b55b70cad8cd851aa879c4a0fa060a755c46	7	tile mean clock arrival build/bf_tile/results/asap7/bf_tile/base/bf_tile_slow.latency
bf_tile/bf_tile_slow.lib	71943ee0da17cce52abaf869bb2b0b7fde0149ad9bd7abca09f1fd0ea94ce3b7	4323468	tile timing model build/bf_tile/results/asap7/bf_tile/base/bf_tile_slow.lib
bf_tile/bf_tile_typical.latency	feb7f16671bcf6ea738c277ee0e2615043c489fd85e829e6c8ee0fca6ad8ba4e	7	tile mean clock arrival build/bf_tile/results/asap7/bf_tile/base/bf_tile_typical.latency
bf_tile/bf_tile_typical.lib	6edcc3400af4e0b49f3ad22374cb2209a8bcc8ca340e330b53c071617f6cbc96	4332164	tile timing model build/bf_tile/results/asap7/bf_tile/base/bf_tile_typical.lib
bf_tile/chain_description.log	ea7e43cf2db9c946cf881a651ba539c7f3f1041cf0455834cd2d59472b9b0ab7	1535	scripts/chain_description.tcl on build/bf_tile/results/asap7/bf_tile/base/6_final.odb
bf_tile/chains.txt	55415230595367e0535630a55ab95a4c0cd6ffba10c9f85a147a9c5581919fc6	246447	scripts/chain_description.tcl on build/bf_tile/results/asap7/bf_tile/base/6_final.odb
bf_tile/ir/func_VDD.log	bebfc657e09a59d5700e36600fb1eb0c872b7bf5cf068d73b91e48fbf0be2805	627	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/ir/func_VSS.log	98d199a5561158ffe972e383e0f2e280cfb49502da91539a6c6352359e59c42b	627	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/ir/shift_VDD.log	2ed0605df88fabcf20fe1ca4d7e0ff2e23e077e7cac3924013d83630bd3af47b	627	sign-off run build/signoff/bf_tile-shift (PARTIAL, started 2026-12-24 03:25 UTC)
bf_tile/ir/shift_VSS.log	4485877fbd68c212f52c7b1648f4d142b33d88ccd1ec22dd51dae9871580ceb8	627	sign-off run build/signoff/bf_tile-shift (PARTIAL, started 2026-12-24 03:25 UTC)
bf_tile/ir/summary.tsv	1e282b0c5b0f8a02e60f9b7b8af9b23ee6a7e69d528873e4636ec805b4190776	396	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC), sign-off run build/signoff/bf_tile-shift (PARTIAL, started 2026-12-24 03:25 UTC)
bf_tile/pin_order.tsv	1022c3419f708ebe70d44eb2b3f5c7b3474c847b2a05e5f54f12bdddf235a5ea	142392	bf_tile/pins.txt, clocks from sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC) timing/MODE/SS/effective.sdc, budgets (min/max) from signoff/bf_tile.toml [[timing.port]]
bf_tile/pins.txt	fc9351d1365e6148b4903f95d10bbc90c24cd96a7bf0d1074e8b2d9346934e21	107528	scripts/chain_description.tcl on build/bf_tile/results/asap7/bf_tile/base/6_final.odb
bf_tile/sdc/capture/01_bf_tile_capture.sdc	b51ba4d959390550d5b51da36339283d30e0f0f073dfa7392be4f642279a0bd8	184	constraints/bf_tile_capture.sdc (mode capture)
bf_tile/sdc/constraints/bf_tile_test.tcl	dfc861d3c20797a6ef260b41d48f549d0713ee65171d16edf476cb1d7b688c81	3359	constraints/bf_tile_test.tcl, sourced by the mode files
bf_tile/sdc/func/01_bf_tile_func.sdc	0feec3d528c7f56af6a25c2978c7aa96e24a64f4bae0cd299de0bc07b3124fbb	159	constraints/bf_tile_func.sdc (mode func)
bf_tile/sdc/func/02_bf_tile.sdc	da6d4fc50ce6ca5097a828793bd1f6d3b52f79b46f402af008f87b9df2729947	5880	constraints/bf_tile.sdc (mode func)
bf_tile/sdc/shift/01_bf_tile_shift.sdc	872226ed8ee579be8c117133916823071ba0667e5d96e39f1310e838d2701b83	158	constraints/bf_tile_shift.sdc (mode shift)
bf_tile/spef/bf_tile_FF.spef	42703482ea64509b668754ad7f61a4d7d559485d0e18edeac773d68440a23783	40578901	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/spef/bf_tile_SS.spef	42703482ea64509b668754ad7f61a4d7d559485d0e18edeac773d68440a23783	40578901	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/spef/bf_tile_TT.spef	42703482ea64509b668754ad7f61a4d7d559485d0e18edeac773d68440a23783	40578901	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/capture/FF/hold.rpt	73b3dbc2c54383d893ee539f61426632b0f1da3eb3d800f0f4092d71e88f8da1	15355	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/capture/FF/setup.rpt	83fe7cab0fa5a24f181368c9dee83bc1c1e5462e90d34624ed55cf0b24a00e34	19282	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/capture/SS/hold.rpt	b461822700136ac2ff2e2d916c0edff3a6323069d80a5fb106b95638d4e1fc99	15470	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/capture/SS/setup.rpt	32c8b1ee366b919312d1c3595032011aa60031c3102a97d2a988d16730c5ca93	19624	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/capture/TT/hold.rpt	db7fdea436adf1689a7d557fcb23f6a2e8c1edb2e3b982e7775eccca17562c3e	15145	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/capture/TT/setup.rpt	40e85e6ffcbdba16413fd9e36e728bc146de46e60aad2d1e6d5f5f4355bbd205	19292	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/func/FF/hold.rpt	1ad924d859be6865c7fefbe9f0241a931a4f341274b39c64fe3030c9721af470	15405	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/func/FF/setup.rpt	18114a67845bd0eab74331a4bd25520416dd64d4b14af7c90ece4deea14d0c8a	19338	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/func/SS/hold.rpt	d6ac027f8e98f8cec262fa2faa224e60ac6432b1822a7af875054fa85bec8ab6	15520	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/func/SS/setup.rpt	074d52676054bd4495babb3faf700e18a547d002009248152d42726bbfe273af	19680	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/func/TT/hold.rpt	22f2f4fa47f1411f69343d600c2838b955140e4275cc28610d4d5b7534202451	15195	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/func/TT/setup.rpt	11b76fab884fdab8639acc39d88caf25524f6bc6e6265a4844ccc2a3ec8c157f	19348	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/port_budgets.tsv	14d48850d30c9d057666c4aba1f10e28e0d43b8b7a58df7c108344b8a0916ecb	214405	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC), timing/MODE/SS/effective.sdc
bf_tile/timing/shift/FF/hold.rpt	73b3dbc2c54383d893ee539f61426632b0f1da3eb3d800f0f4092d71e88f8da1	15355	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/shift/FF/setup.rpt	83fe7cab0fa5a24f181368c9dee83bc1c1e5462e90d34624ed55cf0b24a00e34	19282	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/shift/SS/hold.rpt	b461822700136ac2ff2e2d916c0edff3a6323069d80a5fb106b95638d4e1fc99	15470	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/shift/SS/setup.rpt	32c8b1ee366b919312d1c3595032011aa60031c3102a97d2a988d16730c5ca93	19624	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/shift/TT/hold.rpt	db7fdea436adf1689a7d557fcb23f6a2e8c1edb2e3b982e7775eccca17562c3e	15145	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/shift/TT/setup.rpt	40e85e6ffcbdba16413fd9e36e728bc146de46e60aad2d1e6d5f5f4355bbd205	19292	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
bf_tile/timing/summary.tsv	1947027b0c36a12755a4ce0d3cf897b418fe44636f2aaaf91fa561e731523480	5933	sign-off run build/signoff/bf_tile-func (PASS, started 2026-12-24 02:30 UTC)
flat_timing.log	9d29a4c708e725a531a9ad479e1d2540f116a8c6f04594a70b049c718e889cd8	2175	make flat-timing, /work/release3/build/hier/flat_timing/compare.log
ir_sum.log	1e6805ed7d30808b726ce5c62931b3d4db1e6058df2dc20e0e8ecdda600e7d53	1393	make ir-sum, /work/release3/build/hier/ir_sum.log
logs/abstract.log	7b59a9b23ffd66f90de0aeaed66dc9c2b73983f1975940e9c0f06c431b027c23	353	log or working file of make handoff
logs/bf_ring_fast.sdc	f0f25b4a2c530c9d5cfd3ac9cba77e6a57e1fd459f87b2a482b11184806c5c9a	4904	log or working file of make handoff
logs/bf_ring_slow.sdc	f0f25b4a2c530c9d5cfd3ac9cba77e6a57e1fd459f87b2a482b11184806c5c9a	4904	log or working file of make handoff
logs/bf_ring_typical.sdc	f0f25b4a2c530c9d5cfd3ac9cba77e6a57e1fd459f87b2a482b11184806c5c9a	4904	log or working file of make handoff
logs/chains.log	a6c6c7e02461b386fd17701e8a3e6748b82471f95593d7455b7b1d14f54d832c	18270	log or working file of make handoff
logs/chip_fast.v	060ef2e1ca74aa27c5c3b24b7322d8d0c2c0959539cbe8b0dad9fcdd7f5e094e	1995	log or working file of make handoff
logs/chip_slow.v	060ef2e1ca74aa27c5c3b24b7322d8d0c2c0959539cbe8b0dad9fcdd7f5e094e	1995	log or working file of make handoff
logs/chip_typical.v	060ef2e1ca74aa27c5c3b24b7322d8d0c2c0959539cbe8b0dad9fcdd7f5e094e	1995	log or working file of make handoff
logs/gds.log	5cbb1bed0ac10acc41064891014122cb43692bf8461bc91459f8c7c3af3556e2	134	log or working file of make handoff
logs/read_fast.log	a5a821b9c1579d0da278569da66c1f02cb2e3f07dad2ca5c4c876582484166a9	2597	log or working file of make handoff
logs/read_slow.log	6e2a342b8581213f3a015bcca5ba17a7a9509bccf1ca247f0f7368a6890f1f79	2677	log or working file of make handoff
logs/read_typical.log	4280b4a5aa36f2de09275a73f5e56445c6fd3c8d3f466dbf9a2967324884515c	2606	log or working file of make handoff
logs/timing_fast.log	fd401f3cef11e1d04155c2ba4f0ba20bdb3d7a0f2d339a9a1f0ccda68152dd66	3717	log or working file of make handoff
logs/timing_slow.log	937cf82753844d0b68fcf59152f691c3e567e8a19fbf9697b3608b877df9e2a4	3717	log or working file of make handoff
logs/timing_typical.log	8fc1cf9c6d202c2ad30b7cf4e7a7b0e92cac4a228ad25ad22e52c03f8693a985	3729	log or working file of make handoff
