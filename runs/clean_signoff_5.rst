Fifth clean sign-off run
========================

Run ``clean-5`` is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` at commit
9630f7b in a fresh clone with an empty build folder, in a shell started by
``env -i`` with an empty home folder, as for the earlier clean runs. It is
the first clean run that writes the late and early hand-off view pairs and
reads them back inside the run. It started at 22:42 UTC and ended at
01:41 UTC (2 h 59 min). The sign-off command passed at both levels, and
every project step passed except flat timing, which misses the boundary
skew. ``make signoff`` therefore exited with a failure, on that step
alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - build of the top
     - pass
   * - tile sign-off
     - SIGNOFF PASS fea_tile, 26 passed
   * - top sign-off
     - SIGNOFF PASS fea_array, 28 passed
   * - gate-level idle power
     - pass, 12.07% of full load (at most 15%)
   * - idle power from RTL activity
     - pass, 10.00%
   * - flat timing
     - fail, boundary skew 126.1 ps at SS and 105.7 ps at FF against 30 ps;
       setup +13.1 ps at SS and hold +11.7 ps at FF hold the margin
   * - scan shift of both levels
     - pass
   * - SLVT share
     - pass, 10.8% tile and 1.9% top
   * - IR maps, latency probe, four-state run, floorplan check
     - pass
   * - hand-off read-back
     - pass at both levels, at SS, TT and FF

Times: the tile was built in 34 min (detailed routing 18 min) and signed
off at 23:26. The top's build took from 23:16 to 01:02: global routing
42 min, detailed routing 27 min, the hold ECO's two router sessions 4 and
19 min. The top's sign-off and the project's steps then ran four at a time
until 01:41.

The tile
--------

The tile's final netlist equals that of ``clean-4`` byte for byte, and its
reports of path groups at SS read the same. Its sign-off figures are
those of ``clean-4``: setup +37.9 ps at SS, hold +15.5 ps at FF, 14.98 mW
at virus power, 40,680 cells, IR drop 0.349% (VDD) and 0.336% (VSS).

The top
-------

Up to global routing the top repeated ``clean-4``: its global routing
report reads the same, with -8.3 ps of setup at ``hit_ready`` on the
routing estimate. The detailed router then made a different layout at the
same thread count (348,366 vias against 348,188 in ``clean-4``), with no
violations. From there on the figures differ slightly:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-4``
     - ``clean-5``
   * - trunk halves at SS before the hold ECO (west, east)
     - 555.2 ps, 568.2 ps
     - 555.2 ps, 568.8 ps
   * - trunk halves after the ECO (one buffer added)
     - 577.0 ps, 568.2 ps
     - 577.0 ps, 568.8 ps
   * - hold buffers, endpoints
     - 234, 225
     - 235, 227
   * - hold ECO router sessions
     - 2 (4 and 18 min)
     - 2 (4 and 19 min)
   * - cells changed by the setup ECO
     - 24
     - 18
   * - setup at SS, hold at FF (sign-off)
     - +14.65 ps, +11.42 ps
     - +13.06 ps, +11.71 ps
   * - placed cells of the top
     - 33,164
     - 33,165
   * - port skew at SS (limit 46.9 ps)
     - 44.3 ps
     - 44.7 ps

The hold ECO's first router session stopped on the same pin as in
``clean-3`` and ``clean-4``::

    [ERROR DRT-1231] Pin u_feature_buffer.tag_entries\[166\]$_DFFE_PP_/SE does not have access point
      stopped on pin u_feature_buffer.tag_entries\[166\]$_DFFE_PP_/SE without access point: its net is routed again

The second session cleared that net's wires, routed it again with the
ECO's nets, and left no violations. The top's final reports
(``build/fea_array/final_report``)::

    func at SS   worst slack max 13.1    worst slack min 28.8
    func at FF   worst slack max 133.7   worst slack min 11.7
    shift at SS  worst slack max 681.9   worst slack min 28.8
    shift at FF  worst slack max 807.9   worst slack min 11.7

The top's sign-off read 212.78 mW at virus power and an IR drop of 1.516%
(VDD, 10.61 mV) and 1.320% (VSS, 9.24 mV), as in ``clean-4``. Both levels
hold the specification's 10 ps of setup and hold margin.

Flat timing
-----------

Flat timing of both final netlists gives the top's worst paths: setup
+13.1 ps at SS (``hit_valid`` to ``hit_ready``) and hold +11.7 ps at FF
(``feat_ready`` to ``u_feature_buffer.out_select[2]``). Across the tile
ports the least hold slack at FF is 14.7 ps. The boundary skew reads
126.1 ps at SS and 105.7 ps at FF, the figures of ``clean-4``; the worst
hold path across a tile edge at FF, ``u_tile_3/drain_data[50]`` to
``u_drain.column_data[3][50]``, has 55.4 ps of skew. The run record
"Boundary skew of array-route-5 and what bounds it" gives why no balance of
this clock structure brings it under 30 ps at SS.

Idle power
----------

The gate-level stream run of both final netlists (``make idle-power-gate``)
reads::

    window       start_ns     end_ns   cells_mW   clock_mW  leakage_mW  macros_mW
    sustained    6637.857   7165.951    135.653     27.296       0.598     36.034
    idle         7243.805   7844.125     16.371      8.384       0.782     35.979
    FIGURE idle_power_gate_pct 12.07

The clock network is 51.2% of idle cell power and 20.1% of sustained cell
power.

Hand-off read-back
------------------

The run wrote each level's late and early view pair per corner from its
final files, each corner in a session of its own, and ``make
handoff-check`` read them back at SS, TT and FF. Every read-back passed.
The view pairs give the extracted netlist's worst slack of every port
group within 0.01 ps, and the hand-off constraints give the project's
within 0.05 ps. As in ``clean-4``, the pairs are fitted at the plain
constraints' drivers and loads, so the read-back matches them there by
construction; their accuracy away from that point was measured once by
hand on ``clean-4`` and not in this run.

Repeatability
-------------

With the same commit of the flow and the same thread count, the tile
repeated ``clean-4`` exactly, and the top repeated it up to global routing.
The top's detailed router did not repeat its layout, which moved the top's
setup slack by 1.6 ps and its hold slack by 0.3 ps. The README lists this
among the known weaknesses.

The block is not signed off: flat timing misses the boundary skew.

Release runs
------------

``signoff run --release`` ran at both levels on the run's build, with the
checkout moved to commit 96c6c9b, which adds the run's ``runs/signoff.csv``
and changes no flow, constraint or sign-off file, each with its own output
folder::

    signoff run signoff/fea_tile.toml --release -j 4 --out build/release/fea_tile
    signoff run signoff/fea_array.toml --release -j 8 --out build/release/fea_array

Both passed, and their record checks matched the figures that the run had
written into ``runs/signoff.csv`` (20 of 20 for the tile, 21 of 21 for the
top)::

    SIGNOFF PASS fea_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fea_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads not applicable in that folder because the clone has no
locked limits beside it; ``signoff lock`` passes in the project's checkout.
The release bars do not cover the project's own scripts, so the boundary
skew stays open beside these passes.

The floorplan picture of the top's final layout
(``images/fea_array_floorplan_clean_5.png``, shown in the README) was drawn
from the run's DEF with the commands of ``make pictures``, outside make so
that no stage could be rebuilt. The tile's picture equals that of
``clean-4`` byte for byte.

Slack around the top's boundary registers, by hand
--------------------------------------------------

For the plan "Plan: early boundary registers", one OpenSTA session a
corner read the run's final top with the tiles' views, the extracted
parasitics and the functional constraints, and reported the slack of the
paths into and out of the top's boundary registers. The registers that
drive tile inputs were found through buffers from the tiles' input pins
(scan pins left out), and those that take tile outputs as the endpoints of
paths through the tiles' ``drain_*`` pins. The script was written for this
measurement, was not committed, and make did not run it::

    top registers that drive tile inputs: 936; that take tile outputs: 524
    SS setup into the launching registers (their D): 118.0
    SS hold into the launching registers (their D): 57.1
    SS setup from the capturing registers: 67.1
    SS hold from the capturing registers: 39.3
    FF setup into the launching registers (their D): 445.3
    FF hold into the launching registers (their D): 17.9
    FF setup from the capturing registers: 373.4
    FF hold from the capturing registers: 14.6

The worst setup path into a launching register ends at
``tile_bcast_hits[350]$_DFFE_PP_/D``. The worst hold path at SS out of a
capturing register ends on a scan input, ``tile_prog_word[246]$_DFFE_PP_/SI``.
