IR drop record
==============

This record follows the static IR drop of both levels through every change
of a supply grid or of the clock buffers, from the first grid to the
signed-off layout. Each drop comes from the sign-off's ir check at virus
power. Its power check takes the sustained window of ``+test=virus`` at TT,
and the static drop is solved at 0.7 V with ideal supplies at the bump feed
points (top) or at the M6 supply pins (tile).

The limit is 3% per rail at 1.25 times virus power. The drop scales with the
current, so the limit is 2.4% at virus power, and the drops of the two
levels add. The sign-off judges each level against its share, 0.4% for the
tile and 2.0% for the top (``ir_drop_pct`` in ``signoff/fea_tile.limits.toml``
and ``signoff/fea_array.limits.toml``). The last columns of the top's table
apply the whole rule per rail, which holds 1.25 x (top drop + tile drop) to
at most 3%. The tile's drop of ``tile-route-2``, 0.31% on VDD and 0.32% on
VSS, enters rows 2 to 6, and that of ``tile-route-3``, 0.35% and 0.32%, the
later rows. The clock tree trials
``array-cts-2`` to ``array-cts-4`` (run record "Top clock tree") ran before
the first IR analysis and have no IR figures.

.. list-table:: Tile
   :header-rows: 1

   * - No.
     - Change
     - Run, commit
     - Virus power
     - VDD
     - VSS
     - Share
   * - 1
     - Tile grid and clock tree
     - ``tile-route-2``, 32d51f7, tile sign-off
     - 15.96 mW
     - 0.31% (2.15 mV)
     - 0.32% (2.26 mV)
     - 0.4%, passes
   * - 7
     - Clock gates split beside their registers, 164 clock buffers in place
       of 746
     - ``tile-route-3``, aca4282, ``tile-signoff-3``
     - 14.68 mW
     - 0.35% (2.44 mV)
     - 0.32% (2.27 mV)
     - 0.4%, passes
   * - 9
     - Hold margin of repair 22 ps, 6,446 hold buffers; tree and grid as
       in row 7
     - ``clean-3``, ba10703, tile sign-off of that run
     - 14.98 mW
     - 0.35% (2.44 mV)
     - 0.34% (2.35 mV)
     - 0.4%, passes

.. list-table:: Top
   :header-rows: 1

   * - No.
     - Change
     - Run, commit
     - Virus power
     - VDD
     - VSS
     - 1.25 x sum, VDD
     - 1.25 x sum, VSS
   * - 2
     - First grid, one strap pair on M8 and M9 every 25 um
     - ``array-route-2``, 88ef939, ``array-signoff-1``
     - 231.0 mW
     - 4.10% (28.7 mV)
     - 4.52% (31.6 mV)
     - 5.51%, fails
     - 6.05%, fails
   * - 3
     - Strap pairs every 6.25 um on M8 and M9
     - ``ir-grid-trial`` on the routed database of ``array-route-2``, grid
       of c16b1f4
     - 231 mW
     - 1.63% (11.4 mV)
     - 1.49% (10.5 mV)
     - 2.43%
     - 2.26%
   * - 4
     - That grid in the flow, register tree on a buffer at the die centre
     - ``array-route-3``, c16b1f4 with the ECO of 2133948,
       ``array-signoff-2``
     - 231.3 mW
     - 1.63% (11.4 mV)
     - 1.56% (10.9 mV)
     - 2.43%
     - 2.35%
   * - 5
     - Four regional clock roots, 1,080 delay buffers, halves balanced by
       whole buffers
     - ``array-route-4`` before its setup ECO, 0808578,
       ``array-signoff-3``
     - 226.5 mW
     - 1.62% (11.35 mV)
     - 1.41% (9.85 mV)
     - 2.41%
     - 2.16%
   * - 6
     - Setup ECO, no grid or clock buffer change
     - ``array-route-4`` final, 40a34be, ``array-signoff-4``
     - 226.5 mW
     - 1.62% (11.35 mV)
     - 1.41% (9.85 mV)
     - 2.41%
     - 2.16%
   * - 8
     - Tile gates on the regional roots, 2,150 clock buffers, on the tile of
       ``tile-route-3``
     - ``array-route-5``, b446a47, ``array-signoff-5``
     - 218.3 mW
     - 1.64% (11.47 mV)
     - 1.30% (9.14 mV)
     - 2.49%
     - 2.04%
   * - 10
     - Delay chains of BUFx2 ahead of the top's registers, 2,112 clock
       buffers, on the tile of row 9
     - ``clean-4``, 0a7e8c3, top sign-off of that run
     - 212.8 mW
     - 1.52% (10.6 mV)
     - 1.32% (9.24 mV)
     - 2.33%
     - 2.07%

