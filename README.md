# Clevedon-FEA

Clevedon-FEA is the feature-extraction array of a web-search ranking
accelerator, in ASAP7 at 1.0667 GHz. A posting decoder streams beats of four
hits into the array, every beat is applied to 80 counting machines in eight
hardened tiles (`fea_tile`, ten machines each), and each document leaves as
ten feature words of 512 bits. The top (`fea_array`) holds the input stage,
the broadcast and drain pipelines, eight program SRAMs, four feature SRAMs
and a configuration ring on its own clock.

![Floorplan of the final layout of clean-7](runs/images/fea_array_floorplan_clean_7.png)

*Final layout of clean-7, 477.36 x 238.68 um, drawn from its DEF
without wires (`make pictures`, with the boundary branch buffers as a group of their own). The eight tiles stand above and below the
spine, which holds the program SRAM pairs (P0 to P7) and the feature SRAM
pairs (F0 to F3). The top's cells, shaded by placed area, lie along the
spine and in the margins at both ends. The hit, ring, clock, reset and scan
pins are on the west edge and the 545 feature pins along the whole east
edge.*

The block is not signed off yet. It is signed off when one `make signoff`
from a clean checkout gives SIGNOFF PASS at both levels and every project
script passes. The latest run, clean-7 (commit ed230f8 with the read-back
scripts of 4b0988f, an empty build folder, THREADS=8, 2 h 46 min), gives
SIGNOFF PASS at both levels: the tile with +44.7 ps of setup at SS and
+15.7 ps of hold at FF, the top with +15.1 ps of setup at SS and +13.2 ps
of hold (at TT; +14.8 ps at FF), all above the specification's 10 ps of
margin. Its constraints hold the SRAMs' hold times 10% above their library
values, as their setup times, and its shift constraints hold the scan
flops' SE pins rather than `scan_en`, so that every register has a clock in
a plain STA session with the hand-off files. Every project script passed
but one, the hand-off read-back of both levels included. Flat timing holds
the margin (+15.1 ps setup, +14.8 ps hold) but misses the 30 ps boundary
skew: 61.0 ps at SS and 60.7 ps at FF (54.6 and 55.0 ps on clean-6, the
best clean figures), so `make signoff` fails on that step alone. Five
attempts have missed the boundary skew, and it stays open with what limits
it (run record "Sixth clean sign-off run"). The gate-level idle power is
12.91% of full load. `signoff run --release` passed on clean-7's build at
both levels (27 and 29 passed). signoff/pending lists every open item with
its figure.

## Release 1.0

Release 1.0 is the layout of clean-4: `make signoff THREADS=8` at commit
0a7e8c3 from an empty build folder (run record "Fourth clean sign-off
run"). Its hand-off views are the late and early pairs of commit dbd0a49,
written from that run's final files. `signoff run --release` passed on that
build at both levels (SIGNOFF PASS fea_tile, 27 passed; SIGNOFF PASS
fea_array, 29 passed). The release is not signed off, because flat timing
misses the specification's 30 ps boundary skew (126.1 ps at SS, best 73.4 ps
on array-route-5), which three attempts on this clock structure have
missed and which signoff/pending lists with its cause. Its hand-off
constraints hold `scan_en` at the pin in shift, which leaves every register
behind a clock gate without a clock in a plain STA session, and do not
derate the SRAMs' hold times. The hand-off files of clean-7 correct both
(run record "Seventh clean sign-off run").

| Figure | Tile | Top |
|---|---|---|
| Setup at SS, hold at FF | +37.9 ps, +15.5 ps | +14.7 ps, +11.4 ps |
| Flat timing of both netlists | | +14.7 ps setup, +11.4 ps hold, 126.1 ps boundary skew |
| Virus power at TT | 14.98 mW | 212.78 mW |
| IR drop at virus power, VDD and VSS | 0.349%, 0.336% | 1.516%, 1.320% |
| Idle power, gate-level | | 12.07% of full load |
| Cells in the final netlist | 40,680 | 33,164 |

