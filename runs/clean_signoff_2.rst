Second clean sign-off run
=========================

Run ``clean-2`` is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a fresh
clone with an empty build folder, in a shell started by ``env -i`` as for
``clean-1`` (run record "First clean sign-off run"). Its build folder no
longer exists: the figures below were read from its summary, its logs and
its reports while they stood, and the ``runs/signoff.csv`` that it wrote was
not kept, so that file still holds the figures of ``clean-1``.

First pass, commit 44e6b93
--------------------------

Started at 03:14 UTC from an empty folder. The tile was built in 1 h 17 min
with the tile's hold margin at 22 ps: clock tree synthesis placed 6,446 hold
buffers, where 3,523 stood at 15 ps. The tile's sign-off ran beside the
top's build and gave SIGNOFF PASS fea_tile: setup +37.9 ps at SS, hold
+15.5 ps at FF, 14.98 mW at virus power, 40,680 cells.

The top's hold ECO stopped with ``invalid command name "NULL"`` at its
buffer placement: one endpoint of a hold miss was an output port, which has
no instance pin to take the buffer's location from. The build of the top
and every step that reads it were listed as failed or not run.

Second pass, commit 0616b67
---------------------------

The hold ECO now takes a port's location from its pin shape (commit
0616b67). The clone was brought to that commit and the same command run in
the same folder at 06:36 UTC; every stage whose inputs had not changed
stood, the top was rebuilt from its ECO on, and every sign-off step ran
again. This is therefore not one run from an empty folder. It ended at
about 09:15 UTC.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - tile sign-off
     - SIGNOFF PASS fea_tile (setup +37.9 ps at SS, hold +15.5 ps at FF,
       14.98 mW)
   * - top sign-off
     - SIGNOFF FAIL fea_array: the routing and LVS checks found one M2
       short between a hold buffer of the ECO (``eco_hold_13415514``) and
       the net ``tile_prog_word[196]`` at (301.437, 150.075) um; every
       other check passed: setup +6.8 ps at SS, hold +12.4 ps at FF,
       217.99 mW at virus power
   * - idle power, gate-level activity
     - fail: 15.20% of sustained power (idle 21.372 mW, of it the clock
       network 13.386 mW; sustained 140.568 mW), against 15%
   * - flat timing
     - fail: setup +6.9 ps at SS (``hit_valid`` to ``hit_ready``), hold
       +12.4 ps at FF, boundary skew 114.6 ps at SS and 98.9 ps at FF
   * - hand-off read-back
     - fail: the top's views against the extracted netlist differ by
       537.75 ps on ``rst_n`` setup and 171.36 ps on ``feat_data`` hold,
       over the 5 ps tolerance; the SDC comparison differs by 0.05 ps,
       within its 0.1 ps
   * - scan shift, tile and top
     - pass: every chain of both final netlists
   * - idle power, RTL activity; SLVT share; IR maps; latency probe;
       four-state run; floorplan check; tile level check
     - pass

The flow's final report had counted one router violation after the hold
ECO: the ECO's router was capped at four passes and stopped with the short
left. The line "0 after the setup ECO" of that report was no count at all,
since the setup ECO swaps masters within their footprints and routes
nothing. Since commit ba10703 the ECO's router has the routing stage's 19
passes, and the report no longer prints a figure for the setup ECO.

Against ``clean-1`` the top's setup slack at SS rose from +3.5 to +6.8 ps
(the setup ECO swaps thresholds only, commit 44e6b93) and flat setup from
-16.3 to +6.9 ps (flat timing reads the top's resolved hand-off SDC); the
tile's hold slack rose from +8.1 to +15.5 ps. The gate-level idle share
fell from 17.24% to 15.20%, still over 15%; ``array-trial-7`` (run record
"Top with BUFx2 delay chains") reads 12.82% with the top's clock delay
chains built of BUFx2, a change that came after this run.

The block is not signed off: the top fails the sign-off command on the
short, and three project steps fail.
