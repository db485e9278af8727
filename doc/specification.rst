Clevedon-FEA specification
==========================

Clevedon-FEA is the feature-extraction array of a web-search ranking
accelerator. A posting decoder streams hit beats into the array, every beat is
applied to 80 counting machines, and each document leaves as ``M`` feature
words of 512 bits to a scorer. The array is built in ASAP7 for a core clock of
1.0667 GHz (0.9375 ns) as two levels. The tile ``fea_tile`` holds ``M`` = 10
machines and is hardened once and placed eight times. The top ``fea_array``
holds the input stage, the broadcast and drain pipelines, eight program SRAMs,
four feature SRAMs, the configuration ring node and the ports.

The Interface document defines what is seen at the ports, including the beat,
configuration and feature formats, the machine function and the ring
messages. This document describes how the design meets it.

Main parameters
---------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Machines per tile (``M``)
     - 10, set by the trial synthesis within the accepted range of 10 to 12
   * - Machines in the array
     - 80
   * - Tiles, columns, rows
     - 8, 4, 2
   * - Resident queries
     - 16
   * - Hits per beat
     - 4
   * - Program SRAMs
     - 8 x ``fakeram_256x64``, one per tile
   * - Feature SRAMs
     - 4 x ``fakeram7_64x256``, two ping-pong pairs of 64 x 512 bits
   * - Scan chains (``K``)
     - 22
   * - Throughput
     - 4 hits per cycle, one document every 12 cycles

``M`` cannot exceed 12, because a drain takes ``M`` cycles and the document
rate target is one document every 12 cycles. Within the range, ``M`` was set
by a trial synthesis of the tile RTL outside the flow (Yosys with
``dfflibmap`` and ``abc -D 937`` on the ASAP7 SS library with LVT cells,
``DFFHQx4`` excluded, no scan replacement).

.. list-table::
   :header-rows: 1

   * - ``M``
     - Cells
     - Flops
     - Cell area
     - Against the estimate of 24,500 cells
   * - 12
     - 39,022
     - 5,832
     - 5,143 um2
     - 59% over
   * - 11
     - 36,201
     - 5,380
     - 4,765 um2
     - 48% over
   * - 10
     - 32,752
     - 4,928
     - 4,324 um2
     - 34% over

Every size in the range is over the cell estimate, and ``M`` = 10 comes
nearest to it. With ``M`` = 10 a drain takes 10 cycles of the 12-cycle
document time, which leaves the drain port two idle cycles a document at full
rate.

Data flow
---------

A beat accepted at the west edge is registered once and broadcast along the
spine to one column register per tile column. Each column register drives the
two tiles of its column, north and south, so all eight tiles see a beat in the
same cycle and run in lockstep. Inside a tile the beat passes match, prefix
and candidate stages before it updates the machine state. At a document end
the state of every machine moves to a shadow bank and the state clears, so
the next document can follow at once. A drain sends a bank out of all tiles at
once, one 64-bit machine word per tile per cycle, and the top joins the eight
words into one 512-bit feature word. The words are stored in the feature
buffer and leave on the east edge.

Query programs are written over the ring into the program SRAMs. At the start
of a document of a query other than the loaded one, the loader reads the
query's ``M`` words from all eight SRAMs at once and sends them through the
column registers into the machines' configuration registers.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Contents
   * - ``fea_hit_input``
     - top
     - Input register (the issue point), registered ``hit_ready``, shadow-bank
       accounting, drain scheduling, protocol clean-up, load requests
   * - ``fea_broadcast``
     - top
     - Spine register, one column register per tile column, tile clock gates
       and their enables, tile reset copies
   * - ``fea_program``
     - top
     - Eight program SRAM wrappers, the loader and the ring write and read port
   * - ``fea_drain``
     - top
     - Column drain registers and the 512-bit collector
   * - ``fea_feature_buffer``
     - top
     - Two ping-pong pairs of feature SRAM wrappers, tag FIFO, three output
       entries and the output multiplexer
   * - ``fea_ring``
     - top
     - Ring node, holding register and read word on ``ring_clk``, request
       and completion codes to the core domain
   * - ``fea_array``
     - top
     - Top netlist, reset synchronizers, tile instances ``u_tile_0`` to
       ``u_tile_7``
   * - ``fea_tile``
     - tile
     - Input register, match stage shared by the machines, ``M`` machines,
       configuration write, drain sequencer
   * - ``fea_machine``
     - tile
     - Configuration register, set match, prefix and candidate stages, state,
       two shadow banks
   * - ``fea_clock_gate``
     - both
     - Wrapper of ``ICGx1_ASAP7_75t_R``
   * - ``fea_sync``, ``fea_reset_sync``
     - top
     - Two-flop synchronizer for a level, two-flop reset synchronizer
   * - ``fea_program_ram``, ``fea_feature_ram``
     - top
     - Wrappers of ``fakeram_256x64`` and ``fakeram7_64x256``