clean-5 (commit 9630f7b, which differs from 0a7e8c3 in hand-off rules,
scripts and documents, not in the stages that build the layouts) rebuilt
the release from an empty folder and wrote and read back the view pairs inside its own
`make signoff`. Its tile equals the release's byte for byte; its top
repeated the release up to global routing, and its detailed routing came
out different, with +13.1 ps of setup at SS, +11.7 ps of hold at FF and
33,165 cells. `signoff run --release` passed on its build at both levels
(27 and 29 passed). Its figures are in the table of targets below and in
the run record "Fifth clean sign-off run". The release's hand-off files remain those
of clean-4.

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
| Core clock, tile | 0.9375 ns at SS with OCV, both modes, SS and FF, 10 ps of margin | +44.7 ps setup at SS, +15.7 ps hold at FF, routed and extracted, SIGNOFF PASS | tile sign-off of clean-7 | ed230f8 |
| Core clock, top | 0.9375 ns at SS with OCV, both modes, SS and FF, 10 ps of margin | +15.1 ps setup at SS, +13.2 ps hold at TT and +14.8 ps at FF with the tiles' views, SIGNOFF PASS; SRAM inputs +26.7 ps of hold at FF with their hold times derated by 1.10; flat timing of both netlists +15.1 ps and +14.8 ps | top sign-off and `make flat-timing` of clean-7 | ed230f8 |
| Hits per cycle | at least 4.0 | 4.000 | bench `+test=stream`, `+test=virus` | b02132d |
| Document interval | at most 12 cycles | 12.000 | bench `+test=stream`, `+test=virus` | b02132d |
| Hit to machine state | at most 9 cycles | 7 (8 for a start beat behind an inserted end beat) | `make latency` | 744d0d8 |
| Query switch (exception) | start beat at state by edge M + 11 | 21 | `make latency` | 744d0d8 |
| SLVT share | at most 35% of cells | 10.7% tile, 3.5% top (final netlists) | `make slvt-final` in clean-7 | ed230f8 |
| Tile shape | square within 1.2:1, 56% start | 102.600 x 85.860 um (1.195:1), 56% start | tile-place-2 | dec4f14 |
| Die outline | 2:1 | 477.36 x 238.68 um | floorplan in `make ci` | dec4f14 |
| Channels between tiles | at most 10 um | 4.968 um | floorplan in `make ci` | 62a48d7 |
| Bench mutants caught | at least 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | sign-off runs of both levels | 88ef939 |
| Coverage | 90% of lines and branches | passes on both levels | `signoff run --only coverage` in `make ci` | 32d51f7 |
| Static IR drop | 3% at 1.25 x virus power, 2.0% top and 0.4% tile at virus power | tile 0.348% (VDD) and 0.380% (VSS) at 15.16 mW; top 1.802% and 1.337% at 216.13 mW; 2.69% and 2.15% at 1.25 x virus power for both levels together | sign-off of clean-7 (maps of clean-6 in runs/ir_record.rst) | ed230f8 |
| Idle power | at most 15% of full load | 12.91% on the final netlists, from gate-level activity of the stream run (17.88 mW idle against 138.45 mW sustained, standard cells; the clock network 55.3% of idle cell power); 10.73% with RTL activity on the same netlists | `make idle-power-gate` and `make idle-power` in clean-7 | ed230f8 |
| Scan | full scan, 22 chains | all 22 chains shift through the final netlists | `make scan-shift-tile`, `make scan-shift-array` in clean-7 | ed230f8 |
| Boundary skew | 30 ps at every tile boundary | 61.0 ps at SS and 60.7 ps at FF on every endpoint through the tile ports, fails; best clean figures 54.6 and 55.0 ps on clean-6 (commit 1573a30); five attempts missed it; the fifth, a balance of each top leaf on the extracted wires at both corners, read 38.8 ps at SS and 52.3 ps at FF on development run eco5-2 (commit 8c75224) and is off by default (run records "Sixth clean sign-off run" and "Boundary balance on the extracted wires") | `make flat-timing` in clean-7 | ed230f8 |

The tile draws 15.16 mW and the top 216.13 mW at TT over the virus run's
sustained window, by the sign-off's power check on the extracted final
netlists of clean-7 (14.98 and 212.78 mW on clean-5, before the boundary
branches).

