Clevedon-FEA integration notes
==============================

Clevedon-FEA is one feature-extraction array of the ranking accelerator, which
carries six of them, one per posting stream. The block ``fea_array`` is
hardened in ASAP7 for a core clock of 1.0667 GHz. It takes hit beats from a
posting decoder on its west edge, sends feature words to the scorer from its
east edge and receives query programs over the configuration ring. The port
behaviour is defined in the Interface document and the design in the
Clevedon-FEA specification.

The figures below come from run ``clean-7`` (``make signoff`` at commit
ed230f8 from an empty build folder, run record "Seventh clean sign-off
run"), whose hand-off files carry the constraints described here, unless a
figure names another run. Both levels of it pass every check of the sign-off
command. The top reads +15.1 ps of setup slack at SS, +14.8 ps of hold slack
at FF (+13.2 ps at TT) and 36.9 ps of port register skew at SS, draws
216.1 mW at virus power and drops 1.80% on VDD and 1.34% on VSS, and the tile
draws 15.16 mW and drops 0.35% and 0.38%. Release 1.0 is the layout of
``clean-4`` (commit 0a7e8c3). Its hand-off constraints hold ``scan_en`` at
the pin in shift and do not derate the SRAMs' hold times.

Outline and floorplan
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``fea_array`` outline
     - 477.36 x 238.68 um (113,936 um2), core equal to the die, origin at
       the lower left corner
   * - ``fea_tile`` outline
     - 102.600 x 85.860 um (8,809 um2), core inset by 1.08 um
   * - Tiles
     - ``u_tile_0`` to ``u_tile_3`` R0 at y = 152.82 um, ``u_tile_4`` to
       ``u_tile_7`` MX at y = 0, columns at x = 25.920, 133.488, 241.056 and
       348.624 um
   * - Channels between tiles
     - 4.968 um
   * - Spine
     - y = 85.86 to 152.82 um (66.96 um)
   * - West and east margins
     - 25.920 um and 26.136 um
   * - Program SRAM pairs (``fakeram_256x64``, R0 and MY back to back)
     - x = 60.480, 152.496, 206.064 and 259.632 um, y = 97.20 um, pair
       ``k`` serving tiles ``k`` and ``k`` + 4
   * - Feature SRAM pairs (``fakeram7_64x256``, R0 and MY back to back)
     - x = 313.632 and 400.464 um, y = 95.04 um

The tiles sit in two rows of four with their pins facing the spine. The
spine holds the SRAMs, the broadcast and drain registers and the tile clock
gates, the west margin the input stage and the ring node, and the east
margin the feature buffer's output stage.

.. image:: ../runs/images/fea_array_floorplan.png

.. image:: ../runs/images/fea_tile_floorplan.png

Both pictures are drawn from the final DEF by ``make pictures``
(``scripts/floorplan_image.py``) without wires. The registers of the ten
machines interleave over most of the tile, so no machine has a region of its
own.

Pins
----

Every signal pin lies on the west or east edge of the die. The north and
south edges have none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
     - Position
   * - west
     - ``hit_valid``, ``hit_data``, ``hit_ready``, ``ring_in_*``,
       ``ring_out_*``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - M4 (127 pins), M6 (84 pins)
     - 211
     - y = 84.9 to 154.0 um, except ``scan_in[21:16]`` at y = 237.2 to
       237.7 um
   * - west
     - ``clk``, ``ring_clk``
     - M6
     - 2
     - y = 119.31 um, on the spine centre line, and 123.34 um
   * - east
     - ``feat_data``, ``feat_valid``, ``feat_last``, ``feat_query``,
       ``feat_tag``, ``feat_ready``
     - M4
     - 545
     - equal steps of 0.431 um from y = 2.22 to 236.46 um

The east pins stand in bit order, ``feat_data[255:0]`` from the bottom,
then ``feat_last``, ``feat_query``, ``feat_ready``, ``feat_tag`` and
``feat_valid`` between y = 112.4 and 126.3 um, then ``feat_data[511:256]``.
This order is set by the flow. The west pins are placed by the pin placer
clear of every M6 supply strap that reaches the edge, so their order can
change when the top is placed again, and the abstract gives them exactly.
M4 pins are 0.084 x 0.024 um and M6 pins 0.064 to 0.069 x 0.032 um, on the
die edge.

The tile has its 240 signal pins on its south edge, on M3 and M5 in turn,
from x = 2.2 to 100.2 um, with the beat and program ports to the west, the
clock and reset in the middle and the drain port to the east. North tiles
stand R0 and south tiles MX, so every tile's pins face the spine, and the
abstract of the tile allows mirroring.

Supply, bumps and layers
------------------------

The block has one supply, VDD and VSS, with no power switches. Power and IR
drop are analysed at 0.7 V, the supply of the TT corner. The supply enters
only through the bumps on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top (``fea_array``)
     - Tile (``fea_tile``)
   * - M1, M2
     - Cell rails, 0.018 um
     - Cell rails, 0.018 um
   * - M5
     - Straps 0.12 um, pairs every 5.4 um
     - Straps 0.12 um, pairs every 5.4 um
   * - M6
     - Straps 0.288 um, pairs every 5.4 um
     - Straps 0.288 um, pairs every 5.4 um, which are the tile's supply
       pins (16 for each rail)
   * - M7
     - Straps 0.544 um, pairs every 10.8 um, also over the tiles
     - Not used
   * - M8, M9
     - Straps 1.6 um, a VDD and VSS pair every 6.25 um over the whole die,
       each rail a quarter of the layer
     - Not used

The SRAMs' supply pins are M4 bars, met by the top's M5 straps.

The bumps stand at a pitch of 50 um in 10 columns and 5 rows, centred on
the die. Bump (``i``, ``j``) lies at x = 13.68 + 50\ ``i`` um and
y = 19.34 + 50\ ``j`` um, for ``i`` = 0 to 9 and ``j`` = 0 to 4, and is VDD
when ``i`` + ``j`` is even and VSS otherwise. That gives 25 bumps of each
rail in a checkerboard, VDD at the lower left corner. Each 16 um pad lies over
two M9 straps of its rail (VDD) or three (VSS). The sign-off's IR check is
fed at four points along each of those straps, 200 points on VDD and 300 on
VSS, and ``signoff/fea_array.bumps.toml`` lists them as the grid stage
writes them.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use over the block
   * - M1 to M6
     - Tiles and top: cells, signals and the grid
   * - M7
     - Top signals and the M7 supply straps
   * - M8, M9
     - Supply mesh over the whole die, no signals
   * - V9 and Pad
     - Bump connections only

No layer of M1 to M9 is free above the block, so chip wiring must pass
around it. Inside the block the tiles route up to M6, and the top crosses
them on M7.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Mean arrival at the port registers, SS / TT / FF
   * - ``clk``
     - 0.9375 ns (1.0667 GHz)
     - 10 ns
     - 548.1 / 430.2 / 362.1 ps, 1,796 port registers
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 142.8 / 108.2 / 89.6 ps, 183 port registers

The arrivals are counted from the clock pin and come from the clocks check of
the top's sign-off in ``clean-7``. The ``clk`` port registers lie within
36.9 ps of their mean at SS (limit 46.9 ps, 5% of the period), 27.0 ps at TT
and 21.9 ps at FF.
The chip clocks the decoder and the scorer to meet the port budgets counted
from these arrivals (Port timing).

Both resets are active low, asserted asynchronously, and synchronized inside
the block by ``fea_reset_sync``. They then act as synchronous resets,
because the scan flops of ASAP7 have no asynchronous reset, so both clocks
must run while a reset is asserted. A reset must last at least one cycle of
its own clock.

The power-up sequence is as follows.

1. Start ``clk`` and ``ring_clk``, with ``scan_en`` low.
2. Hold ``rst_n`` and ``ring_rst_n`` low for at least one cycle of each
   clock.
3. Release both resets, in either order.
4. Write every query program that will be used over the ring, as the
   Interface document gives it in section Configuration ring.
5. Offer beats once ``hit_ready`` is high.

A query is ``M`` = 10 words for each of the eight tiles, 80 write messages of
seven words and an idle cycle each. At the full ring rate one query therefore
takes at least 6.4 us and all 16 queries 102.4 us.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - ``hit_ready`` and ``feat_valid`` are low from the fourth ``clk`` edge
       after assertion at the latest, until the core and every tile have
       left reset. The documents in flight, the shadow banks, the feature
       buffer and the tag queue are emptied and no query is loaded. A scorer that has taken part
       of a document must drop it. The program memory is kept, the ring
       answers writes and reads with core in reset, and a write that it
       answered done before the reset is written after it.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` is low and ring input is dropped. The core domain
       goes on. A request that the core had not taken is lost, even if it
       was answered done, and writes and reads are answered busy until the
       core has finished a request that it had taken.
   * - Both
     - A request that the core had taken and not finished is lost.

The first access after each reset is served:

- After ``rst_n`` rises, ``hit_ready`` is high from the fifth ``clk`` edge,
  counted from the first edge that samples the pin high, and a beat offered
  in that cycle is taken. The first document loads its program, so its start
  beat reaches the machines' state at edge 19 to 21 after acceptance, as at
  a query switch.
- After ``ring_rst_n`` rises, a message whose first word is sampled at the
  third ``ring_clk`` edge, counted the same way, follows idle cycles and is
  served. The Interface document, section Resets, gives the edges at which
  the node drops words.

Bench runs ``+test=core_reset`` and ``+test=ring_reset`` assert each reset
alone in mid-traffic and offer a beat or a ring message in the first cycle
after it ends. Both pass on RTL and on the synthesized and final netlists in
the top's sign-off of ``clean-7``. Both resets must be asserted after scan shift, and the
ring carries traffic only in functional mode, with the ``ring_clk`` period
more than four ``clk`` periods.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers, in
every mode and at every corner. The constraints name the port register whose
arrival is nearest that mean as the reference, and the hand-off constraints
fold its arrival at each corner into the port delays, so that they count
from the clock pins. Setup uncertainty is 28 ps and
hold uncertainty 8 ps, with 5% OCV on cells and wires. Setup is signed off at
SS 0.63 V 100 C with maximum RC, and hold also at FF with minimum RC. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 2.0 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Outside delay
     - Inside share
     - Worst setup slack at SS, ``clean-7``
   * - ``hit_valid``, ``hit_data``
     - both
     - 420 ps in
     - 489.5 ps
     - +15.1 ps, ``hit_valid`` to ``issue_hits[60]``
   * - ``hit_ready``
     - both
     - 420 ps out
     - 489.5 ps
     -
   * - ``feat_valid``, ``feat_last``, ``feat_data``, ``feat_query``,
       ``feat_tag``
     - both
     - 515 ps out
     - 394.5 ps
     - +34.8 ps, at ``feat_data[196]``
   * - ``feat_ready``
     - both
     - 515 ps in
     - 394.5 ps
     - +15.2 ps, to ``u_feature_buffer.lane_select[2]``
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - both
     - 5 ns
     - 4.97 ns
     -
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 100 ps
     - 809.5 ps
     -
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 2.5 ns
     - 7.47 ns
     -
   * - ``scan_en``
     - ``shift``
     - 2.5 ns in
     - 7.47 ns
     -
   * - ``rst_n``, ``ring_rst_n``
     - both
     - none
     - one core period from the pin to the first synchronizer flop
     -

The inside share is the period less the outside delay and the setup
uncertainty. Every output except the feature port is driven by a register.
The feature outputs come from a three-entry multiplexer of registers under
registered selects. The worst hold slack at an output is +32.3 ps at FF
(``feat_data[241]``), and at an input +22.6 ps at FF (``scan_in`` to
``tag_tag[22]``), both in the flow's final timing report of ``clean-7``.
The only timing exceptions are the reset inputs and the ``clk`` to
``ring_clk`` crossings, each bounded to one core period with no hold check.

``hit_ready`` is a register, but its next value depends on the beat offered
in the same cycle. The input stage compares the query id ``hit_data[99:96]``
with the loaded query and counts the shadow bank that an end marker
``hit_data[101]`` would take, so the path from those bits and ``hit_valid``
to the ``hit_ready`` register is one of the longest of the hit interface,
with +18.3 ps of setup slack at SS in ``clean-7`` (+5.9 ps in
``array-signoff-4``, commit 40a34be). The decoder must deliver them within the full 420 ps
budget. When a start beat of a query other than the loaded one is accepted,
``hit_ready`` falls in the next cycle and stays low until that beat leaves
the input register, at edge 12 to 14 after acceptance (``M`` + 2 to
``M`` + 4). The beat reaches the machines' state at edge 21 at the latest,
against edge 7 for every other beat, and it is the only beat that waits.
This query switch is the one exception to the latency and rate targets. The
decoder should send the documents of one query together, since alternating
queries on documents of 12 beats take up to 26 cycles a document.

The top is signed off with the tiles' timing views. Flat timing of the whole
array on the final netlists and parasitics of ``clean-7`` (``make
flat-timing``) reads the same worst paths as the views, +15.1 ps of setup
slack at SS and +14.8 ps of hold at FF, in both modes, and a boundary skew
of 61.0 ps at SS and 60.7 ps at FF against the specification's 30 ps,
counted on every endpoint through the tile ports. A flat chip-level analysis
should expect the same. Since commit 1573a30 the flow clocks the boundary
registers of both levels from branches of their own. The best clean figures,
54.6 ps at SS and 55.0 ps at FF, came from ``clean-6`` (run record "Sixth
clean sign-off run"), and release 1.0, before the branches, reads 126.1 ps
at SS. A balance of each branch leaf on the extracted
wires at both corners, an ECO option off by default
(``ARRAY_ECO_BOUNDARY``), read 38.8 ps at SS and 52.3 ps at FF on a
development run from the routed top of ``clean-6`` (``eco5-2``, commit
8c75224), with flat setup
+4.0 ps (run record "Boundary balance on the extracted wires").

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
     - Clock
     - Length in flops
   * - 2\ ``t``, ``t`` = 0 to 7
     - Tile ``t``, its first chain
     - ``clk``
     - 2,478
   * - 2\ ``t`` + 1, ``t`` = 0 to 7
     - Tile ``t``, its second chain
     - ``clk``
     - 2,477
   * - 16, 17, 19, 20
     - Core registers of the top
     - ``clk``
     - 1,053
   * - 18
     - Core registers of the top
     - ``clk``
     - 1,054
   * - 21
     - Ring registers
     - ``ring_clk``
     - 270

The chains hold 45,176 flops. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. The lengths are those of the flow's chain reports, written
at placement for the tile of ``tile-route-2`` (commit 32d51f7, run record "Placement with
scan") and for the top of ``array-route-4`` (commit 40a34be). The scan
shift of ``clean-7`` passed through every chain.

In shift mode ``scan_en`` is high and both clocks run at 10 ns. Every clock
gate takes ``scan_en`` as its test enable, so every gate is open during
shift. Chain 21 shifts on ``ring_clk`` and the others on ``clk``.

``scan_en`` is a static mode signal, and it fans out through a buffer tree
to every scan flop and clock gate. The functional constraints hold the pin at
0. The shift constraints hold the scan flops' SE pins at 1, found by a query
on the netlist, and leave the clock gates' SE pins free, because OpenSTA
passes no clock edge through a gate whose SE is held at 1. The path from the
pin to the gates is timed in shift with 2.5 ns outside the top and 5 ns
outside the tile. A chip-level run must keep this form of the case, since a
case on the pin leaves every register behind a gate without a clock. The
chip must change ``scan_en`` only while both clocks are stopped, or leave it
several shift periods to settle before the next edge. It must be low in
functional mode.

In the top's sign-off of ``clean-7`` the shift mode has +687.0 ps of setup
slack at SS and +810.1 ps at FF, and +16.4 ps of hold slack at SS and
+14.8 ps at FF. The scan shift simulation passed through all 22 chains of
the final netlists of ``clean-7`` (``make scan-shift-array``, with the tile
netlist in all eight tiles) and through both chains of the tile's final
netlist (``make scan-shift-tile``), as it did on earlier layouts (run
record "Scan shift on the final netlists").

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Load
     - Power at TT
     - Source
   * - Virus, whole block
     - 216.1 mW, SRAMs counted with their Liberty power and the 3 mW each of
       the sign-off configuration
     - Sign-off power check of the top in ``clean-7``, over the sustained
       window of ``+test=virus`` (6,637.9 to 7,751.3 ns)
   * - Virus, one tile
     - 15.16 mW
     - Tile's sign-off in ``clean-7``
   * - Stream
     - 138.5 mW of cells (clock network 29.8 mW) and 36.0 mW of SRAMs
     - ``make idle-power-gate`` on the final netlists of ``clean-7``,
       sustained window of ``+test=stream``
   * - Idle, clock running and no hits
     - 17.9 mW of cells (clock network 55.3% of it) and 36.0 mW of SRAMs,
       12.91% of the stream run's cell power (limit 15%)
     - The same run of ``make idle-power-gate``, idle window of
       ``+test=stream``

The sign-off and the stream and idle figures take their activity from
simulations without cell delays, so glitch power is left out. The stream
and idle figures come from a gate-level run of the final netlists with the
final parasitics of both levels. The tiles' clock gates are closed in the
idle window. All figures are from ``clean-7``.

The static IR limit is 3% per rail at 1.25 times virus power. The drop
scales with the current, so the limit is 2.4% at virus power, and the drops
of the two levels add. The tile's share is 0.4% from its M6 pins and the
top's 2.0% from the bumps to the tile pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power
     - VDD
     - VSS
     - Share
   * - ``fea_tile``
     - Tile sign-off in ``clean-7``
     - 15.16 mW
     - 0.35% (2.44 mV)
     - 0.38% (2.66 mV)
     - 0.4%
   * - ``fea_array``
     - Top sign-off in ``clean-7``
     - 216.1 mW
     - 1.80% (12.6 mV)
     - 1.34% (9.36 mV)
     - 2.0%
   * - Sum at virus power
     -
     -
     - 2.15%
     - 1.72%
     - 2.4%
   * - Sum at 1.25 x virus power
     -
     -
     - 2.69%
     - 2.15%
     - 3%

The top's VDD drop peaks at the boundary branch buffer ``clk_edge_mid_2_2``
and its VSS drop at ``u_tile_6``. The maps and the history of every grid and
clock buffer change are in the run record "IR drop record". The check is static,
with ideal supplies at the bump feed points.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases
into ``build/fea_tile/handoff`` and ``build/fea_array/handoff``, and
``make tile-handoff`` and ``make array-handoff`` build one level each. With
``HANDOFF_READ_ONLY=1`` the views are made from the signed-off files as they
stand and never rebuild them.

.. list-table::
   :header-rows: 1

   * - View
     - Files of ``fea_array``
     - Corners and use
   * - GDS
     - ``fea_array.gds``
     - Layout with the tiles' own layout. The SRAMs are black boxes, since
       the PDK has no layout of them.
   * - LEF abstract
     - ``fea_array.lef``
     - Outline, pins and blockages on every occupied layer, for chip
       floorplanning and routing
   * - Liberty
     - ``fea_array_ss_late.lib`` and ``fea_array_ss_early.lib``, and the
       same pairs at TT and FF
     - A late and an early view of each corner in the functional mode,
       read as one pair (see below)
   * - Netlist
     - ``fea_array.v``
     - Final netlist with the tiles and SRAMs as instances, for LVS,
       equivalence and gate-level simulation, together with ``fea_tile.v``
   * - SPEF
     - ``fea_array.spef``
     - One file for every corner, because the PDK has one extraction model
   * - SDC
     - ``fea_array.func.ss.sdc`` and the other pairs of mode and corner
     - The block's constraints with every object named and the reference
       register's arrival folded into the port delays, for chip budgets and
       flat timing

The tile's folder holds the same files of ``fea_tile``, and also the
tile's views as the model writer gives them (``fea_tile_ss.lib``,
``fea_tile_tt.lib`` and ``fea_tile_ff.lib``), which the top's own build and
sign-off read.

Reading the timing views
~~~~~~~~~~~~~~~~~~~~~~~~

Each corner has a late view, read for the maximum delays, and an early
view, read for the minimum delays. In OpenSTA, with one corner::

    read_liberty -max fea_array_ss_late.lib
    read_liberty -min fea_array_ss_early.lib

Setup at the ports then takes the late clock-to-output delays and hold the
early ones. Both views hold the same setup and hold values, so a tool that
reads only the late view still times the inputs correctly but times hold at
the outputs with late delays, which is optimistic.

The views are made in two steps. OpenSTA's ``write_timing_model`` writes a
view of the extracted layout, and every arc of it is then moved so that the
pair, read under the plain constraints of the corner, gives the extracted
netlist's worst setup and hold slack at every port bit, for each transition
and clock. The clock-to-output delay and transition tables keep the
writer's dependence on the load and are shifted as a whole. Setup and hold
are single values. ``make handoff-check`` reads each corner's pair and the
netlist under the same constraints and compares their worst slack by port
group within 5 ps. It also reads every hand-off SDC on the netlist, and
fails on a register without a clock, an endpoint that no constraint bounds,
or an SRAM hold time in the corner's files that is not 1.10 times its
library value. On the final layouts of ``clean-7`` both levels pass at SS,
TT and FF with at most 0.01 ps of difference. On ``clean-4`` the model
writer's view alone read up to 546.2 ps more setup slack (``rst_n``) and
184.7 ps more hold slack (``feat_data``) than the top's netlist at SS.

The views count from the block's clock pins, with the block's own clock
tree folded into every arc. The chip's clock arrival at ``clk`` and
``ring_clk`` adds to them. The arcs assume the block's on-chip variation as
the plain constraints set it:

- The clock-to-output delays are written before the derate. The chip must
  derate them as it derates its own cells, by 1.05 late and 0.95 early.
- The setup and hold values already hold the derated delays inside the
  block and its clock latency. The chip must not derate them, which is what
  ``set_timing_derate`` does when ``-cell_check`` is not given.
- The top's setup values of ``rst_n`` and ``ring_rst_n`` serve the
  constraints' ``set_max_delay 937.5 -ignore_clock_latency``. They hold the route to the
  first synchronizer flop and its setup time without the clock latency, so
  the chip must keep that exception. Timed as an ordinary setup check they
  read less slack than the netlist, by the block's clock latency.

The views do not model the following:

- Operating points other than the plain constraints' own. Setup and hold
  are exact only for an input driven by ``BUFx4_ASAP7_75t_R`` and a clock
  port driven by the same cell, and do not follow another input or clock
  slew. The clock-to-output delays are exact at the constraints' load
  (2 fF on the top, 5 fF on the tile) and follow other loads with the
  writer's slope. On the final top of ``clean-4`` at SS, every input and
  both clock ports driven by ``BUFx2_ASAP7_75t_R`` and outputs loaded with
  6 fF moved the netlist's worst slack of a port group by up to 22.7 ps,
  and the pair followed it within 5.9 ps (``ring_in_valid`` hold, on the
  optimistic side). The tile's pair, with the weaker driver on its data
  inputs and 15 fF loads, followed a move of up to 27.7 ps within 2.6 ps.
- The shift mode. Its timing must come from the netlist and its plain
  constraints.
- Paths inside the block, the crossings between ``clk`` and ``ring_clk``
  among them, pulse widths, and limits of slew and capacitance at the pins.
- Derate of the clock tree figures (``min_clock_tree_path`` and
  ``max_clock_tree_path``), which are the writer's.
- The tiles' own error. The top's netlist is timed with the tile views that
  its sign-off reads, so paths from the top's ports into the tiles, which
  are the scan chains of the tiles, carry the difference between those
  views and the tiles' netlists.

Chip-level timing of paths that need more than this must use the netlist,
SPEF and plain constraints.

Estimates and unchecked items
-----------------------------

- The SRAMs have typical timing views only. Paths through them are estimates,
  and the constraints derate their delays by 10% rather than 5% and their
  setup and hold by 10%. With the derated hold times the worst SRAM input
  holds +26.7 ps at FF on ``clean-7``. Their power counts as their Liberty power and 3 mW
  each, so the power and IR figures are estimates. The SRAM simulation
  models are the project's own.
- The PDK has no antenna rules, so no antenna check was run at either level.
  The chip's antenna check must cover the block.
- The sign-off's DRC deck runs on a sample of windows. In ``clean-7`` it ran
  on 231 of the top's 1,152 windows and 36 of the tile's 99. The markers in
  rules that stock blocks break too (199,070 at the top, 13,226 in the tile)
  were not judged. The SRAMs entered DRC and LVS as their
  LEF pins.
- The PDK has no LVS deck. The sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device, and the top traced the tiles to
  their pins.
- IR drop is static. Dynamic drop and electromigration were not judged.
- The PDK's extraction rules hold one model, so the slow and fast corners
  are timed with the same parasitics.
- The flat timing of the whole array exceeds the boundary skew bound:
  61.0 ps at SS on ``clean-7``, 54.6 ps at best on ``clean-6`` (commit
  1573a30) and 126.1 ps on release 1.0, before the boundary branches. At SS
  the derate and the kit's early and late pin capacitances on the clock path
  that a tile's flops and their boundary registers do not share keep every
  such pair above about 29 ps (run record "Boundary skew of array-route-5
  and what bounds it"). Its setup and hold slack, +15.1 ps and +14.8 ps on
  ``clean-7``, hold the 10 ps margin. The ECO option ``ARRAY_ECO_BOUNDARY``
  brought it to 38.8 ps at SS and 52.3 ps at FF on the development run
  ``eco5-2`` (commit 8c75224).
- The block is not signed off, because of the boundary skew. ``clean-7``,
  ``make signoff`` from an empty build folder, gives SIGNOFF PASS at both
  levels and passes every other project script, the hand-off read-back
  included.