Tile ``t`` sits in column ``t`` mod 4, in the north row for ``t`` < 4 and in
the south row otherwise.

Both SRAMs have simulation models of the project's own, named as the macros,
because the kit's model of ``fakeram_256x64`` ORs a write into the old word
and ``fakeram7_64x256`` ships only a stub. The models replace the word on a
write. Read data is used only in the cycle after an enabled read, since the
macro output is undefined otherwise.

Pipeline
--------

Edges of ``clk`` are counted from the edge at which a beat is accepted into
the input register. A beat is issued in the cycle that follows the edge at
which it enters the input register, unless it waits there.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - Input register
     - West end of the spine
   * - 1
     - Spine register
     - Middle of the spine
   * - 2
     - Column register
     - Spine, under the tile column
   * - 3
     - Tile input register
     - Tile, spine side
   * - 4
     - Match
     - Tile
   * - 5
     - Prefix
     - Tile
   * - 6
     - Candidates
     - Tile
   * - 7
     - Machine state
     - Tile

A beat reaches the machine state at edge 7, two edges inside the target of 9.
The spare edges are kept for a repeater stage on the spine if the floorplan
needs one. The latency probe (``make -f Makefile -f tests/tests.mk
latency``) measures 7 cycles for ordinary beats and 8 for a start beat behind
an inserted end beat (``FIGURE max_hit_to_state_cycles 8``).

The per-hit work is spread so that the state stage holds only short loops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Match
     - Once per tile, the four positions, the six differences between the
       hits of the beat and their order. In every machine, the set-A and
       set-B match of the four hits and, for each hit, a pointer to the
       latest earlier set-A and set-B hit in the beat.
   * - Prefix
     - Match count of the beat, first and last matching positions, last
       set-A and set-B positions, the cross-beat differences against the
       document's stored last set-A and set-B positions (a select loop), and
       one candidate span for each hit
   * - Candidates
     - Minimum of the four candidate spans of the beat
   * - State
     - Count add (0 to 4, saturating at 65535), minimum of stored span and
       candidate, first and last position update

The prefix stage chooses between a hit's two candidate spans (``p`` - ``a``
and ``p`` - ``b``) from the borrows of both subtractions and the order of
``a`` and ``b``, which are all known before either difference is. No compare
waits for a subtraction.

The state loops are one 16-bit add and one 16-bit compare-select, about a
third of the period at SS in LVT. This is what lets the accumulate and running
minimum close in one cycle within the SLVT limit.

The window is applied once, when the document is written to its shadow bank,
and not to each candidate. The two are equivalent because the smallest span
within the window is the smallest span overall whenever that one lies within
the window, and no span lies within the window otherwise. The running
minimum in the state stage is therefore unwindowed, and a bank holds 0xFFFF
when the smallest span exceeds the window.

When a document-end beat reaches the state stage, the final state, including
that beat's hits, is written to a free shadow bank and the state clears in the
same edge. A core reset performs the same clear, the stored last set positions
included, so no document after a reset sees an earlier document's values or a
power-up value.

Control
-------

Input acceptance
~~~~~~~~~~~~~~~~

``hit_ready`` is a register. It is computed together with the beat accepted in
the same cycle, so an accepted beat never waits for a shadow bank. An end beat
accepted at edge ``E`` needs a free bank at edge ``E`` + 7. ``hit_ready`` is
high in a cycle only if an end beat accepted in that cycle would find a free
bank at its state edge, counting every end beat already accepted, including
the one accepted at the edge that computes the new value. ``hit_ready`` is also
low while the core domain or any tile is in reset, while a start beat waits
for a program load, and for the cycle in which the clean-up end beat is
issued (below).

With documents of ``M`` beats or more of one query the array takes a beat in
every cycle. Shorter documents are limited to one document end every ``M``
cycles.

After ``rst_n`` falls, ``hit_ready`` is low from the third edge of ``clk``,
counted from the first edge that samples the pin low. After ``rst_n`` rises,
``hit_ready`` is high again from the fifth edge counted the same way. The
edges are two in the reset synchronizer and one in ``hit_ready`` itself, and
on release also one in the tile reset copies and one in the input stage's copy
of their release.

Shadow banks and drains
~~~~~~~~~~~~~~~~~~~~~~~

Each machine has two shadow banks, used in turn. A drain sends the older full
bank of every machine, word ``k`` from machine ``k``. The top issues
``drain_start`` to all tiles, and reserves ``M`` words in the feature buffer
with it, when all of the following hold:

- an ended document is waiting for its drain, or its end beat is issued in
  the same cycle,
- no ``drain_start`` was issued in the previous ``M`` - 1 cycles,
- the input stage's registered copy of the feature buffer's room flag is
  high.

