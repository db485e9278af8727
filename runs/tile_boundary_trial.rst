Tile boundary branch trial
==========================

Run ``tile-boundary-trial`` is ``make tile-boundary-trial THREADS=8`` of
commit def0a45 in the folder of ``clean-5``, on that run's placed tile. It
is the first check of the plan "Plan: early boundary registers" and of
finding B1 on it: how early a branch of its own can clock the tile's
boundary registers. The script repeats the tree stage with the tile's
input and output registers held off the builder's tree and hung on a
branch built by hand from a root buffer at the ``clk`` pin, then repairs
setup and hold as the tree stage does. Nothing of the flow changes, and the
top was not built against it.

The boundary registers are 228 flops after synthesis, not the 234 of the
RTL's widths: six bits of ``program_word`` are unused, and the code bits of
``beat_hits`` are named ``beat_codes``. The script stops when it finds
another count, and it did so on its first run, whose pattern left out
``beat_codes``::

    Error: boundary_trial.tcl, 37 expected 234 boundary registers, found 196

The run of the make defaults logs::

    228 boundary registers held off the main tree
    boundary branch: root at the clk pin, 0 middle buffers, 15 leaf buffers of up to 16 registers
    [INFO RSZ-0046] Found 5558 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6446 hold buffers.

Arrivals
--------

Clock arrival at the register clock pins in ps on the placement estimate,
minimum, mean and maximum, with both corners loaded and the 5% derate.
"Late" is the slow corner's late arrival, "early" the fast corner's early
one. Times count from the ``clk`` port with the constraints' driving cell.

.. list-table::
   :header-rows: 1

   * - Branch (leaf buffer, registers a leaf, middle buffers)
     - Boundary, late
     - Boundary, early
     - Root output, late
   * - BUFx4, 16, none (15 leaves)
     - 114.1, 128.0, 134.9
     - 52.8, 59.2, 64.4
     - 67.1
   * - BUFx12, 12, none (19 leaves)
     - 115.7, 127.6, 137.9
     - 51.0, 60.9, 68.8
     - 71.3
   * - BUFx8, 8, none (29 leaves)
     - 117.4, 130.9, 141.7
     - 51.3, 62.3, 70.7
     - 72.7
   * - BUFx8, 12, four
     - 134.5, 140.1, 145.9
     - 64.1, 67.0, 70.8
     - 64.7
   * - BUFx12, 16, four
     - 131.4, 140.8, 144.4
     - 63.2, 67.6, 70.4
     - 64.8

The other registers read 193.5, 219.5 and 238.1 ps late and 92.8, 107.6 and
115.2 ps early in every variant. The make defaults are the first row.

The root buffer's output comes 65 to 73 ps after the port, and each buffer
stage below it adds 30 to 55 ps at SS. The shortest branch therefore clocks
the boundary registers about 91 ps ahead of the mean of the others at SS
and 48 ps at FF, with 20.8 ps of spread among them at SS. A middle level
narrows the spread to 11 to 13 ps and costs 12 ps of latency.

Repair
------

.. list-table::
   :header-rows: 1

   * - Figure, after repair at both corners
     - Tree stage of ``clean-5``
     - Trial, first row
   * - Setup, worst slack
     - +47.7 ps
     - +50.6 ps
   * - Hold, worst slack
     - +21.6 ps
     - +21.5 ps
   * - Endpoints that missed hold before repair
     - 4,927
     - 5,558
   * - Hold buffers inserted
     - 6,446
     - 6,446
   * - Design area
     - 5,288 um2
     - 5,288 um2

Both runs inserted exactly 6,446 hold buffers, so the count may be a limit
of the repair rather than what each needed. The trial was not routed or
extracted, and the paths into the output register, which lose setup, were
not reported by group.

What it means for the plan
--------------------------

The plan aimed at 90 to 100 ps for the tile's branch, and finding B1 asked
for about 60 ps. A branch of one root and one leaf level reaches 114 to
135 ps late at SS from the port, which includes the port's driving cell.
With the 20.8 ps of spread, the tile's side alone takes about 10 ps of the
30 ps budget before the gap is counted. The plan stays open, and B1 with
it. The next step is to measure the branch below the tile gate in the top,
where the driving cell is the gate itself, and to route the trial.