Timing after each change, worst setup and hold slack in ps on the extracted
layout. The sources are the sign-off's slack items for rows 1 and 6 and the
flow's final timing reports, as the run records give them, for the others.

.. list-table::
   :header-rows: 1

   * - No.
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - 1
     - +43.0 / +16.8
     - +323.4 / +7.3
     - +4,726.8 / +16.8
     - +4,854.7 / +7.3
   * - 2
     - -53.6 / -1.7
     - +47.7 / -25.4
     - +673.9 / -25.4, worst of SS and FF
     - recorded with SS
   * - 3
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - 4
     - -140.4 / +10.7
     - +31.3 / -44.7
     - +675.1 / -44.7, worst of SS and FF
     - recorded with SS
   * - 5
     - -7.9 / +19.6
     - +145.0 / +8.9
     - not recorded
     - not recorded
   * - 6
     - +4.2 / +19.6
     - +152.2 / +8.9
     - +684.8 / +19.6
     - +809.4 / +8.9
   * - 7
     - +32.4 / +24.5
     - +326.6 / +8.1
     - +3,907.2 / +24.5
     - +4,227.0 / +8.1
   * - 8
     - +16.6 / +25.4
     - +143.6 / +14.9
     - +685.3 / +25.4
     - +809.8 / +14.9
   * - 9
     - +37.9 / +40.0
     - +306.3 / +15.5
     - +3,860.8 / +40.0
     - +4,200.3 / +15.5
   * - 10
     - +14.7 / +28.8
     - +132.0 / +11.4
     - +681.9 / +28.8
     - +807.9 / +11.4

The maps are drawn by ``scripts/ir_map.py`` from a run's ir output, each on
its own colour scale from zero to its worst drop. A sign-off run writes its
ir output over that of the run before, so the small maps of rows 1, 4 and 6
were rendered for this record (``make ir-record-maps``) and the maps of rows
2, 3 and 5 are those made while their output existed.

1. Tile grid and clock tree
---------------------------

The tile's grid has rails on M1 and M2 and straps of 0.12 um on M5 and
0.288 um on M6, pairs every 5.4 um, and the M6 straps are its supply pins.
Its clock tree in ``tile-route-2`` balances 50 inferred clock gates, with
82 ps of skew at SS once routed (run record "Tile to GDS"). The sign-off of
``tile-route-2`` (run record "Tile sign-off") read 0.32% on VSS at
15.96 mW. The run was repeated on the same databases beside
``array-signoff-2`` and gave the same power and both rails, 0.31% on VDD and
0.32% on VSS::

    drop/VDD pass 0.30714 % (at most 0.4), 2.15 mV at clkbuf_2_0_0_clk_regs (26.676, 39.15)
    drop/VSS pass 0.32314 % (at most 0.4), 2.26 mV at clkbuf_2_3_0_clk_regs (75.492, 38.88)

Both peaks are at clock buffers of the register tree. The timing figures of
row 1 come from that repeated run. There is no map before this grid.

