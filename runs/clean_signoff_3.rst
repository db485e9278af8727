Third clean sign-off run
========================

Run ``clean-3`` is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` at commit
ba10703 in a fresh clone with an empty build folder, in a shell started by
``env -i`` as for the earlier clean runs. It is the first run from an empty
folder with the top's clock delay chains of BUFx2 (commit f2cb50c) and the
hold ECO's router at 19 passes. It started at 11:22 UTC and failed at 15:33
UTC in the top's hold ECO.

The tile
--------

The tile was built in 1 h 16 min and equals the tile of ``clean-2`` in every
figure that its sign-off records. Its sign-off ran beside the top's build:

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - tile sign-off
     - SIGNOFF PASS fea_tile, 26 passed: setup +37.9 ps at SS, hold
       +15.5 ps at FF, 14.98 mW at virus power, 40,680 cells, IR drop
       0.349% (VDD) and 0.336% (VSS)
   * - scan shift of the tile's final netlist
     - pass
   * - latency probe, four-state run
     - pass

The tile's final reports (``build/fea_tile/report/summary.rpt``)::

    func at SS   worst slack max 37.9    worst slack min 40.0
    func at FF   worst slack max 306.3   worst slack min 15.5
    shift at SS  worst slack max 3860.8  worst slack min 40.0
    shift at FF  worst slack max 4200.3  worst slack min 15.5

The record check wrote the tile's figures into ``runs/signoff.csv``, whose
top rows are still those of ``clean-1``.

The top
-------

The top's stages up to routing ran without a fault. Repair at global
routing left one setup miss of -7.8 ps at ``hit_ready`` on the routing
estimate, and the detailed router finished clean after seven passes
(10,688, 1,143, 574, 7, 1, 1 and 0 violations, 70 min).

The hold ECO balanced the trunk halves (555.2 and 568.6 ps at SS) with one
buffer, put 241 hold buffers ahead of 231 endpoints with none left for lack
of setup slack, and placed the 242 new cells within 1.1 um of their
targets. Its router then stopped in its first pass::

    [ERROR DRT-1231] Pin u_feature_buffer.tag_entries\[166\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 284 DRT-1231

The router's pin access had scanned 39,288 instances, those around the
changes, and found an access point for every pin it scanned. The flop's
own placement did not change, since the ECO locks every placed cell before
it places the new ones. The build of the top failed, every step of the top
was listed as not run, and ``make signoff`` failed after 4 h 11 min.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - build of the top
     - fail: DRT-1231 in the hold ECO's router
   * - top sign-off, flat timing, idle power (both), scan shift of the
       top, SLVT share, IR maps, floorplan check, hand-off read-back
     - not run

The flop is an ``SDFHx1_ASAP7_75t_L`` at (251.154, 125.820) um in R0, among
unchanged neighbours and three hold buffers of routing-stage repair; its
``SE`` pin is on net ``net10465``. The ECO was run again in the same folder
with a ``pin_access`` command of its own ahead of the router. That pass also
scanned 39,288 instances, again left no pin without an access point
(``#stdCellPinNoAp = 0``), and the router stopped on the same pin at the
same point of its first pass. The change was not kept. The cause is not
found: the pin access finds the pin, and the router's worker does not. The
ECO's placement is not saved before the router, so the cells that the ECO
placed near the flop were not read. ``clean-2`` and ``array-trial-7`` ran
the same ECO through their routers on their own layouts.

The block is not signed off: the top of this run was not built to the end,
and no step of the top ran.
