# Clevedon-FEA

Clevedon-FEA is the feature-extraction array of a web-search ranking
accelerator, in ASAP7 at 1.0667 GHz. A posting decoder streams beats of four
hits into the array, every beat is applied to 80 counting machines in eight
hardened tiles (`fea_tile`, ten machines each), and each document leaves as
ten feature words of 512 bits. The top (`fea_array`) holds the input stage,
the broadcast and drain pipelines, eight program SRAMs, four feature SRAMs
and a configuration ring on its own clock.

![Floorplan of the final layout of array-route-5](runs/images/fea_array_floorplan.png)

*Final layout of array-route-5, 477.36 x 238.68 um, drawn from its DEF
without wires (`make pictures`). The eight tiles stand above and below the
spine, which holds the program SRAM pairs (P0 to P7) and the feature SRAM
pairs (F0 to F3). The top's cells, shaded by placed area, lie along the
spine and in the margins at both ends. The hit, ring, clock, reset and scan
pins are on the west edge and the 545 feature pins along the whole east
edge.*

The block is not signed off yet. It is signed off when one `make signoff`
from a clean checkout gives SIGNOFF PASS at both levels and every project
script passes. No such run has passed. The latest, clean-3 (commit ba10703, an empty build
folder, THREADS=8), signed off the tile (SIGNOFF PASS fea_tile, +37.9 ps
setup at SS and +15.5 ps hold at FF) and passed its scan shift, the latency
probe and the four-state run; the top's hold ECO then stopped in its router
with DRT-1231, a pin without an access point, whose cause is open, so no
step of the top ran (run record "Third clean sign-off run"). The second, clean-2 (commit 44e6b93,
an empty build folder, THREADS=8), signed off the tile with the margin
(SIGNOFF PASS fea_tile, +37.9 ps setup at SS and +15.5 ps hold at FF) and
stopped in the top's hold ECO on an output-port endpoint (fixed in 0616b67).
Run again in the same folder from the ECO on, the top failed the sign-off
command on one M2 short that the ECO's router had left after four passes
(the router has 19 since ba10703), with +6.8 ps setup at SS and +12.4 ps
hold at FF; the gate-level idle power (15.20% against 15%), flat timing and
the hand-off read-back failed, and every other project step passed (run
record "Second clean sign-off run"). The first run, clean-1, passed the
command at both levels only in a second pass of its folder (run record
"First clean sign-off run"). The top's clock delay chains are now built of
BUFx2, which brought the gate-level idle power to 12.82% in trial-7
(44e6b93 with the change of f2cb50c, run record "Top with BUFx2 delay chains"); no clean run has measured it
yet. The boundary skew stays out of reach at SS on this clock structure
after three attempts (run record "Boundary skew of array-route-5 and what
bounds it"), and signoff/pending lists every open item with its figure.

## RTL freeze

The RTL is frozen as of commit 94260f0. The tile holds M = 10 machines. The
tile is 102.600 x 85.860 um (8,809 um2), sized from its synthesized cell
area with scan flops at a starting utilization of 56% (run tile-place-2,
commit dec4f14), and routed at 60% (tile-route-3). The die is 477.36 x
238.68 um, 0.1139 mm2 (floorplan of commit dec4f14, unchanged in
tile-route-2 and array-route-2). After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, tile | 0.9375 ns at SS with OCV, both modes, SS and FF, 10 ps of margin | +37.9 ps setup at SS, +15.5 ps hold at FF, routed and extracted, SIGNOFF PASS (+32.4 ps and +8.1 ps in tile-route-3) | tile sign-off of clean-3 (the same tile in clean-2) | ba10703 |
| Core clock, top | 0.9375 ns at SS with OCV, both modes, SS and FF, 10 ps of margin | +16.6 ps setup and +17.8 ps output setup at SS, +14.9 ps hold at FF, with the tiles' views; flat +7.1 ps setup and +8.7 ps hold (short of the margin). The top of clean-1 (second pass): +3.5 ps setup at SS (short of the margin) and +13.1 ps hold at FF, SIGNOFF PASS; flat -16.3 ps setup at SS (port path `hit_valid`), +8.7 ps hold. The top of clean-2 (second pass): +6.8 ps setup at SS and +12.4 ps hold at FF, sign-off fails on one short; flat +6.9 ps setup and +12.4 ps hold | array-route-5, array-signoff-5, `make flat-timing`; clean-1; clean-2 | b446a47; 7a85888; 0616b67 |
| Hits per cycle | at least 4.0 | 4.000 | bench `+test=stream`, `+test=virus` | b02132d |
| Document interval | at most 12 cycles | 12.000 | bench `+test=stream`, `+test=virus` | b02132d |
| Hit to machine state | at most 9 cycles | 7 (8 for a start beat behind an inserted end beat) | `make latency` | 744d0d8 |
| Query switch (exception) | start beat at state by edge M + 11 | 21 | `make latency` | 744d0d8 |
| SLVT share | at most 35% of cells | 11.6% tile (final netlist), 1.1% top (final netlist) | tile-route-3, array-route-4, `make slvt-final` | aca4282, 40a34be |
| Tile shape | square within 1.2:1, 56% start | 102.600 x 85.860 um (1.195:1), 56% start | tile-place-2 | dec4f14 |
| Die outline | 2:1 | 477.36 x 238.68 um | floorplan in `make ci` | dec4f14 |
| Channels between tiles | at most 10 um | 4.968 um | floorplan in `make ci` | 62a48d7 |
| Bench mutants caught | at least 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | sign-off runs of both levels | 88ef939 |
| Coverage | 90% of lines and branches | passes on both levels | `signoff run --only coverage` in `make ci` | 32d51f7 |
| Static IR drop | 3% at 1.25 x virus power, 2.0% top and 0.4% tile at virus power | tile 0.35% (VDD) and 0.32% (VSS) at 14.68 mW; top 1.64% (VDD) and 1.30% (VSS) at 218.3 mW; 2.49% and 2.04% at 1.25 x virus power. clean-1: tile 0.348% and 0.324%, top 1.633% and 1.305% at 218.6 mW. clean-3: tile 0.349% and 0.336% at 14.98 mW | tile-signoff-3, array-signoff-5, runs/ir_record.rst; clean-1; clean-3 | aca4282, b446a47; 7a85888; ba10703 |
| Idle power | at most 15% of full load | 17.24% on the final netlists of clean-1, fails (gate-level activity, standard cells); the RTL-activity estimate on the same netlists reads 14.39%, the clock network 67.3% of idle cell power. On array-route-4 and tile-route-2: 15.92% (22.17 mW idle against 139.25 mW sustained) and 12.60% | `make idle-power-gate` and `make idle-power` in clean-1; the same on array-route-4 and tile-route-2; clean-2 gate-level 15.20% (fails), trial-7 12.82% with BUFx2 delay chains | 7a85888; 3359b1f; 0616b67; 44e6b93 with the change of f2cb50c |
| Scan | full scan, 22 chains | all 22 chains shift through the final netlists | `make scan-shift-tile`, `make scan-shift-array` on array-route-5 and tile-route-3, and in clean-1 | 3359b1f, 7a85888 |
| Boundary skew | 30 ps at every tile boundary | 73.4 ps at SS and 63.9 ps at FF on every endpoint through the tile ports of array-route-5, fails (61.2 and 57.7 ps on the 50 paths of least slack; 89.9 ps on array-route-4; 97.3 ps with column boundary trees, array-route-6, not kept; 94.2 ps on the top of clean-1; 114.6 ps at SS and 98.9 ps at FF on clean-2); at SS no balance can meet it (run record "Boundary skew of array-route-5 and what bounds it") | `make flat-timing` (runs flat-route5-all, flat-route5-nominal); array-route-6; clean-1; clean-2 | 0cab518 on the layouts of b446a47 and aca4282; f872dec; 7a85888; 0616b67 |

The tile draws 14.98 mW at TT over the virus run's sustained window, by the
sign-off's power check on the extracted final netlist (clean-3; 14.68 mW in
tile-signoff-3, before the hold margin of 22 ps).