.. list-table::
   :header-rows: 1

   * - Rail
     - After, from the repeated tile sign-off
   * - VDD
     - .. image:: images/fea_tile_ir_vdd_signoff.png
   * - VSS
     - .. image:: images/fea_tile_ir_vss_signoff.png

2. First grid of the top
------------------------

``array-route-2`` had one 1.6 um strap pair on M8 and on M9 every 25 um, and
the register tree of the record "Top clock tree" (one tree of 523 leaves,
1,632 leaf delay buffers in ``array-cts-4``). ``array-signoff-1`` read 4.10%
on VDD and 4.52% on VSS at 231.0 mW against the top's 2.0%. The drop rose
from the west and east edges toward the middle of the spine and peaked at
the program SRAM pairs there. M8 and M9 are thin in this kit, so most of the
drop lay in spreading the current from the bumps along those few straps
(run record "Top grid on M8 and M9").

.. list-table::
   :header-rows: 1

   * - Rail
     - After, ``array-signoff-1``
   * - VDD
     - .. image:: images/fea_array_ir_vdd_first_grid.png
   * - VSS
     - .. image:: images/fea_array_ir_vss_first_grid.png

The VDD map was taken from commit 3e76fa9, where it stood as
``fea_array_ir_vdd.png`` before the trial's map replaced it.

3. Strap pairs every 6.25 um
----------------------------

The grid stage now covers M8 and M9 with 1.6 um strap pairs every 6.25 um,
so each rail takes a quarter of each layer and every 16 um bump pad lies over
two or three straps of its rail, fed at four points along each. Run
``ir-grid-trial`` put that grid on the routed database of ``array-route-2``
and ran ``signoff run --only ir`` on it: 1.63% on VDD and 1.49% on VSS at
231 mW, the VSS peak beside the third program SRAM pair. No timing was run
on the trial database.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before, ``array-signoff-1``
     - After, ``ir-grid-trial``
   * - VDD
     - .. image:: images/fea_array_ir_vdd_first_grid.png
     - .. image:: images/fea_array_ir_vdd.png
   * - VSS
     - .. image:: images/fea_array_ir_vss_first_grid.png
     - .. image:: images/fea_array_ir_vss.png

4. Grid in the flow, clock root at the die centre
-------------------------------------------------

``array-route-3`` built the new grid in the flow and hung the register tree
on a buffer at the die centre, with 1,632 delay buffers and one leaf delayed
by the port-register step. Its ECO put 232 hold buffers in the data paths.
The first part of ``array-signoff-2`` read 103.6 mW without the tiles,
because the levels check found no tile run for the tile's newly streamed
GDS. After the tile's run was repeated, ``signoff run --only
power,ir,levels --record`` read::

    drop/VDD pass 1.6323 % (at most 2), 11.4 mV at u_program.ram[3].u_ram.u_macro (267.992, 118.368)
    drop/VSS pass 1.5577 % (at most 2), 10.9 mV at clkbuf_6_58__f_clk_tree_centre_out (203.472, 112.86)

The VSS peak stays beside the third program SRAM pair, now at a branch
buffer of the single register tree, 0.07% above the trial.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before, ``ir-grid-trial``
     - After, ``array-signoff-2``
   * - VDD
     - .. image:: images/fea_array_ir_vdd.png
     - .. image:: images/fea_array_ir_vdd_signoff_2.png
   * - VSS
     - .. image:: images/fea_array_ir_vss.png
     - .. image:: images/fea_array_ir_vss_signoff_2.png

5. Regional clock roots
-----------------------