``drain_start`` travels in the broadcast pipeline. When a drain may start in
the cycle in which a document-end beat is issued, it is issued with that beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Drain event
   * - 0
     - ``drain_start`` issued with the document-end beat
   * - 3
     - ``drain_start`` captured by the tile input register
   * - 7
     - End beat's state written to a bank, drain sequencer selects word 0
   * - 8 + ``k``
     - Word ``k`` in the tile drain output register (``drain_valid`` high)
   * - 9 + ``k``
     - Word ``k`` in the column drain register
   * - 10 + ``k``
     - Word ``k`` in the 512-bit collector, then written to the feature
       buffer
   * - 7 + ``M`` = 17
     - Last word read from the bank, which is then free

The bank filled at edge 7 must therefore be readable for word 0 at edge 8. A
bank is free after its last read at edge 17 and can take the end beat that
reaches the state stage at edge 18 or later. The input stage counts banks in
its own issue frame. A bank counts as free for an end beat issued at least
``M`` + 1 cycles after the ``drain_start`` that empties it.

At full rate with documents of 12 beats, drains run 12 cycles apart and the
drain port of every tile is busy for 10 cycles of every 12. Short documents
are limited by the banks. Two one-beat documents accepted at edges 0 and 1
fill both banks. The first drain leaves with its end beat at edge 0, so the
next document end may be accepted at edge 11 (``M`` + 1) and reaches the
state stage at edge 18. The second drain may start at edge 10, ``M`` cycles
after the first, and frees its bank for an end beat issued at edge 21. Short
documents therefore run at one document end every ``M`` cycles. A drain
issued later than its end beat, or drains spaced more than ``M`` cycles apart,
would lower that rate. Drains that are held back by a full feature buffer
start later than their end beats, and the bank rule of ``hit_ready`` then
throttles the input.

The top guarantees that no ``drain_start`` is issued unless a full bank will
exist at edge 7 of its frame, that ``drain_start`` pulses are at least ``M``
cycles apart, and that no end beat reaches the state stage without a free
bank.

Program load and query switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps the loaded query, a valid bit and a stale bit. When a start beat
enters the input register, the load is needed if its query differs from the
loaded one, no query is loaded, or the loaded query is stale. The load reads
words ``{q, 0}`` to ``{q, M-1}`` from all eight program SRAMs at once and
sends them, one word per tile per cycle, to configuration register
``prog_index`` of every tile. A tile captures a program word at its input
register and writes it at the next edge.

The load starts once the last issued beat is two cycles old, so its first
configuration write lands after that beat has left the state stage. The start
beat waits in the input register and is issued ``M`` + 2 cycles after the
cycle in which the load starts, one cycle behind the last program word. It is
the only beat that waits.

.. list-table::
   :header-rows: 1

   * - Previous issue before the loading start beat
     - Start beat issued at edge
     - State at edge
   * - Last beat issued at edge -2 or earlier
     - ``M`` + 2 = 12
     - ``M`` + 9 = 19
   * - Last beat issued at edge -1
     - ``M`` + 3 = 13
     - ``M`` + 10 = 20
   * - Start beat cuts an open document (empty end beat issued at edge 0)
     - ``M`` + 4 = 14
     - ``M`` + 11 = 21

``hit_ready`` is low from the cycle after the acceptance until the cycle in
which the start beat is issued. The latency
probe measures 19, 20 and 21 cycles from acceptance to state for loading
beats (``FIGURE max_switch_hold_cycles 21``), which matches the table. The
bench run ``+test=switch`` checks the same bound from port timing. A pending
drain does not delay a load, since the load writes configuration registers
and the drain reads shadow banks. Alternating queries on documents of ``n``
beats take at most ``n`` + ``M`` + 4 cycles a document, 26 cycles for the
12-beat documents of the stream run.

The switch is the one exception to the latency and rate targets. The fixed
SRAMs deliver one 64-bit word per tile per cycle, so no organization of them
reloads ``M`` words inside the two spare edges. The targets hold within a
query.

After a core reset no query is loaded, so the first document loads its
program. A ring write into a program SRAM waits while a load that has
started uses that SRAM, for at most ``M`` cycles. A write to any word of the
loaded query sets the stale bit, so a start beat of that query that enters
the input register after the write loads again, while the open document
keeps the program it loaded.

Protocol clean-up
~~~~~~~~~~~~~~~~~

``fea_hit_input`` keeps a document-open bit. A beat without a start marker
while no document is open is accepted and discarded. A start beat while a
document is open first issues an empty end beat, which takes one issue cycle
and a free bank, and then the start beat. That start beat therefore reaches
the state stage at edge 8, or at edge ``M`` + 11 if it loads a program.

A start beat that cuts an open document and also carries the end marker needs
two banks, one for the empty end beat and one for itself. ``hit_ready``
reserves only one at acceptance, so such a beat waits in the input register
until a second bank is free and can reach the state stage later than edge 8.
This happens only when the decoder breaks the document framing.

