Top with column boundary trees (trial, not kept)
================================================

Run ``array-route-6`` is ``make THREADS=8 array-gds array-final-report`` of
the tree stage of commit f872dec, on the placement of ``array-route-5``
and the tile of ``tile-route-3``, every stage from the clock tree on. It was
the third attempt at the specification's boundary skew of 30 ps, after the
tile gates on a trunk of their own (``array-route-4``, 89.9 ps on the 50
paths of least slack) and on the regional roots (``array-route-5``, 73.4 ps
on every endpoint). Its change was taken out again in the next commit; the
flow of this commit builds the tree of ``array-route-5``.

Cause
-----

On ``array-route-5`` 358 of the 3,400 paths through the tile ports a side
parted above the regional roots, since their top register stood in the next
region (the broadcast and program registers of column 3 lie west of it),
and the registers of a column shared the region's tree, whose leaves came
up to 58 ps apart at SS (run record "Boundary skew of array-route-5 and what
bounds it").

Change
------

Every register that drives a tile input or takes a tile output of one
column hangs on a tree of its own for the column (234 registers a column),
whose root the region's root drives beside the column's two gates. The
column root was delayed by whole buffers until its latest leaf met the
tiles' flops, and then each leaf that came early was delayed, by whole
buffers in two rounds and then by one BUFx2 where that brought it nearer.

Result
------

At the tree stage, on the placement estimate, the column trees took 7 root
stages and 1 gate stage; 78 leaves got whole stages in the first round and
19 in the second, and 61 a small one; and
the 125 leaves read -7.0 to +47.1 ps against their tiles' flops. The
region trees needed 761 branch and leaf delay buffers (1,317 in
``array-route-5``). Global routing had no overflow; routing, the ECO and the
setup ECO left no router violations.

The final layout missed at the top itself, in the functional mode, with the
tiles' views (``make array-final-report``): setup +7.4 ps at SS, hold
-17.9 ps at SS and -35.8 ps at FF, on ``hit_data`` to the ``tag_tag``
registers, which now lie 81 ps after the port budgets' reference at FF.

Flat timing of the final netlists (``make flat-timing``, every endpoint
through the tile ports), functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``array-route-5``
     - ``array-route-6``
   * - Setup, SS
     - +7.1
     - -20.1
   * - Hold, FF
     - +8.7
     - -30.5
   * - Boundary skew, SS
     - 73.4
     - 97.3
   * - Boundary skew, FF
     - 63.9
     - 75.2
   * - Paths parted above the regional roots, a side
     - 358
     - 126
   * - Hold less setup skew of a shared pair at SS
     - 58.8 to 75.8
     - 59.2 to 78.6

Shift mode reads the same boundary skew, and hold of -19.7 ps at SS and
-35.9 ps at FF.

Fewer paths part above the regional roots, but the column trees came out
early on the extracted wires (setup skew median -57.4 ps at SS against -38.8
ps), and the gap between a pair's hold and setup skew, which bounds the
skew from below, did not move: it lies in the clock path below the regional
roots, which the column trees do not shorten. The attempt missed by more
than the layout before it and was not kept.
