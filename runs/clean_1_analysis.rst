Three misses of clean-1 traced to their cause
=============================================

The layout of the first clean sign-off run (``clean-1``, second pass, commit
7a85888) was read again at commit 44e6b93 for three of its misses: flat
timing's setup, the top's setup margin, and the gate-level idle power. No
layout was changed for these readings.

Flat timing counted its port budgets from another register
-----------------------------------------------------------

The top's constraints set each port budget against the clock arrival at the
register nearest the mean arrival of the design's registers. The sign-off
reads the top with the tiles as blocks, so the mean is over the top's own
registers, and at SS the reference is ``u_drain.word_data[94]``, 630.7 ps late
(the top's hand-off SDC names it). Flat timing read the same constraint file
with the tiles' netlists linked, so the mean took in every register of the
eight tiles, another register became the reference, and the budgets moved.
The path from ``hit_valid`` to ``issue_hits[32]`` read -16.3 ps flat against
+3.5 ps at the sign-off.

Flat timing now reads the top's resolved hand-off SDC of each mode and
corner (``build/fea_array/handoff/fea_array.MODE.CORNER.sdc``), whose budgets
count from the sign-off's reference. ``make flat-timing`` on the same
netlists and parasitics (commit 44e6b93, every endpoint through the tile
ports, both modes at SS and FF) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - constraint file, clean-1
     - hand-off SDC, 44e6b93
   * - worst setup, SS
     - -16.3 ps (``hit_valid`` to ``issue_hits[32]``)
     - +3.6 ps (the same path)
   * - worst hold, FF
     - +8.7 ps (inside ``u_tile_4``)
     - +8.7 ps (the same path)
   * - boundary skew, SS and FF
     - 94.2 and 67.3 ps
     - 94.2 and 67.3 ps

The +3.6 ps equals the sign-off's +3.5 ps within the rounding of the two
reports. Boundary skew does not depend on the budgets and stays as it was.

The top's setup ECO dropped the moves that mattered
---------------------------------------------------

After routing, the top of clean-1 read -5.0 ps of setup at SS on its
extracted wires. The setup ECO lets repair change cells and keeps only the
changes that keep the cell's footprint, since only those can stay on the
routed wires. Repair reached +15.2 ps on paper with 77 cells changed (9 of them upsized);
65 changes kept their footprint, 7 changes of size were dropped, and the
sign-off read +3.5 ps.

With repair limited to threshold swaps (``-sequence vt_swap``), the same
session on the same database reached +15.1 ps with 97 swaps, none dropped
(run in a scratch folder, 53 s). The flow's setup ECO now runs so (commit
44e6b93). The figure after the apply stage and extraction has not been read
on this database; the next layout built at 44e6b93 or later gives it.

Idle power: the top's clock delay chains
----------------------------------------

The gate-level stream run of clean-1 put idle cell power at 24.41 mW, of
which the clock network took 16.43 mW, against 141.54 mW sustained (17.24%).
The same timer session (TT, the idle window's activity from the gate-level
run, the final parasitics) reported power by instance:

.. list-table::
   :header-rows: 1

   * - Cells of the top's clock network
     - Cells
     - Idle power
   * - branch and leaf delay chains (``clk_branch_delay*``), BUFx12
     - 1,354
     - 9.62 mW
   * - port register delays (``clk_port_delay*``), BUFx12
     - 51
     - 0.36 mW
   * - trunk, regional trees and leaf buffers
     - 762
     - 6.21 mW

The delay chains hold the early branches back to the latest, one stage
driving the next, so each stage drives a single input. They were built of
the root buffer, BUFx12, whose internal power is most of theirs. In the
same session, with the 1,405 chain cells changed to BUFx2 in place, the
clock network's idle power fell from 16.43 to 8.45 mW, and total idle power
from 60.39 to 52.41 mW with the SRAMs. If sustained power falls by the same
8.0 mW, idle cell power would be about 16.4 mW against about 133.6 mW, near
12.3%; this is an estimate on the old chain lengths, not a measurement.

A BUFx2 stage that drives the next took 17 ps at SS in a timing session of
the same layout, against 21 ps for a BUFx12, so a chain of BUFx2 needs about
a fifth more stages for the same delay. Changed in place, the chains come
short by that much, and the path from ``hit_valid`` to ``issue_hits[32]`` then
reads -21.9 ps: such a change must be built, not swapped.

The chains are now built of ``ARRAY_CLOCK_DELAY_CELL`` (BUFx2) with a stage
estimate of ``ARRAY_CLOCK_DELAY_STEP_PS`` (18 ps); the region trees' delay
stages and the SRAM clock targets keep the BUFx12 and its 25 ps. The trial
that builds the top so is recorded in "Top with BUFx2 delay chains".
