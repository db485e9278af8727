# Clevedon-FEA

Clevedon-FEA is the feature-extraction array of a web-search ranking
accelerator, in ASAP7 at 1.0667 GHz. A posting decoder streams beats of four
hits into the array, every beat is applied to 80 counting machines in eight
hardened tiles (`fea_tile`, ten machines each), and each document leaves as
ten feature words of 512 bits. The top (`fea_array`) holds the input stage,
the broadcast and drain pipelines, eight program SRAMs, four feature SRAMs
and a configuration ring on its own clock.

![Floorplan of the final layout of array-route-4](runs/images/fea_array_floorplan.png)

*Final layout of array-route-4, 477.36 x 238.68 um, drawn from its DEF
without wires (`make pictures`). The eight tiles stand above and below the
spine, which holds the program SRAM pairs (P0 to P7) and the feature SRAM
pairs (F0 to F3). The top's cells, shaded by placed area, lie along the
spine and in the margins at both ends. The hit, ring, clock, reset and scan
pins are on the west edge and the 545 feature pins along the whole east
edge.*

Both levels pass every check of the sign-off command (SIGNOFF PASS): the
tile in its run on tile-route-2, the top in array-signoff-4 on the final
layout of array-route-4 (run record "Top sign-off, fourth run"). Both were
built to GDS from the frozen RTL. `make signoff` has not yet been run from
a clean checkout end to end, and the open items and known weaknesses are
listed below.

## RTL freeze

The RTL is frozen as of commit 94260f0. The tile holds M = 10 machines. The
tile is 102.600 x 85.860 um (8,809 um2), sized from its synthesized cell
area with scan flops at a starting utilization of 56% (run tile-place-2,
commit dec4f14), and routed at 61% (tile-route-2). The die is 477.36 x
238.68 um, 0.1139 mm2 (floorplan of commit dec4f14, unchanged in
tile-route-2 and array-route-2). After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, tile | 0.9375 ns at SS with OCV, both modes, SS and FF | +43.0 ps setup, +7.3 ps hold, routed and extracted; sign-off slack passes (30 of 30) | tile-route-2, `signoff run signoff/fea_tile.toml` | 32d51f7 |
| Core clock, top | 0.9375 ns at SS with OCV, both modes, SS and FF | +4.2 ps setup and +19.6 ps hold at SS, +8.9 ps hold at FF, routed and extracted; sign-off slack passes (36 of 36) | array-route-4 with its setup ECO, array-signoff-4 | 40a34be |
| Hits per cycle | at least 4.0 | 4.000 | bench `+test=stream`, `+test=virus` | b02132d |
| Document interval | at most 12 cycles | 12.000 | bench `+test=stream`, `+test=virus` | b02132d |
| Hit to machine state | at most 9 cycles | 7 (8 for a start beat behind an inserted end beat) | `make latency` | 744d0d8 |
| Query switch (exception) | start beat at state by edge M + 11 | 21 | `make latency` | 744d0d8 |
| SLVT share | at most 35% of cells | 11.7% tile (final netlist), 1.1% top (final netlist) | tile-route-2, array-route-4, `make slvt-final` | 40a34be |
| Tile shape | square within 1.2:1, 56% start | 102.600 x 85.860 um (1.195:1), 56% start | tile-place-2 | dec4f14 |
| Die outline | 2:1 | 477.36 x 238.68 um | floorplan in `make ci` | dec4f14 |
| Channels between tiles | at most 10 um | 4.968 um | floorplan in `make ci` | 62a48d7 |
| Bench mutants caught | at least 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | sign-off runs of both levels | 88ef939 |
| Coverage | 90% of lines and branches | passes on both levels | `signoff run --only coverage` in `make ci` | 32d51f7 |
| Static IR drop | 3% at 1.25 x virus power, 2.0% top and 0.4% tile at virus power | tile 0.32% (VSS); top 1.62% (VDD) and 1.41% (VSS) at 226.5 mW | sign-off ir in array-signoff-3 and array-signoff-4, `make ir-maps` on array-signoff-3 | 40a34be |
| Idle power | at most 15% of full load | 12.60% (22.2 mW idle against 176.2 mW sustained, cell power with the SRAMs aside), an estimate with RTL activity on the final netlists | `make idle-power` on array-route-4 and tile-route-2 | 40a34be |

