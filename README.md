# Clevedon-FEA

Clevedon-FEA is the feature-extraction array of a web-search ranking
accelerator, in ASAP7 at 1.0667 GHz. A posting decoder streams beats of four
hits into the array, every beat is applied to 80 counting machines in eight
hardened tiles (`fea_tile`, ten machines each), and each document leaves as
ten feature words of 512 bits. The top (`fea_array`) holds the input stage,
the broadcast and drain pipelines, eight program SRAMs, four feature SRAMs
and a configuration ring on its own clock.

![Placed top, run array-place-3: the spine with four program SRAM pairs, two feature SRAM pairs and the top cells, tiles above and below](runs/images/fea_array_place.png)

The design is **not signed off**. Both levels have been placed with scan;
neither has finished routing or a full sign-off run yet.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, tile | 0.9375 ns at SS with OCV | +69.4 ps setup slack, ideal clocks, placed with scan | tile-place-2 | dec4f14 |
| Core clock, top | 0.9375 ns at SS with OCV | -8.0 ps setup slack, ideal clocks, placed with scan (limit for placement: -47 ps) | array-place-3 | 40636ac |
| Hits per cycle | at least 4.0 | 4.000 | bench `+test=stream`, `+test=virus` | b02132d |
| Document interval | at most 12 cycles | 12.000 | bench `+test=stream`, `+test=virus` | b02132d |
| Hit to machine state | at most 9 cycles | 7 (8 for a start beat behind an inserted end beat) | `make latency` | 744d0d8 |
| Query switch (exception) | start beat at state by edge M + 11 | 21 | `make latency` | 744d0d8 |
| SLVT share | at most 35% of cells | 13.0% tile (placed), about 5% top (synthesized) | tile-place-1, array-place-2 | 62a48d7 |
| Tile shape | square within 1.2:1, 56% start | 102.600 x 85.860 um with scan (1.195:1), 56% | tile-place-2 | dec4f14 |
| Die outline | 2:1 | 477.36 x 238.68 um with the scan tile | floorplan in `make ci` | dec4f14 |
| Channels between tiles | at most 10 um | 4.968 um | array-place-2 | 62a48d7 |
| Bench mutants caught | at least 26 of 30, 14 of 20 in control | top 28 of 30, control passes; tile both draws pass | `signoff run --only mutants` | b78011d, afdaa03 |
| Static IR drop | 3% at 1.25 x virus power | not measured | | |
| Idle power | at most 15% of full load | 2.32% (estimate: RTL activity on placed netlists, no clock tree) | `make idle-power ANALYSIS_STAGE=placed` on array-place-2 and tile-place-1 | 12a06ba |
| Setup and hold, both modes, SS and FF | no violation | not measured (no routed database) | | |

Cell counts: the tile synthesizes to 34,841 cells (33,734 placed without
scan) and the top without its tiles to 16,972 placed standard cells, about
287,000 cells in all. The statement of work estimated 24,500 cells a tile, so the tile
holds ten machines rather than the planned twelve (run record "Trial synthesis
of the tile").

The latency and rate targets hold within a query. A document of another
query than the loaded one loads its program first: its start beat waits in
the input register for at most M + 4 = 14 cycles and reaches the machines'
state at edge 21, and no other beat waits. The Interface document gives the
exact bound.

## Open items and known weaknesses

- Clock tree synthesis, routing, GDS, the hand-off views and a full
  sign-off run have not been completed on either level. The flow has
  these stages, but no run of them has finished. The databases above are
  placed with ideal clocks.
- The top was last placed against the tile without scan; the tile with
  scan is 3.9 x 3.2 um larger, so the die grows slightly.
- The tile's timing views that the top reads come from a trial clock tree on
  a copy of the placed tile, so the top's timing is an estimate.
- Two bench mutants survive: the enable of tile 7's clock gate stuck at 1,
  which changes only power and cannot be seen at the ports, and the reset
  value of the core side's ring-reset acknowledge stuck at 1. A third, in
  the control draw, takes a ring request while the program port is busy;
  the control draw passes with it.
- A start beat that cuts an open document and also ends a document waits
  about M cycles for a second free shadow bank, so the 9-cycle latency
  holds only for well-formed streams.
- Idle power is an estimate from RTL activity on placed netlists without a
  clock tree, at the typical corner.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks of both levels, the model's unit tests, the latency probe, the
four-state simulation, the tile flow through global placement and its clock
tree with the early sign-off checks of both levels, and the floorplan check
with the bump feed points. It takes about 17 minutes.

Sign-off of both levels from a clean checkout:

    make signoff THREADS=8

It builds the tile to GDS with its routed views and hand-off files, then the
top to GDS, runs `signoff run` on `fea_tile` and then on `fea_array` (every
mode and every check), and then the project's own measurements on the same
databases: SLVT share, idle power, flat timing, IR maps, scan shift through
every chain of both final netlists, the latency probe, the four-state
simulation and the floorplan check. Every step runs even when an earlier one
fails, and `build/signoff/summary.rpt` lists each outcome. It takes about
three hours on 8 threads. Keep one THREADS value for every run of a build
folder, since the stages are rebuilt when it changes.

Other targets: `make tile` (tile to GDS, views and reports), `make array`
(top to placement and the floorplan check), `make array-gds`,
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