A core reset closes the open document. The rest of that document is discarded
beat by beat until the next start beat, and the cut document returns no
further feature words.

Feature buffer
~~~~~~~~~~~~~~

Each feature SRAM pair is 64 words of 512 bits. Successive words are written
alternately into the two pairs, so with an even ``M`` word ``k`` of every
document goes to pair ``k`` mod 2. Words are read out in order, so each pair
takes one write and one read every two cycles. A drain cannot wait once
started, so the writer wins a pair. A reader whose next word lies in the pair
being written waits one cycle and is then in opposite phase with the writer,
so the reader meets the writer at most once per pause of the reader. The two
pairs hold 128 words, twelve documents of 10 words and eight spare.

The buffer counts its occupied words, the stored words plus the words
reserved for drains that have not yet arrived. The room flag is a register
and is high when at most 128 - ``M`` words are occupied, so a reservation of
``M`` words always fits. The input stage samples room into a register of its
own before it issues ``drain_start``.

While two or more unread words are held, room is high only in cycles in
which a reservation made from it would lie an even number of cycles after the
previous one. Every gap between two write bursts is then even. A reader that
reads through an odd gap changes phase and meets every later burst, which
costs it one cycle in every document (``M`` + 1 cycles a document). With the
even spacing the interval returns to 12 cycles after any ``feat_ready``
stall.

A word is written only against a reservation, and a drain word that arrives
without one is dropped. The tiles follow the top's reset two cycles late, so
words of a drain cut by a core reset can still arrive after the buffer has
been emptied, and this rule removes them.

``feat_last`` comes from a count of ``M`` words on the read side, because
every document has exactly ``M`` words and the SRAM word has no spare bit. It
is reset to 0 with the other control registers. A read is issued only from
registered state. Three output entries hold every word read while two
transfers are still undecided. The ports show the entries in turn through a
multiplexer under registered selects, one select for each 64-bit lane of
``feat_data``, so ``feat_ready`` only moves the selects and clears a valid
bit.

The tag FIFO holds the query and tag of every document from the issue of its
start beat to the transfer of its last word. It has 16 entries, and the
output entries carry the query and tag of one more document, 17 documents in
all. At ``M`` = 10 at most 17 documents lie in that interval.

.. list-table::
   :header-rows: 1

   * - Place
     - Documents at most
   * - Feature buffer, reserved or stored words (128 = 12 x 10 + 8)
     - 12 whole and one partly read
   * - Output entries, last word not yet taken
     - 1
   * - Shadow banks, not yet draining
     - 2
   * - Open document, behind a start beat that cut the previous one
     - 1
   * - Total
     - 17

Configuration ring
------------------

The message format, commands, status codes and the answers to each request are
given in the Interface document, section Configuration ring. The node passes
every word through one register on ``ring_clk``. A message is a run of valid
words ended by an idle cycle. A node leaving reset, or one that sees a message
of the wrong length, ignores words until the next idle cycle and passes them
on unchanged. The input valid is sampled during reset too, so a message that
starts in the first cycle after the reset ends is framed by the idle cycle
before it.

Request and completion
~~~~~~~~~~~~~~~~~~~~~~

An addressed write or read that is not answered otherwise enters the holding
register, and the ring domain shows a request code to the core. The core
takes the request, performs it and shows a completion code back. Both codes
are two bits wide and take the values none, tag 0 and tag 1. Every change
passes through none, so one bit changes at a time and each bit crosses
through its own ``fea_sync``. Successive requests alternate between the tags.

.. list-table::
   :header-rows: 1

   * - Step
     - Ring domain
     - Core domain
   * - Issue
     - Holding register loaded, request code set to the next tag
     -
   * - Take
     -
     - Request code differs from none and from the completion code. Address,
       command and data are copied from the holding register, completion
       code set to none.
   * - Finish
     -
     - SRAM written or read, read word stored, completion code set to the
       request's tag
   * - Complete
     - Completion code equals request code. Holding register released, read
       word captured, request code set to none.
     -

A write is answered done when it enters the holding register. The holding
register keeps the write until the core completes it. After a core reset the
completion code is none, so the core takes the held request again. A write
that the core had already made before the reset is then written a second
time, with the same word.

Answers
~~~~~~~

The addressed node chooses the status from its registered state in the
following order.

.. list-table::
   :header-rows: 1

   * - Condition
     - Status
   * - Unknown command, or a write or read of machine ``M`` or more
     - Malformed
   * - Status message, or a read whose address word found the read word of
       that address held and the core out of reset
     - Done
   * - Core domain in reset, as seen through the synchronizer
     - Core in reset
   * - Ring domain still leaving reset, holding register in use, or a read
       that finds the read word of its address held at its status word
     - Busy
   * - Write
     - Done, request issued
   * - Read of any other address
     - Busy, request issued

