Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below comes with a concrete failing case, and the fix is carried in
the specification. A second review covered the ring handshake, the drain
schedule and the core reset after the first fixes. The last table lists faults
that simulation found while the units were built. Bench runs are named by
their ``+test`` argument. Failing cases found on the plan use its size of
``M`` = 12, and fixes and bounds are given for the built size of ``M`` = 10.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 8 24 12

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Short documents break the hit latency
     - With one shadow bank, an end beat waits at issue for the previous
       drain. Two 3-beat documents back to back put the second end beat into
       state 15 cycles after acceptance, and one-beat documents 17, against
       the target of 9.
     - High
     - Two shadow banks per machine, and a registered ``hit_ready``
       computed with the beat accepted in the same cycle, so no accepted beat
       waits for a bank
     - ``lengths``, and the latency probe over documents of 1 to 40 beats
       (at most 8 cycles measured)
   * - 2
     - The drain start leaves no slack for the document rate
     - At ``M`` = 12 with 12-beat documents and one bank, the drain must
       start at the edge at which the end beat fills the bank. A start
       registered there reaches the tiles 3 cycles late, which gives 15
       cycles a document and 3.2 hits a cycle.
     - Medium
     - A second shadow bank, and drains run back to back (made exact by
       finding R2)
     - ``stream`` (12 cycles a document, 4 hits a cycle)
   * - 3
     - A reset leaves machine state and the loaded query stale
     - After a core reset in mid-document, or from a random start in gate
       simulation, the next document reports a span of min(old 3, true 400)
       = 3 and an old first position. A reset during a load leaves
       half-loaded machines under the old query id.
     - High
     - Reset performs the document-end clear in every machine, stored last
       positions included, and unloads the query, so the first document
       after a reset loads its program
     - ``core_reset``, gate simulation from random and all-ones starts
   * - 4
     - Program writes outrun the crossing, and the ring cannot push back
     - A four-phase handshake takes 6 to 8 ring cycles a write, more than a
       write takes at the full ring rate. In a burst of 96 writes, 16 to 36
       are lost or mixed.
     - Medium
     - A single request and completion exchange per write, with an assembly
       register and a holding register, and a status in every answered
       message (done, busy, core in reset, malformed), so the sender repeats
       a busy request. The exchange is built as two-bit request and
       completion codes.
     - ``ring_burst``, including bursts during program loads
   * - 5
     - The spine row does not fit the planned 375 um die
     - 266.8 um of SRAMs plus a pin channel for each of 12 one-sided pin
       edges needs 390 to 407 um, against 331 um between the margins.
       Growing only the margins breaks the 2:1 outline.
     - High
     - ``W`` = 2\ ``H``, with ``H`` the larger of half the spine row and the
       tile rows plus the smallest spine, and the margins what the tiles
       leave. With the trial tile at ``M`` = 10 the tile rows set ``H``, for
       a die of about 455 x 227 um with 68 um of the row to spare.
     - Floorplan check (outline ratio, tile aspect, channels)
   * - 6
     - The feature buffer stays slow after a ``feat_ready`` stall
     - With a whole document in one pair, after a long stall the reader and
       a drain that cannot wait collide every other document, giving 15
       cycles a document until the decoder pauses.
     - Medium
     - The words of each document alternate between the pairs, and a
       reader that meets the writer waits one cycle and is then in opposite
       phase
     - ``stalls``, document interval back at 12 after the stall
   * - 7
     - The ring loses framing on a reset or a dropped word
     - With framing by word count, a ring reset in mid-message turns the
       tail into a header, writes a garbage program word and shifts every
       later message, in this array and downstream.
     - Medium
     - A message is a run of valid words ended by an idle cycle. A node
       leaving reset, or seeing a wrong length, ignores words until the next
       idle cycle and passes them on.
     - ``ring_reset``, with a message in the first cycle after the reset
   * - 8
     - The kit's SRAM model corrupts rewrites
     - The model of ``fakeram_256x64`` ORs a write into the old word, so
       rewriting an opcode from 0x01 to 0x02 stores 0x03, and it drives X
       whenever ``ce_in`` is low. ``fakeram7_64x256`` has only a stub.
     - Medium
     - Models of the project's own with replacing writes, named as the
       macros. Read data is used only in the cycle after an enabled read.
     - ``rewrite``
   * - 9
     - The IR split over-funds the tile
     - At 2 to 3.5 W/mm2 over the tiles, a drop of 1.3% at 1.6 W/mm2 known
       for this grid style scales to 1.7 to 2.8% in the top, over the
       planned 1.8%, while the tile's own drop scales to only 0.26 to 0.41%
       of its 0.6%.
     - Medium
     - Split of 0.4% in the tile and 2.0% in the top, wide M8 and M9 straps
       of both rails under every bump, and the check fed across each bump's
       footprint
     - IR run at virus power, maps before and after each grid change
   * - 10
     - The tile clock insertion is not budgeted against the top
     - The tile gate and tile tree put the tile's flops 75 to 120 ps behind
       a column register at FF. Hold from the column register to the tile
       input register misses by 45 to 90 ps on about 170 endpoints a tile.
     - Medium
     - The tile's timing view carries its latency without a driving cell,
       the top clocks its boundary registers against it, and the remaining
       skew is budgeted at 30 ps at each boundary
     - Flat timing at SS and FF, hold buffers counted
   * - 11
     - A query switch misses the latency and rate targets
     - A document of a new query waits about ``M`` + 8 cycles for its
       program, so its first beat reaches state about 26 cycles after
       acceptance. Alternating queries on 12-beat documents take 32 cycles a
       document.
     - Medium
     - None within the fixed SRAMs, which deliver one 64-bit word per tile
       per cycle and cannot reload ``M`` words in the spare edges. The
       targets hold within a query, only the start beat waits, the bound is
       state at edge ``M`` + 11 = 21, and the README states the exception.
     - ``switch``, with back-to-back switches and a switch with a drain
       pending, and the latency probe (19 to 21 cycles measured)
   * - 12
     - The first machine stage does not close in one cycle
     - Fan-out, match decode, predecessor select and a two-level minimum of
       three spans add up to about 1,075 ps at SS in LVT with derates,
       against 909.5 ps. The second stage's loop, with its subtract, closed
       with no margin.
     - Medium
     - Match, prefix and candidate stages ahead of the state stage, whose
       loops are one add and one compare-select. State lands at edge 7.
     - Placed timing of the tile at SS, worst paths per stage

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 8 24 12

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset can lose a program write that was answered done
     - Both handshake phases are 1 after an earlier write. A new write is
       answered done and toggles the request phase to 0. A core reset clears
       the acknowledge phase to 0 before the core has written the word, so
       both domains see equal phases and the write is never made.
     - High
     - The ring domain holds the request until the core completes it. The
       request and completion cross as two-bit codes that pass through none
       between tags, and a core reset sets the completion code to none, so
       the core takes the held request again. Each reset indication is held
       until the other domain has seen it.
     - ``core_reset``, with a write answered done just before the reset and
       read back after it
   * - R2
     - Two shadow banks leave one cycle of slack, not a document time
     - Two one-beat documents at edges 0 and 1 fill both banks. An end beat
       accepted at edge 11 reaches state at edge 18 and needs the first
       bank, whose last word leaves at edge 17 only if its drain left with
       its end beat. A later drain start stops short documents from being
       taken at one every ``M`` cycles.
     - Medium
     - ``drain_start`` is issued with the document-end beat in the broadcast
       pipeline, so word 0 leaves the tile at edge 8 and the bank is free
       after edge 17. Drains may run ``M`` cycles apart.
     - ``lengths``, ``stream``
   * - R3
     - The rest of a document cut by a core reset is undefined
     - The decoder goes on sending the cut document after the reset. Its
       beats carry no start marker and would be taken as a document with no
       query or tag, while the scorer holds part of the cut document's
       words.
     - Medium
     - After a reset, beats are accepted and discarded until a start beat.
       A cut document returns no further feature words, and the scorer drops
       a partial document when the core is reset.
     - ``core_reset``, ``cleanup``

