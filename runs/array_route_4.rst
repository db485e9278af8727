Top with regional clock roots
=============================

Run ``array-route-4`` is ``make array-gds array-final-report THREADS=8``
with the flow of commit 0808578 and the routed views of ``tile-route-2``.
It differs from ``array-route-3`` (record "Top routed clean of the core") in
the pin placement, the register clock tree, the clock balance at global
routing and in the ECO, the slew margin of the repair at global routing, and
the ECO's electrical step.

Causes found on array-route-3
-----------------------------

Read on the routed and extracted layout of ``array-route-3``, one session at
SS with the tiles' views:

- Clock arrivals ran from west to east. On the placement estimate of its
  clock tree stage the registers of each 40 um column of the die lay within
  -11 to +12 ps of the mean; extracted, the west columns lay 31 to 37 ps
  before the mean and the east columns 23 to 39 ps after it, up to +113 ps
  at the feature buffer's registers. The single tree fed the east end
  through leaf nets of over 120 um from branch buffers in the middle of the
  die (``clkbuf_6_58`` at x = 203 um, a repeater at 347 um and the leaf
  buffer at 472 um): 82 ps on the estimate, 130 ps extracted.
- The 545 feature pins lay in about 30 um of the east edge beside the
  spine, and the output multiplexer of ``feat_data[165]`` stood 82 um west
  of its pin.
- The 90 slew misses were loads of buffers driving 60 to 80 loads (the
  feature buffer's tag entries), limited by the wire. ``repair_design`` on
  the extracted wires changed none of them; upsizing their drivers in the
  ECO left 67 of 90.
- The edge shorts were M6 pins on the M6 supply straps, which reach both
  die edges; the grid is built before the pins are placed.

Changes
-------

- Pins: the pin placer keeps every stretch of the west and east edges that
  an M6 strap reaches, widened by 0.2 um and an M6 pitch, free of pins, and
  a check stops the stage on any M6 pin within 0.2 um of a strap. Its first
  version, without the pitch, stopped on ``hit_data[106]``. The feature pins
  stand at equal steps of 0.431 um along the whole east edge on M4, in bit
  order, with the handshake, query and tag pins in the middle.
- Clock tree: four regional roots, one per quarter of the die's width, at
  the centroid of their registers (760, 981, 1,461 and 2,064 registers),
  each with a tree of its own; a centre buffer drives one trunk buffer for
  each half, and each of those two regional roots.
- Global routing balances the two halves of the register tree and of the
  tile gate trunk by whole buffers on its own estimate, and repairs slew and
  capacitance with a 25% margin.
- The ECO balances the register halves again on the extracted wires, then
  mends drivers still over an electrical limit, then mends hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS setup at SS
     - TNS setup
     - Worst hold
   * - Placement, ideal clocks
     - -0.1 ps
     - -0.1 ps
     - not timed
   * - Clock tree, after repair
     - -4.8 ps
     - -6.2 ps
     - +10.0 ps
   * - Global route, before repair
     - -87.5 ps
     - -5,113.2 ps
     - -53.6 ps
   * - Global route, after repair
     - -15.1 ps
     - -36.7 ps
     - +9.6 ps
   * - Routed, extracted, both corners in one session
     - -14.0 ps
     - -33.9 ps
     - -19.7 ps
   * - Final before the setup ECO, extracted, func SS
     - -7.9 ps
     - -27.7 ps
     - +19.6 ps
   * - Final before the setup ECO, extracted, func FF
     - +145.0 ps
     - 0
     - +8.9 ps
   * - Final, extracted, func SS
     - +4.2 ps
     - 0
     - +19.6 ps
   * - Final, extracted, func FF
     - +152.2 ps
     - 0
     - +8.9 ps
   * - Final, extracted, shift SS and FF
     - +684.8 ps
     - 0
     - +8.9 ps

The clock tree stage added 1,080 branch and leaf delay buffers
(``array-route-3``: 1,632); the leaf means lay 54.8 ps apart and the port
registers from -14.7 to +41.9 ps of the mean at SS, on the placement
estimate.

At global routing the register halves read 549.2 ps (west) and 611.9 ps
(east) at SS. The stage put three buffers ahead of ``clk_tree_west``; the
tile gate trunk's halves read 337.3 and 344.2 ps and took none. The slew
repair at the 25% margin inserted 243 buffers in 142 nets, and hold repair
700 buffers. Global routing had no overflow.

The detailed router converged in seven passes (71 minutes)::

    10688  1188  566  3  1  1  0

On the extracted routed layout the register halves read 617.3 ps (west) and
568.5 ps (east): the three buffers of global routing had overshot by 49 ps.
The ECO took two of them out, and the halves then read 572.9 and 568.5 ps.
It upsized one driver over the slew limit (one pin, -9.9 ps) and put 95
hold buffers ahead of 95 endpoints, leaving none for lack of setup slack.

The ECO's router ran four passes from the routed layout (129, 43, 49 and 0
violations); the stage took 51 minutes, 46 of them in the router. No pin of the final layout is over
a slew or capacitance limit. The worst setup path left is
``lane_select[10]`` to ``feat_data[203]``: 401 ps of data path against the
port budget, with the register clocked within 1 ps of the reference
register; in ``array-route-3`` the same kind of path took 468 ps and
started 67 ps late.

The setup ECO (``make array-eco-setup``, flow of 40a34be) read -7.9 ps at
SS on the hold ECO's extracted wires, as the sign-off had, let timing
repair change cells, kept the 65 changes within a cell's footprint (all
to the SL flavour; two changes of size were dropped) and made them on the
routed database: +4.2 ps, with no wire touched. Its earlier versions are
described in the record "Top sign-off, fourth run".

The project's measurements on the final netlists: the top holds 31,805
cells (33,609 in ``array-route-3``), 1.1% SLVT (0.9% before the setup ECO;
``make slvt-final``). The sign-off of the layout before the setup ECO is
run record "Top sign-off, third run", and of the final layout "Top
sign-off, fourth run".