A read answered done uses up the held word. Any request that is issued, a
write or a read of another address, discards the held word. A sender must
therefore repeat a read answered busy before it reads another address. Two
senders that read two addresses in turn would otherwise discard each other's
word for good.

Resets of the ring and the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core domain shows ``core_down`` from a core reset until the ring domain
has echoed it back, so a core reset of one ``clk`` cycle is still seen by the
ring and answered as core in reset. While ``core_down`` is high the core takes
no request.

The ring domain shows ``ring_down`` from a ring reset until the core has seen
it and is idle, that is, has no request in progress and sees the request
code none. The ring domain then takes its next tag from the core's last
completion, so a completion left over from before the reset never matches a
new request. Until then every write and read is answered busy.

.. list-table::
   :header-rows: 1

   * - Reset
     - Request state at the reset
     - Outcome
   * - Core alone
     - Held in the ring, taken or not
     - Taken again and completed after the core leaves reset
   * - Ring alone
     - Not yet taken by the core
     - Lost, even if answered done. A fetched read word is discarded.
   * - Ring alone
     - Taken by the core
     - Completed by the core, but a read's word is not returned. Writes and
       reads are answered busy until then.
   * - Both
     - Taken by the core, not finished
     - Lost

Each reset synchronizer releases its domain two or three edges of its own
clock after the pin rises, and asserts the domain's reset the same number of
edges after the pin falls.

The crossing assumes a ``ring_clk`` period of more than four ``clk``
periods, as in functional mode (10 ns against 0.9375 ns). In ``shift`` both
clocks run at 10 ns, so ring traffic is not supported in scan shift, and both
domains must be reset after it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset
     - Contents
   * - Core
     - ``clk``, 0.9375 ns in ``func``, 10 ns in ``shift``
     - ``rst_n`` through ``fea_reset_sync``
     - Everything except the ring node
   * - Ring
     - ``ring_clk``, 10 ns, asynchronous to ``clk``
     - ``ring_rst_n`` through ``fea_reset_sync``
     - Ring node, holding register, read word

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - Request code, 2 bits
     - ring to core
     - ``fea_sync`` on each bit, one bit changes at a time
   * - Request command, address and data
     - ring to core
     - Held stable in the holding register from the code change until the
       completion, sampled after the synchronized code
   * - Completion code, 2 bits
     - core to ring
     - ``fea_sync`` on each bit, one bit changes at a time
   * - Read word
     - core to ring
     - Held stable from the completion until the next read finishes, sampled
       after the synchronized code
   * - ``core_down`` and its echo, ``ring_down`` and its acknowledge
     - both
     - ``fea_sync`` each

Every crossing path, and every path from ``rst_n`` or ``ring_rst_n`` into its
``fea_reset_sync``, carries a maximum delay of one core period with the hold
check removed, and the SDC gives the reason beside it. The held data is
sampled at least two core cycles after it changes, so the bound has a cycle of
margin. No multicycle or false path inside a clock is planned.

Clock gating
~~~~~~~~~~~~

``clk`` enters on the west edge and runs along a trunk on the spine centre
line. Each tile's clock comes from its own ``fea_clock_gate`` in the top,
placed next to the tile's ``clk`` pin. The enable is a register that turns on
one cycle before a beat, a program word or a drain start reaches the tile,
stays on while any of them is in the tile, and is forced on during reset and
for four cycles after it. Yosys infers finer gates inside the tile. The top
infers none, because the tree builder balances a gated branch against the
free tree only coarsely. With inferred gates the top's leaves spread by over
70 ps and its port registers were clocked up to 136 ps behind the mean
arrival (run record "Top clock tree"). The test enable of every gate is
``scan_en``.

Inside the tile, each inferred gate is split by place before the tree is
built, so that a copy drives at most 16 registers within 25 um and stands at
their centre, and every copy is an ICGx4. Only ``clk`` gets a tree, with the
gates among its sinks, so a gate drives its registers directly and takes the
place of a leaf buffer. With one gate for each enable, a gate's registers
spread over most of the tile, the builder hung a subtree below every gate and
delayed the free registers to match, and the flops lay 190 to 237 ps behind
the pin at SS (run record "Tile clock tree with split gates").

