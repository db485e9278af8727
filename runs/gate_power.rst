Idle power from a gate-level run
================================

Run ``idle-power-gate-1`` is ``make idle-power-gate THREADS=3`` on the final
netlists of ``array-route-4`` after its setup ECO and of ``tile-route-2``,
with their final parasitics at TT. Verilator built the testbench with the
top's netlist, the tile netlist in all eight tiles, the SRAM models of the
bench, cell models from the kit's TT Liberty functions of every flavour and
a latch model of the clock gate. The stream test ran on this model and
passed, and it printed the same window edges as the RTL run. Four more runs
of the same model dumped SAIF from time zero to each window edge, and each
window's activity is the difference of two dumps. OpenSTA read each window
with ``read_saif`` under ``fea_array_tb/dut`` and ran ``report_power``. Every
one of the 1,202,658 cell pins took its activity from the dump.

.. list-table::
   :header-rows: 1

   * - Window
     - Time (ns)
     - Cell power (mW)
     - Clock network (mW)
     - Clock share
     - Cell leakage (mW)
     - SRAMs (mW)
   * - sustained
     - 6,637.9 to 7,166.0
     - 139.25
     - 33.05
     - 23.7%
     - 0.60
     - 36.03
   * - idle
     - 7,243.8 to 7,844.1
     - 22.17
     - 14.19
     - 64.0%
     - 0.78
     - 35.98

Idle power is 15.92% of the sustained window's cell power, over the 15%
limit, and the target fails::

    FIGURE idle_power_gate_pct 15.92
    FAIL: idle power is 15.92% of sustained power, above 15%

Both figures are on one basis: standard-cell power (the timer's total less
its macro and pad groups) at TT with the final SPEF of both levels. The clock
network is the timer's clock group, which holds the clock buffers and the
clock gates. The registers' own clock pins count in the sequential group.

The estimate of ``make idle-power``, with RTL activity mapped onto the same
netlists, reads 12.60% (its run in the sign-off steps on these databases).
The two agree on the idle window and differ in the sustained window.

.. list-table::
   :header-rows: 1

   * - Method
     - Sustained (mW)
     - Its clock (mW)
     - Idle (mW)
     - Its clock (mW)
     - Idle share
   * - RTL activity by name, the rest propagated (``idle-power``)
     - 176.17
     - 42.93
     - 22.20
     - 14.22
     - 12.60%
   * - gate-level activity of every pin (``idle-power-gate``)
     - 139.25
     - 33.05
     - 22.17
     - 14.19
     - 15.92%

In the sustained window the propagated estimate counts 27 mW more outside
the clock tree and 10 mW more in it. Which nets make up the difference was
not traced. In the gate-level run the tile's own clock gates are closed most
of the sustained window: in tile 0, 74 of its 196 gate outputs (50 gates and
their copies from the clock tree) never toggle and 104 toggle 46 or 48 times
in its 563 cycles. The gate-level run has no delays, so it counts no
glitches. Full-load power in silicon is therefore above 139.25 mW, and the
idle share below 15.92%, by an amount this run cannot give.

The run took 87 minutes. The Verilator build took 4,253 s (conversion
818 s, C++ 3,355 s on three jobs, 11 GB), the bench run 28 s (8.8 us of
simulated time), the four dump runs 251 s three at a time (about 130 s
each), and the timer 621 s for both windows.

The first run of the target stopped on its annotation check. Its Verilator
configuration turned tracing off for the bench's file, which also dropped
every signal of the top netlist (inlined into the bench) and 890 cells of
each tile, among them clock buffers, copies of clock gates and hold buffers.
Then 126,410 pins had no activity, the timer propagated its own activity
to them (idle combinational power 38.7 mW instead of 0.6 mW), and idle read
41% of sustained. Only the window module is
now kept out of the dumps, and the generated model was checked to hold a
trace scope for every cell of both netlists.

.. list-table::
   :header-rows: 1

   * - Bad input (``IDLE_POWER_GATE_FLAGS=--evaluate`` on a copy)
     - Output
   * - bench log without its idle window
     - ``FAIL idle_power_gate: the bench printed no FIGURE idle_start_ns``
   * - timer log without the idle window's Clock row
     - ``FAIL ... the power report of the idle window has no Clock row``
   * - timer log with 5 unannotated pins
     - ``FAIL ... 5 pins of the sustained window have no activity in the dump``
   * - the run's own logs, limit 20%
     - ``PASS: idle power is 15.92% of sustained power, at most 20%``

Not checked: glitch power and any timing in the simulation (no SDF), corners
other than TT, other seeds or tests, and the SRAMs' power, which is left out
of both figures by the requirement. The target is not among the steps of
``make signoff``.
