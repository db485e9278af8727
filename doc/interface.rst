Interface
=========

Clevedon-FEA takes a stream of hit beats from a posting decoder, applies each
beat to 80 counting machines (eight tiles of ``M`` = 10) and returns one
feature record of ``M`` words of 512 bits for every document. Query programs
are written over a configuration ring on a clock of its own. This document
defines what is seen at the ports of ``fea_array`` and ``fea_tile`` and in
the program memory, fully enough to verify the block from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``clk``
     - Core clock, 1.0667 GHz (0.9375 ns) in functional mode, 100 MHz in
       scan shift. Every port except the ring ports is sampled and driven on
       its rising edge.
   * - ``rst_n``
     - Core reset, active low, asynchronous assertion. It is synchronized
       inside the array and acts as a synchronous reset of the core domain.
   * - ``ring_clk``
     - Ring clock, 100 MHz, asynchronous to ``clk``. The ring ports are
       sampled and driven on its rising edge.
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous assertion, synchronized inside
       the array.

Either reset can be asserted alone at any time, for any length of at least
one cycle of its own clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``hit_valid``
     - in
     - 1
     - A beat is offered on ``hit_data``
   * - ``hit_data``
     - in
     - 128
     - Beat, format below
   * - ``hit_ready``
     - out
     - 1
     - The array takes the beat offered in this cycle. Driven by a register.
   * - ``feat_valid``
     - out
     - 1
     - A feature word is offered
   * - ``feat_data``
     - out
     - 512
     - Feature word, format below
   * - ``feat_last``
     - out
     - 1
     - Last word (word ``M`` - 1) of a document
   * - ``feat_query``
     - out
     - 4
     - Query id of the document
   * - ``feat_tag``
     - out
     - 26
     - Document tag, as received in the document's start beat
   * - ``feat_ready``
     - in
     - 1
     - The scorer takes the word offered in this cycle
   * - ``ring_in_valid``
     - in
     - 1
     - A ring word is offered (``ring_clk``)
   * - ``ring_in_data``
     - in
     - 16
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - A ring word is sent to the next node
   * - ``ring_out_data``
     - out
     - 16
     - Ring word
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in``
     - in
     - 22
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 22
     - Scan chain outputs

A transfer takes place on a rising edge of ``clk`` at which both valid and
ready are high. Both interfaces follow the usual valid/ready rules: once
valid is high, the data must not change and valid must not fall until the
transfer. Ready may change in any cycle and does not depend on valid in the
same cycle.

Scan chains 0 to 15 are the tile chains (tile ``t`` has chains ``2t`` and
``2t+1``), chains 16 to 20 hold the core registers of the top, and chain 21
holds the ``ring_clk`` registers.

Beat format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23:0]``
     - Hit 0
   * - ``[47:24]``
     - Hit 1
   * - ``[71:48]``
     - Hit 2
   * - ``[95:72]``
     - Hit 3
   * - ``[99:96]``
     - Query id
   * - ``[100]``
     - Document start
   * - ``[101]``
     - Document end
   * - ``[127:102]``
     - Document tag

Each hit is 24 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - Position in the document
   * - ``[19:16]``
     - Query-term index (0 to 15)
   * - ``[22:20]``
     - Field code (0 to 7)
   * - ``[23]``
     - Hit valid

A hit whose valid bit is 0 is ignored. The hits of a document are taken in
order, beat by beat and hit 0 to hit 3 within a beat. The decoder sends
positions in non-decreasing order, but the array does not depend on it.

A document is a run of beats from a beat with the start marker to a beat
with the end marker. A one-beat document carries both. The query id and tag
are taken from the start beat, and are ignored in the other beats.

Configuration word
------------------

