Sixth clean sign-off run
========================

Run ``clean-6`` is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` at commit
1573a30 in a fresh clone with an empty build folder, in a shell started by
``env -i`` with an empty home folder, as for the earlier clean runs. It is
the first clean run with the boundary branches of both levels as the flow's
default (``TILE_BOUNDARY_BRANCH=1``, ``ARRAY_BOUNDARY_BRANCH=1``, SLVT tile
gates), and with the tile's 228 boundary registers listed under
``[[timing.offset]]`` in the committed ``signoff/fea_tile.toml``
(plan "Plan: early boundary registers"). It started at 08:57 UTC and ended
at 11:08 UTC (2 h 11 min). The sign-off command passed at both levels, and
every project step passed except flat timing, which misses the boundary
skew. ``make signoff`` therefore exited with a failure (status 2), on that
step alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - build of the top
     - pass
   * - tile sign-off
     - SIGNOFF PASS fea_tile, 26 passed, with the note "228 listed
       registers are not held to the mean arrival"
   * - top sign-off
     - SIGNOFF PASS fea_array, 28 passed
   * - gate-level idle power
     - pass, 12.91% of full load (at most 15%)
   * - idle power from RTL activity
     - pass, 10.72%
   * - flat timing
     - fail, boundary skew 54.6 ps at SS and 55.0 ps at FF against 30 ps;
       setup +15.6 ps at SS and hold +14.8 ps at FF hold the margin
   * - scan shift of both levels
     - pass
   * - SLVT share
     - pass, 10.7% tile and 3.4% top
   * - IR maps, latency probe, four-state run, floorplan check
     - pass
   * - hand-off read-back
     - pass at both levels, at SS, TT and FF

Times: the tile was built and signed off by 09:35. The top's build ran
from 09:27 to 10:44 (global routing 11 min, detailed routing 24 min, the
hold ECO's router 17 min). The top's sign-off and the project's steps then
ran four at a time until 11:08.

The tile
--------

The tile's final netlist equals that of the development build
``branch-tile-1`` (commit ea5aa73) byte for byte. Its boundary registers
lie 66.0 to 73.1 ps behind the ``clk`` pin at SS (mean 69.9) and 44.6 to
50.6 ps at FF (mean 47.6), as written beside its views. Sign-off figures:
setup +44.7 ps at SS, hold +15.7 ps at FF, 5,276.3 um2 of cells, 15.156 mW
at virus power, 40,899 cells, IR drop 0.348% (VDD) and 0.380% (VSS).

The top
-------

The top's tree stage repeated that of ``branch-array-2`` (commit 5dc2fda):
the same trim, gate and common stages (one gate stage in regions 0 and 3,
two trim stages in region 0; 2, 4, 3 and 2 common stages) and the same mean
boundary skews after the balance, -10.7 to +8.2 ps at SS and -1.8 to
+7.6 ps at FF on the placement estimate. The routed layout then differed
from that build. The ECO took one delay buffer out of the west half of the
trunk (west 557.0 ps, east 544.4 ps at SS before; 534.7 and 544.4 ps
after, read before the removed buffer's wire was routed again), upsized two
drivers and put 346 hold buffers ahead of 323 endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-5``
     - ``clean-6``
   * - setup at SS, hold at FF (sign-off)
     - +13.06 ps, +11.71 ps
     - +15.61 ps, +14.66 ps
   * - cell area, cells of the final netlist
     - 4,562.2 um2, 33,165
     - 4,637.4 um2, 33,842
   * - power at virus load (TT)
     - 212.78 mW
     - 216.08 mW
   * - IR drop, VDD and VSS
     - 1.516%, 1.320%
     - 1.828%, 1.337%
   * - idle power, gate-level and RTL activity
     - 12.07%, 10.00%
     - 12.91%, 10.72%
   * - clock network share of idle cell power (gate-level)
     - 51.2%
     - 55.3%
   * - wire length
     - 558,339 um
     - 562,907 um

The gate-level stream run reads::

    window       start_ns     end_ns   cells_mW   clock_mW  leakage_mW  macros_mW
    sustained    6637.857   7165.951    138.410     29.836       0.615     36.034
    idle         7243.805   7844.125     17.865      9.880       0.804     35.979
    FIGURE idle_power_gate_pct 12.91

.. figure:: images/fea_array_floorplan_clean_6.png

   Final layout of ``clean-6`` from its DEF, drawn by
   ``scripts/floorplan_image.py`` with the options of ``make pictures`` and
   one more group, ``--group 'boundary branch buffers=^clk_edge_'``, run
   outside make so that no stage could be rebuilt. The 705 buffers of the
   boundary branches lie along the spine beside the column registers.

Flat timing
-----------

Flat timing of both final netlists (``make flat-timing`` inside the run)::

    mode   corner clocks      setup_wns   setup_tns  hold_wns  hold_tns edge_setup edge_hold edge_skew
    func   SS     propagated       15.6         0.0      17.3       0.0      195.6      42.5      54.6
    func   FF     propagated      143.0         0.0      14.8       0.0      433.6      20.1      55.0
    shift  SS     propagated      683.3         0.0      17.3       0.0     6858.1      42.5      54.6
    shift  FF     propagated      808.4         0.0      14.8       0.0     7096.1      20.1      55.0

The worst setup path is ``u_feature_buffer.lane_select[22]`` to
``feat_data[470]`` (+15.6 ps at SS) and the worst hold path
``u_broadcast.prog_stage[422]`` to ``tile_bcast_hits[199]`` (+14.8 ps at
FF), both above the specification's 10 ps of margin. The boundary skew,
54.6 ps at SS and 55.0 ps at FF, is less than half of ``clean-5``'s 126.1
and 105.7 ps and about that of ``branch-array-2`` (53.5 and 58.8 ps), and
still misses 30 ps. The boundary breakdown of the run's logs
(``scripts/boundary_paths.py``) reads, for the groups that hold the
worst paths:

.. list-table::
   :header-rows: 1

   * - Group, skew in ps
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``u_tile_3`` in (column 3's launching registers)
     - -41.1 to -6.4
     - 9.1 to 40.9
     - -42.8 to -7.3
     - -10.3 to 21.9
   * - ``u_tile_7`` in
     - -48.2 to -12.3
     - 1.7 to 33.4
     - -49.5 to -11.8
     - -18.3 to 15.9
   * - ``u_tile_7`` out (column 3's capturing registers)
     - -27.9 to 5.7
     - 15.9 to 54.6
     - -5.2 to 24.6
     - 20.9 to 55.0
   * - ``u_tile_6`` out
     - -10.3 to 8.4
     - 24.5 to 46.8
     - -0.5 to 13.3
     - 24.4 to 37.6

Pairs listed on both sides read their hold skew 31.8 to 52.0 ps above
their setup skew at SS (median 41.0) and 19.7 to 34.1 ps at FF (median
26.5).

What limits the boundary skew
-----------------------------

A delay added ahead of the clock buffer that drives a top register moves
the skew of all that buffer's boundary paths, setup and hold alike, by the
same amount, so no balance of the top's leaves brings them nearer zero
than half their spread. ``scripts/boundary_paths.py`` now lists that bound
for each of the 251 top buffers that drive boundary registers; on this run
it reads 16.7 to 31.3 ps at SS (median 23.3) and 10.6 to 22.8 ps at FF
(median 15.0), each corner taken alone, against 31.0 to 69.2 ps at SS on
``clean-5``. The worst buffers are the leaves of column 3's launching
registers (``clk_edge_leaf_3_13`` and ``_14``, 31.3 and 31.2 ps at SS),
which stand 80 to 150 um west of the column's tile gates, between the
SRAM pairs P3/P7 and F0. Their unshared clock path is long on both sides:
on ``branch-array-2``, whose tree stage this run repeated, the path from
``tile_bcast_hits[300]`` into ``u_tile_3/beat_hits[12]`` read 172 ps early
and 198 ps late below the last common stage on the top's side (branch
root, middle buffer over about 80 um, one leaf delay stage, leaf) and
156 ps early and 183 ps late on the tile's side (one gate delay stage, the
SLVT gate and the tile's branch), 1.15 times early rather than the
derate's 1.105, since the derated slews add to the derated delays. That
pair's hold skew lay 52 ps above its setup skew at SS.

Two things therefore bound the structure as built: the 30 ps budget would
need each leaf balanced at both corners within a few picoseconds, on the
extracted layout rather than the placement estimate, and even then column
3's launching leaves stay above 30 ps at SS. The tile's side below the
gate's input is at least the gate and the tile's branch, about 110 to
130 ps at SS, so with both sides equal the gap cannot fall below about
0.146 of twice that, 32 to 38 ps, which leaves 11 to 14 ps for the
balance error and the spread inside a leaf. A fifth attempt needs all of:
column registers kept within a few tens of microns of their tile gate, a
branch split at the column's gates rather than at the regional root, a
tile branch of one level less, and a balance of each leaf on the
extracted layout at both corners. None of it is built.

IR maps
-------

The run's maps are in the IR record (images ``fea_tile_ir_*_clean_6.png``
and ``fea_array_ir_*_clean_6.png``), drawn by ``make ir-record-maps`` from
the sign-off's ir output of this run.

Repeatability
-------------

With the flow of commit 1573a30, whose stages match those of ea5aa73 and
5dc2fda with the options set, the tile repeated ``branch-tile-1`` exactly
and the top repeated ``branch-array-2``'s tree stage; the routed top
differed, as the top's router has before (README, known weaknesses).

The block is not signed off: flat timing misses the boundary skew.
``runs/signoff.csv`` holds the figures that this run's two sign-off runs
wrote.

``signoff run --release`` then ran at both levels on the run's build, with
the checkout moved to commit 13afb28, which adds this record and the run's
``runs/signoff.csv`` and changes no flow, constraint or sign-off file, each
with its own output folder::

    signoff run signoff/fea_tile.toml --release -j 4 --out build/release/fea_tile
    signoff run signoff/fea_array.toml --release -j 8 --out build/release/fea_array

Both passed, and their record checks matched the figures in
``runs/signoff.csv`` (20 of 20 for the tile, 21 of 21 for the top)::

    SIGNOFF PASS fea_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fea_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars do not cover the project's own scripts, so the boundary
skew stays open beside these passes, and release 1.0 stays that of
``clean-4``.
