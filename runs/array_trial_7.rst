Top with BUFx2 delay chains
===========================

Run ``trial-7`` rebuilt the top from its clock tree on, with the branch, leaf
and port register delay chains built of BUFx2 (``ARRAY_CLOCK_DELAY_CELL``) at
a stage estimate of 18 ps (``ARRAY_CLOCK_DELAY_STEP_PS``), in place of the
BUFx12 and 25 ps before (run record "Three misses of clean-1 traced to their
cause"). It ran in a scratch folder of its own: commit 44e6b93 with the
delay chain change that this record lands, the tile's hold margin set back to
15 ps so that the tile of ``clean-1`` (equal to ``tile-route-3``) and the
top's floorplan, grid and placement of ``clean-1`` stood, and
``make array-final-report THREADS=8`` from there. The run shared the machine
with ``clean-2``, so its stage times are longer than alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1 (second pass), BUFx12 chains
     - trial-7, BUFx2 chains
   * - chain cells: branch and leaf, port registers
     - 1,354 and 51
     - 1,876 and 61
   * - leaf means after the chains, spread at SS
     - 46.5 ps
     - 44.8 ps
   * - mean register arrival at SS after the port delays
     - 528.3 ps
     - 528.2 ps
   * - after the tree: setup at SS, hold at FF
     - +7.2, +14.9 ps
     - +3.2, +14.6 ps
   * - after global routing and repair
     - -13.2, +13.8 ps
     - -12.6, +5.2 ps
   * - extracted, before the ECO
     - -14.5 (after the ECO's trunk balance), -9.2 ps
     - -30.7, -3.4 ps
   * - hold ECO buffers
     - 288
     - 151
   * - setup ECO
     - 65 swaps kept, 7 changes of size dropped, then +3.5 ps
     - 142 swaps, none dropped (threshold swaps only), +14.8 ps
   * - final report, setup at SS and hold at FF, both modes
     - +3.5, +13.1 ps
     - +14.8, +14.5 ps
   * - hold buffers in the final netlist (repair and ECO)
     - 3,837
     - 3,558
   * - router violations after routing, ECO and setup ECO
     - 0, 0, 0
     - 0, 0, 0

The final report is the flow's own timing session on the extracted final
layout with the tiles' views (``flow/fea_array/timing.tcl``), not the
sign-off command; the sign-off was not run on this layout. Both margins
reach 10 ps here, where clean-1's setup did not; part of that comes from
the setup ECO's threshold swaps alone, which this run is the first to use
on a routed top.

Idle power
----------

``make idle-power-gate THREADS=4`` on the final netlists of trial-7 (the
gate-level stream run in Verilator, TT, the final parasitics of both
levels):

.. list-table::
   :header-rows: 1

   * - Window
     - clean-1: cells, clock network
     - trial-7: cells, clock network
   * - sustained
     - 141.54 mW, 35.29 mW
     - 134.33 mW, 28.09 mW
   * - idle
     - 24.41 mW, 16.43 mW
     - 17.22 mW, 9.23 mW
   * - idle against sustained
     - 17.24%, fails
     - 12.82%, passes (limit 15%)

The clock network's share of idle cell power fell from 67.3% to 53.6%.
The tile of trial-7 is that of clean-1; a tile built with the hold margin of
22 ps carries more hold buffers, which toggle with data, so the figure of a
full build at this commit can differ. No clean sign-off run has yet built
the top with these chains.
