Fourth clean sign-off run
=========================

Run ``clean-4`` is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` at commit
0a7e8c3 in a fresh clone with an empty build folder, in a shell started by
``env -i`` as for the earlier clean runs. It is the first clean run in which
the hold ECO's router runs in sessions of its own and is started again after
a pin without access point. It started at 18:00 UTC and ended at 21:09 UTC
(3 h 9 min, on a faster machine than the earlier clean runs). The sign-off
command passed at both levels. ``make signoff`` failed on two project
steps, flat timing and the hand-off read-back.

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
     - fail, boundary skew 126.1 ps at SS and 105.7 ps at FF against 30 ps
   * - scan shift of both levels
     - pass
   * - SLVT share
     - pass, 10.8% tile and 1.9% top
   * - IR maps, latency probe, four-state run, floorplan check
     - pass
   * - hand-off read-back
     - fail on the model writer's views; pass with the view pairs of
       commit dbd0a49 on this run's final files (below)

The tile
--------

The tile was built in 48 min and equals the tile of ``clean-2`` and
``clean-3`` in every figure that its sign-off records: setup +37.9 ps at
SS, hold +15.5 ps at FF, 14.98 mW at virus power, 40,680 cells, IR drop
0.349% (VDD) and 0.336% (VSS).

The top
-------

Repair at global routing left -8.3 ps of setup at ``hit_ready`` on the
routing estimate (-7.8 ps in ``clean-3``). The detailed router finished
clean in 28 min. The hold ECO balanced the trunk halves (555.2 and 568.2 ps
at SS) with one buffer, put 234 hold buffers ahead of 225 endpoints, none
left for lack of setup slack, and placed the 235 new cells. Its router's
first session stopped after 4 min on the pin that had stopped ``clean-3``::

    [ERROR DRT-1231] Pin u_feature_buffer.tag_entries\[166\]$_DFFE_PP_/SE does not have access point
      stopped on pin u_feature_buffer.tag_entries\[166\]$_DFFE_PP_/SE without access point: its net is routed again

The second session cleared the wires of ``net10465``, the scan enable net
of that pin, routed it again from its guide with the ECO's nets, and
finished with no violations in 18 min. The setup ECO then changed 24 cells
within their footprints. The top's final reports
(``build/fea_array/final_report``)::

    func at SS   worst slack max 14.7    worst slack min 28.8
    func at FF   worst slack max 132.0   worst slack min 11.4
    shift at SS  worst slack max 681.9   worst slack min 28.8
    shift at FF  worst slack max 807.9   worst slack min 11.4

The top's sign-off read setup +14.65 ps at SS and hold +11.42 ps at FF,
212.78 mW at virus power, and an IR drop of 1.516% (VDD, 10.6 mV at
``u_program.ram[3].u_ram.u_macro``) and 1.320% (VSS, 9.24 mV at
``u_tile_6``), with 33,164 cells in the top's final netlist. Both levels
now hold the specification's 10 ps of setup and hold margin in the
sign-off.

Flat timing
-----------

Flat timing of both final netlists gives the same worst paths as the top's
reports, setup +14.7 ps at SS (``hit_valid`` to ``hit_ready``) and hold
+11.4 ps at FF (``feat_ready`` to ``u_feature_buffer.out_select[2]``), so it
holds the margin too. The boundary skew is 126.1 ps at SS and 105.7 ps at
FF, against 73.4 and 63.9 ps on ``array-route-5``, the best so far. The run
record "Boundary skew of array-route-5 and what bounds it" gives why no
balance of this clock structure brings it under 30 ps at SS.

Idle power
----------

The gate-level stream run of both final netlists (``make idle-power-gate``)
reads::

    window       start_ns     end_ns   cells_mW   clock_mW  leakage_mW  macros_mW
    sustained    6637.857   7165.951    135.654     27.295       0.598     36.034
    idle         7243.805   7844.125     16.370      8.383       0.782     35.979
    FIGURE idle_power_gate_pct 12.07

Idle power is 12.07% of full load, against 15.20% on ``clean-2``, whose top
had no BUFx2 delay chains. The clock network is 51.2% of idle cell power.

Hand-off read-back
------------------

In the run, ``make handoff-check`` failed on the views of OpenSTA's model
writer, as in the run record "Hand-off views of both levels": the top's SS
view read ``rst_n`` setup 546.2 ps and ``hit_valid`` hold 44.5 ps better
than the extracted netlist. After the run, the checkout was moved to commit
dbd0a49, which hands off a late and an early view per corner, moved onto
the extracted netlist's own port timing, and ``make handoff handoff-check
HANDOFF_READ_ONLY=1 THREADS=4`` was run in the same folder on the run's
final files. Only hand-off rules ran. Its outcome is in the section
"Hand-off views after the run" below.

The block is not signed off: flat timing misses the boundary skew.

Hand-off views after the run
----------------------------

``make handoff handoff-check HANDOFF_READ_ONLY=1 THREADS=4`` at commit
dbd0a49 wrote the late and early view pairs of both levels from the run's
final files and read them back at SS, TT and FF. Every read-back passed.
The pairs give the extracted netlist's worst slack of every port group
within 0.01 ps, and the plain constraints give the project's within
0.05 ps. The top's SS read-back, in ps:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, netlist and views
     - Hold, netlist and views
   * - ``feat_data``
     - 15.8
     - 56.9
   * - ``feat_ready``
     - 36.0
     - 55.8
   * - ``hit_data``
     - 29.8
     - 36.6
   * - ``hit_valid``
     - 14.7
     - 39.4
   * - ``ring_in_valid``
     - 4,337.3
     - 43.5
   * - ``rst_n``
     - 876.3
     - not checked
   * - ``scan_in``
     - 234.9
     - 40.5
   * - ``scan_out``
     - 264.6
     - 73.8

The view script's report of the SS pair (``build/fea_array/views/pair_ss.rpt``)
gives the largest moves from the writer's view::

    setup and hold (the same in both views): 680 tables, largest move +546.21 ps (rst_n setup fall clk)
    early clock to output: 1168 tables, largest move -276.84 ps (feat_data[209] hold rise clk)

The views are fitted to the netlist at the plain constraints' drivers and
loads, so the read-back matches them there by construction. Away from that
point the top's pair followed a move of the netlist of up to 22.7 ps within
5.9 ps (BUFx2 on every input, 6 fF loads), measured once by hand and not by
make. Make deleted the writer's TT and FF views of the top as intermediate
files after this run; the rules now keep them.

Pictures and the folder after the run
-------------------------------------

The floorplan pictures of the run's final layouts were drawn from their
DEF files with the commands of ``make pictures``. The README shows the top's.
The tile's is kept beside the record:

.. image:: images/fea_tile_floorplan_clean_4.png
   :width: 45%

A first ``make pictures THREADS=4`` in the run's folder began to rebuild
the tile from its floorplan, since the thread count is part of every
stage's inputs and the run had used 8. It was stopped in the tile's
detailed routing. The final files of both levels, which every figure here
comes from, kept their dates from the run, but the tile's databases from
floorplan to global routing in that folder are now those of a THREADS=4
build.

Release runs
------------

``signoff run --release`` ran at both levels on the run's build, with the
checkout at commit 726fa25, whose flow and sign-off configuration equal
those of 0a7e8c3, each with its own output folder::

    signoff run signoff/fea_tile.toml --release -j 4 --out build/release/fea_tile
    signoff run signoff/fea_array.toml --release -j 8 --out build/release/fea_array

Both passed, and their record checks matched the figures that the run had
written into ``runs/signoff.csv`` (20 of 20 for the tile, 21 of 21 for the
top)::

    SIGNOFF PASS fea_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fea_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads not applicable in this folder because the clone has no
locked limits beside it; ``signoff lock`` passes in the project's checkout.
The release bars do not cover the project's own scripts, so the boundary
skew stays open beside these passes.
