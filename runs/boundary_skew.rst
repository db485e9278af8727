Boundary skew of array-route-5 and what bounds it
=================================================

Runs ``flat-route5-all`` and ``flat-route5-nominal`` are ``make
flat-timing`` and ``make flat-timing FLAT_NOMINAL=1`` of commit 0cab518 on the
final netlists and SPEF of ``array-route-5`` and ``tile-route-3``, at SS and
FF in both modes. Each lists up to four paths from distinct startpoints to
every endpoint through the tile ports, 3,400 a side, where the earlier runs
listed the 50 of least slack. The second run takes the 5% derate off, to
measure the clock arrivals alone; it fails on purpose, since it signs
nothing off. ``scripts/boundary_paths.py`` broke both down (the
``_boundary.rpt`` files beside the reports). The skew of a path is its
capture clock arrival less its launch clock arrival with the reconvergence
credit, as in the specification's section "Tile clock latency".

Correction
----------

With the 50 paths of least slack, flat timing had read 61.2 ps of boundary
skew at SS and 57.7 ps at FF on this layout (run record "Top with the tile
gates on the regional roots"). The paths of least slack are not those of
most skew, and one path an endpoint left out the drain paths of one tile
in each column, whose drain register takes both. Counted on every endpoint,
the boundary skew is **73.4 ps at SS and 63.9 ps at FF**, in both modes. The
flat setup and hold slack stand as before: +7.1 ps setup at SS, on
``feat_ready`` to ``u_feature_buffer.lane_select[17]``, and +8.7 ps hold at
FF, inside tile 4 between two registers of machine 3.

Breakdown, functional mode
--------------------------

Skew in ps over the register-to-register paths through the tile ports.
"Shared" paths have launch and capture clocks that pass the same regional
root; "parted" ones part above the regional roots, since one of their
registers stands in the next region.

.. list-table::
   :header-rows: 1

   * - Run, corner
     - Setup paths, shared
     - Setup paths, parted
     - Hold paths, shared
     - Hold paths, parted
   * - with derate, SS
     - -70.0 to +1.1
     - -62.8 to -7.7
     - -7.3 to +68.3
     - +18.2 to +73.4
   * - with derate, FF
     - -62.7 to +0.7
     - -57.9 to +4.1
     - -19.1 to +42.9
     - -10.2 to +63.9
   * - derate off, SS
     - -43.0 to +23.4
     - -32.1 to +21.1
     - -29.0 to +43.4
     - -9.6 to +44.3
   * - derate off, FF
     - -46.0 to +16.8
     - -39.8 to +22.7
     - -35.8 to +26.9
     - -28.1 to +39.0

3,042 paths a side share a regional root and 358 part above it.

What bounds it
--------------

A pair of registers that appears on both sides shows how far its hold skew
(late capture against early launch) lies above its setup skew (early
capture against late launch). For the pairs that share a regional root:

.. list-table::
   :header-rows: 1

   * - Run
     - SS, hold less setup skew
     - FF, hold less setup skew
   * - with derate
     - 58.8 to 75.8 ps, median 65.3
     - 34.6 to 46.0 ps, median 38.7
   * - derate off
     - 15.7 to 23.8 ps, median 19.4
     - 8.8 to 14.1 ps, median 10.4

Both parts come from the clock path below the regional root, which the two
registers do not share: on the tile's side the gate stage, the tile gate and
the tile's own tree, 260 ps at SS from the regional root to ``beat_hits[0]``
of tile 3, 180 ps of them inside the tile; on the top's side the region's
tree with the delay that matches it. The 5% derate on those two paths adds about
0.1 of their sum to the gap. The rest comes from the kit's pin
capacitances, which the timer reads smaller for early arrivals than for late
ones: the same clock path without derate is about 3% longer late than
early (``clk_tree_region_2/Y`` drives 12.75 fF early and 14.41 fF late).

No balance moves a pair's two skews apart, so the larger of them is at least
half the gap: at SS no pair that shares a regional root can come below
29.4 ps on both sides, and half of them not below 32.6 ps, against the
specification's 30 ps. Balance moves only the centre of each pair, which
derate off still spreads from -43.0 to +43.4 ps at SS, by the tile's own
skew and the top's leaves. The budget can be met only with a shorter
unshared clock path. The gap at SS is about 0.13 of the unshared path (65 ps
on about 2 x 260 ps); with 10 ps left for balance it must stay under 40 ps,
which allows about 300 ps of unshared path in all, or about 150 ps on each
side, where the tile's gate and tree now take 230 to 260 ps. The tile's
boundary registers would have to sit about 70 ps behind its pin at SS, in a
tree whose other registers lie 175 ps behind it.