The tile draws 15.3 mW at TT over the virus run's sustained window, by the
sign-off's power check on the extracted final netlist.

Cell counts: the tile synthesizes to 34,841 cells and holds 37,526 in its
final netlist with scan, the clock tree and repair buffers. The top without
its tiles synthesizes to 24,225 cells (the limit for the synthesized
netlist is 39,000) and holds 31,805 cells in its final netlist (array-route-4). The
statement of work estimated 24,500 cells a tile, so the tile holds ten
machines rather than the planned twelve (run record "Trial synthesis of the
tile").

The latency and rate targets hold within a query. A document of another
query than the loaded one loads its program first: its start beat waits in
the input register for at most M + 4 = 14 cycles and reaches the machines'
state at edge 21, and no other beat waits. The Interface document gives the
exact bound.

## Open items and known weaknesses

- The top passes sign-off (array-signoff-4, run record "Top sign-off,
  fourth run"): routing, DRC (231 of 1,152 windows), LVS, slack, clocks,
  electrical and IR among them. The port registers lie within 28.3 ps of
  the mean clock arrival at SS (limit 46.9 ps), and the static IR drop is
  1.62% on VDD and 1.41% on VSS at 226.5 mW (limit 2.0%). The margins are
  small: setup +4.2 ps at SS after the setup ECO, hold +8.9 ps at FF.
- Setup ECO: a stage after the hold ECO (`make array-eco-setup`) lets
  timing repair change cells on the failing paths of the routed layout, at
  SS with its extracted wires, keeps only the changes within a cell's
  footprint (threshold flavours) and makes them on the routed database in
  a session of its own, so that every wire stays. On array-route-4 it
  changes 65 cells and reads +4.2 ps of setup slack at SS in its session
  (-7.9 ps before, as at the sign-off). Its first version made the changes
  in the repair's session, whose global router then took up the wires of
  191 nets; the sign-off's parasitics check failed on them, and the finish
  stage now stops on any routed net without its wire. A second version read
  the constraints before the extracted wires, so that the port budgets
  counted from another reference register, and left the path from
  `hit_data[96]` to `hit_ready` 0.7 ps short at the sign-off.
- The hold ECO (`make array-eco`) still reads the constraints before the
  extracted wires, so its port budgets count from a reference register
  picked without them.
- The clock tree now has four regional roots below the die centre, and
  global routing and the ECO balance the trunk's two halves by whole
  buffers (run record "Top with regional clock roots"). Global routing's
  estimate put three buffers on the west half, which the extracted wires
  showed to be 49 ps too many; the ECO took two out. The balance by the
  routed estimate is coarse, and the ECO's correction is whole buffers.
- The feature pins stand at equal steps along the whole east edge on M4,
  and the west pins keep clear of the M6 supply straps; the edge shorts of
  array-route-3 are gone.
- The port report of the top's timing sessions stops with a parse error
  once the extracted wires are loaded; the path-group slack is reported.
- Flat timing of the whole array (`make flat-timing`) on array-route-3
  failed: setup -131.7 ps at SS and hold -53.3 ps at FF in functional mode,
  and across the tile boundaries the worst hold slack was 0.0 ps at FF and
  the register paths were skewed by up to 132.0 ps against the script's
  30 ps bound. On array-route-4 before its setup ECO it failed again:
  setup -6.7 ps at SS, hold +4.6 ps at FF, worst hold across a tile
  boundary +8.6 ps at FF, and boundary skew up to 89.9 ps. Its shift-mode
  sessions also listed the timer's warning on each of the 408 clock gates
  whose test enable the script releases as an unconstrained item; the
  script now passes over those warnings on those pins alone. On the final
  layout it fails with setup -0.1 ps at SS (flat, against +4.2 ps for the
  top with the tiles' views), hold +4.6 ps at FF, worst hold across a tile
  boundary +8.6 ps at FF and boundary skew up to 89.9 ps; it listed none
  of those warnings.
- Idle power is 12.60% of full load on the final netlists of array-route-4
  (14.44% on array-route-3), under the 15% limit. The clock network, with
  the top's leaf delay buffers, is 64% of the idle cell power.
- The static IR maps in runs/images are the tile's from its sign-off run
  and the top's from array-signoff-3 (`fea_array_ir_*_signoff_3.png`, run
  record "Top sign-off, third run"), with the earlier maps of run
  ir-grid-trial kept for its record.
- `make signoff` has not been run from a clean checkout end to end; its
  steps were run one by one on the build folders of tile-route-2 and
  array-route-4.
- The scan shift simulation (`make scan-shift-array`) passed through all
  22 chains of the final netlists of array-route-3. On those of
  array-route-4 its Verilator build stopped within seconds with exit
  status 2 and no error in its log; it was not repeated.
- Surviving bench mutants. At the top, the enable of tile 7's clock gate
  stuck at 1 changes only power and cannot be seen at the ports, and a
  program request taken again while the port is busy repeats an identical
  SRAM access. In the tile, a stuck reset term on one machine's candidate
  end writes only a bank that is rewritten before any drain, and machine
  9's configuration enable stuck at 1 copies a word that a load always ends
  with. The bench may not reach inside the design, so none of the four has
  a test.
- Until this pass the bench's random hits all carried term index 0:
  Verilator 5.046 drops the store to a local variable that a later method
  call in the same branch follows. The terms are now class members, and
  the earlier mutant and coverage figures were measured with the fault.
- A start beat that cuts an open document and also ends a document waits
  about M cycles for a second free shadow bank, so the 9-cycle latency
  holds only for well-formed streams.
- The top's clock tree balances its leaves with whole delay buffers (1,080
  in array-route-4), which costs area and clock power.
- The kit has no antenna rules and no LVS deck; the sign-off traces the
  GDS's metal to the cells' pins instead.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks of both levels, the model's unit tests, the flat timing parser's
test, the latency probe, the
four-state simulation, the tile flow through global placement and its clock
tree with the early sign-off checks of both levels, and the floorplan check
with the bump feed points. It takes about 15 minutes.

Sign-off of both levels from a clean checkout:

    make signoff THREADS=8

It builds the tile to GDS with its routed views and hand-off files, then the
top to GDS, runs `signoff run` on `fea_tile` and then on `fea_array` (every
mode and every check), and then the project's own measurements on the same
databases: SLVT share, idle power, flat timing, IR maps, scan shift through
every chain of both final netlists, the latency probe, the four-state
simulation and the floorplan check. Every step runs even when an earlier one
fails, and `build/signoff/summary.rpt` lists each outcome. It takes
about six hours on 8 threads. Keep one THREADS value for every run of a build
folder, since the stages are rebuilt when it changes.

Other targets: `make tile` (tile to GDS, views and reports), `make array`
(top to placement and the floorplan check), `make array-route`,
`make array-eco` (clock halves, slew and hold on the routed layout from its
extracted timing), `make array-eco-setup` (setup by cell sizes on the
layout after that ECO), `make array-gds`,
`make array-final-report`, `make latency`, `make xcheck`,
`make array-bumps` (copies the grid stage's bump feed points into the
sign-off configuration).

Tools that the project needs, all on the build machine: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the design off), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3.

## Documents

The documents are reStructuredText in doc/: the Clevedon-FEA specification
(the design, its floorplan, clocking, budgets and checks), the Interface
document (ports, formats, machine function, ring messages, resets), the
Integration notes and the Design review (faults found in the plan and while
building, with the tests that cover them). runs/ holds the table of runs
and a record of each run that decided something.
