Boundary balance on the extracted wires
=======================================

These runs are the fifth attempt at the specification's boundary skew of
30 ps at every tile boundary, and build one of the four parts that the run
record "Sixth clean sign-off run" names for it: a balance of each top leaf
of the boundary branches on the extracted layout at both corners. The other
three parts (column registers kept near their tile gates, a branch split at
the column's gates, a tile branch of one level less) change placement and
the clock structure of both levels and are not built.

They ran in a scratch clone at ``/var/cache/clevedon-fea/eco5``, on a copy
of the routed top of ``clean-6`` (commit 1573a30; synthesis to detailed
routing, and the tile, copied unchanged, whose stage inputs they match).
Every stage from the ECO on ran::

    make array-handoff THREADS=8 ARRAY_ECO_BOUNDARY=1
    make flat-timing THREADS=8 ARRAY_ECO_BOUNDARY=1

``eco5-1`` ran a first version of the two scripts that was never committed;
``eco5-2`` ran the scripts of commit 8c75224. ``eco5-3`` then built the same
database with the option off (``make build/fea_array/eco_setup/fea_array.odb
THREADS=8``) to check the default. They are development runs. The option
stays off in the flow, so that the flow still builds what ``clean-6``
built.

What the ECO does
-----------------

Two passes, in ``flow/fea_array/boundary_eco.tcl`` (sourced by the ECO
stage, ``eco.tcl``, ahead of its slew and hold repair) and
``flow/fea_array/eco_skew.tcl`` (a stage of its own after the ECO's
routing and extraction, whose swaps ``eco_setup.tcl`` makes ahead of its
own repair):

1. On the route stage's extracted wires at SS and FF, each region chooses
   whether its tile gates keep their delay stages, and each branch leaf
   keeps, loses or gains ``BUFx2`` delay stages, so that the mean clock
   arrival of its registers comes just ahead of its tiles' boundary
   registers (the ``clk`` pin's arrival plus the latency that the tile
   writes beside its views). A leaf and an option are judged at the worse
   corner by the distance plus a derate allowance of 0.13 of the tile side
   below the split (``ARRAY_ECO_DERATE_GAP``). Common stages ahead of the
   gates and the branch root then bring the branch registers back to their
   mean arrival, so that the port budgets keep their reference register.
2. On the ECO's own extracted wires, each leaf buffer and its delay stages
   take the threshold flavours (SLVT, LVT, RVT) that bring the leaf
   nearest its tiles at the worse corner, and the earlier of each region's
   two tile gates takes the flavour that brings the pair together. A change
   of flavour keeps the footprint, so no wire moves.

Results
-------

Flat timing of the final files, every endpoint through the tile ports, both
modes (``make flat-timing``). ``clean-6`` is the run this one started from.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-6``
     - ``eco5-1``
     - ``eco5-2``
   * - Boundary skew, SS / FF (ps)
     - 54.6 / 55.0
     - 49.2 / 74.5
     - 38.8 / 52.3
   * - Flat setup at SS, hold at FF (ps)
     - +15.6 / +14.8
     - +14.0 / -48.3
     - +4.0 / +10.6
   * - Hold skew less setup skew of a pair, SS (ps)
     - 31.8 to 52.0, median 41.0
     - 32.0 to 58.2, median 43.5
     - 32.0 to 51.1, median 43.5
   * - Best balance of each leaf, largest, SS / FF (ps)
     - 31.3 / 22.8
     - 31.0 / 25.2
     - 27.3 / 21.5
   * - Leaf delay stages removed, added; gate stages removed; common stages
     - none
     - 98, 2; 0; 1
     - 66, 2; 0; 0
   * - Clock cells that changed flavour in the second pass
     - none
     - 199
     - 193

Excerpt of ``make flat-timing`` for ``eco5-2`` (``build/analysis/flat_timing.rpt``)::

    worst setup path, func SS: 4.0 ps, u_feature_buffer.lane_select[10]$_SDFFE_PN0P_ to feat_data[203] (output port clocked by clk)
    worst hold path, func FF: 10.6 ps, tile_prog_word[479]$_DFFE_PP_ to tile_prog_word[494]$_DFFE_PP_
    FIGURE flat_setup_slack_ps 4.0
    FIGURE flat_hold_slack_ps 10.6
    FIGURE flat_boundary_skew_ps 52.3
    FAIL: func SS: boundary skew 38.8 ps above 30 ps
    FAIL: func FF: boundary skew 52.3 ps above 30 ps
    FAIL: shift SS: boundary skew 38.8 ps above 30 ps
    FAIL: shift FF: boundary skew 52.3 ps above 30 ps

and of the second pass (``build/fea_array/eco_skew/eco_skew.rpt``)::

    region 0: tiles u_tile_0 and u_tile_4 7.1 ps apart before and 4.8 after, ICGx4_ASAP7_75t_L
    region 3: tiles u_tile_3 and u_tile_7 8.6 ps apart before and 5.7 after, ICGx4_ASAP7_75t_L
    leaves' distance from their tiles' boundary registers plus the derate's share, worse corner, before:
      median 22.9 ps, largest 45.2 ps
    leaves' distance from their tiles' boundary registers plus the derate's share, worse corner, after:
      median 19.5 ps, largest 45.2 ps

.. figure:: images/fea_array_floorplan_eco5_2.png

   Final layout of ``eco5-2``: the boundary branch buffers (orange) and the
   other clock tree buffers (blue); column 3's launching registers lie
   between P3/P7 and F0, west of the tile gates of tiles 3 and 7.

Neither region 0 nor region 3 could give up its gate delay stage: without
it, the first pass's estimate left leaves 45.5 and 86.4 ps outside their
window, against 27.4 and 47.8 ps with it (``eco5-2``'s ECO log).

What happened
-------------

``eco5-1`` (a first version in the scratch clone, not committed): the
first pass let a leaf lose every delay stage. Removing the first stage, the
one on the middle buffer's net, puts the leaf buffer's large input at the
end of that net's long wire, and the net is routed again. On the extracted
wires of the final layout, ``clk_edge_leaf_3_1`` and ``_13``, which lost
their only stage, came 44 ps later at SS and 47 ps later at FF than on
``clean-6``, not 27 and 16 ps earlier as the first pass had estimated: the
wire from ``clk_edge_mid_3_1`` to the leaf took 53 ps at SS, and the leaf
itself 29 ps against 18 ps, from the slower slew. Column 3's launching
registers then came late at both corners, the top's own paths into them
from the region trees missed hold by up to 48.3 ps at FF (the ECO's hold
repair had read the edited nets without wires), and the boundary skew rose
to 74.5 ps at FF.

``eco5-2`` (commit 8c75224): a leaf keeps its first stage, so the
middle buffers' nets keep their wires. At SS the
boundary skew fell from 54.6 to 38.8 ps, and the best balance of each
leaf, the bound that the run record "Sixth clean sign-off run" gave, from
31.3 to 27.3 ps at SS, now under 30 ps at both corners. At FF it stayed at
52.3 ps. The worst paths are column 3's: ``u_tile_7/drain_valid`` into
``u_drain.column_valid[3]`` (hold skew 52.3 ps at FF, 38.8 ps at SS, the
top's capturing leaf late) and ``tile_prog_word[509]`` into
``u_tile_7/program_word[61]`` (setup skew -46.9 ps at FF, the top's
launching leaf late). After the second pass, column 3's launching leaves
lay 12.5 to 17.8 ps after their tiles' boundary registers at SS and 26.6 to
33.0 ps after them at FF (``eco_skew.rpt``); the second pass can only slow
a leaf, and its flavours move SS more than FF. The setup of the top's own
output path from ``u_feature_buffer.lane_select[10]`` to
``feat_data[203]`` fell to +4.0 ps at SS, under the 10 ps margin: the
branch registers moved, and with them the mean clock arrival from which the
port budgets count. The flat hold slack, +10.6 ps at FF, holds the
margin.

What limits it
--------------

The ECO can move each leaf, but not the gap between a pair's hold and setup
skew, which the unshared clock path sets, nor make a leaf earlier than its
structure allows:

- Column 3's launching leaves (``clk_edge_leaf_3_1`` to ``_23``) hang on
  ``clk_edge_mid_3_1``, about 80 um from the branch root, whose input comes
  79 ps after the split at SS on ``clean-6``. With every delay stage gone
  they would still come 25 to 45 ps after the tile's boundary registers
  unless the gate keeps its stage, and with it the unshared path stays at
  about 150 ps a side and the gap near 48 ps.
- On the top's side a large part of the clock path is wire, whose delay
  hardly changes from SS to FF, while the tile's side is cells. A leaf that
  is balanced at SS comes 10 to 15 ps late at FF against its tiles, and no
  change of cell or flavour moves the two corners apart in the needed
  direction: removing a stage takes about 19 ps at SS and 12 ps at FF, and
  a slower flavour adds more at SS than at FF.

``eco5-3`` (option off, commit 8c75224's flow on the same routed top): the
ECO placed 346 hold buffers ahead of 323 endpoints, the flavour stage wrote
an empty list, and the setup ECO found the same 39 swaps with the same
slack (+15.6 ps at SS after it, +17.3 ps hold) as ``clean-6``. The same
database then served to run the scripts of commit 34b5df1 by hand, which
share their procedures in ``eco_common.tcl``: the setup ECO wrote the same
swap list, the first pass made the same changes as in ``eco5-2`` (66 stages
removed, 2 added), and the flavour stage's 146 swaps were made by
``eco_setup.tcl``.

So the ECO is kept as an option (``ARRAY_ECO_BOUNDARY``, off by default):
it lowers the skew at SS, leaves FF where it was, and costs the port
budgets' setup margin. The parts of the fifth attempt that it does not
build stand: shorter wires on the top's side for column 3 (the column's
registers near their tile gates, or a branch split at the column's gates),
which would let the gate delay stage go, and a top-side clock path whose
delay is mostly cells, so that it scales from SS to FF as the tile's does.

Files kept: the ECO and flat timing logs and reports of ``eco5-1`` and
``eco5-2`` in the scratch clone (``eco5/run1``, ``eco5/run2``); they are
not committed.
