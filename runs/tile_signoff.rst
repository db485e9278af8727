Tile sign-off
=============

Run ``tile-signoff-1`` is ``signoff run signoff/fea_tile.toml --record`` on
the databases of ``tile-route-2`` (commit 32d51f7, with the bench of the
following commit). It ended::

    SIGNOFF PASS fea_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every mode was timed at SS, TT and FF on the extracted wires, with the clocks
propagated through the routed tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS
     - +43.0 ps
   * - Hold slack, func FF
     - +7.3 ps
   * - Setup slack, shift SS
     - +4,726.8 ps
   * - Clock latency at SS, skew, port skew
     - 234.3 ps, 46.8 ps, 22.9 ps
   * - Clock slew
     - 39.2 ps
   * - Power at TT over the virus run's sustained window
     - 15.96 mW (clock 3.87 mW, leakage 0.08 mW)
   * - Static IR drop at that power
     - 0.32% (2.26 mV), on VSS
   * - Lines and branches covered
     - 100% and 100%
   * - Mutants caught
     - 29 of 30, 19 of 20 in the control draw
   * - Router violations, DRC markers judged
     - 0, 0
   * - Cells, cell area, utilization
     - 37,526, 5,071 um2, 60.8%

The IR figure takes the tile's supply pins on M6 as ideal sources; the top's
own drop comes on top of it. The DRC deck ran on 36 of the die's 99 windows,
as the command samples them, and 13,144 markers in 13 rules that stock
blocks also break were not judged. ASAP7 has no LVS deck, so the command
traced the GDS's metal and vias to the cells' pins.

The two surviving mutants are a reset term of one machine's candidate end
and the configuration enable of machine 9 stuck at 1. Neither can be seen
from the array's ports (README, open items).

The figures are recorded in ``runs/signoff.csv``.
