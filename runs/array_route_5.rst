Top with the tile gates on the regional roots
=============================================

Run ``array-route-5`` is ``make THREADS=8 array-gds array-final-report`` of
commit b446a47 on the tile of ``tile-route-3``, every stage from the
floorplan on.

Cause
-----

In ``array-route-4`` the eight tile gates hung on a trunk of their own from
the ``clk`` port, beside the register trunk. A tile's flops and the top's
boundary registers therefore shared no clock path, and flat timing counted
the 5% derate on about 600 ps of clock path on each side of every boundary
path: the boundary skew came to 89.9 ps at SS (run record "Top sign-off,
fourth run"). The tile's own tree added 215 ps of that at SS.

Fix
---

The tile's new tree puts its flops 175 ps behind its pin at SS (run record
"Tile clock tree with split gates"). At the top, each tile column lies in one
of the four clock regions, and the region's root now drives the column's
two gates beside its register tree, so that the flops of a tile and its
boundary registers share the clock path down to the regional root. The
boundary balance delays every register tree alike while any region's
boundary registers come early, and then tries a buffer ahead of each
region's gates, kept only where it brings the region's mean boundary skew
nearer zero. Global routing balances the two halves of the trunk, which now
carry the tile gates with their registers. Repair at the tree and global
routing stages and both ECOs aim at 15 ps of setup and hold slack, and
paths across a tile edge are repaired with 10 ps more hold margin, since
the tile's view reads them optimistically.

Trials of the tree stage on the placement of ``array-route-4`` with the
views of ``tile-route-2``, boundary skew as the mean boundary register
arrival against the tile's flops at SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Boundary skew after balance (ps)
     - Branch and leaf delay buffers
     - Port registers against the mean (ps)
   * - gates on the half buffers, balance by half
     - -23.3 to +0.8
     - 1,086
     - -8.4 to +47.5
   * - gates on a branch buffer below each regional root, balance by region
     - -18.9 to +9.7
     - 1,092
     - -15.7 to +22.4
   * - as above, leaves of 30 registers within 20 um
     - -10.2 to +6.6
     - 337
     - -15.8 to +119.7
   * - gates on the regional roots, register trees delayed alike
     - -18.3 to -4.3
     - 1,317
     - -14.6 to +31.4

Leaves of 30 registers within 20 um needed far fewer delay buffers, but
left registers of the input stage at the west edge 130 to 200 ps late,
with 71.6 ps of hold missed after repair, and were dropped.

Result
------

With the views of ``tile-route-3`` the boundary registers came 2 to 16 ps
after the tiles' flops at SS before balance. One buffer ahead of the gates
of region 3 was kept; in the other regions a buffer overshot and was taken
out again::

    boundary skew after 0 delay stages at each register tree and 0+0+0+1 at the gates, regions 0 to 3:
      u_tile_0   ss  +13.5 ps  ff  +10.5 ps
      u_tile_3   ss  -22.9 ps  ff   -6.8 ps
      u_tile_7   ss  -12.6 ps  ff   +2.0 ps
    1796 port registers from -15.4 to +25.8 ps of the mean at SS, 61 delay buffers

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - Clock tree, after repair
     - +4.9
     - +15.0
     - mean arrival 526.7 ps at SS on the estimate (559.2 in ``array-route-4``), 1,317 branch and leaf delay buffers (1,080), 1,906 hold buffers
   * - Global route, after repair
     - +3.2
     - +14.7
     - halves 531.0 and 580.0 ps, two buffers ahead of ``clk_tree_west``; no overflow
   * - Routed, extracted, before the ECO
     - -17.9
     - +2.9
     - ``feat_ready`` to ``lane_select``, whose capture clock comes 32 ps before the reference register's

