Seventh clean sign-off run
==========================

Two constraints were weaker than the constraints' own comments and the
integration notes said. The SRAMs' check derate was set with ``-late``
alone, which OpenSTA applies to setup checks only, so every SRAM input was
held at FF to the macro's 50 ps of hold instead of 55 ps. The shift
constraints of both levels held ``scan_en`` at 1 on the port, and OpenSTA
passes no clock edge through a clock gate whose SE is held at 1, so in a
plain STA session with the hand-off constraints every register behind a gate
had no clock in shift. The flow's own reports and the sign-off had each
worked round the second fault in their own way, so their verdicts stood,
but a chip team's run with the delivered files did not time the tile chains.

Commit ed230f8 adds ``set_timing_derate -early -cell_check 1.10`` on both
SRAM cells in both modes of the top, holds the shift case on the scan flops'
SE pins (found by a query that the hand-off writer passes on as written),
leaves the gates' SE pins free, and gives ``scan_en`` the scan ports' 2.5 ns
budget at the top. The synthesized netlist has no scan flops, and there the
case stays at the port. The hand-off read-back (commits ed230f8 and 4b0988f)
now fails on any unclocked register or unconstrained endpoint under every
hand-off SDC, and where an SRAM's hold requirement in the corner's files is
not 1.10 times its library value.

The layout before the change
----------------------------

Run ``pre-24`` is ``make handoff THREADS=8`` at commit 0372ef0 from an
empty build folder. Its tile netlist equals that of ``clean-6`` byte for
byte, and its top signs off with the same +15.609 ps of setup and
+14.656 ps of hold. On that build, ``signoff run signoff/fea_array.toml
--only timing`` passed with the old constraints and with those of a5b8617
(8 of 8 checks each, the same worst slacks; 29,264 and 29,272 timed
endpoints, the eight more being the SE pins of the top's tile gates in
shift). A
session of the project's own on the extracted top read the worst hold slack
at any of the 1,660 SRAM input pins:

.. list-table::
   :header-rows: 1

   * - Constraints
     - func and shift at FF
     - func and shift at SS
   * - 0372ef0 (late check derate alone)
     - +40.22 ps, ``u_program.ram[6].u_ram.u_macro/addr_in[1]``
     - +118.39 ps
   * - a5b8617 (both check derates)
     - +35.22 ps, same pin, library hold time 55.00 ps against 50.00
     - +113.39 ps

No SRAM input missed hold or the 10 ps margin, so that layout needed no
repair. Its hand-off files, read back with the new checks, fail as they
should::

    failed: fea_array.func.ff.sdc: fakeram_256x64 u_program.ram[0].u_ram.u_macro/we_in: hold requirement 50.0000 ps, library 50.0000 ps, not 1.10 times
    failed: fea_array.shift.ff.sdc: 16 unclocked or unconstrained, the first scan_out[0]
    failed: fea_tile.shift.ff.sdc: 2180 unclocked or unconstrained, the first beat_codes[10]$_DFF_P_/SI

The top's 16 are the ends of the tile chains 0 to 15, whose tiles get no
clock through the top's gates. Shift constraints written by the new writer
from the same tile database pass the tile's read-back at FF.

The clean run
-------------