``array-route-4`` cut the die into four regions of equal width, each with a
tree of its own from a root at its registers' centroid, below a centre buffer
and one trunk buffer for each half (run record "Top with regional clock
roots"). Its clock tree stage added 1,080 branch and leaf delay buffers against
1,632, global routing put three buffers ahead of the west half, and the ECO
took two of them out on the extracted wires. The grid was unchanged.
``array-signoff-3`` read 1.62% on VDD and 1.41% on VSS at 226.5 mW, so the VSS
drop fell by 0.15%. The top's clock network drew 14.5 mW in ``array-signoff-4``
against 19.1 mW in ``array-signoff-2``, and the VSS peak of ``array-signoff-4``
lies at a tile's pins rather than at a clock buffer. The shift timing of this
layout passed in the sign-off (34 of 36 slack items, the two misses at SS in
``func``), but its figures were not kept.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before, ``array-signoff-2``
     - After, ``array-signoff-3``
   * - VDD
     - .. image:: images/fea_array_ir_vdd_signoff_2.png
     - .. image:: images/fea_array_ir_vdd_signoff_3.png
   * - VSS
     - .. image:: images/fea_array_ir_vss_signoff_2.png
     - .. image:: images/fea_array_ir_vss_signoff_3.png

6. Setup ECO, the signed-off layout
-----------------------------------

The setup ECO changed 65 cells to their SL flavour within their footprints
and touched no wire, grid or clock buffer. ``array-signoff-4`` passed every
check::

    drop/VDD pass 1.6214 % (at most 2), 11.3 mV at clkbuf_3_7__f_clk_tree_region_0_out (57.888, 117.45)
    drop/VSS pass 1.4076 % (at most 2), 9.85 mV at u_tile_2 (292.356, 194.913)

The VDD peak is at a buffer of the westmost region's tree beside the first
program SRAM pair, and the VSS peak at the supply pins of ``u_tile_2``. With
the tile's drop the rails come to 2.41% and 2.16% at 1.25 times virus power,
against 3%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before, ``array-signoff-3``
     - After, ``array-signoff-4``
   * - VDD
     - .. image:: images/fea_array_ir_vdd_signoff_3.png
     - .. image:: images/fea_array_ir_vdd_signoff_4.png
   * - VSS
     - .. image:: images/fea_array_ir_vss_signoff_3.png
     - .. image:: images/fea_array_ir_vss_signoff_4.png

7. Tile clock gates split beside their registers
------------------------------------------------

``tile-route-3`` splits every clock gate of the tile by place, so that each
copy drives at most 16 registers within 25 um, and builds the tree of
``clk`` alone with the gates among its sinks (run record "Tile clock tree
with split gates"). The tile's clock buffers fell from 746 to 164 and its
gates rose from 50 to 196, and its hold buffers rose from 2,915 to 3,596
with the hold margin of repair raised from 10 to 15 ps. The grid was
unchanged. ``tile-signoff-3`` passed every check::

    drop/VDD pass 0.34829 % (at most 0.4), 2.44 mV at clkbuf_leaf_8_clk_regs (24.948, 27.27)
    drop/VSS pass 0.32357 % (at most 0.4), 2.27 mV at clkbuf_leaf_8_clk_regs (24.948, 27)

Virus power fell from 15.96 to 14.68 mW, and the VDD drop rose from 0.31%
to 0.35%: the peak now lies at one leaf buffer of the register tree, which
drives 30 registers where the builder's leaves drove about 8. The timing
row gives the tile's final reports (``make tile-report``), which equal the
sign-off's slack items at SS (+32.4 ps setup) and FF (+8.1 ps hold).

.. list-table::
   :header-rows: 1

   * - Rail
     - Before, tile sign-off of ``tile-route-2``
     - After, ``tile-signoff-3``
   * - VDD
     - .. image:: images/fea_tile_ir_vdd_signoff.png
     - .. image:: images/fea_tile_ir_vdd_signoff_3.png
   * - VSS
     - .. image:: images/fea_tile_ir_vss_signoff.png
     - .. image:: images/fea_tile_ir_vss_signoff_3.png

8. Tile gates on the regional roots
-----------------------------------

``array-route-5`` hangs the tile gates on the regional roots of the top's
register trunk and is built on the tile of ``tile-route-3`` (run record "Top
with the tile gates on the regional roots"). The top's clock buffers rose
from 1,857 to 2,150 and its hold buffers from 2,669 to 3,483. The grid was
unchanged. ``array-signoff-5``::

    VDD 1.64 % (11.47 mV) at (57.888, 117.45)
    VSS 1.30 % (9.14 mV) at (292.356, 194.913)

Both peaks stand where they stood in ``array-signoff-4``. With the tile's
drop of ``tile-route-3`` the rails come to 2.49% and 2.04% at 1.25 times
virus power, against 3%. The timing row gives the top's final reports with
the tiles' views (``make array-final-report``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Before, ``array-signoff-4``
     - After, ``array-signoff-5``
   * - VDD
     - .. image:: images/fea_array_ir_vdd_signoff_4.png
     - .. image:: images/fea_array_ir_vdd_signoff_5.png
   * - VSS
     - .. image:: images/fea_array_ir_vss_signoff_4.png
     - .. image:: images/fea_array_ir_vss_signoff_5.png

9. Tile hold margin of the closing runs
---------------------------------------

The tile of ``clean-2`` and ``clean-3`` repairs hold to 22 ps on the global
routing estimate, where ``tile-route-3`` repaired to 15 ps, so that 7 ps of
extraction still leaves the specification's 10 ps. Repair inserted 6,446
hold buffers (3,523 at 15 ps in ``clean-1``) and the tile holds 40,680
cells. The clock tree is built as in row 7, with 163 clock buffers, and
the grid is unchanged, so this row records a change of the data paths
only. The two runs built the same tile from the same commit of the tile's
flow; the figures are those of ``clean-3``'s tile sign-off, which passed
every check::

    drop/VDD pass 0.34914 % (at most 0.4), 2.44 mV at clkbuf_leaf_8_clk_regs (24.948, 27.27)
    drop/VSS pass 0.33571 % (at most 0.4), 2.35 mV at clkbuf_leaf_8_clk_regs (24.948, 27)

Virus power rose from 14.68 to 14.98 mW with the hold buffers, and the VSS
drop from 0.32% to 0.34%, at the same leaf buffer. The timing row gives the
tile's final reports of ``clean-3`` (``build/fea_tile/report/summary.rpt``),
whose SS setup and FF hold equal the sign-off's slack items.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before, ``tile-signoff-3``
     - After, ``clean-3``
   * - VDD
     - .. image:: images/fea_tile_ir_vdd_signoff_3.png
     - .. image:: images/fea_tile_ir_vdd_clean_3.png
   * - VSS
     - .. image:: images/fea_tile_ir_vss_signoff_3.png
     - .. image:: images/fea_tile_ir_vss_clean_3.png

10. Top delay chains of BUFx2 in the closing run
------------------------------------------------

The top of ``clean-4`` brings its registers to the tile gate trunk's
latency with delay chains of BUFx2 (commit f2cb50c) in place of the larger
buffers of row 8, on the tile of row 9. Its final netlist holds 2,112 clock
buffers (1,331 BUFx2, 635 BUFx8 and 146 BUFx12), against 2,150 in row 8.
The grid is unchanged. The sign-off of the run passed every check::

    drop/VDD pass 1.5159 % (at most 2), 10.6 mV at u_program.ram[3].u_ram.u_macro (267.992, 118.368)
    drop/VSS pass 1.3204 % (at most 2), 9.24 mV at u_tile_6 (292.356, 43.767)

Virus power fell from 218.3 to 212.8 mW, and the VDD drop from 1.64% to
1.52%. With the tile's 0.35% and 0.34%, the whole rule reads 2.33% (VDD)
and 2.07% (VSS) at 1.25 times virus power, against 3%. The timing row gives
the top's final reports of the run (``build/fea_array/final_report``),
whose SS setup and FF hold equal the sign-off's slack items to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before, ``array-signoff-5``
     - After, ``clean-4``
   * - VDD
     - .. image:: images/fea_array_ir_vdd_signoff_5.png
     - .. image:: images/fea_array_ir_vdd_clean_4.png
   * - VSS
     - .. image:: images/fea_array_ir_vss_signoff_5.png
     - .. image:: images/fea_array_ir_vss_clean_4.png

Maps not rendered
-----------------

The ir output of ``array-signoff-1``, ``ir-grid-trial`` and
``array-signoff-3`` no longer exists, since later runs wrote theirs into the
same folders, so their maps could not be rendered small for this record and
stand at the size at which they were made. The output of the tile's first
sign-off run was replaced by that of its repeated run, which gives the same
figures and is the source of the tile's maps here. The small maps of rows 4
and 6 were rendered from ``build/signoff/fea_array.power/ir`` and
``build/signoff/fea_array/ir``, and those of rows 1 and 9 from
``build/signoff/fea_tile/ir`` of their runs. Row 9's were drawn by
``scripts/ir_map.py`` with the arguments of the last line, while the run's
``make signoff`` still went on in the same checkout::

    make ir-record-maps IR_RECORD_RUN=build/signoff/fea_array IR_RECORD_NAME=fea_array_ir IR_RECORD_TAG=signoff_4 IR_RECORD_TITLE=array-signoff-4
    make ir-record-maps IR_RECORD_RUN=build/signoff/fea_array.power IR_RECORD_NAME=fea_array_ir IR_RECORD_TAG=signoff_2 IR_RECORD_TITLE=array-signoff-2
    make ir-record-maps IR_RECORD_RUN=build/signoff/fea_tile IR_RECORD_NAME=fea_tile_ir IR_RECORD_TAG=signoff IR_RECORD_TITLE=tile-signoff
    make ir-record-maps IR_RECORD_RUN=build/signoff/fea_tile IR_RECORD_NAME=fea_tile_ir IR_RECORD_TAG=clean_3 IR_RECORD_TITLE=clean-3

Row 10's maps were drawn in the folder of ``clean-4`` after its
``make signoff`` had ended::

    make ir-record-maps IR_RECORD_RUN=build/signoff/fea_array IR_RECORD_NAME=fea_array_ir IR_RECORD_TAG=clean_4 IR_RECORD_TITLE=clean-4

The column boundary trees of ``array-route-6`` (commit f872dec) changed the
top's clock buffers, but the layout was not kept and had no sign-off run, so
it has no IR maps. The top of ``clean-1`` has the grid and tree structure of
``array-route-5``; its sign-off read 1.633% (VDD) and 1.305% (VSS) at
218.6 mW, against 1.64% and 1.30% on ``array-signoff-5`` (run record "First
clean sign-off run"), and its maps were not added here.

Development builds with boundary branches
-----------------------------------------

The builds of the run record "Boundary branches at both levels" add clock
buffers at both levels: the tile's boundary branch (one root, two middle
and 15 leaf buffers, SLVT) and, on the top of ``branch-array-2``, 705
buffers of the regional boundary branches, their leaf delay stages and the
common stages. They are options that are off by default and not a signed
layout, so they get no row above. Their sign-off runs, each in a folder of
its own, read:

.. list-table::
   :header-rows: 1

   * - Level, run
     - Virus power
     - VDD
     - VSS
     - Before (row 9 or 10)
   * - Tile, ``branch-tile-1`` (commit ea5aa73)
     - 15.16 mW
     - 0.348% (2.44 mV)
     - 0.380% (2.66 mV)
     - 0.35%, 0.34%
   * - Top, ``branch-array-2`` (commit 5dc2fda)
     - 216.12 mW
     - 1.823% (12.76 mV)
     - 1.337% (9.36 mV)
     - 1.52%, 1.32%

Both stay within their shares (0.4% and 2.0%), and the whole rule holds:
1.25 x (1.823% + 0.348%) = 2.71% on VDD and 1.25 x (1.337% + 0.380%) =
2.15% on VSS. The top's VDD peak moved to the edge of the program SRAM pair
P2/P6, at (256.9, 109.4) um. Timing of the same databases: the tile +44.7 ps
setup at SS and +15.7 ps hold at FF, the top +16.3 ps and +12.4 ps (SS) and
+15.0 ps (FF) in its final reports. The maps were drawn with::

    make ir-record-maps IR_RECORD_RUN=/var/cache/clevedon-fea/bb/so_tile IR_RECORD_NAME=fea_tile_ir IR_RECORD_TAG=branch_tile_1 IR_RECORD_TITLE=branch-tile-1
    make ir-record-maps IR_RECORD_RUN=/var/cache/clevedon-fea/bb/so_top2 IR_RECORD_NAME=fea_array_ir IR_RECORD_TAG=branch_array_2 IR_RECORD_TITLE=branch-array-2

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile, ``branch-tile-1``
     - Top, ``branch-array-2``
   * - VDD
     - .. image:: images/fea_tile_ir_vdd_branch_tile_1.png
     - .. image:: images/fea_array_ir_vdd_branch_array_2.png
   * - VSS
     - .. image:: images/fea_tile_ir_vss_branch_tile_1.png
     - .. image:: images/fea_array_ir_vss_branch_array_2.png

11. Boundary branches by default, clean run
------------------------------------------

``clean-6`` (commit 1573a30, run record "Sixth clean sign-off run") built
the boundary branches of both levels and the SLVT tile gates as the flow's
default, in a clean ``make signoff``. Before: ``clean-5`` (row 10's
structure, commit 9630f7b). The maps were drawn from that run's sign-off ir
output with::

    make ir-record-maps IR_RECORD_RUN=build/signoff/fea_tile IR_RECORD_NAME=fea_tile_ir IR_RECORD_TAG=clean_6 IR_RECORD_TITLE=clean-6
    make ir-record-maps IR_RECORD_RUN=build/signoff/fea_array IR_RECORD_NAME=fea_array_ir IR_RECORD_TAG=clean_6 IR_RECORD_TITLE=clean-6

.. list-table::
   :header-rows: 1

   * - Level
     - Virus power
     - VDD
     - VSS
     - Before (``clean-5``)
   * - Tile
     - 15.16 mW
     - 0.348% (2.44 mV)
     - 0.380% (2.66 mV)
     - 0.349%, 0.336%
   * - Top
     - 216.08 mW
     - 1.828% (12.80 mV)
     - 1.337% (9.36 mV)
     - 1.516%, 1.320%

Both stay within their shares (0.4% and 2.0%), and the whole rule holds:
1.25 x (1.828% + 0.348%) = 2.72% on VDD and 1.25 x (1.337% + 0.380%) =
2.15% on VSS. The tile equals ``branch-tile-1`` byte for byte and its maps
are the same. Timing of the same databases, flat timing of both final
netlists in both modes: setup +15.6 ps at SS and +143.0 ps at FF, hold
+17.3 ps at SS and +14.8 ps at FF in ``func``, and the same worst hold in
``shift`` (setup +683.3 and +808.4 ps); the sign-off reads the tile at
+44.7 ps setup (SS) and +15.7 ps hold (FF), the top at +15.6 ps and
+14.7 ps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile, ``clean-6``
     - Top, ``clean-6``
   * - VDD
     - .. image:: images/fea_tile_ir_vdd_clean_6.png
     - .. image:: images/fea_array_ir_vdd_clean_6.png
   * - VSS
     - .. image:: images/fea_tile_ir_vss_clean_6.png
     - .. image:: images/fea_array_ir_vss_clean_6.png

Not judged in any row: dynamic drop and electromigration. The SRAMs count as
3 mW each with their Liberty power, so every drop of the top is an estimate.