The detailed router needed seven passes (10,786, 1,181, 527, 22, 6, 6 and
0 violations) in 91 minutes, on a machine shared with other runs. The hold
ECO found the trunk's halves within 3.3 ps on the extracted wires and left
them, upsized one driver and put 172 hold buffers ahead of 171 endpoints;
its router ended clean after five passes (327, 50, 53, 3 and 0) in 69
minutes. The setup ECO then read -18.4 ps at SS and changed 14 cells within
their footprints, for +16.6 ps.

Final timing of the top with the tiles' views, extracted (``make
array-final-report``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` SS
     - +16.6
     - +25.4
   * - ``func`` FF
     - +143.6
     - +14.9
   * - ``shift`` SS
     - +685.3
     - +25.4
   * - ``shift`` FF
     - +809.8
     - +14.9

Clock figures of the top's own registers on ``clk`` (``scripts/clock_summary.py``
on the final layouts, arrival without derate; power at the default switching
activity):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``array-route-4``
     - ``array-route-5``
   * - Insertion at SS, mean and range (ps)
     - 576.6, 548.1 to 621.4
     - 573.6, 543.1 to 614.5
   * - Insertion at TT, mean (ps)
     - 445.9
     - 447.7
   * - Clock buffers
     - 1,857
     - 2,150
   * - Hold buffers
     - 2,669
     - 3,483
   * - Clock power at TT (mW), share of the top's cells
     - 14.5, 13.6%
     - 16.5, 15.0%
   * - Cells, SLVT share
     - 31,805, 1.1%
     - 32,979, 1.3%

The top's insertion did not fall. Its registers still wait for the slowest
leaf of the regional trees, and the leaf balance took 1,317 delay buffers
where it took 1,080. The tiles' flops came 40 ps earlier, so the gates no
longer needed a trunk of their own, but the register side kept its length.
The hold buffers rose with the 15 ps margin and the 10 ps more across the
tile edges. The eight tiles' clock power fell by 11.6 mW at TT and the top's
rose by 2.0 mW.

Flat timing
-----------

``make flat-timing`` on the final netlists and parasitics of both levels,
with the reconvergence credit counted in the boundary skew. The functional
sessions at SS and FF ended in 2 minutes, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``array-route-4`` with ``tile-route-2``
     - ``array-route-5`` with ``tile-route-3``
   * - Setup, ``func`` SS
     - -0.1
     - +7.1
   * - Hold, ``func`` FF
     - +4.6
     - +8.7
   * - Worst boundary skew, SS
     - 89.9 (no common path)
     - 61.2 (36.2 ps of credit)
   * - Worst boundary skew, FF
     - 59.8
     - 57.7 (21.2 ps of credit)

These figures count the 50 paths of least slack a side. Counted on every
endpoint through the tile ports, the boundary skew of this layout is 73.4 ps
at SS and 63.9 ps at FF (run record "Boundary skew of array-route-5 and what
bounds it").

The worst skews lie on the drain paths, from a tile's ``drain_valid`` and
``drain_data`` registers to the column registers, which the balance of the
tree stage does not see apart from the inward paths of the same tile (design
review finding C7)::

    skew -61.2 crpr 36.2 slack 293.0 u_tile_3/drain_valid$_SDFF_PN0_ -> u_drain.column_data[3][127]$_DFFE_PP_
    skew 57.7 crpr -21.2 slack 20.8 u_tile_0/drain_data[36]$_DFF_P_ -> u_drain.column_data[0][36]$_DFFE_PP_

Boundary skew still fails its 30 ps, and setup and hold stay under the
10 ps margin. The shift sessions first ran into the script's one-hour
time-out: the script released the test enable of each of the 1,576 clock
gates with a case setting of its own, and each made the timer propagate the
constants again. With one setting for all of them (commit 5f0a9d5) all four
sessions ended in 20 minutes beside other runs, and shift mode reads +685.3
ps of setup at SS, +8.7 ps of hold at FF and the same boundary skews as the
functional mode.

Not checked here: the sign-off command's checks, which have their own run.
