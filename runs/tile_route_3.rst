Tile clock tree with split gates
================================

Run ``tile-route-3`` is ``make THREADS=8 tile-final tile-views tile-report``
of commit aca4282, every stage from the floorplan on. It differs from
``tile-route-2`` in the clock tree stage and in the hold margin of repair
(15 ps in place of 10).

Cause
-----

Synthesis gives one clock gate to each enable, and the ten configuration
enables each gate 58 registers spread over most of the tile. The placer put
those gates beside the south edge, near their enables, and the tree builder
hung a subtree of two or three buffers below every gate. It then delayed the
free registers by two buffers at the root to meet the gated branches, which
put the flops 190 to 237 ps behind the ``clk`` pin at SS, with 746 clock
buffers for 4,955 registers.

Fix
---

Before the tree, every gate whose registers span more than 25 um (half
perimeter) or who drives more than 16 registers is split by place into
copies on the same enable, each copy at the centre of its registers
(``flow/common/gate_split.tcl``), and every gate is an ICGx4. Only ``clk``
gets a tree (``-clk_nets clk``), with the 196 gates among its sinks, so a
gate drives its registers directly and stands in the tree where a leaf
buffer would. The register leaves take up to 30 registers within 20 um.
Placement-estimate trials on the placed tile of ``tile-route-2``, with the
arrival at the register clock pins at SS and 5% derate:

.. list-table::
   :header-rows: 1

   * - Tree
     - Arrival (ps)
     - Mean (ps)
     - Clock buffers
   * - builder's defaults (as ``tile-route-2``)
     - 205 to 252
     - 231
     - 746
   * - gates split at 30 um, at least 8 registers, ICGx1, subtrees below gates
     - 204 to 242
     - 223
     - 862
   * - as above, ICGx4, no subtree below a gate
     - 166 to 237
     - 188
     - not counted
   * - split at 25 um, at least 2 and at most 16 registers, ICGx4 (this run)
     - 159 to 204
     - 187
     - 164

A root buffer at the ``clk`` pin, in place of the builder's root at the
centre of the sinks, put every register 23 ps later and was left out.
Smaller leaves (20 registers within 15 um) added 62 buffers for a mean
2.5 ps lower and the same spread.

Result
------

Routed and extracted, with ``scripts/clock_summary.py`` (arrival at the
register clock pins without derate; power at the default switching activity):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-route-2``
     - ``tile-route-3``
   * - Insertion at SS, mean (ps)
     - 215.5
     - 174.8
   * - Insertion at SS, range (ps)
     - 190.6 to 237.3
     - 147.5 to 190.5
   * - Spread at SS, all and 98% of registers (ps)
     - 46.8, 42.1
     - 43.0, 28.7
   * - Insertion at TT, mean and range (ps)
     - 160.7, 141.4 to 173.9
     - 130.5, 109.9 to 141.6
   * - Clock buffers
     - 746
     - 164
   * - Clock gates
     - 50
     - 196
   * - Hold buffers
     - 2,915
     - 3,596
   * - Clock power at TT (mW), share of the tile
     - 4.01, 11.9%
     - 2.56, 7.9%
   * - Mean clock arrival of the views, SS and FF (ps)
     - 211.0, 127.3
     - 170.4, 103.0
   * - Setup at SS, func, extracted (ps)
     - +43.0
     - +32.4
   * - Hold at FF, func and shift, extracted (ps)
     - +7.3
     - +8.1
   * - Cells, area
     - 37,526, 5,107 um2
     - 37,785, 5,082 um2 (60%)
   * - SLVT share
     - 11.7%
     - 11.6%

Global routing had no overflow. The detailed router needed five passes
(9,530, 1,334, 915, 22 and 0 violations) in 47 minutes. The hold repair of
the tree and global routing stages ended at +15 ps on the estimate, and the
extracted layout reads +8.1 ps at FF (``state`` group, a scan path between
two machines' registers): below the specification's 10 ps of margin.

.. image:: images/fea_tile_floorplan_route_2.png
   :width: 45%

.. image:: images/fea_tile_floorplan.png
   :width: 45%

The pictures (``make pictures``) show ``tile-route-2`` on the left and this
run on the right: the copies of the gates stand among their registers.

Not checked here: the sign-off command's checks, which have their own run,
and antenna rules, which the kit does not have. The hold margin at FF is
short by 1.9 ps and has no repair on the extracted wires.
