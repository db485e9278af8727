Plan: early boundary registers
==============================

Status: built as the flow's default since commit 1573a30:
``TILE_BOUNDARY_BRANCH = 1`` in the tile's tree stage and
``ARRAY_BOUNDARY_BRANCH = 1`` in the top's, with the tile gates in SLVT
(``ARRAY_TILE_GATE_CELL = ICGx4_ASAP7_75t_SL``) and the tile's boundary
registers listed under ``[[timing.offset]]`` in its sign-off
configuration. With both options at 0 the flow builds the earlier clock
structure, as in ``clean-5``. The section "As built" below says where the
build departs from the plan; the run records "Boundary branches at both
levels" and "Sixth clean sign-off run" give its results. This plan is the
fourth attempt at the specification's boundary skew of 30 ps at every tile
boundary. It changes the clock structure of both levels and no RTL. It
halved the boundary skew (54.6 ps at SS on ``clean-6`` against 126.1 ps on
``clean-5``) and misses 30 ps.

Why the structure must change
-----------------------------

The skew of a path across a tile edge is its capture clock arrival less its
launch clock arrival, with the reconvergence credit of their common path,
at SS and FF with the 5% derate (specification, "Tile clock latency"). For
a pair of registers the hold skew (late capture against early launch) lies
above the setup skew (early capture against late launch) by about 0.13 of
the clock path that the two do not share: 0.1 from the derate and the rest
from the kit's early and late pin capacitances. No balance moves that gap,
so the larger of the two skews is at least half of it.

