Tile to GDS
===========

Run ``tile-route-2`` is ``make tile THREADS=8`` of the tile with scan, the
first run of the tile through every stage: synthesis, scan replacement,
placement, clock tree, global and detailed routing, fill, extraction, GDS,
the routed timing views (one session a corner), the hand-off files and the
reports of both modes at SS and FF on the extracted wires.

The scan enable is left free while repair runs after placement, after the
tree and after global routing, so the shift paths into the scan inputs get
their hold buffers. The tree added 2,866 hold buffers, mostly on scan
inputs, against a skew of 168 ps before routing::

    115.2   283.2 latency
            168.0 skew

Global routing had no overflow. The detailed router needed five passes and
ended clean::

    Number of violations = 9914.
    Number of violations = 1346.
    Number of violations = 919.
    Number of violations = 24.
    Number of violations = 0.
    cpu time = 08:32:34, elapsed time = 01:08:55

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS setup at SS
     - Worst hold
     - Area (um2)
   * - Clock tree, after repair
     - +48.2 ps
     - +9.9 ps
     - 5,104 (61%)
   * - Global route
     - +27.1 ps
     - +10.0 ps
     - 5,107
   * - Routed, extracted, func SS
     - +43.0 ps
     - +16.8 ps
     - 5,107 (61%)
   * - Routed, extracted, func FF
     - +323.4 ps
     - +7.3 ps
     -
   * - Routed, extracted, shift SS and FF
     - +3,900.6 ps
     - +7.3 ps
     -

The routed tree has 82 ps of skew at SS (192 to 274 ps). The views give
the mean clock arrival at the flops as 211.0 ps at SS, 157.6 ps at TT and
127.3 ps at FF. The final netlist holds 37,526 cells, 11.7% of them SLVT.
The detailed router took 75 of the run's 95 minutes.

In shift mode OpenSTA passes no edge through a clock gate whose test enable
is held at 1, which left 2,180 registers unclocked in the first report. The
reports now hold the shift case on the scan flops' SE pins and leave the
gates' SE pins free.

Not checked here: the sign-off command's checks, which have their own
record, and antenna rules, which the kit does not have.