Faults found in unit design
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 8 24 12

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - ``feat_last`` is unknown after reset
     - ``feat_last`` was a data register of the output stage and was loaded
       only with the first feature word. From reset until that word it was
       unknown, a control output unknown after reset.
     - Medium
     - ``feat_last`` is reset to 0 with the other control registers
     - Four-state simulation in Icarus, which found it
       (``make -f Makefile -f tests/tests.mk xcheck``)
   * - U2
     - The feature buffer stays one cycle a document slow after a stall
     - At ``M`` = 12, drains restart after a long ``feat_ready`` stall at
       gaps set by the room flag. An odd gap between two write bursts puts
       the reader in phase with the writer at every later document, so it
       loses one read a document and the interval settles at 13 cycles.
     - Medium
     - While two or more unread words are held, room is given only where a
       new reservation lies an even number of cycles after the previous one
     - ``stalls``, document interval back at 12 after the stall
   * - U3
     - Interleaved ring reads never finish
     - Two senders read addresses A and B of one array in turn. The read of
       B is issued and discards the word fetched for A, and the repeated
       read of A discards the word fetched for B, so neither is answered
       done.
     - Medium
     - None in the node, which holds one read word. The Interface document
       requires a sender to repeat a read answered busy before it reads
       another address.
     - ``ring_burst``, reads among the writes, each repeated until done

