Hand-off views of both levels
=============================

Run ``array-handoff-1`` is ``make handoff HANDOFF_READ_ONLY=1 THREADS=3``
and then ``make handoff-check HANDOFF_READ_ONLY=1 THREADS=3``, on the final
databases of ``array-route-4`` after its setup ECO and of ``tile-route-2``,
with the flow of commit 58b0089 and the hand-off rules added. The first
wrote the constraint files of both levels in twelve sessions of 36 to 62 s
each, the top's timing views and abstract in three sessions of 35 to 82 s,
and copied the final netlists, SPEF and GDS and the tile's routed views, in
about ten minutes. No stage of either level ran, and the copies equal their
sources byte for byte. The kit's extraction rules hold one model, so each
level hands off one SPEF for every corner.

Constraints
-----------

The project's constraints count the port budgets from the clock arrival at
the register nearest the mean arrival. The hand-off files write that arrival
as a number for each corner. At SS the functional budgets of ``clk`` count
from ``u_feature_buffer.entry_data[249]$_DFFE_PP_/CLK`` (535.1 ps early,
605.0 ps late) and those of ``ring_clk`` from ``u_ring.data[9]$_DFFE_PP_/CLK``
(140.5 and 162.0 ps). The timer adds the arrival to an input delay and
subtracts it from an output delay, late for ``-max`` and early for ``-min``::

    set_input_delay -clock clk -max 1025.0 [get_ports {hit_valid hit_data[*]}]
    set_output_delay -clock clk -max -185.0 [get_ports {hit_ready}]

All twelve files source nothing and read in plain sta on the final netlists
without a message. On the extracted netlist they give the worst slack of
every port group within 0.05 ps of the project's constraints on the final
database, at SS in functional mode and within 0.03 ps at FF in shift mode,
which is their rounding to 0.1 ps. The figures are the sign-off's: output
setup +4.2 ps at SS (``feat_data``) and hold +8.9 ps at FF in shift mode
(``scan_in``).

A plain sta session that reads the project's constraints picks another
register (``entry_data[722]``, 1.0 ps earlier when late), because outside
OpenROAD the arrival script cannot tell the tiles and SRAMs from registers.
The check therefore times the project's constraints in OpenROAD on the
final database.

Timing view
-----------

The top's SS view, read in place of its netlist under the same functional
constraints, gives more slack than the extracted netlist in 30 of the 34
comparisons, and fails the 5 ps tolerance in 28 of them. Worst slack in ps
at SS:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, netlist
     - Setup, view
     - Hold, netlist
     - Hold, view
   * - ``feat_data``
     - 4.2
     - 10.6
     - 83.8
     - 229.8
   * - ``feat_last``
     - 22.4
     - 28.8
     - 166.1
     - 321.9
   * - ``feat_query``
     - 6.9
     - 13.3
     - 141.6
     - 312.2
   * - ``feat_ready``
     - 9.9
     - 43.6
     - 47.1
     - 90.8
   * - ``feat_tag``
     - 5.7
     - 12.1
     - 127.6
     - 304.9
   * - ``feat_valid``
     - 19.4
     - 25.8
     - 194.3
     - 334.4
   * - ``hit_data``
     - 5.8
     - 47.1
     - 38.9
     - 100.6
   * - ``hit_ready``
     - 296.8
     - 303.2
     - 152.0
     - 166.3
   * - ``hit_valid``
     - 7.7
     - 48.9
     - 58.2
     - 101.5
   * - ``ring_in_data``
     - 4565.1
     - 4564.8
     - 71.0
     - 103.6
   * - ``ring_in_valid``
     - 4369.5
     - 4393.6
     - 44.1
     - 64.8
   * - ``ring_out_data``
     - 4763.6
     - 4773.0
     - 109.1
     - 110.6
   * - ``ring_out_valid``
     - 4830.8
     - 4840.1
     - 114.4
     - 115.0
   * - ``ring_rst_n``
     - 876.2
     - 1014.9
     - not checked
     - not checked
   * - ``rst_n``
     - 876.7
     - 1434.4
     - not checked
     - not checked
   * - ``scan_in``
     - 276.0
     - 317.1
     - 25.1
     - 64.8
   * - ``scan_out``
     - 232.1
     - 238.4
     - 86.5
     - 86.0

The worst difference is +557.6 ps on ``rst_n`` setup, and +177.3 ps on
``feat_tag`` hold among the data ports. The view is written by OpenSTA's
``write_timing_model``, and the differences follow from how it builds the
model:

- It sets the timing derates aside while it writes, so its setup and hold
  values carry no OCV. The top's registers sit 535 to 605 ps behind ``clk``
  at SS, and 5% of that on each side makes most of the 33 to 62 ps at the
  inputs on ``clk``.
- Each clock-to-output arc holds one delay, the late one, which hold uses
  too. Hold at the feature outputs reads 140 to 177 ps too good.
- The resets' ``set_max_delay -ignore_clock_latency`` cannot act on a check
  arc that already holds the clock latency, which shows as 557.6 ps on
  ``rst_n`` and 138.7 ps on ``ring_rst_n``.
- The remaining 6 to 9 ps of setup at the outputs come from the view's clock
  arrival, written without the driving cell on the clock ports, and from its
  output tables. The read-back does not separate the two.

The tile's SS view, read back once the same way, gives up to 31.4 ps more
hold slack (``bcast_valid``) and up to 10.9 ps more setup slack (``rst_n``)
than the tile's netlist. The top's own timing reads the tiles through this
view, so its hold at the tile inputs is optimistic by as much. Flat timing
across the tile boundaries covers those paths.

Chip-level hold of either level must therefore be timed on the netlist, the
SPEF and the plain constraints, which reproduce the block's own timing.

Failing inputs
--------------

Each bad input was laid out in a scratch folder beside the real files.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - FF view in place of the SS view
     - FAIL, view difference +426.2 ps (``scan_out`` setup)
   * - FF functional constraints in place of the SS ones
     - FAIL, constraint difference +215.7 ps (``hit_valid`` setup)
   * - SS view cut off after 300,000 bytes
     - FAIL, sta stopped with status 1 on the view
   * - a ``source`` line added to a shift constraint file
     - FAIL, the file sources a file
   * - the port section renamed in a copy of the session script
     - FAIL, no ports section

Not checked
-----------

The TT and FF views were not read back, and no view exists for shift mode.
The shift constraints were compared at FF only, and the TT constraints only
read. The abstracts were read into OpenROAD (the top 477.36 x 238.68 um with
760 pins, the tile 102.600 x 85.860 um with 242 pins and its mirroring) but
not placed in a chip. They obstruct M1 to M9 over the whole outline, while
the Integration notes give blockages up to M7. The GDS and SPEF were not
checked beyond the copy.
