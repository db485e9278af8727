Top clock tree
==============

Runs ``array-cts-2`` to ``array-cts-4`` rebuilt the top's clock tree on the
placed top with scan, against the views of the tile after its clock tree
(the views that CI uses). Each run is ``make array-global-route`` with one
change over the one before.

``array-cts-2`` is the tree of the first routing run with the tile gates at
the tile clock pins and the inferred gates copied where their registers
spread more than 60 um (21 copies). One top-level branch of the register
tree drove 300 um of wire from one buffer, and the leaves behind it saw
edges of 680 ps against the limit of 320 ps::

    clkbuf_leaf_28_clk_regs/A             320.00  684.32 -364.32 (VIOLATED)

The tree builder now repairs long clock wires as it builds
(``-repair_clock_nets``), and each SRAM's clock buffer is fed from the level
of the tree that clocks the SRAM about 70 ps ahead of the registers that
drive its inputs, since the SRAM inputs need 50 ps of hold.

``array-cts-3`` had the repaired wires and the early SRAM clocks. The
leaves still spread by 73 ps, and the registers behind the inferred gates of
the feature buffer were clocked far from the mean arrival. An output
pointer copy ran 136 ps late at SS and 192 ps late at FF, which cost 138 ps
of hold from ``feat_ready``::

    365.0  365.0   clock network delay (propagated)    (feat_ready, the mean)
    557.2  557.2   clock network delay (propagated)    (lane_select[22])
                   -138.3   slack (VIOLATED)

The top now infers no clock gates (``array-cts-4``). Its registers hang on
one tree of 523 leaves, nine levels deep, and the leaf delays bring the
leaves to within 45 ps at SS.

Hold repair then stopped with scan inputs still 30 ps short, where the
launching register also drives a path with little setup slack (RSZ-0064).
A scan input's own setup is never close, so the tree and global routing
stages now put delay buffers right ahead of each scan input that still
misses (``flow/common/hold_mend.tcl``). On the global-route database of
``array-cts-4`` that took 256 buffers on 178 scan inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf spread at SS
     - Boundary skew
     - Setup after repair
     - Hold after repair
   * - ``array-cts-2``
     - 82 ps
     - -32 to +28 ps
     - -25.0 ps
     - -62.1 ps
   * - ``array-cts-3``
     - 73 ps
     - -14 to +11 ps
     - -20.0 ps
     - -138.3 ps
   * - ``array-cts-4``
     - 45 ps
     - -12 to +18 ps
     - -1.4 ps
     - -28.9 ps
   * - ``array-cts-4``, global route
     - 45 ps
     -
     - -0.4 ps
     - -41.9 ps

The boundary skew is the mean arrival at each tile's boundary registers
against the tile's flops, over both corners. The leaf delays cost 1,632
buffers in ``array-cts-4``, and the top's hold repair took 3,286 buffers,
against 10,643 in the first routing run.

Open: the leaf delays are coarse whole buffers, and the port registers'
distance from the mean arrival is judged by the sign-off's clocks check.
