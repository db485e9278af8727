Top sign-off, fifth run
=======================

Run ``array-signoff-5`` is ``signoff run signoff/fea_array.toml -j 12
--record`` on the final layout of ``array-route-5`` (commit b446a47) with the
tile of ``tile-route-3``, whose own run ``tile-signoff-3`` passed every check.
It ended in SIGNOFF PASS, 29 checks passed, in 79 minutes beside other runs,
most of them in DRC on 231 of the die's 1,152 windows. runs/signoff.csv holds
its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``array-signoff-4``
     - ``array-signoff-5``
   * - Setup at SS, ``func``
     - +5.9 ps
     - +16.6 ps (``feat_ready`` to ``lane_select[17]``)
   * - Output setup at SS
     - +4.2 ps
     - +17.8 ps (``feat_data[211]``)
   * - Hold at FF, both modes
     - +8.9 ps
     - +14.9 ps (``column_data[1][119]`` to ``word_data[375]``)
   * - Port register skew at SS, ``clk``
     - 28.3 ps
     - 29.5 ps (limit 46.9 ps)
   * - Virus power at TT
     - 226.5 mW
     - 218.3 mW
   * - IR drop, VDD and VSS
     - 1.62%, 1.41%
     - 1.64%, 1.30%

The sign-off times the tiles by their views, so it leaves out the paths
inside the tiles and reads those across a tile edge optimistically. Flat
timing of the same layout fails (run record "Top with the tile gates on the
regional roots"). Not judged: antennas, which the kit lacks, and DRC outside
the sampled windows.
