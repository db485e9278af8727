Runs
====

Each row is one flow run. Figures are at the SS corner with 5% OCV and the
specification's uncertainty, ideal clocks before the clock tree. Area is
standard-cell area. A record of each run that decided something follows the
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile-flat-1
     - before 62a48d7
     - ``fea_tile``
     - global placement
     - -156
     - not kept
     - not run
     - not run
     - not run
     - not kept
   * - tile-place-1
     - 62a48d7
     - ``fea_tile``
     - placement
     - +82.8
     - 0
     - +5.7
     - not run
     - not run
     - 4,337
   * - array-place-1
     - before 62a48d7
     - ``fea_array``
     - placement
     - -129.6
     - -3,220.9
     - +17.0
     - not run
     - not run
     - 2,557.7
   * - tile-route-1
     - 40636ac
     - ``fea_tile``
     - detailed route, stopped
     - +34.3
     - 0
     - +10.5
     - 0
     - 1,067 after 2 iterations
     - 4,572
   * - array-route-1
     - 40636ac
     - ``fea_array``
     - detailed route, stopped
     - -39.9
     - -240.5
     - -39.6
     - 0
     - not finished
     - not kept
   * - array-place-3
     - 40636ac
     - ``fea_array``
     - placement with scan
     - -8.0
     - -13.9
     - not kept
     - not run
     - not run
     - 2,891.6
   * - tile-place-2
     - dec4f14
     - ``fea_tile``
     - placement with scan
     - +69.4
     - 0
     - not kept
     - not run
     - not run
     - 4,709
   * - scan-tile-1
     - c21816f
     - ``fea_tile``
     - placement with scan
     - +0.95
     - 0
     - +11.8
     - not run
     - not run
     - 5,725
   * - scan-array-1
     - c21816f
     - ``fea_array``
     - placement with scan
     - -110.8
     - -4,507
     - +28.6
     - not run
     - not run
     - 3,203
   * - array-place-2
     - 62a48d7
     - ``fea_array``
     - placement
     - -5.9
     - -61.6
     - +13.6
     - not run
     - not run
     - 2,602.8
   * - array-cts-2
     - 74c08bc with flow edits
     - ``fea_array``
     - clock tree
     - -25.0
     - not kept
     - -62.1
     - not run
     - not run
     - not kept
   * - array-cts-3
     - 74c08bc with flow edits
     - ``fea_array``
     - clock tree
     - -20.0
     - not kept
     - -138.3
     - not run
     - not run
     - not kept
   * - array-cts-4
     - 32d51f7
     - ``fea_array``
     - global route
     - -0.4
     - -0.7
     - -41.9
     - 0
     - not run
     - not kept
   * - tile-route-2
     - 32d51f7
     - ``fea_tile``
     - GDS, views, sign-off
     - +43.0
     - 0
     - +7.3
     - 0
     - 0
     - 5,107
   * - array-route-2
     - 88ef939
     - ``fea_array``
     - GDS, sign-off (router capped)
     - -53.6
     - -2,592.3
     - -25.4
     - 0
     - 2,594
     - 87,257 with SRAMs
   * - array-route-3
     - c16b1f4, ECO of 2133948
     - ``fea_array``
     - GDS, sign-off
     - -140.4
     - -5,192.3
     - -44.7
     - 0
     - 3
     - 87,317 with SRAMs
   * - array-route-4
     - 0808578, setup ECO of 40a34be
     - ``fea_array``
     - GDS, sign-off
     - +4.2
     - 0
     - +8.9
     - 0
     - 0
     - 87,124 with SRAMs
   * - tile-route-3
     - aca4282
     - ``fea_tile``
     - GDS, views, sign-off
     - +32.4
     - 0
     - +8.1
     - 0
     - 0
     - 5,082
   * - array-route-5
     - b446a47
     - ``fea_array``
     - GDS, sign-off
     - +16.6
     - 0
     - +14.9
     - 0
     - 0
     - 87,257 with SRAMs
   * - array-route-6 (trial, not kept)
     - f872dec
     - ``fea_array``
     - GDS, final report
     - +7.4
     - 0
     - -35.8 (FF)
     - 0
     - 0
     - not read
   * - clean-1, tile
     - 291aaf7
     - ``fea_tile``
     - GDS, sign-off
     - +32.4
     - 0
     - +8.1
     - 0
     - 0
     - 5,046 (the sign-off's cell area)
   * - clean-1, top, first pass
     - 291aaf7
     - ``fea_array``
     - setup ECO, stopped (SPEF name clash)
     - not read
     - not read
     - not read
     - 0
     - 0 after the ECO
     - not read
   * - clean-1, top, second pass
     - 7a85888
     - ``fea_array``
     - GDS, sign-off
     - +3.5
     - 0
     - +13.1
     - 0
     - 0
     - 4,790 (the sign-off's cell area, without tiles and SRAMs)
   * - trial-7 (trial, not kept)
     - 44e6b93 with the change of f2cb50c
     - ``fea_array``
     - final report
     - +14.8
     - not read
     - +14.5 (FF)
     - not read
     - not read
     - not read
   * - clean-2, tile
     - 44e6b93
     - ``fea_tile``
     - GDS, sign-off
     - +37.9
     - 0
     - +15.5
     - 0
     - 0
     - not kept
   * - clean-2, top, first pass
     - 44e6b93
     - ``fea_array``
     - hold ECO, stopped (output-port endpoint)
     - not read
     - not read
     - not read
     - 0
     - 0 after routing
     - not read
   * - clean-2, top, second pass
     - 0616b67
     - ``fea_array``
     - GDS, sign-off fails (one M2 short)
     - +6.8
     - not read
     - +12.4 (FF)
     - 0
     - 1 after the ECO
     - not read
   * - clean-3, tile
     - ba10703
     - ``fea_tile``
     - GDS, sign-off
     - +37.9
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 5,258 (the sign-off's cell area)
   * - clean-3, top
     - ba10703
     - ``fea_array``
     - hold ECO, stopped (DRT-1231)
     - -7.8 at global routing
     - not read
     - not read
     - 0
     - 0 after routing
     - not read
   * - clean-4, tile
     - 0a7e8c3
     - ``fea_tile``
     - GDS, sign-off
     - +37.9
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 5,258 (the sign-off's cell area)
   * - clean-4, top
     - 0a7e8c3
     - ``fea_array``
     - GDS, sign-off
     - +14.7
     - 0
     - +11.4 (FF)
     - 0
     - 0 after the ECO
     - 4,562 (the sign-off's cell area)
   * - clean-5, tile
     - 9630f7b
     - ``fea_tile``
     - GDS, sign-off
     - +37.9
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 5,258 (the sign-off's cell area)
   * - clean-5, top
     - 9630f7b
     - ``fea_array``
     - GDS, sign-off
     - +13.1
     - 0
     - +11.7 (FF)
     - 0
     - 0 after the ECO
     - 4,562 (the sign-off's cell area)
   * - tile-boundary-trial
     - def0a45
     - ``fea_tile``
     - clock tree and repair (trial)
     - +50.6
     - 0
     - +21.5 (both corners)
     - not run
     - not run
     - 5,288 (design area)
   * - trial_gate (tile-boundary-trial)
     - fb76f5f
     - ``fea_tile``
     - clock tree and repair (trial), failed: RSZ-0060
     - +5.4 before hold repair
     - not kept
     - -40.0 left after 7,086 buffers
     - not run
     - not run
     - +10.7% in hold repair
   * - trial_root_sl (tile-boundary-trial)
     - fb76f5f
     - ``fea_tile``
     - clock tree and repair (trial)
     - +44.9
     - 0
     - +21.7 (both corners)
     - not run
     - not run
     - 5,310 (design area)
   * - top tree-stage tests 1 and 2
     - a9db8a8
     - ``fea_array``
     - clock tree (tests, placed top of clean-5)
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
   * - trial_root_sl_mid2 (tile-boundary-trial)
     - fb76f5f
     - ``fea_tile``
     - clock tree and repair (trial)
     - +50.6
     - 0
     - +21.7 (both corners)
     - not run
     - not run
     - 5,306 (design area)
   * - branch-tile-1
     - ea5aa73
     - ``fea_tile``
     - GDS, sign-off (boundary registers listed as offset)
     - +44.7
     - 0
     - +15.7 (FF)
     - 0
     - 0
     - 5,276.3 (the sign-off's cell area)
   * - branch-array-1
     - a9db8a8
     - ``fea_array``
     - final, sign-off (clocks fail)
     - +15.1
     - 0
     - +10.6 (FF)
     - not kept
     - 0 after the ECO
     - 4,640.5 (the sign-off's cell area)
   * - branch-array-2
     - 5dc2fda
     - ``fea_array``
     - GDS, sign-off (passes), flat timing
     - +16.3
     - 0
     - +11.8
     - 0
     - 0 after the ECO
     - 4,649.8 (the sign-off's cell area)
   * - clean-6, tile
     - 1573a30
     - ``fea_tile``
     - GDS, sign-off
     - +44.7
     - 0
     - +15.7 (FF)
     - 0
     - 0
     - 5,276 (the sign-off's cell area)
   * - clean-6, top
     - 1573a30
     - ``fea_array``
     - GDS, sign-off
     - +15.6
     - 0
     - +14.7 (FF)
     - 0
     - 0 after the ECO
     - 4,637 (the sign-off's cell area)
   * - eco5-1
     - a first version of the boundary ECO, not committed, on clean-6's routed top
     - ``fea_array``
     - ECO to final, flat timing (no sign-off)
     - not kept
     - not kept
     - -48.3 flat at FF
     - not run
     - not kept
     - not kept
   * - eco5-2
     - 8c75224, ``ARRAY_ECO_BOUNDARY=1``, on clean-6's routed top
     - ``fea_array``
     - ECO to final, flat timing (no sign-off)
     - +9.9 (setup ECO); +4.0 flat
     - 0
     - +17.7 (SS); +10.6 flat at FF
     - not run
     - 0 after the ECO
     - not kept
   * - eco5-3
     - 8c75224, option off, on clean-6's routed top
     - ``fea_array``
     - ECO and setup ECO (no sign-off)
     - +15.6 (setup ECO)
     - 0
     - +17.3 (SS)
     - not run
     - not kept
     - not kept
   * - pre-24, top
     - 0372ef0, then timed with the constraints of a5b8617
     - ``fea_array``
     - GDS, hand-off, sign-off timing only
     - +15.6
     - 0
     - +14.7 (TT); SRAM inputs +35.2 at FF with both check derates
     - not read
     - not run
     - 4,637 (as clean-6)
   * - clean-7, tile
     - ed230f8
     - ``fea_tile``
     - GDS, sign-off
     - +44.7
     - 0
     - +15.7 (FF)
     - 0
     - 0
     - 5,276 (the sign-off's cell area)
   * - clean-7, top
     - ed230f8
     - ``fea_array``
     - GDS, sign-off
     - +15.1
     - 0
     - +13.2 (TT), +14.8 (FF); SRAM inputs +26.7 at FF
     - 0
     - 0 after the ECO
     - 4,643 (the sign-off's cell area)

Records
-------

.. toctree::

   tile_trial_synthesis
   tile_place_1
   array_place
   scan_trial
   placement_with_scan
   tile_route_1
   array_route_1
   array_clock_tree
   tile_route_2
   tile_signoff
   array_route_2
   array_signoff
   array_grid
   array_route_3
   array_signoff_2
   array_route_4
   array_signoff_3
   array_signoff_4
   array_handoff
   scan_shift_final
   gate_power
   tile_route_3
   array_route_5
   array_signoff_5
   ir_record
   boundary_skew
   array_route_6
   clean_signoff_1
   clean_1_analysis
   array_trial_7
   clean_signoff_2
   clean_signoff_3
   clean_signoff_4
   clean_signoff_5
   tile_boundary_trial
   boundary_branches
   clean_signoff_6
   boundary_eco
   clean_signoff_7