Each machine holds one 64-bit configuration word, written by a program load.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[0]``
     - enable
     - 0: the machine matches no hit
   * - ``[1]``
     - ordered
     - 1: only spans from a set-A hit to a later set-B hit count
   * - ``[7:2]``
     - reserved
     - Written as 0, ignored
   * - ``[23:8]``
     - term mask A
     - Bit ``i`` selects term index ``i`` for set A
   * - ``[39:24]``
     - term mask B
     - Bit ``i`` selects term index ``i`` for set B
   * - ``[47:40]``
     - field mask
     - Bit ``f`` admits field code ``f``
   * - ``[63:48]``
     - window
     - Largest span that counts

Machine function
----------------

A valid hit belongs to set A when the machine is enabled, its field is
admitted by the field mask and its term is selected by term mask A. Set B is
defined the same way with term mask B. A hit can belong to both sets. A hit
that belongs to either set is a matching hit.

For each document, every machine computes four 16-bit features:

.. list-table::
   :header-rows: 1

   * - Feature
     - Definition
     - Value when nothing matched
   * - count
     - Number of matching hits, saturating at 65535
     - 0
   * - first
     - Position of the first matching hit
     - 0xFFFF
   * - last
     - Position of the last matching hit
     - 0x0000
   * - span
     - Smallest candidate span
     - 0xFFFF

Candidate spans are formed hit by hit in document order. For a matching hit
``h`` at position ``p``:

1. If ``h`` is in set B and an earlier hit of the document is in set A, then
   ``p - a`` is a candidate, where ``a`` is the position of the latest
   earlier set-A hit.
2. If ``h`` is in set A, the machine is not ordered, and an earlier hit of
   the document is in set B, then ``p - b`` is a candidate, where ``b`` is
   the position of the latest earlier set-B hit.

A candidate counts only when it is at most the window. The subtraction is
modulo 2^16. A hit never pairs with itself. With positions in
non-decreasing order, the span is the smallest distance between a set-A hit
and a different set-B hit (with the set-A hit first when ordered).

A machine is drained as one 64-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Feature
   * - ``[15:0]``
     - count
   * - ``[31:16]``
     - first
   * - ``[47:32]``
     - last
   * - ``[63:48]``
     - span

Feature output
--------------

Every document that is issued to the machines produces exactly ``M`` feature
words, in order, word ``k`` for ``k`` = 0 to ``M`` - 1. Word ``k`` holds
machine ``k`` of every tile, tile ``t`` in bits ``[64t+63:64t]``.
``feat_last`` is high on word ``M`` - 1. ``feat_query`` and ``feat_tag``
hold the document's query id and tag on every word. Documents leave in the
order in which they arrived.

Program memory
--------------

The program memory holds 16 queries of ``M`` machines for each of the eight
tiles. The word for tile ``t``, query ``q`` and machine ``m`` lies at address
``{q, m}`` of tile ``t``'s program SRAM. Its contents are undefined after
power-up and after scan shift, and are kept through both resets.

At the start beat of every document, the array compares the beat's query id
with the loaded query. If they differ, or no query is loaded, or the loaded
query is stale, the array loads the program: it reads words ``{q, 0}`` to
``{q, M-1}`` of every tile into the machines' configuration words, and the
start beat waits in the input register until the load is complete. A
program write that the ring delivers to any word of the loaded query marks
that query stale. After a core reset no query is loaded.

Throughput and latency
----------------------

Edges of ``clk`` are counted from the edge at which a beat is accepted
(edge 0). A beat updates every machine's state at edge 7.

Within one query, with ``feat_ready`` high, the array accepts one beat in
every cycle as long as every document has at least ``M`` beats. Documents
shorter than ``M`` beats are taken at a rate of one document end every
``M`` cycles, and ``hit_ready`` falls as needed. Every accepted beat reaches
the state stage at edge 7, except the start beat of a document that loads a
program, and a start beat that arrives while a document is open, which
waits one cycle behind the empty end beat issued ahead of it (edge 8, or by
edge ``M`` + 11 if it also loads a program). Such a start beat is a fault of
the decoder's stream. If it also carries the end marker, it waits in the
input register until a second shadow bank is free, and leaves it at edge
``M`` + 4 at the earliest if it also loads a program, so the 9-cycle target
holds only for well-formed streams.