Cell counts: the tile synthesizes to 34,841 cells and holds 37,785 in its
final netlist with scan, the clock tree and repair buffers (tile-route-3). The top without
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

- `make signoff` has not passed from a clean checkout, so the block is not
  signed off. Its first run, clean-1, signed off the tile and stopped in the
  top's setup ECO on a name clash that array-route-5 had not met, since its
  top came out otherwise. Its tile, and the top's floorplan and grid,
  equal those of tile-route-3 and array-route-5 byte for byte; in the top's
  placement stage, global placement repeated, but the resizer's design
  repair buffered 849 nets where it had buffered 848 with the same inputs
  and thread count, so the top of a clean run differs from the one
  recorded.
  Synthesis without a terminal type had twice waited for good inside ABC
  before that run; the flow now sets one. The gate-level idle power was
  not repeated on the current layouts.
- A third attempt at the boundary skew hung each tile column's boundary
  registers on a clock tree of their own below the regional root
  (array-route-6, commit f872dec, taken out again). Fewer paths parted
  above the regional roots (126 a side against 358), but the trees came
  out early on the extracted wires: 97.3 ps of boundary skew at SS, -20.1 ps
  of flat setup and -35.8 ps of hold at FF at the top's ports (run record
  "Top with column boundary trees").
- The tile's tree was redesigned (run record "Tile clock tree with split
  gates"): its clock gates are split by place so that each drives at most 16
  registers within 25 um, and only `clk` gets a tree. At SS the registers
  sit 174.8 ps behind the pin on average (215.5 in tile-route-2), 98% of
  them within 28.7 ps (42.1), with 164 clock buffers (746) and 2.56 mW of
  clock power at TT (4.01). Its hold slack at FF is +8.1 ps, short of the
  specification's 10 ps of margin: repair held +15 ps on the global routing
  estimate and extraction took 7 ps. A hold ECO on the tile's extracted
  wires was tried on this layout in a scratch folder; its 237 buffers left
  five M1 spacing markers on the clock root net after four router passes,
  and it is not in the flow.
