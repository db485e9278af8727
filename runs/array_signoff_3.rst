Top sign-off, third run
=======================

Run ``array-signoff-3`` is ``signoff run signoff/fea_array.toml -j 14
--record``, every check in one run, on the databases of ``array-route-4``
before its setup ECO (final stage of 06:54, GDS streamed again at 07:04:
the make run that rebuilt the final database had left the GDS of
``array-route-3``, which the flow now prevents). It took 57 minutes; the
DRC deck ran on 231 of the die's 1,152 windows in 3,395 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, equiv, coverage, bench, crossings, placement, grid, parasitics, gatesim, corners, constrained, exceptions, macros, sdc, power, rtl, mutants, levels, goals
     - pass
   * - routing, lvs, drc, clocks, electrical
     - every item passes; each fails only its pending row, written before
       the run, which then held nothing that failed
   * - slack
     - open, 34 of 36 items: output setup -7.9 ps at SS (9 of 584 ports,
       27.0 ps in all, worst ``lane_select[10]`` to ``feat_data[203]``) and
       setup -0.7 ps at SS (``hit_data[96]`` to ``hit_ready``, one
       endpoint); hold passes at every corner (+8.9 ps)
   * - ir
     - pass: 1.62% on VDD and 1.41% on VSS at 226.5 mW (limit 2.0%)

Figures of the clocks check: the port registers lie within 28.3 ps of the
mean arrival at SS (limit 46.9 ps), 23.7 ps at TT and 21.2 ps at FF, none
of 1,795 over. In ``array-signoff-2`` they reached 112.6 ps.

The DRC deck's markers outside the rules that stock blocks break too were
none. A repeat of the deck on the GDS of ``array-route-3`` (``--only drc``
with its own output folder, 84 minutes) had found only the edge-pin
markers there: 5 of M6.AUX.3 and 22 of M6.S.1, all at the pins on the
supply straps.

The top's figures in ``runs/signoff.csv`` were written by this run; the
tile's are those of its own sign-off.

The static drop maps of this run (``make ir-maps`` on its ir output, at
0.7 V), VDD and VSS:

.. image:: images/fea_array_ir_vdd_signoff_3.png

.. image:: images/fea_array_ir_vss_signoff_3.png
