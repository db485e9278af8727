Boundary branches at both levels
================================

These runs build the plan "Plan: early boundary registers" in both levels
for the first time, as the fourth attempt at the specification's boundary
skew of 30 ps. They ran in a scratch clone at
``/var/cache/clevedon-fea/bb`` with ``THREADS=8`` and the options::

    TILE_BOUNDARY_BRANCH=1 ARRAY_BOUNDARY_BRANCH=1 ARRAY_TILE_GATE_CELL=ICGx4_ASAP7_75t_SL

The tile's synthesis, floorplan and placement, and the top's synthesis,
were copied from ``clean-5`` (commit 9630f7b), whose stage inputs they
match; every later stage ran. They are development runs, not clean
sign-off runs, and the flow's defaults stay as in ``clean-5``.

Tile (run ``branch-tile-1``)
----------------------------

``make tile-views tile-report`` at commit ea5aa73. The tree stage holds the
228 input and output registers off the builder's tree and clocks them from
a root BUFx16f at the ``clk`` pin, two middle BUFx16f and BUFx12f leaves of
16, all SLVT, the values of trial ``trial_root_sl_mid2`` (run record "Tile
boundary branch trial").

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-5``
     - ``branch-tile-1``
   * - Boundary registers behind the ``clk`` pin, views (SS, FF)
     - with the others
     - 66.0 to 73.1 ps (mean 69.9), 44.6 to 50.6 ps (mean 47.6)
   * - Mean clock arrival of all registers, views (SS, FF)
     - 171.3 ps, 103.6 ps
     - 164.9 ps, 100.1 ps
   * - Hold buffers of the tree stage
     - 6,446
     - 6,661
   * - Setup, hold (routed, the tile's report)
     - +37.9 ps, +15.5 ps
     - +44.7 ps, +15.7 ps
   * - Cell area, power at virus load (sign-off)
     - 5,257.5 um2, 14.983 mW
     - 5,276.3 um2, 15.156 mW

``signoff run signoff/fea_tile.toml -j 4 --only timing`` on this tile
failed one item class, the port registers' skew against the mean arrival::

    fail port_skew/func/SS/clk: 0.10171 ns (at most 0.046875), drain_data[15]$_DFF_P_/CLK at 0.0925, mean 0.1942; 228 of 230 port registers over

The boundary registers are the tile's port registers and now lie about
100 ps ahead of the mean at SS by design. With the 228 registers listed
under ``[[timing.offset]]`` (registers clocked apart for pin timing) in a
copy of the tile's configuration that was not committed, the full
sign-off run gave ``SIGNOFF PASS fea_tile: 27 passed``, with the note
"228 listed registers are not held to the mean arrival". The port budgets
stayed as specified and held (slack, 30 of 30 items).

Tests of the top's tree stage
-----------------------------

Before ``branch-array-1``, the top's tree stage with branches ran twice by
hand on the placed top of ``clean-5`` (``openroad flow/fea_array/cts.tcl``
with the environment that make exports, ``THREADS=4``, the build folder
``/var/cache/clevedon-fea/bbtop``), with the code of commit a9db8a8 before
its trim cells were chosen. The tile's boundary latency was a stand-in of
109.0 ps at SS and 56.5 ps at FF, read on the placement estimate of the
tile's tree stage, where a BUFx4 drives ``clk``. Mean boundary skew of the
tiles, registers after the tile's boundary registers, SS and FF:

.. list-table::
   :header-rows: 1

   * - Test: tile gate, root stages
     - Before balance
     - After balance
   * - 1: ICGx4 RVT gates, LVT stages
     - -47.8 to -70.6 ps, -3.2 to -22.7 ps
     - -6.0 to -16.3 ps, +10.5 to +20.6 ps (2 to 3 stages a region)
   * - 2: ICGx4 SLVT gates, SLVT stages
     - -29.3 to -53.1 ps, +3.7 to -16.0 ps
     - -4.3 to -20.8 ps, +8.6 to +17.0 ps (1 to 3 stages a region)

The two corners stayed about 25 ps apart after the balance. Part of it was
the stand-in latency, which holds the BUFx4's delay; the views of the routed
tile, written without a driving cell, read 69.9 and 47.6 ps. The SLVT gate
shortened the tile's side by about 19 ps at SS and 8 ps at FF, and was kept
(``ARRAY_TILE_GATE_CELL=ICGx4_ASAP7_75t_SL``); the root stages were then
chosen from SLVT and RVT buffers for the worse corner. With the routed
tile's latency ``branch-array-1`` balanced at -3.5 to +5.5 ps at SS and
-0.2 to +9.1 ps at FF. Two more runs of the tree stage, on the placed top of
``branch-array-1`` with the code of commits 3aee400 and 5dc2fda, checked the
second build's changes before it ran; the second is the tree stage of
``branch-array-2`` given below.

Top (run ``branch-array-1``)
----------------------------

``make array-final-report handoff`` and ``make flat-timing`` at commit
a9db8a8, against ``branch-tile-1``. Each clock region's boundary registers
(those that drive tile inputs, and those that take tile outputs through up
to three cells: 363 a region) hang on a branch from the regional root, and
each branch was balanced against the tile's boundary registers by one
stage ahead of its root in regions 0 to 2. After the tree stage the mean
boundary skew of the tiles read -3.5 to +5.5 ps at SS and -0.2 to +9.1 ps
at FF on the placement estimate; the tree stage's hold repair inserted
2,555 buffers, against 339 in ``clean-5``. The top's final reports read
setup +15.1 ps at SS and hold +10.6 ps at FF.

Flat timing of both final netlists::

    mode   corner clocks      setup_wns   setup_tns  hold_wns  hold_tns edge_setup edge_hold edge_skew
    func   SS     propagated       15.1         0.0      16.5       0.0      157.7      53.0     104.7
    func   FF     propagated      133.3         0.0      10.6       0.0      408.2      20.7      77.1
    shift  SS     propagated      683.3         0.0      16.5       0.0     6820.2      53.0     104.7
    shift  FF     propagated      808.1         0.0      10.6       0.0     7070.7      20.7      77.1

The gap between a pair's hold skew and its setup skew, which the derate
sets on the clock path the pair does not share, halved:

.. list-table::
   :header-rows: 1

   * - Pairs that share a regional root, hold less setup skew
     - ``clean-5``
     - ``branch-array-1``
   * - SS
     - 59.6 to 83.4 ps, median 66.9
     - 31.6 to 45.1 ps, median 34.6
   * - FF
     - 35.2 to 52.6 ps, median 38.4
     - 19.7 to 32.4 ps, median 22.7

Most paths now lie within 30 ps. The misses came from three classes,
found by listing every boundary path beyond 30 ps in the SS log:

- Column 3's launching registers stand west of it, in region 2. Their
  leaves sat at the centroids of groups halved from the whole branch, up
  to 60 um from some of their registers, which came up to 80 ps late
  (setup skew down to -80.4 ps into ``u_tile_7``).
- Two ``column_valid`` registers take ``drain_valid`` through more than
  three cells, so they stayed on a region tree: 104.7 ps of hold skew, the
  figure of the run. One register of that kind that the branch did take
  sat 117 um from its leaf.
- The launching registers came about 12 ps earlier than the capturing
  ones, so the inward paths leaned to hold skew (medians +22 to +29 ps at
  SS).

The top's sign-off run on this build (``signoff run
signoff/fea_array.toml -j 6``, in its own folder) gave ``SIGNOFF FAIL
fea_array: 28 passed; failed:
clocks``, with setup +15.1 ps, hold +10.6 ps, 4,640.5 um2 of cells
(4,562.2 in ``clean-5``) and 214.28 mW at virus load (212.78). The clocks
check failed on two items::

    fail port_skew/func/SS/clk: 0.050061 ns (at most 0.046875), tag_tag[3]$_DFFE_PP_/CLK at 0.5974, mean 0.5473; 34 of 1796 port registers over
    fail slew/func/TT: 150.97 ps (at most 60), u_drain.column_valid[0]$_SDFF_PN0_/CLK; 6 of 5536 pins over

The 1,452 branch registers lie about 80 ps ahead of the other registers
and pull the mean arrival, from which the port budgets count, away from the
port registers; the slow edge is the register 117 um from its leaf.

Changes for the second build
----------------------------

Commits 3aee400 and 5dc2fda: launching and capturing registers get middle
buffers of their own and are balanced each on their own; registers reached
from tile outputs through up to six cells join the branch; leaves take at
most eight registers within 30 um; every early leaf is delayed by SLVT
BUFx2 stages, in rounds, up to the latest tenth of its region's leaves; and
each region's gates and branch root get common stages ahead of both, until
the branch registers' mean lies within half a stage of the other
registers' mean. Both sides of every boundary path share those stages.

Top, second build (run ``branch-array-2``)
------------------------------------------

``make array-final-report handoff`` and ``make flat-timing`` at commit
5dc2fda, against ``branch-tile-1``. Each region's branch now holds 234
launching and 129 capturing registers on 53 to 75 leaves. The leaf rounds
added 421 SLVT BUFx2 stages, after which a region's leaves spread over 18
to 26 ps at SS on the placement estimate; the balance took one gate stage
in regions 0 and 3 and two trim stages in region 0, and 2, 4, 3 and 2
common stages brought the branch registers to the mean of the other
registers (507.7 ps at SS). After the tree stage the tiles' mean boundary
skew read -10.7 to +7.8 ps at SS and -1.8 to +7.3 ps at FF, the port
registers lay -15.1 to +20.8 ps from the mean at SS (-15.3 to +18.7 ps in
``clean-5``), and the hold repair inserted 1,959 buffers. The hold ECO
inserted 212 buffers, the setup ECO changed 24 cells, and the router left
no violation. The final netlist holds 34,015 cells (33,165 in ``clean-5``).
The top's final reports read setup +16.3 ps at SS and hold +12.4 ps (SS)
and +15.0 ps (FF).

.. figure:: images/fea_array_floorplan_branch_array_2.png

   Final layout of ``branch-array-2`` from its DEF, drawn by
   ``scripts/floorplan_image.py`` with the options of ``make pictures`` and
   one more group, ``--group 'boundary branch buffers=^clk_edge_'``. The
   705 buffers of the boundary branches lie along the spine beside the
   column registers; column 3's stand between P3/P7 and F2, west of tiles 3
   and 7.

Flat timing of both final netlists::

    mode   corner clocks      setup_wns   setup_tns  hold_wns  hold_tns edge_setup edge_hold edge_skew
    func   SS     propagated       16.3         0.0      12.4       0.0      166.0      50.2      53.5
    func   FF     propagated      143.1         0.0      15.0       0.0      409.4      20.4      58.8
    shift  SS     propagated      685.2         0.0      12.4       0.0     6828.5      50.2      53.5
    shift  FF     propagated      809.2         0.0      15.0       0.0     7071.9      20.4      58.8

The boundary skew is 53.5 ps at SS and 58.8 ps at FF, the best of any
build (73.4 and 63.9 ps on ``array-route-5``) and still above 30 ps. No
path now parts above a regional root. The gap between hold and setup skew
of the pairs reads 32.0 to 52.6 ps at SS (median 42.0) and 19.8 to 35.1 ps
at FF (median 27.3). The paths beyond 30 ps at FF are:

- 158 setup paths into tiles 3 and 7 from column 3's launching registers
  (``tile_bcast_hits``, ``tile_prog_word``), whose setup skew has a median
  of -44.4 ps into ``u_tile_3``: the whole group comes late on the routed
  layout, while the placement estimate had balanced it to -2.4 ps. These
  registers stand in region 2, and their leaves hang on region 3's branch.
- 620 hold paths from tiles 2, 3, 6 and 7 into the capturing
  ``u_drain.column_data`` registers of columns 2 and 3, up to +47.3 ps:
  those registers come late at FF against SS, since their leaf stages and
  the tile's side do not scale alike between the corners.

``signoff run signoff/fea_array.toml -j 6 --only clocks`` on this build
passed all 16 items: the port skew and the clock edges that failed on the
first build hold now. The full sign-off run that followed (``-j 8``, in a
folder of its own) gave ``SIGNOFF PASS fea_array: 29 passed``, with setup
+16.3 ps and hold +11.8 ps, 4,649.8 um2 of cells and 216.12 mW at virus
load (212.78 mW in ``clean-5``). With ``branch-tile-1``'s pass, both levels
of these builds pass the sign-off command; flat timing's boundary skew is
the step that fails, as on ``clean-5``.

What is left
------------

The structure halves the derate's gap and brings most boundary paths
within 30 ps, but the balance is made on the placement estimate, by region
and role, and the routed layout moves whole groups by 20 to 45 ps. Meeting
30 ps needs a balance of each role and column on the extracted layout, as
the ECO already does for the trunk's halves, and stages that scale from SS
to FF as the tile's side does. Neither is built. The options stay off by
default until a clean sign-off run has built them.