- The top's tile gates now hang on the regional roots of its register
  trunk, in place of a trunk of their own from the port (array-route-5).
  array-signoff-5 passes with +16.6 ps setup at SS, +14.9 ps hold at FF and
  29.5 ps of port register skew (limit 46.9 ps). Its own insertion did not fall (573.6 ps at SS), its clock
  buffers rose from 1,857 to 2,150 and its hold buffers from 2,669 to 3,483.
- Flat timing still fails. On array-route-5 with tile-route-3, in the
  functional mode, setup is +7.1 ps at SS (-0.1 on array-route-4), hold
  +8.7 ps at FF (+4.6) and boundary skew up to 73.4 ps at SS and 63.9 ps at
  FF on every endpoint through the tile ports (61.2 and 57.7 ps on the 50
  paths of least slack, which the script counted until commit 4c27523;
  89.9 on array-route-4), against 30 ps. At SS a pair of boundary registers
  that share a regional root reads its hold skew 58.8 to 75.8 ps above its
  setup skew, from the derate and the kit's early and late pin capacitances
  on about 260 ps of unshared clock path a side, so that no balance brings
  both under 30 ps; the bound needs about 150 ps or less a side (run record
  "Boundary skew of array-route-5 and what bounds it"). The common clock path now gives 36 ps of
  reconvergence credit at SS, which the script counts. The worst skews lie on
  the drain paths, which the balance by mean does not see apart from the
  inward paths (design review, findings C2 and C7). Shift mode reads the
  same hold and boundary skew.
- The design review's table of the changed clock structure lists eight
  findings, four of them open (C1, C2, C4, C7).
- Margins: the specification asks for 10 ps of setup and hold slack at both
  levels. Repair and both ECOs of the top now aim at 15 ps, and paths
  across a tile edge get 10 ps more hold margin, because the tile's view
  reads them up to 31 ps better than its netlist.
- Hand-off views: the model writer leaves out the derate, keeps one
  clock-to-output delay an arc and folds the clock latency into the reset
  checks, so the top's SS view of array-route-4 read up to 41 ps more setup
  and 177 ps more hold at its data ports than the extracted netlist (run
  record "Hand-off views of both levels"). Each level now hands off a late
  and an early view per corner, moved onto the netlist's own port timing,
  and `make handoff-check` compares them at SS, TT and FF. On the final
  layouts of clean-4 it passes at both levels and every corner, within
  0.01 ps, where the writer's SS view of the top read up to 546.2 ps more
  setup slack (`rst_n`) and 184.7 ps more hold slack (`feat_data`).
- Idle power from the gate-level stream run is 15.92% of full load, over
  the 15% limit, on array-route-4 and tile-route-2; the clock network is
  64% of the idle power. It has not been measured on the new trees. The run
  has no delays and counts no glitch power, so full load is underestimated.
- The scan shift passes through all 22 chains of the final netlists of
  array-route-5 and tile-route-3, as it did on array-route-4 and
  tile-route-2. What stopped the earlier build of the top
  was not found; the run script now reports a stopped step (run record
  "Scan shift on the final netlists").