Run ``clean-7`` is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` at commit
ed230f8 in a fresh clone with an empty build folder, in a shell started by
``env -i`` with an empty home folder. The read-back scripts of 4b0988f were
put into the clone before its read-back step began, since ed230f8's version
counted the reset synchronizers' first flops, which only a
``set_max_delay`` bounds, as unconstrained. It started at 01:59 UTC and
ended at 04:45 UTC (2 h 46 min), beside ``pre-24`` for its first two hours.
The sign-off command passed at both levels, and every project step passed
except flat timing, which misses the boundary skew, so ``make signoff``
exited with status 2 on that step alone.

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
     - pass, 12.91% of full load (at most 15%)
   * - idle power from RTL activity
     - pass, 10.73%
   * - flat timing
     - fail, boundary skew 61.0 ps at SS and 60.7 ps at FF against 30 ps;
       setup +15.1 ps at SS and hold +14.8 ps at FF hold the margin
   * - scan shift of both levels
     - pass
   * - SLVT share, IR maps, latency probe, four-state run, floorplan check
     - pass
   * - hand-off read-back
     - pass at both levels, at SS, TT and FF

The tile's final netlist again equals ``clean-6``'s. Its shift mode now
times the path from ``scan_en`` to the gates' SE pins (setup +3,881.6 ps at
SS), and its sign-off figures are those of ``clean-6``: setup +44.7 ps at
SS, hold +15.7 ps at FF.

The top's synthesized netlist, floorplan and placement equal those of
``pre-24`` byte for byte. Its hold repair sees the SRAMs' larger hold
requirement from the clock tree stage on, and its layout differs from
there.
The ECO put 298 hold buffers ahead of 284 endpoints (346 ahead of 323 on
``clean-6``) and the setup ECO changed 51 cells within their footprint
(39). The hand-off read-back reads::

    every register clocked, every endpoint constrained: fea_array.shift.ff.sdc
    hold requirement 55.00 ps at u_feature_buffer.u_ram_0.u_macro/we_in (fakeram7_64x256), library 50.00 ps: fea_array.shift.ff.sdc
    hold requirement 55.00 ps at u_program.ram[0].u_ram.u_macro/we_in (fakeram_256x64), library 50.00 ps: fea_array.shift.ff.sdc
    PASS check_handoff fea_array

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-6``
     - ``clean-7``
   * - setup at SS, hold at FF, worst hold (sign-off)
     - +15.61 ps, +14.85 ps, +14.66 ps (TT)
     - +15.11 ps, +14.84 ps, +13.24 ps (TT)
   * - worst hold at an SRAM input, FF, both check derates
     - +35.22 ps (measured on ``pre-24``)
     - +26.73 ps, ``u_program.ram[6].u_ram.u_macro/addr_in[0]``
   * - shift setup at SS (sign-off)
     - +683.3 ps
     - +687.0 ps
   * - cell area, cells of the final netlist
     - 4,637.4 um2, 33,842
     - 4,643.5 um2, 34,015
   * - power at virus load (TT), IR drop (VDD)
     - 216.08 mW, 1.828%
     - 216.13 mW, 1.802%
   * - wire length
     - 562,907 um
     - 559,685 um
   * - flat boundary skew, SS and FF
     - 54.6 ps, 55.0 ps
     - 61.0 ps, 60.7 ps

.. figure:: images/fea_array_floorplan_clean_7.png

   Final layout of ``clean-7`` from its DEF, drawn by
   ``scripts/floorplan_image.py`` with the options of ``make pictures`` and
   the group ``--group 'boundary branch buffers=^clk_edge_'``, run outside
   make. The 705 buffers of the boundary branches lie along the spine
   beside the column registers, as in ``clean-6``.

Flat timing of both final netlists (``make flat-timing`` inside the run)
reads its shift mode from the new hand-off constraints, so it now times
``scan_en`` into the tiles' gates as well::

    worst setup across a tile boundary, shift SS: 3771.9 ps, no skew (port path), scan_en (input port clocked by clk) to u_tile_7/_41342_ (rising clock gating-check end-point clocked by clk)
    FIGURE flat_setup_slack_ps 15.1
    FIGURE flat_hold_slack_ps 14.8
    FIGURE flat_boundary_skew_ps 61.0

The boundary skew moved from 54.6 to 61.0 ps with the layout, as the top's
detailed routing has moved it between clean runs before. Its cause and the
attempts on it are unchanged (run records "Sixth clean sign-off run" and
"Boundary balance on the extracted wires").

After the run, ``signoff run --release`` passed on its build at both
levels (SIGNOFF PASS fea_tile, 27 passed; SIGNOFF PASS fea_array, 29
passed; record checks 20 of 20 and 21 of 21 against ``runs/signoff.csv``).

Not checked: the SRAM hold at FF was read by the project's own session
(``report_checks`` to every SRAM input pin) as well as by the sign-off's
slack check, which passed on the whole top. The ``pre-24`` build had no
flat timing, idle power or IR step, since it served only to time the old
layout under the new constraints.