Today nothing below the regional root is shared. The tile's flops lie one
gate stage, one tile gate and the tile's tree behind the regional root, and
the top's boundary registers hang on the region's register tree, balanced
to them. On ``array-route-5`` (commit 0cab518) the unshared path was 230 to 260 ps a side at
SS, and the gap 58.8 to 75.8 ps (run record "Boundary skew of
array-route-5 and what bounds it"). Inside the tile the flops lie 153.3 to
226.6 ps behind the ``clk`` pin at SS (tile report of ``clean-5``, commit 9630f7b). To
leave 10 ps for balance under 30 ps, the gap must stay under about 40 ps,
which allows about 150 ps of unshared path a side.

The three earlier attempts moved the point where the two paths part
(a trunk of their own, the regional roots, column trees), but each left the
tile's own tree, about 180 ps, on the tile's side of the split. This plan
shortens the clock path of the boundary registers on both sides instead.

Structure
---------

1. Tile. The tile's boundary registers are its input register
   (``tile_rst_n``, ``beat_valid``, ``beat_end``, ``program_valid``,
   ``drain_request``, ``beat_hits`` with its code bits ``beat_codes``,
   ``program_index``, ``program_word``: 163 flops after synthesis) and its
   output register (``drain_valid``, ``drain_data``: 65 flops). None is behind an inferred clock gate. They get a branch of
   their own from a buffer at the ``clk`` pin, built before the main tree
   and kept out of it, with a target of 90 to 100 ps at SS. Every other
   register keeps the present tree.
2. Top. For each tile column, the registers that drive the column's tile
   inputs or take its tile outputs leave the region's register tree and
   hang on a branch below the last buffer ahead of the column's two tile
   gates, so that they share the clock path down to that buffer with the
   tiles' boundary registers. The branch is balanced against the tile's
   boundary registers, which the tile's timing view gives as the latency of
   its boundary pins, not against the mean of the tile's flops.
3. Budget. Below the shared buffer, the tile's side is the tile gate
   (about 35 ps) and the tile's branch, and the top's side its own branch:
   about 130 to 140 ps each at SS, for a gap of about 35 ps and up to 12 ps
   for balance.

What it costs
-------------

Registers on the short branches are clocked earlier than the registers that
feed them or that they feed, by about 80 to 100 ps at SS and about half that
at FF. The figures below are the slack of those paths now, measured once by
hand on the final files of ``clean-5`` (commit 9630f7b, functional mode, the top with the
tiles' views) and in the tile's reports of ``clean-5``. Make did not run
the measurement of the top. Its tool lines are in the run record "Fifth
clean sign-off run".

.. list-table::
   :header-rows: 1

   * - Paths
     - Now
     - After the change
   * - Tile, into the output register (drain group)
     - setup +183.4 ps at SS
     - about 100 ps less setup
   * - Tile, out of the input register (match and config stages)
     - hold +21.5 ps at FF (match), +21.3 ps (config)
     - about 45 ps less hold at FF: hold buffers on the input register's
       fan-out, setup at SS about unchanged (match +112.0 ps)
   * - Top, into the 936 registers that drive tile inputs
     - setup +118.0 ps at SS, hold +17.9 ps at FF
     - about 90 ps less setup at SS
   * - Top, out of the 524 registers that take tile outputs
     - setup +67.1 ps at SS, hold +14.6 ps at FF
     - about 45 ps less hold at FF: hold buffers

Scan chains are stitched by place and join early and late registers, so
shift mode gets hold paths of the same size, repaired with ``scan_en``
free as now. The tile's and the top's port budgets count from the
reference register that the sign-off names; where that register moves to a
short branch, the port budgets move with it.

Checks
------

- Flat timing of both final netlists, at SS and FF in both modes, on every
  endpoint through the tile ports: boundary skew at most 30 ps, setup and
  hold at least +10 ps.
- The sign-off command at both levels, with the 10 ps margin.
- Scan shift through every chain of both final netlists.
- Clock summary before and after for both levels: insertion, spread, clock
  and hold buffers, clock power; idle power at most 15% of full load.
- Virus IR maps of both levels before and after, since clock buffers
  change.
- No RTL changes, so the bench, mutants, coverage and equivalence stand;
  the sign-off reruns them.

As built
--------

- Tile. The branch has a root BUFx16f at the ``clk`` pin, two middle
  BUFx16f and a BUFx12f leaf for each 16 registers in order along the spine
  edge, all SLVT (``flow/fea_tile/boundary_branch.tcl``). A branch driven by
  the tile gate alone, with its leaves on the pin, reached 73 ps at SS
  (trial ``trial_gate``, commit fb76f5f) but
  left 853 data inputs short of hold by up to 130 ps, more than the repair
  could mend (run record "Tile boundary branch trial"). On the routed tile
  the boundary registers lie (``branch-tile-1``, commit ea5aa73) 66.0 to
  73.1 ps behind the pin at SS and 44.6
  to 50.6 ps at FF. The tile's views stage writes their mean beside each
  view (``fea_tile_boundary_CORNER.rpt``), and the top balances against it.
- The tile's boundary registers are its port registers, and the sign-off
  holds port registers near the mean arrival of all registers. With the
  branch they must be listed under ``[[timing.offset]]`` in the tile's
  sign-off configuration; the development runs listed them in a copy of
  it, and the committed configuration lists them once the branch is the
  default. The port budgets do not change.
- Top. Each region's boundary registers hang on a branch from the regional
  root, which also drives the column's two gates: a root BUFx16f, middle
  buffers of their own for the launching and for the capturing registers,
  and BUFx12f leaves of at most eight registers within 30 um. Registers
  that take tile outputs through up to six cells count. Early leaves are
  delayed in rounds; each role is balanced on its own against the tile's
  boundary registers, by stages chosen from SLVT and RVT buffers for the
  worse corner, since the tile's side and the branch do not scale alike
  from SS to FF.
- Common stages ahead of each region's gates and branch root bring the
  branch registers back to the mean of the other registers, so that the
  mean arrival, from which the top's port budgets count, stays with the
  port registers. Both sides of every boundary path share them.

Open points
-----------

The design review's table "Review of the early boundary register plan"
lists six findings on this plan (B1 to B6), with the figures measured
since. The clean run ``clean-6`` (commit 1573a30) reads 54.6 ps of boundary
skew at SS and 55.0 ps at FF, with flat setup +15.6 ps and hold +14.8 ps,
and passes every other step of ``make signoff`` (run record "Sixth clean
sign-off run"). What is left:

- A pair's hold skew lies 31.8 to 52.0 ps above its setup skew at SS. Half
  the spread of each top leaf's boundary skews, the bound of any balance of
  that leaf, reads up to 31.3 ps at SS on the leaves of column 3's
  launching registers, which stand 80 to 150 um west of their tile gates;
  so no balance of this structure meets 30 ps there.
- The balance is made on the placement estimate, by region and role. On
  the routed layout column 3's launching registers come late and the
  capturing registers of columns 2 and 3 come late at FF, by 20 to 45 ps.
  A balance of each leaf on the extracted layout, at both corners, is not
  built.
- The tile's side (SLVT gate and branch) and the top's stages do not
  scale alike from SS to FF.
- A balance of each leaf on the extracted layout at both corners is built
  as an ECO option, ``ARRAY_ECO_BOUNDARY`` (off by default;
  ``flow/fea_array/boundary_eco.tcl`` and ``eco_skew.tcl``). On a
  development run from the routed top of ``clean-6`` (``eco5-2``, commit
  8c75224) it read
  38.8 ps of boundary skew at SS and 52.3 ps at FF, with each leaf's bound
  under 30 ps at both corners (27.3 ps at SS, 21.5 ps at FF), flat setup
  +4.0 ps and hold +10.6 ps. Column 3's leaves stay 27 to 33 ps late at FF
  while 13 to 18 ps late at SS: their clock path is mostly wire, whose delay
  hardly changes between corners, and the regions 0 and 3 keep their gate
  delay stage, without which those leaves would come later still (run
  record "Boundary balance on the extracted wires").
- A fifth attempt would need all of: column registers kept within a few
  tens of microns of their tile gates, the branch split at the column's
  gates rather than at the regional root, a tile branch of one level less,
  and a balance of each leaf on the extracted layout at both corners. With
  the tile's side at about 110 to 130 ps at SS below the gate's input and
  both sides equal, the gap stays at 32 to 38 ps, which leaves 11 to 14 ps
  for balance error and spread.
- The main tree's spread inside the tile (73 ps on ``clean-5``) is not
  changed by this plan.