- The top's clock tree still balances its leaves with whole delay buffers
  (1,317 branch and leaf buffers in array-route-5 at the tree stage), which
  costs area and clock power. The section that splits the top's clock gates
  by place finds no gate, since the top's synthesis infers none.
- Surviving bench mutants. At the top, the enable of tile 7's clock gate
  stuck at 1 changes only power and cannot be seen at the ports, and a
  program request taken again while the port is busy repeats an identical
  SRAM access. In the tile, a stuck reset term on one machine's candidate
  end writes only a bank that is rewritten before any drain, and machine
  9's configuration enable stuck at 1 copies a word that a load always ends
  with. The bench may not reach inside the design, so none of the four has
  a test.
- A start beat that cuts an open document and also ends a document waits
  about M cycles for a second free shadow bank, so the 9-cycle latency
  holds only for well-formed streams.
- The kit has no antenna rules and no LVS deck; the sign-off traces the
  GDS's metal to the cells' pins instead. The sign-off's DRC samples
  windows of the die (36 of 99 for the tile in tile-signoff-3).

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

It builds the tile to GDS with its routed views. Then `signoff run` checks
`fea_tile` (every mode and every check) while the top is built to GDS and
the hand-off files of both levels are written. Once the top is built,
`signoff run` on `fea_array` and the project's own measurements run side
by side on the same databases, four steps at a time (SIGNOFF_JOBS): SLVT
share, idle power by RTL and by gate-level activity, flat timing, IR maps,
scan shift through every chain of both final netlists, the latency probe,
the four-state simulation, the floorplan check and the read-back of the
hand-off files. Every step runs even when another fails, and
`build/signoff/summary.rpt` lists each outcome; a step whose inputs failed
to build is listed as not run, and fails the target. With `SIGNOFF_RECORD=1`
both sign-off runs write their main figures into `runs/signoff.csv`, as the
closing run of a release does; without it they compare their figures with
that file. Keep one THREADS value for every run of a build
folder, since the stages are rebuilt when it changes.

Other targets: `make tile` (tile to GDS, views and reports), `make array`
(top to placement and the floorplan check), `make array-route`,
`make array-eco` (clock halves, slew and hold on the routed layout from its
extracted timing), `make array-eco-setup` (setup by cell sizes on the
layout after that ECO), `make array-gds`,
`make array-final-report`, `make latency`, `make xcheck`,
`make array-bumps` (copies the grid stage's bump feed points into the
sign-off configuration), `make pictures` (floorplan pictures from the final
DEF), `make ir-record-maps` (small IR maps of one sign-off run) and
`scripts/clock_summary.py` (insertion, spread, clock and hold buffers and
clock power of a routed level).

## Hand-off

`make handoff` writes the hand-off files of both levels from their final
databases into `build/fea_tile/handoff` and `build/fea_array/handoff`.
`make tile-handoff` and `make array-handoff` build one level each. With
`HANDOFF_READ_ONLY=1` the rules read the final files and the tile's views
where they are and never rebuild them. `make handoff-check` reads the files
of both levels back in plain sta at SS, TT and FF. None of the files is
committed.

| File | Contents |
|---|---|
| `LEVEL.gds` | layout of the final database |
| `LEVEL.lef` | abstract: outline, signal pins, VDD and VSS pins, obstructions on M1 to M9 |
| `LEVEL_CORNER_late.lib`, `LEVEL_CORNER_early.lib` | timing views of the functional mode at SS, TT and FF, one pair a corner, read with `read_liberty -max` and `-min` |
| `fea_tile_ss.lib`, `fea_tile_tt.lib`, `fea_tile_ff.lib` | the tile's views as the model writer gives them, which the top's build reads, no driving cell on the clock, clock latency on the pins |
| `LEVEL.v` | final netlist |
| `LEVEL.spef` | extracted parasitics for every corner (the kit's extraction rules hold one model) |
| `LEVEL.MODE.CORNER.sdc` | constraints of `func` and `shift` at SS, TT and FF in plain SDC, with each port budget's reference arrival written as a number for that corner |

The plain constraints time the extracted netlist within 0.05 ps of the
project's constraints on the final database. Each pair of views starts from
OpenSTA's model writer and is moved onto the extracted netlist's own port
timing under the plain constraints of its corner, so that read together they
give the netlist's worst setup and hold slack at every port bit. The
integration notes say how the pair is read and what it leaves out.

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
