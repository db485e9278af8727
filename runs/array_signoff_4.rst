Top sign-off, fourth run
========================

Run ``array-signoff-4`` is ``signoff run signoff/fea_array.toml -j 14
--record``, every check in one run, on the final databases of
``array-route-4`` after its setup ECO (flow of commit 40a34be), with no
pending row.

It took 51 minutes (the DRC deck on 231 of the die's 1,152 windows, 2,943
s) and ended in SIGNOFF PASS: 29 checks pass, and frozen, antenna, rebuilt,
faults and record have nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +5.9 ps at SS (``hit_data[97]`` to ``hit_ready``), output
       setup +4.2 ps at SS (``lane_select[10]`` to ``feat_data[215]``),
       hold +8.9 ps at FF (``scan_in[20]`` to ``issue_hits[39]``), output
       hold +34.5 ps at FF
   * - clocks
     - port registers within 28.3 ps of the mean arrival at SS, 23.7 ps at
       TT and 21.2 ps at FF (limit 46.9 ps), none of 1,795 over
   * - ir
     - 1.62% on VDD and 1.41% on VSS at 226.5 mW (limit 2.0%); the maps
       are those of the record "Top sign-off, third run", whose maximum
       drops are the same
   * - routing, drc, lvs, electrical, parasitics
     - pass with no marker, short, open or pin over a limit

The top's figures in ``runs/signoff.csv`` were written by this run.

Two runs between ``array-signoff-3`` and this one were stopped and are not
records of the design:

- The first ran on a setup ECO that made its cell changes in the repair's
  own session. That session's global router took up the wires of the 191
  nets on the changed cells, and the parasitics check failed on them
  ("no or partial parasitics"), while slack, with those nets unloaded,
  passed. The changes are now found in one session and made in another,
  and the finish stage stops on any routed net without its wire.
- The second ran on a setup ECO that read the constraints before the
  extracted wires. Its port budgets then counted from another reference
  register than the sign-off's, and the path from ``hit_data[96]`` to
  ``hit_ready`` missed by 0.7 ps at SS (slack failed, every other check
  before the stop passed). It was stopped once the cause was found.