The top's register tree hangs below a buffer at the die centre, which drives
one trunk buffer for each half of the die, and each of those the roots of two
regions: the die is cut into four regions of equal width, and each region's
registers get a tree of their own from a root at their centroid. With one
tree for the whole die, the east end was fed through leaf nets of over 120 um
and came 70 to 110 ps after the west end once extracted, although the tree
had balanced it on the placement estimate (run record "Top routed clean of
the core"). Each tile column lies in one region, and the regional root drives
the column's two tile gates beside the region's register tree. A tile's
flops and the boundary registers around it therefore share the clock path
from the port to the regional root, and the derate on that path cancels in
the timing of every boundary path. With the gates on a trunk of their own
from the port, the two paths parted at the port and flat timing counted the
derate on about 600 ps of each (run record "Top with the tile gates on the
regional roots"). Global routing balances the trunk's two halves by whole
buffers on its own estimate, and the ECO does so again on the extracted
wires (run record "Top with regional clock roots").

Each SRAM clock pin has a buffer of its own, fed from the register tree at
the level that clocks the SRAM about 70 ps ahead of the registers near it.
The SRAM inputs need 50 ps of hold and its read data changes about 200 ps
after the edge, so the early clock saves several hold buffers on every input
and costs the read paths nothing.

Tile clock latency
~~~~~~~~~~~~~~~~~~

The tile's flops lie one gate and one tile tree behind the regional root,
about 150 to 250 ps at SS and 75 to 120 ps at FF. The tile's timing view
carries this latency on its pins, with no driving cell on its clock.

Both levels clock their boundary registers from branches of their own
("Plan: early boundary registers"), since on a shared tree the derate on the
clock path that a boundary pair does not share left 59 to 83 ps between its
hold and its setup skew at SS (run record "Boundary branches at both
levels"):

- In the tile, the 228 input and output registers hang on a branch from the
  ``clk`` pin: a root BUFx16f, two middle BUFx16f and a BUFx12f leaf for each
  16 registers along the spine edge, all SLVT. They lie about 70 ps behind
  the pin at SS and 48 ps at FF, about 100 ps ahead of the tile's other
  registers. The tile writes their arrival beside its timing views, and its
  sign-off configuration lists them as registers clocked apart for pin
  timing.
- In the top, each clock region's boundary registers, those that drive tile
  inputs and those that take tile outputs through up to six cells, hang on a
  branch from the regional root: a root at their centroid, middle buffers of
  their own for the launching and the capturing registers, and leaves of at
  most eight registers within 30 um. Early leaves get SLVT BUFx2 stages in
  rounds, up to the latest tenth of the region's leaves. Each role is then
  balanced against the tile's boundary registers by trim stages chosen from
  SLVT and RVT buffers for the worse corner. Stages ahead of both the
  region's tile gates and the branch root bring the branch registers to the
  mean arrival of the other registers, from which the port budgets count.
  The tile gates are SLVT ICGx4.

A buffer ahead of a region's gates is kept where it brings the region's mean
boundary skew nearer zero. Without branches (flow options
``TILE_BOUNDARY_BRANCH`` and ``ARRAY_BOUNDARY_BRANCH`` at 0), every region's
register tree also gets one more buffer below its root while the boundary
registers of any region come early.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Paths
     - Remaining skew budget
   * - Column register to tile input register
     - Beat, ``bcast_end``, program word, ``drain_start``
     - 30 ps either way, every corner
   * - Tile drain output register to column drain register
     - ``drain_valid``, ``drain_data``
     - 30 ps either way, every corner
   * - Top reset register to tile reset register
     - ``rst_n``
     - 30 ps either way, every corner

Hold on these paths is repaired in the top, with 10 ps more margin than
elsewhere, since the tile's view leaves out the derate and reads them up to
31 ps better than the tile's netlist. The budget is confirmed by flat timing
at SS and FF across every tile boundary, where the skew of a path is the
difference of its capture and launch clock arrivals with the reconvergence
credit of their common path.

Reset behaviour
~~~~~~~~~~~~~~~

ASAP7 scan flops have no asynchronous reset, so each reset is sampled by
``fea_reset_sync`` and used as a synchronous reset.

A tile's ``rst_n`` must come from a top register that loads at the same edge
as the column registers, one copy beside each tile's clock gate. The tile
clears the valid bits of its input register with the ``rst_n`` of the same
cycle, so a frame and the reset that cuts it reach the tile together, and no
frame enters a tile that the top has already reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers
   * - Reset by ``rst_n``
     - Valid bits, counters, pointers and state machines of the core domain,
       machine state with the stored last positions, bank pointers, the
       document-open bit, the loaded-query valid bit, the feature buffer and
       tag FIFO pointers, ``feat_last``
   * - Reset by ``ring_rst_n``
     - Node valid and framing state, holding register valid bit, request
       code, ``ring_down``, read word valid bit
   * - Not reset
     - Pipeline data, configuration registers, bank contents, SRAM contents

``hit_ready`` and ``feat_valid`` are low while the core domain is in reset and
until every tile has left reset. ``ring_out_valid`` is low and ring input is
dropped while the ring domain is in reset. Each domain sees the other's reset
state through a synchronizer, so a request never waits on a domain in reset.
The four-state simulation in Icarus (``make -f Makefile -f tests/tests.mk
xcheck``) shows no unknown value on a control output after reset.

Test
----

Every flop is scanned. Scan ports are declared in the RTL of both levels, with
outputs tied low until the flow stitches the chains. In ``shift`` mode
``scan_en`` is 1 and both clocks run at 10 ns.

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
     - Clock
   * - 0 to 15
     - Tile ``t`` has chains 2\ ``t`` and 2\ ``t`` + 1, brought to their own
       top ports
     - ``clk``
   * - 16 to 20
     - Core registers of the top, at most 2,000 flops each
     - ``clk``
   * - 21
     - Ring registers
     - ``ring_clk``

This gives ``K`` = 22 top chains. No chain ends on the first stage of a
synchronizer. The trial synthesis gives 4,928 flops a tile, about 2,460 on
each tile chain.

Floorplan
---------

The outline is a 2:1 rectangle. Tiles sit in two rows of four on either side
of a horizontal spine that holds the SRAMs and the top logic. Hits and the
ring enter on the west edge, features leave on the east edge, and tile ports
face the spine.

The feature pins stand at equal steps along the whole east edge on M4, in bit
order, with the handshake, query and tag pins in the middle, so that each
lane's output stage can lie beside its pins, in the free corners east of the
tiles. Left to the pin placer they crowded into 30 um of the edge beside the
spine, and the output stage lay up to 80 um west of them. The west pins are
placed by the pin placer on M4 and M6, clear of every stretch of the edge
that an M6 supply strap reaches.

Tile size
~~~~~~~~~

The tile is landscape at the 1.2:1 limit, because that makes the spine taller
for the same outline. The size below comes from the trial synthesis at
``M`` = 10 and 56% utilization.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Trial figure
   * - Tile cell area
     - Trial synthesis, ``M`` = 10
     - 4,324 um2
   * - Tile core area
     - 4,324 / 0.56
     - 7,721 um2
   * - Tile width ``w``
     - sqrt(1.2 x 7,721)
     - 96.3 um
   * - Tile height ``h``
     - ``w`` / 1.2
     - 80.2 um
   * - Tile signal pins
     - Tile port list, one pin on every fourth M5 track (0.192 um) of the
       spine-side edge
     - 240 pins on 46 um of edge

The trial synthesis has no scan flops, so the flow's synthesis with scan
replacement gives a larger cell area. The flow's own figures replace these,
and the tile size is fixed at RTL freeze.

Spine row and outline
~~~~~~~~~~~~~~~~~~~~~

Every signal pin of both SRAMs lies on one vertical edge on M4, and the SRAMs
are not rotated by 90 degrees. The SRAMs therefore go in back-to-back pairs
(R0 and MY) with their pins facing outward. Along the spine from west to east
lie four pairs of program SRAMs and then two pairs of feature SRAMs, next to
the output stage. Each program pair serves the two tiles of one column and
sits as close as the row allows to that column.

The die is ``W`` wide and ``H`` = ``W`` / 2 high. ``H`` is the larger of half
the spine row and the two tile rows plus the smallest spine. The spine must
hold the feature SRAMs with a band of 10 um above and below them for the
broadcast and drain registers. The tiles then leave a margin ``e`` at each
end, with ``W`` = 4\ ``w`` + 3\ ``c`` + 2\ ``e``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Trial figure
   * - Program SRAMs
     - 8 x 16.72 um (42 um high)
     - 133.8 um
   * - Feature SRAMs
     - 4 x 33.25 um (46.8 um high)
     - 133.0 um
   * - Pin channels
     - 2 end channels of 10 um, 5 shared channels of 20 um
     - 120 um
   * - Spine row
     - Sum
     - 386.8 um
   * - Smallest spine ``S``
     - 46.8 + 2 x 10
     - 66.8 um
   * - Die height ``H``
     - Larger of 386.8 / 2 and 2\ ``h`` + ``S``
     - 227.2 um
   * - Die width ``W``
     - 2\ ``H``
     - 454.5 um
   * - Channel ``c``
     - At most 10 um
     - 5 um
   * - Margin ``e``
     - (``W`` - 4\ ``w`` - 3\ ``c``) / 2
     - 27.2 um

With the trial tile the tile rows set the height, and the spine row fits in
the die width with about 68 um to spare. The west margin holds the input
stage and the ring node, the east margin the output stage. The die is about
103,300 um2, of which the tiles take 61,800 um2 and the SRAMs 11,800 um2,
which leaves the top's 13,000 cells ample room. The flow snaps the outline to
its placement grid, and its figures replace these.

North tiles are placed R0 with their pins on the south edge. South tiles are
placed MX, so the same pins face the spine. Tiles route on M1 to M6, top
signals on up to M7, and M8 and M9 carry power only.

Power grid and IR drop
----------------------

The tile grid uses M1 rails, M5 and M6 straps, and supply pins on M6. The top
covers M8 and M9 with 1.6 um straps, a VDD and VSS pair every 6.25 um, so
that each rail takes a quarter of both layers and two or three straps of its
rail lie under every bump. The IR check is fed at four points along each of
those straps, across the bump's footprint. Bumps at 50 um pitch cover the
whole block, VDD and VSS in a checkerboard. M8 and M9 are thin in this kit,
and one strap pair at half the bump pitch left 4.5% of drop in the spine. The spine carries the tile clock gates and the broadcast
registers, where the virus current peaks, so the spine straps are pitched from
the virus IR map and leave the broadcast its tracks on M5 to M7.

Static drop scales with current, so the limit of 3% per rail at 1.25 times
virus power is 2.4% at virus power. Tile and top drops add, and the budget is
split as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Limit at 1.25 x virus power
     - 3% per rail
   * - Limit at virus power
     - 3% / 1.25 = 2.4%
   * - Tile share, from its M6 pins
     - 0.4%
   * - Top share, bumps to tile pins
     - 2.0%
   * - SRAM power for IR
     - 3 mW each, 36 mW in all
   * - Virus power, first estimate (made for 96 machines)
     - 110 to 160 mW of cells plus 36 mW of SRAMs, about 1.8 to 2.6 W/mm2
       of cell power over the trial tile area

The top takes the larger share because the spreading from the bumps through
M8 and M9 is the larger part of the drop. The virus run is the testbench's
second sustained run (``+test=virus``), in which every machine matches every
hit with fresh positions.

Idle power is the standard-cell power with the clock running and no hits,
measured in an idle window of the stream run. It must be at most 15% of the
stream run's sustained-window standard-cell power. The stream run is the
denominator because it draws less than the virus run, which makes the bound
harder.

Timing budgets
--------------

Timing is signed off at SS 0.63 V 100 C with maximum RC for setup and hold,
and at FF with minimum RC for hold, with 5% OCV derates early and late on
cells and nets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty (setup, hold)
   * - ``clk``
     - ``func``
     - 0.9375 ns
     - 28 ps, 8 ps
   * - ``clk``
     - ``shift``
     - 10 ns
     - 28 ps, 8 ps
   * - ``ring_clk``
     - both
     - 10 ns
     - 28 ps, 8 ps

Port budgets count from the mean clock arrival at the port registers. The
internal share is what remains of the period after the outside delay and the
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Internal share
     - Register
   * - ``hit_valid``, ``hit_data``
     - 420 ps in
     - 489.5 ps
     - Input register
   * - ``hit_ready``
     - 420 ps out
     - 489.5 ps
     - ``hit_ready`` register
   * - ``feat_valid``, ``feat_last``, ``feat_data``, ``feat_query``,
       ``feat_tag``
     - 515 ps out
     - 394.5 ps
     - Output entries and selects
   * - ``feat_ready``
     - 515 ps in
     - 394.5 ps
     - Output selects and entry valid bits
   * - ``ring_in_valid``, ``ring_in_data``
     - 5 ns in
     - 4.97 ns
     - Node input register
   * - ``ring_out_valid``, ``ring_out_data``
     - 5 ns out
     - 4.97 ns
     - Node output register

At most 35% of the cells may be SLVT, and LVT is unrestricted. Flops and clock
buffers are LVT. The ready signals take the same budget as their data, since
the decoder and the scorer sample them like data.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - Core clock
     - 0.9375 ns in ``func``, 10 ns in ``shift``
     - Sign-off timing, every mode and corner
   * - Ring clock
     - 10 ns, asynchronous
     - Sign-off timing and crossings
   * - Uncertainty, port budgets, OCV
     - As above
     - Sign-off timing against the locked limits
   * - Hit to every machine's state
     - At most 9 cycles (design: 7, or 8 behind an inserted end beat)
     - Latency probe over documents of 1 to 40 beats
   * - Query switch
     - State at edge ``M`` + 11 = 21 at the latest
     - Latency probe, and bench run ``+test=switch`` from port timing
   * - Throughput
     - 4 hits per cycle, one document every 12 cycles
     - ``hits_per_cycle`` and ``doc_interval_cycles`` of ``+test=stream``
       and ``+test=virus``
   * - SLVT share
     - At most 35% of cells
     - Project script on the final netlists
   * - Static IR drop
     - 0.4% tile, 2.0% top at virus power
     - Sign-off IR check on ``+test=virus`` activity
   * - Idle power
     - At most 15% of the stream run's power
     - Project power script on ``+test=stream``
   * - Tile aspect, channels, pin sides, macro orientation, layers, chains
     - As in the floorplan
     - Project floorplan check in CI
   * - Scan
     - Full scan, 22 chains
     - Project shift simulation through every chain
   * - Boundary skew
     - 30 ps at every tile boundary
     - Project flat timing at SS and FF
   * - Control outputs after reset
     - No unknown value
     - Four-state simulation in Icarus