At a query switch, the start beat that loads a program is accepted at edge 0,
``hit_ready`` is low from the next cycle, and the beat is held in the input
register through edge ``M`` + 4 at the latest (edge 14), so it reaches the
state stage at edge ``M`` + 11 (edge 21) at the latest. Exactly, the beat
leaves the input register at edge ``M`` + 2 when the previous beat was
issued at edge -2 or earlier, at edge ``M`` + 3 when it was issued at edge
-1, and at edge ``M`` + 4 when the start beat cuts an open document. Only
that beat waits. A pending drain does not delay a load.

When ``feat_ready`` stays low, the feature buffer and its three output
entries fill (thirteen documents of ``M`` = 10 words), drains stop, and
``hit_ready`` falls once a further document end could not find a free shadow
bank, so an empty array takes 15 document ends. No beat and no feature word
is lost or reordered.

Protocol clean-up
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beat without start marker while no document is open (after an end
       or after a core reset)
     - Accepted and discarded before the input register, so it is never
       issued
   * - Start beat while a document is open
     - The open document is ended as if its last beat had carried the end
       marker: an empty end beat is issued ahead of the start beat, and the
       cut document returns its ``M`` words with the hits it received
   * - Document cut by a core reset
     - Returns no further feature words. A scorer that has taken part of a
       document when the core is reset must drop it.

Configuration ring
------------------

The ring is a daisy chain of nodes on ``ring_clk``. Each node passes every
word from ``ring_in_*`` to ``ring_out_*`` through one register, so a word
leaves one cycle after it arrives. A message is a run of consecutive valid
words and ends at the first cycle with ``ring_in_valid`` low. Every message
is exactly seven words:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Header: hop count ``[15:12]``, command ``[11:8]``, ``[7:0]`` reserved
   * - 1
     - Address: ``[10:8]`` tile, ``[7:4]`` query, ``[3:0]`` machine,
       ``[15:11]`` ignored
   * - 2 to 5
     - Data ``[15:0]``, ``[31:16]``, ``[47:32]``, ``[63:48]``
   * - 6
     - Status ``[2:0]``, other bits reserved

