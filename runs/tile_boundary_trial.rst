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

What it meant for the plan
--------------------------

The plan aimed at 90 to 100 ps for the tile's branch, and finding B1 asked
for about 60 ps. A branch of one root and one leaf level reaches 114 to
135 ps late at SS from the port, which includes the port's driving cell.
With the 20.8 ps of spread, the tile's side alone takes about 10 ps of the
30 ps budget before the gate is counted. The next step was to measure the
branch below the tile gate, where the driving cell is the gate itself.

Second trial: the gate as driver, faster branches and their hold cost
---------------------------------------------------------------------

The runs below are ``make tile-boundary-trial THREADS=8`` of commit fb76f5f
in the folder of ``clean-5``, on the same placed tile, each with
``TILE_BOUNDARY_TRIAL`` naming its folder. ``TILE_BOUNDARY_CLK_DRIVER``
drives ``clk`` with the clock gate cell that stands ahead of the tile in
the array, in every reading of the constraints, so that the arrivals count
from the gate's input. ``TILE_BOUNDARY_CENSUS=1`` stops before repair and
counts the hold misses by endpoint pin (``hold_census_func.rpt``);
``TILE_BOUNDARY_BASELINE=1`` keeps the boundary registers on the main tree.
Leaves take 16 registers unless stated.

.. list-table::
   :header-rows: 1

   * - Folder: clk driver, branch
     - Boundary, late (SS)
     - Boundary, early (FF)
     - Others, late (SS)
     - Hold buffers, hold after repair
   * - ``trial_base``: ICGx8DC SLVT, present tree
     - 185.5, 198.5, 205.3
     - 98.1, 103.8, 107.4
     - 169.2, 197.2, 213.8
     - 6,295, +21.6 ps
   * - ``trial_gate``: ICGx8DC SLVT, no root, BUFx12f SLVT leaves on the pin
     - 60.5, 73.4, 82.3
     - 26.3, 37.6, 45.6
     - 213.4, 239.3, 258.0
     - 7,086 and stopped (RSZ-0060), -40.0 ps left
   * - ``trial_root_sl``: ICGx4 RVT, BUFx16f SLVT root, BUFx12f SLVT leaves
     - 86.3, 99.4, 108.6
     - 41.0, 52.2, 60.0
     - 196.2, 222.2, 240.8
     - 6,712, +21.7 ps
   * - ``trial_root_sl_g8``: as above, leaves of 8
     - 94.9, 115.3, 131.3
     - 45.5, 63.7, 77.0
     - 196.2, 222.2, 240.8
     - 6,541, +21.7 ps
   * - ``trial_root_sl_mid2``: as ``trial_root_sl``, two middle buffers
     - 104.4, 109.2, 113.0
     - 53.8, 56.5, 59.4
     - 196.2, 222.2, 240.8
     - 6,649, +21.7 ps
   * - ``trial_root_sl_mid4``: four middle buffers
     - 100.9, 108.2, 112.4
     - 52.1, 56.0, 59.3
     - 196.2, 222.2, 240.8
     - 6,637, +21.7 ps

Setup after repair was +44.9 to +50.6 ps in every run that finished. The
census before repair, against zero rather than the repair's margin of
22 ps, reads::

    trial_base_census (ICGx8DC SLVT, present tree)
      D         162    -25.6
      SI        407    -21.9
    trial_gate_census (ICGx8DC SLVT, leaves on the pin)
      SI        566   -159.0
      D         853   -130.0
    trial_root_sl_census (ICGx4 RVT, SLVT root and leaves)
      SI        540   -119.6
      D         612    -90.5

The input register feeds every machine, so a branch that clocks it 166 ps
ahead of the machines at SS (``trial_gate``) leaves 853 data inputs and 566
scan inputs short of hold by up to 130 and 159 ps, and the repair stopped
at its buffer limit with 40 ps still missing. With a root buffer in SLVT
the branch lies about 120 ps ahead: the misses are fewer and smaller, and
the repair met them with 417 buffers more than the baseline and 0.6% more
area. Two middle buffers narrow the spread of the boundary registers to
8.6 ps at SS and 5.6 ps at FF, for 10 ps of latency. That branch
(``trial_root_sl_mid2``) became the values of ``TILE_BOUNDARY_BRANCH`` in
the tree stage (commit ea5aa73).