Review of the changed clock structure
-------------------------------------

The clocking sections of the specification were reviewed against the
requirements after the tile's gates were split by place and the top's tile
gates were moved onto the regional roots. The review read the requirements
and the specification alone. Findings whose check has not yet run on the
layout of ``array-route-5`` are marked open.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 8 24 12

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The extra hold margin across a tile edge is smaller than the view's
       error
     - The tile's view read a boundary input up to 31 ps better than the
       tile's netlist on ``tile-route-2``, and the top repairs those paths
       with 10 ps more margin, so a path can be short by up to 21 ps flat.
     - High
     - Set the margin from the gap measured on the current views at SS and
       FF, and repair the rest from flat timing. Open: paths across a tile
       edge are still repaired with 10 ps above the top's 15 ps hold margin,
       not a margin measured from the views' gap, and no repair reads flat
       timing. On ``clean-4`` (commit 0a7e8c3)
       flat timing read +14.8 ps as the least hold slack at FF of the paths
       to every endpoint through the tile ports, so none came short there.
     - Flat timing, hold on every path through the tile ports
   * - C2
     - The boundary skew budget is mostly spent by derate
     - Nothing below the regional root is shared. A balanced pair at
       latency L below it shows 0.1 L of skew with 5% derate, 20 to 25 ps at
       SS for the tile's 175 ps plus its gate.
     - High
     - Cut the latency below the regional root, for example one buffer
       shared by a column's gates and its boundary registers. The budget is
       kept as specified. Open: on ``array-route-5`` a pair that shares the
       regional root reads its hold skew 58.8 to 75.8 ps above its setup
       skew at SS, so that no balance brings both under 30 ps; the bound
       needs about 150 ps or less of unshared clock path a side, against
       230 to 260 ps (run record "Boundary skew of array-route-5 and what
       bounds it"). Column boundary trees below the regional roots
       (``array-route-6``) read 97.3 ps and were not kept (run record "Top
       with column boundary trees").
     - Flat timing, boundary skew at SS and FF, on every endpoint through
       the tile ports
   * - C3
     - Gates taken as sinks could leave their registers a gate delay late
     - A gate's clock pin balanced against the free registers' pins puts
       its registers later by the gate's delay.
     - Medium
     - The builder keeps the gates on a tree of their own and balances it
       against the registers' tree. On the placement estimate of the tile the
       gated registers came at 189.9 ps mean at SS and the free ones at
       187.7 ps.
     - ``scripts/clock_summary.py``, tile sign-off hold at SS and FF
   * - C4
     - Regions are balanced with each other only through the leaves
     - Paths from the spine registers to the column registers, from the
       drain columns to the collector and from the reset synchronizer to
       the eight tile reset copies cross regions, and share the clock only
       down to a half or centre buffer.
     - Medium
     - The leaf balance of the tree stage brings every leaf of the die to
       one target, and global routing and the ECO balance the halves. A
       budget between regions is not stated. Open.
     - Sign-off skew at the port registers, flat hold at FF
   * - C5
     - A split gate's enable drives many copies
     - An enable of 480 registers drives 30 copies across the tile, and
       must meet the latch setup at each.
     - Medium
     - Repair after the tree times the enables of the copies.
     - Tile sign-off slack (passed in ``tile-signoff-3``), equivalence
   * - C6
     - A copy without the test enable would break the shift
     - A copy whose ``SE`` were left unconnected would hold its registers
       in shift with a low enable.
     - Medium
     - ``flow/common/gate_split.tcl`` connects ``CLK``, ``ENA`` and ``SE``
       of every copy to the original's nets.
     - Sign-off equivalence (passed in ``tile-signoff-3``), scan shift on
       the final netlists
   * - C7
     - A region's mean skew does not bound a path
     - A tile late by d shows +d on its inward paths and -d on its drain
       paths, so the mean over both hides half of d.
     - Medium
     - Balance on the worst path of each direction, and keep a step only
       where both corners improve. Open.
     - Flat timing, skew by tile and direction at SS and FF
   * - C8
     - The SRAM clock advance shrinks at FF
     - The 70 ps advance at SS is about 35 ps at FF, while the SRAM's 50 ps
       hold does not shrink.
     - Low
     - Hold at FF is repaired with the SRAM's extra margin at global
       routing. Unchanged by this structure.
     - Sign-off hold at FF on every SRAM pin

Review of the early boundary register plan
------------------------------------------

The plan "Plan: early boundary registers" was reviewed against the
requirements and the specification before any work on it. The
review read those two documents and the plan alone. Every finding is open
until the plan is built and its check has run.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 8 24 12

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The balance allowance leaves nothing for spread
     - The worst gap of ``array-route-5`` (commit 0cab518) is 0.146 of the unshared path
       (75.8 ps on 520 ps), not 0.13. At 140 ps a side that gives 41 ps and
       leaves 9.5 ps under 30 ps for the spread of both branches, the
       difference between a column's north and south tile, whole-buffer
       steps and the tracking of the two sides from SS to FF. Arithmetic on
       the plan's figures, not a measured failure.
     - High
     - Budget the skew as half the gap, half the summed spreads and a
       corner offset. Lower the tile branch (for example to 60 ps, about
       100 ps a side) until the sum is under 30 ps at SS and FF, and trim
       each column with delays chosen at both corners.
     - Spread and skews of the tile's boundary flops after its tree at SS
       and FF, then flat timing by column at both corners
   * - B2
     - The boundary registers move earlier than the plan states
     - The top's boundary registers move from 230 to 260 ps below the
       regional root to about 140 ps, 90 to 130 ps earlier at SS. Setup
       into the 936 registers that drive tile inputs (+118.0 ps on
       ``clean-5``, commit 9630f7b) falls
       under the 10 ps margin beyond a move of 108 ps. Inside the tile the
       move is 53 to 137 ps at SS, so hold out of the input register can
       lose about 65 ps at FF, not 45. A doubt until the arrivals are
       listed.
     - Not stated
     - Take out the buffer level that every region tree carries to follow
       the present tile latency, so that the registers around the column
       registers move earlier with them.
     - Clock arrival of every moved register on ``clean-5`` at SS and FF
       against its planned arrival and its worst slack
   * - B3
     - The cost table leaves out gate enables and resets
     - ``beat_valid``, ``program_valid`` and ``drain_request`` also feed
       the enables of the tile's inferred gates, whose clock pins come a
       gate delay ahead of their flops, so those enables lose more hold
       than any flop. ``tile_rst_n`` reaches every reset flop of the tile.
       In the top, ``rst_n`` resets the valid bits of the column drain
       registers, a path into an early register. No hold figure at SS is
       given, where the move is twice that at FF.
     - Not stated
     - List every endpoint ahead of and behind the moved registers,
       clock gating checks included, with slack at SS and FF, and make
       sure hold repair takes the gates' enable pins as endpoints.
     - Hold reports of both levels at SS and FF, gating checks and reset
       fan-out, before and after
   * - B4
     - The tile's view may not carry the boundary latency
     - The top balances each column against the latency of the tile's
       boundary pins in the tile's view. A view that still carries a
       latency near the mean of the tile's flops (about 190 ps at SS) puts
       each column about 90 ps late, and the 10 ps of extra hold margin at
       the tile edge was set for the present view's error. Only flat timing
       at the end would show it. A doubt.
     - Not stated
     - Write the view's boundary latency from the boundary flops at SS and
       FF, and set the extra margin from the new view's error.
     - Arcs of the tile's view against the tile's netlist on the boundary
       pins at both corners, before the top's tree
   * - B5
     - Scan links between early and late flops need more hold repair
     - A link from a boundary flop at 90 to 100 ps to a tile flop at up to
       226.6 ps has up to about 135 ps of skew at SS and 65 ps at FF, more
       than any functional path of the plan, and a shift simulation without
       delays cannot show it.
     - Not stated
     - Stitch each level's early registers as one segment at the end of
       their chains, entered once from a later flop.
     - Shift-mode hold on the scan inputs in the sign-off, and the count of
       hold buffers on scan links
   * - B6
     - The port skew reference may move
     - The tile's port registers will lead its other flops by 53 to
       137 ps. If the sign-off's port skew counts from a register on the
       other branch, it reads skew of that size, and "the port budgets move
       with it" would change a specified figure. A doubt, since the
       reference register was not looked up.
     - Not stated
     - Name each level's reference register, show where it sits, and keep
       the specified port budgets unchanged.
     - The tile's port budget and skew checks in the sign-off on its
       first routed database

Measured since the review, on the builds of the run record "Boundary
branches at both levels", and on ``clean-6`` (commit 1573a30, run record
"Sixth clean sign-off run"), the first clean sign-off run of the plan as
the flow's default, whose tile equals ``branch-tile-1`` and whose top
repeats ``branch-array-2`` up to its tree stage. On ``clean-6`` both levels
pass the sign-off command, and flat timing reads 54.6 ps of boundary skew
at SS and 55.0 ps at FF, with hold skew 31.8 to 52.0 ps above setup skew at
SS. B1 stays open: its budget is not met. B2 to B5 stay open, since their
checks passed on these runs but the listings that their fixes ask for were
not written. B6: the tile's committed configuration lists the 228 boundary
registers under ``[[timing.offset]]``, the port budgets are unchanged, and
the clocks check passes at both levels on ``clean-6``; the reference
register was not named, so B6 stays open too.

- B1: the tile's branch lies 66.0 to 73.1 ps behind the ``clk`` pin at SS
  on the routed tile of ``branch-tile-1`` (commit ea5aa73), with 7.1 ps of spread, near the 60 ps that the fix
  gives as an example. On the first top (``branch-array-1``,
  commit a9db8a8) the gap between hold and setup skew
  fell to 31.6 to 45.1 ps at SS.
- B2: the region trees no longer carry the delay stage that followed the
  tile's latency (none was added on either build).
- B3: before repair no gate enable of the tile missed hold on the tile
  trials' branches (``trial_gate_census`` and ``trial_root_sl_census``,
  commit fb76f5f); the tile's sign-off on its first routed database passed
  hold in both modes (+15.7 ps at FF, ``branch-tile-1``).
- B4: the tile writes its boundary registers' mean arrival beside each
  view, and the top balances against that, not against the view's clock
  tree arcs.
- B5: the scan links were not restitched. On the tile trial with an SLVT
  root (``trial_root_sl_census``, commit fb76f5f) 540 scan inputs missed hold by up to
  119.6 ps before repair; the repair mended them.
- B6: the sign-off holds port registers near the mean arrival of all
  registers, and read 101.7 ps at SS on the tile's boundary registers of ``branch-tile-1``,
  which a copy of the tile's configuration then listed under
  ``[[timing.offset]]``; at the
  top the branch registers pulled the mean 50.1 ps away from a port
  register on ``branch-array-1``; with the common stages of
  ``branch-array-2`` (commit 5dc2fda) the top's clocks check passed.
