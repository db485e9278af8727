First clean sign-off run
========================

Run ``clean-1`` is ``make signoff THREADS=8`` in a fresh clone with an empty
build folder, in a shell started by ``env -i`` with only ``PATH``, an empty
``HOME``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set.

Two earlier starts, of commits 155fa33 and 2e22a2f, stopped in the tile's
synthesis: yosys waited on ABC's pipe and ABC at its prompt, with no error,
for over half an hour each. The same synthesis alone without ``TERM`` did so
again, and finished in 75 s with it set; the flow now sets a terminal type
(commit 291aaf7), and naming ABC by ``-exe`` (2e22a2f) did not help.

First pass, commit 291aaf7
--------------------------

Started at 20:00 UTC. The tile was built in 1 h 14 min, and its sign-off ran
beside the top's build:

- ``signoff run signoff/fea_tile.toml``: SIGNOFF PASS fea_tile, 27 passed.
- scan shift of the tile's final netlist, the latency probe and the
  four-state run passed.

The tile's final netlist, its views and the top's floorplan and grid came
out byte for byte as those of ``tile-route-3`` and ``array-route-5``. In the
top's placement stage global placement repeated, but the resizer's design
repair buffered 849 nets where ``array-route-5`` had 848, from the same
inputs and thread count, and the top differed from there on. Its ECO
balanced the trunk halves (569.2 and 595.7 ps at SS) with one buffer, named
``clk_eco_delay_1`` like its net. SPEF names both through one table, the
timer read the net's nodes as pins of the buffer, and the setup ECO, which
fails on any timer warning, stopped. The summary listed the build of the top
and every step of the top as failed or not run, and ``make signoff`` failed
after 3 h 37 min.

Second pass, commit 7a85888
---------------------------

The net was renamed (commit 7a85888), the clone brought to that commit and
``make signoff THREADS=8 SIGNOFF_RECORD=1`` run again in the same build
folder at 23:46 UTC. Every stage whose inputs had not changed stood; the
top was rebuilt from its ECO on, and every sign-off step ran again. This is
therefore not one run from an empty folder, and it does not close the
clean sign-off.

The top's ECO, with the new name, left no router violations and the setup
ECO read the extracted wires without a warning. The final report with the
tiles' views reads setup +3.5 ps at SS and hold +13.1 ps at FF, in both
modes.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - tile sign-off
     - SIGNOFF PASS fea_tile, 26 passed; the record check wrote 18 figures
   * - scan shift, tile and top
     - pass: every chain of both final netlists
   * - latency probe, four-state run
     - pass
   * - SLVT share
     - pass: 1.4% of the top's cells
   * - floorplan check
     - pass
   * - flat timing
     - fail: setup -16.3 ps at SS (``hit_valid`` to ``issue_hits[32]``),
       hold +8.7 ps at FF, boundary skew 94.2 ps at SS and 67.3 ps at FF
   * - top sign-off
     - SIGNOFF PASS fea_array, 28 passed: setup +3.5 ps at SS, hold
       +13.1 ps at FF, 218.6 mW at virus power; the record check wrote 19
       figures
   * - IR maps
     - pass: tile 0.348% (VDD) and 0.324% (VSS), top 1.633% and 1.305%
   * - idle power, gate-level activity
     - fail: 17.24% of sustained power, against 15%
   * - idle power, RTL activity on the final netlists
     - pass: 14.39% of sustained power; the clock network is 67.3% of idle
       cell power
   * - hand-off read-back
     - fail: the top's SS view reads ``rst_n`` setup 569.9 ps, and
       ``scan_in`` setup and hold 44.9 and 42.7 ps, better than the
       extracted netlist, over the 5 ps tolerance

The second pass took 1 h 56 min and gave SIGNOFF PASS at both levels; of
the project's steps, the gate-level idle power, flat timing and the
hand-off read-back failed, and every other step passed. ``make signoff``
failed on those three. Both sign-off runs wrote their figures into
``runs/signoff.csv``, which now holds this build's: against
``array-signoff-5`` the top's setup slack fell from +16.6 to +3.5 ps, under
the specification's 10 ps of margin, and its hold slack from +14.9 to
+13.1 ps. The tile's figures are those of ``tile-signoff-3``.

The block is not signed off: the second pass reused the stages of the first
that its change did not touch, and three project steps fail.

``build/signoff/summary.rpt`` of the second pass::

    pass build of the top (log build/signoff/build-array.log)
    pass signoff-tile (log build/signoff/signoff-tile.log)
    pass signoff-array (log build/signoff/signoff-array.log)
    FAIL idle-power-gate (log build/signoff/idle-power-gate.log)
    FAIL flat-timing (log build/signoff/flat-timing.log)
    pass scan-shift-array (log build/signoff/scan-shift-array.log)
    pass scan-shift-tile (log build/signoff/scan-shift-tile.log)
    pass idle-power (log build/signoff/idle-power.log)
    pass slvt-final (log build/signoff/slvt-final.log)
    pass ir-maps (log build/signoff/ir-maps.log)
    pass latency (log build/signoff/latency.log)
    pass xcheck (log build/signoff/xcheck.log)
    pass array-check (log build/signoff/array-check.log)
    FAIL handoff-check (log build/signoff/handoff-check.log)
    SIGNOFF PASS fea_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fea_array: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Flat timing of the second pass (``build/analysis/flat_timing.rpt``)::

    mode   corner clocks      setup_wns   setup_tns  hold_wns  hold_tns edge_setup edge_hold edge_skew
    func   SS     propagated      -16.3      -252.9      26.4       0.0      213.4      76.9      94.2
    func   FF     propagated      143.2         0.0       8.7       0.0      426.9      20.8      67.3
    shift  SS     propagated      684.6         0.0      26.4       0.0     6896.7      75.0      94.2
    shift  FF     propagated      808.9         0.0       8.7       0.0     7089.5      20.8      67.3

Cause and fix of each stop: the hangs in synthesis came from ABC's prompt
without a terminal type (fix 291aaf7: make exports ``TERM``); the first
pass's stop came from a net named like its buffer (fix 7a85888). The top's
lower setup slack against ``array-signoff-5`` (+3.5 against +16.6 ps) and
its flat boundary skew (94.2 against 73.4 ps) follow from the layout that
the resizer's design repair sent another way; no fix was tried.