Cell counts: the tile synthesizes to 34,841 cells and holds 40,899 in its
final netlist with scan, the clock tree and repair buffers (clean-7). The top without
its tiles synthesizes to 24,225 cells (the limit for the synthesized
netlist is 39,000) and holds 34,015 cells in its final netlist (clean-7). The
statement of work estimated 24,500 cells a tile, so the tile holds ten
machines rather than the planned twelve (run record "Trial synthesis of the
tile").

The latency and rate targets hold within a query. A document of another
query than the loaded one loads its program first: its start beat waits in
the input register for at most M + 4 = 14 cycles and reaches the machines'
state at edge 21, and no other beat waits. The Interface document gives the
exact bound.

## Open items and known weaknesses

- Boundary skew. Flat timing of clean-7 reads 61.0 ps at SS and 60.7 ps
  at FF against 30 ps, and that of clean-6 54.6 and 55.0 ps, the best clean
  figures (126.1 and 105.7 ps on clean-5). Five attempts missed
  it, the first four: the tile gates on a trunk of their own (array-route-4, 89.9 ps), on
  the regional roots (array-route-5, 73.4 ps), column boundary trees
  (array-route-6, 97.3 ps, not kept), and the boundary registers of both
  levels on branches of their own ("Plan: early boundary registers" in
  doc/), built as the flow's default since commit 1573a30 and first run
  clean in clean-6. A pair's hold skew lies 31.8 to 52.0 ps above its setup
  skew at SS, from the derate on the clock path the two sides do not
  share. Even a balance of each top leaf at one corner alone would leave up
  to 31.3 ps at SS, on the leaves of column 3's launching registers, which
  stand 80 to 150 um west of their tile gates; and the balance is made on
  the placement estimate, which the routed layout moves by 20 to 45 ps. The
  run record "Sixth clean sign-off run" gives the bound and what a fifth
  attempt would need. Of that, the balance of each leaf on the extracted
  wires at both corners is built as an ECO option (`ARRAY_ECO_BOUNDARY=1`,
  off by default). On development run eco5-2 (commit 8c75224, from
  clean-6's routed top) it
  brought the skew at SS to 38.8 ps and each leaf's bound under 30 ps at
  both corners, but left 52.3 ps at FF, since column 3's leaves are late
  at FF where their clock path is mostly wire, and it cost the top's
  output-port setup margin (+4.0 ps flat). No clean run has built it, so
  the flow's default leaves it off (run record "Boundary balance on the
  extracted wires"). With the option off, the ECO stage runs as at commit
  1573a30 and the new flavour stage writes an empty list, as in clean-7.
  The column registers near their gates and a split at the column's gates
  are not built.
- The design review's table of the changed clock structure lists eight
  findings, four of them open (C1, C2, C4, C7).
- A clean top is not repeatable to the cell. In clean-1 the resizer's
  design repair buffered 849 nets where array-route-5 had buffered 848 with
  the same inputs and thread count. In clean-5 (9630f7b) the top repeated
  clean-4 (0a7e8c3) up to global routing, but the detailed router made a
  different layout at the same thread count (348,366 vias against
  348,188), which moved the top's
  setup slack from +14.7 to +13.1 ps and its hold slack from +11.4 to
  +11.7 ps. clean-2 to clean-5 built identical tiles.
- The hold ECO's router stops with DRT-1231 where a kept wire meets a pin
  inside a router box that holds none of the pin's access points. The stage
  clears that net's wires and starts the router again, up to six sessions;
  clean-4 and clean-5 needed two, both on the same pin; clean-6 and clean-7 needed one. The cause inside
  the router was not traced further.
- The top's paths across a tile edge get 10 ps more hold margin in repair
  and the ECO, because the tile's writer view reads them up to 31 ps better
  than its netlist.
- Hand-off views: each level hands off a late and an early view per corner,
  which start from OpenSTA's model writer and are moved arc by arc onto the
  extracted netlist's port timing under the plain constraints of the
  corner. The read-back therefore matches them by construction at those
  constraints' drivers and loads (within 0.01 ps on clean-5's final files),
  and catches wrong, stale or badly read files rather than modelling error.
  Off that point it was measured once by hand, on clean-4: with BUFx2 driving every
  input and 6 fF loads the top's netlist moved by up to 22.7 ps and the pair
  followed within 5.9 ps, optimistic on `ring_in_valid` hold. Setup and hold
  values do not follow the input or clock slew, the reset checks hold only
  under their `set_max_delay -ignore_clock_latency` bound, shift mode has
  no view, and the scan ports that reach the tiles carry the tile writer
  view's error of up to about 30 ps of hold. The read-back also fails on
  any register without a clock or endpoint without a constraint under each
  hand-off SDC, and where the SRAMs' hold times are not derated by 1.10.
  The `make signoff` of clean-5, clean-6 and clean-7 wrote the pairs and
  passed the read-back inside the run.
- Idle power is measured on a gate-level run without delays, so glitch
  power is left out and full load is underestimated.
- The scan shift passes through all 22 chains of the final netlists of
  clean-7, as it did on clean-6, clean-5, clean-4, array-route-5 and tile-route-3. The run script
  reports a stopped build step as a failure (run record "Scan shift on the
  final netlists").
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
  in the input register until a second shadow bank is free, so the 9-cycle
  latency holds only for well-formed streams.
- The kit has no antenna rules and no LVS deck; the sign-off traces the
  GDS's metal to the cells' pins instead. The sign-off's DRC samples
  windows of the die (36 of 99 for the tile in tile-signoff-3).

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks of both levels, the model's unit tests, the flat timing parser's
test, a test of the hand-off read-back's clock and SRAM hold checks on a
small netlist, the latency probe, the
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
clock power of a routed level). `make tile-boundary-trial` is a trial
outside the flow: the tile's tree stage with its boundary registers on a
branch of their own, written to `build/fea_tile/$(TILE_BOUNDARY_TRIAL)`
(`boundary_trial` unless set), with the variables listed in
flow/fea_tile.mk.

Options of the clock structure: `TILE_BOUNDARY_BRANCH=1` (the default)
clocks the tile's input and output registers from a branch of their own,
and `ARRAY_BOUNDARY_BRANCH=1` (the default) hangs the top's boundary
registers of each clock region on a branch of their own from the regional
root, balanced against the tile's (the plan "Plan: early boundary
registers"); the tile gates are SLVT (`ARRAY_TILE_GATE_CELL`). With the
tile's branch, signoff/fea_tile.toml lists its 228 boundary registers under
`[[timing.offset]]`, since they lie about 100 ps ahead of the mean arrival
by design. Both options at 0 build the structure of clean-5, whose tile
then needs that list taken out of the configuration.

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
project's constraints on the final database (clean-5, commit 9630f7b, read back
inside that run's `make signoff`). Each pair of views starts from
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
Integration notes, the Design review (faults found in the plan and while
building, with the tests that cover them) and the plan of the clock
change to early boundary registers, which the flow builds by default. runs/ holds the table of runs
and a record of each run that decided something.
