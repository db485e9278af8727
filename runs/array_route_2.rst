Top to GDS
==========

Run ``array-route-2`` is ``make array-gds array-final-report THREADS=8``
with the routed views of ``tile-route-2``, the first run of the top
through every stage: synthesis without inferred clock gates, floorplan and
grid, placement with scan, the clock tree of the record "Top clock tree",
global and detailed routing, fill, GDS, extraction and the timing reports
of both modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS setup at SS
     - TNS setup
     - Worst hold
   * - Placement, ideal clocks
     - -28.6 ps
     - -63.7 ps
     -
   * - Clock tree, after repair
     - -29.9 ps
     - -222.1 ps
     - +7.5 ps
   * - Global route, after repair
     - -66.1 ps
     - -472.2 ps
     - -0.8 ps
   * - Routed, extracted, func SS
     - -53.6 ps
     - -2,592.3 ps
     - -1.7 ps
   * - Routed, extracted, func FF
     - +47.7 ps
     - 0
     - -25.4 ps
   * - Routed, extracted, shift SS and FF
     - +673.9 ps
     - 0
     - -25.4 ps

The tree put 1,039 hold buffers in, and the boundary skew against each
tile's flops ended between -4.1 and +7.4 ps at SS and between +6.1 and
+20.8 ps at FF. Global routing had no overflow. The worst setup paths end
at ``feat_data`` ports, from output pointer copies clocked about 40 ps
after the mean arrival.

Detailed routing did not converge in the time of the session. The first
run of the router, without a cap, went from 16,503 violations after its
first pass to 27 after its fourteenth and was still working after two and
a half hours::

    16503  3398  2594  561  327  235  181  166  163  140  94  75  27  32

The router is now capped at three passes (``ARRAY_ROUTE_END_ITER = 2``,
the last pass's index), which took 65 minutes and left 2,594 violations,
mostly end-of-line keep-out and shorts on M2 to M4::

    Short                0    156      4    102      1    162      4     16      0     14      0
    eolKeepOut           0    441      0    139      0    370      0     63      0      9      0

The GDS, extraction and timing of this record are therefore of a layout
with shorts, and the figures above are estimates until the router
finishes. The final database holds 87,257 um2 of cells and SRAMs at 77%
(``report_design_area``); the final netlist has 32,926 cells, 4.0% SLVT.

The port report of the timing sessions stopped with a parse error (stoi)
once the extracted wires were loaded, so ``ports.rpt`` holds only that
message. The sign-off run on these databases has its own record.