Every node decrements the hop count of every header that passes through it
(modulo 16). The node that receives a header with hop count 0 is addressed,
answers in the status word, and lets the message travel on to return to its
sender. Words other than the header, the status word and the data words of a
read answered done pass unchanged. The reserved bits of the header and of
the status word pass unchanged.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - 0x1 write
     - Writes the data words to the program word at the address
   * - 0x2 read
     - Returns the program word at the address in the data words
   * - 0x3 status
     - Returns the node's status in the data words
   * - others
     - None, answered malformed

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - Unanswered (the sender's value)
   * - 1
     - Done
   * - 2
     - Busy: repeat the message
   * - 3
     - Core in reset: repeat after the core leaves reset
   * - 4
     - Malformed: unknown command, or machine number ``M`` or more

A write answered done will be written into the program memory, even if the
core is reset before it is written: the node holds the request until the
core has written it, and issues it again after a core reset.

A read is answered busy while the node fetches the word. The sender repeats
the message, and a read of the same address that arrives once the word is in
the ring domain is answered done with the word in its data words. A read of
another address discards a fetched word. A write or read that arrives while
the node still has a request in flight is answered busy.

A write answered done lands in the program memory within 4 ``ring_clk``
cycles after the status word leaves the node, plus the wait for a load in
progress. A start beat that does not load keeps the program it finds, so
one accepted before the write lands keeps the old word. A start beat that
loads reads the program when its load starts, up to two cycles after its
acceptance, and gets every write that has landed by then. A sender that
needs the new word in the next document therefore waits for the write to
land before the document starts. After a core reset, a write held in the
node is issued again, so the same word can be written twice.

A read answered done uses up the fetched word, so the next read of that
address fetches it again. The sender must repeat a read answered busy before
it reads another address, because a new read discards the word being
fetched. Any write or read that the node issues discards a fetched word.
Data words 2 to 5 of a read or status message that returns
unanswered may have been overwritten and are not valid.

The answer is chosen in this order: malformed, then done for a status or a
served read, then core in reset, then busy. A read is served only if its
word was held and the core out of reset when its address word arrived. A
read that is not served, but finds its word held and the core out of reset
at its status word, is answered busy and has no effect, so the word is kept
for the next repeat.

A status message ignores its address word. Its data words are:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 2
     - ``[0]`` core in reset, ``[1]`` write in flight, ``[2]`` read in
       flight, ``[3]`` read word held, other bits 0. Bits ``[1]`` and
       ``[2]`` show the request held in the node, which a ring reset
       clears.
   * - 3
     - ``M``
   * - 4
     - Number of tiles (8)
   * - 5
     - 0

A message shorter than seven words returns unanswered and has no effect.
A longer message is served as if it ended at the seventh word, and the words
after it pass unchanged until the next idle cycle.

The ring is used only in functional mode, with the ``ring_clk`` period more
than four ``clk`` periods. ``ring_clk`` may stop between messages while
neither reset is asserted. After scan shift both domains must be reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - Core reset alone (``rst_n``)
     - ``hit_ready`` and ``feat_valid`` are low from the fourth edge of
       ``clk`` after assertion at the latest, because the reset is
       synchronized first, until the core and every tile have left reset. A
       beat or feature word transferred before then belongs to a document
       cut by the reset. Beats in flight, shadow banks, the feature buffer and the tag
       queue are emptied, every machine's state is cleared to the empty
       values, and no query is loaded. Program memory is kept. The ring
       answers core in reset to writes and reads, and a write it answered
       done before the reset is written after it.
   * - Ring reset alone (``ring_rst_n``)
     - ``ring_out_valid`` is low and ring input is dropped while the ring
       domain is in reset. After it, the node passes words unchanged and
       ignores them until the next idle cycle. A request that the core has
       not yet taken is lost, even if it was answered done, and a fetched
       read word is discarded. A request that the core has taken is
       completed. Writes and reads are answered busy until the core has
       finished that request. The core domain goes on unchanged.

Each reset is synchronized before it acts, so a domain leaves reset a few
edges after its pin rises. Edges are counted from the first that samples the
pin at its new level. The core raises ``hit_ready`` at the fifth edge of
``clk`` after ``rst_n`` rises. The ring node drops words sampled from the
third edge of ``ring_clk`` after ``ring_rst_n`` falls to the second edge
after it rises, and takes words from the third edge after it rises. The
first access after each reset ends is served: a beat offered in the first
cycle in which ``hit_ready`` is high after a core reset, and a message whose
first word is sampled at the third ``ring_clk`` edge after the ring reset pin
rises (it follows idle cycles, so it is taken as a message).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write and program load on one program SRAM
     - The load goes first from its start. The write follows when the load
       ends, at most ``M`` core cycles later, and marks the query stale if it
       is the loaded one.
   * - Ring write to the loaded query, during a document of that query
     - The open document keeps the program it loaded. The next start beat
       of that query, accepted after the write lands, loads the program
       again.
   * - Ring read and program load
     - The load goes first.
   * - Drain write and feature read on one SRAM pair
     - The drain write goes first. The reader waits one cycle, after which
       the two alternate without meeting. Output order is unchanged.
   * - Query switch with a drain pending
     - Independent: the load writes configuration words, the drain reads
       shadow banks. Neither waits for the other.
   * - Two document ends and one free shadow bank
     - Cannot happen: ``hit_ready`` falls before the second end beat is
       accepted.
