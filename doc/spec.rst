Durance-RXE specification
=========================

Durance-RXE decompresses 8 KB storage units and searches the decompressed
bytes with a programmable regular-expression automaton. The block takes units
on a 128-bit AXI4-Stream input, hands each unit to one of eight engine
partitions, and merges the engines' match records onto a 64-bit AXI4-Stream
output. It is built on ASAP7 and runs at 800 MHz.

The block has two levels. The top level, ``rxe_top``, holds the input stage,
the dispatch bus, eight stations, the merge tree, the output stage and ring
node 0. The partition, ``rxe_engine``, is hardened once and placed eight
times as ``u_engine0`` to ``u_engine7``. Each engine decodes Snappy or LZ4
into an 8 KB history and scans the result, one byte per core cycle, with a
homogeneous NFA of ``POSITIONS`` states and four counting units.

This document is the plan of record. It gives the behaviour that you see at
the ports, the internal interfaces between units, the floorplan and the
clocking. The port and register details that a testbench needs are collected
in the interface description (doc/interface.rst).

.. contents::
   :local:
   :depth: 1

Normal operation
----------------

You configure each engine over the register ring, set its ``RUN`` bit, and
then send units. A unit is one AXI4-Stream packet. Its first beat is a unit
header, the following beats carry the compressed payload, and ``tlast``
marks the last beat. ``s_axis_tdest`` names the engine that takes the unit.

Each engine decodes its units in order, scans every decompressed byte and
emits one match record for each accepting position that becomes active. At
the end of each unit it emits an end-of-unit status record, with
``m_axis_tlast`` asserted. The records of one unit therefore form one output
packet, and ``m_axis_tdest`` carries the number of the engine that produced
it. Packets of different engines interleave on ``m_axis``. Records of one
engine keep their order.

A stream is a sequence of units that the search treats as one text. Each
engine keeps the automaton state of 64 streams in its snapshot memories, so a
match that straddles two units of one stream is found. The host binds each
stream to one engine by always sending that stream's units to the same
``s_axis_tdest``.

Unit header
-----------

The header is the first beat of a unit. Byte *i* of a beat is
``s_axis_tdata[8*i+7:8*i]``, and multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bytes
     - field
     - meaning
   * - 0, 1
     - marker
     - 0x52, 0x58
   * - 2
     - flags
     - bit 0 format (0 Snappy raw block, 1 LZ4 block), bit 1 open, bit 2
       close, bits 7:3 zero
   * - 3
     - stream
     - bits 5:0 stream number, bits 7:6 zero
   * - 4, 5
     - compressed length
     - payload bytes that follow the header, 1 to 12288
   * - 6, 7
     - uncompressed length
     - decompressed bytes of the unit, 1 to 8192
   * - 8, 9
     - unit tag
     - copied into every record of the unit
   * - 10 to 13
     - reserved
     - zero
   * - 14, 15
     - check code
     - XOR of the seven 16-bit words formed by bytes 0 to 13

The header beat has all 16 ``tkeep`` bits set. Payload beats other than the
last have all ``tkeep`` bits set. The last beat has ``tkeep`` bits 0 to
*n*-1 set and the others clear, for some *n* from 1 to 16. The payload of a
unit is exactly its compressed length, counted over the ``tkeep`` bits of its
payload beats.

Compressed formats
------------------

A Snappy unit is one raw Snappy block: the varint of the uncompressed length,
then literal and copy elements. Copies with 1-, 2- and 4-byte offsets are
accepted. An LZ4 unit is one LZ4 block: a sequence of tokens, each with its
literal length extension, literals, a 2-byte offset and a match length
extension. The block ends when the compressed bytes end after the literals of
a sequence. The end-of-block rules of the LZ4 block format (last five bytes
literal, last match twelve bytes before the end) are not enforced.

Copies refer only to bytes of the same unit. Every unit is compressed on its
own, so its history starts empty.

Decode errors
-------------

The decoder ends the unit with a decode error in each of these cases:

* a copy offset is zero or larger than the number of bytes decoded so far in
  the unit
* the decoded output would exceed the header's uncompressed length
* the compressed bytes end inside an element, or before the output reaches
  the uncompressed length
* in Snappy, the varint differs from the header's uncompressed length, or is
  longer than three bytes

An element that fails produces no byte. Bytes of earlier elements are
scanned and their match records are emitted. An LZ4 block that ends directly
after a match part has no final literals and ends with a decode error, while
a final token with zero literals ends it correctly. The rest of the unit's payload is discarded up to ``tlast``.

Records
-------

Every record is one 64-bit ``m_axis_tdata`` word. ``m_axis_tkeep`` does not
exist, and all eight bytes are valid.

.. list-table:: Match record (``m_axis_tlast`` = 0)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 63:62
     - kind
     - 2'b01
   * - 61:56
     - stream
     - stream number from the header
   * - 55:40
     - tag
     - unit tag from the header
   * - 39:27
     - offset
     - byte offset in the unit of the byte that made the position active
   * - 26:18
     - position
     - the accepting position
   * - 17:0
     - zero
     -

.. list-table:: Status record (``m_axis_tlast`` = 1)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 63:62
     - kind
     - 2'b10
   * - 61:56
     - stream
     - stream number from the header, as received
   * - 55:40
     - tag
     - unit tag from the header, as received; header bytes that never
       arrived read as zero
   * - 39:26
     - bytes
     - bytes of the unit that were scanned
   * - 25:22
     - status
     - see the table below
   * - 21:0
     - cycles
     - for status 0, core cycles from the scan of the engine's previous unit's
       last byte (or of this unit's first byte, for the first unit after a
       core reset) to the scan of this unit's last byte, saturating; zero for
       other statuses

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 25 65

   * - code
     - name
     - cause
   * - 0
     - ok
     - the unit decoded and was scanned completely
   * - 1
     - header error
     - wrong marker or check code, a reserved bit set, a length out of range,
       or a header beat without all ``tkeep`` bits
   * - 2
     - framing error
     - the payload length at ``tlast`` differs from the compressed length, or
       a ``tkeep`` pattern is not allowed
   * - 3
     - decode error
     - see Decode errors
   * - 4
     - stream not open
     - a unit without the open flag for a stream whose snapshot is not valid

Within one unit, match records come in byte order, and the records of one
byte come in ascending position order. The status record is the last record
of the unit.

The ``cycles`` field measures the scan rate. An engine that scans a unit of
*n* bytes with no lost cycle, directly after its previous unit, reports
exactly *n*.

Streams and snapshots
---------------------

Each engine keeps a valid flag for each of its 64 streams. At the end of a
unit, the engine acts on the unit's flags and status:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - status
     - close flag
     - action
   * - 0
     - clear
     - save state and counters for the stream, set its valid flag
   * - 0
     - set
     - clear the stream's valid flag
   * - not 0
     - either
     - no save, valid flag unchanged

At the start of a unit:

* with the open flag, the unit starts from the initial state, in which no
  position is active and every counter is zero
* without the open flag, with the stream's valid flag set, the unit starts
  from the stream's saved state
* without the open flag, with the valid flag clear, the unit is discarded and
  its status record has status 4 (a header error takes precedence)

A core reset clears every valid flag, so it ends every open stream. A write
that the configuration accepts into a protected register (see the register
map) also clears every valid flag.

The next unit's header and snapshot are fetched while the current unit is
still being scanned, so a unit switch costs no scan cycle. When the next unit
belongs to the stream whose save is still pending, the restore takes the
saved state directly, not the memory's older word. That covers a unit that
directly follows another of its stream (A then B), and one that follows a
short unit of another stream (A, X, B). A save has priority on the
single-port snapshot memories. When a restore must wait for a save, the scan
stalls, which can happen only for a unit shorter than the restore lead of two
cycles.

Automaton
---------

The automaton is a homogeneous NFA in the form that the explainer
"BVAP: Energy and Memory Efficient Automata Processing for Regular
Expressions with Bounded Repetitions" describes in its section "How BVAP
replaces unfolding with a bit vector": every edge into a position carries
the same character class, the position's class. A position is active after a
byte when the byte is in the position's class and at least one of its
enabling sources was active before the byte. With ``POSITIONS`` = *P*:

.. code-block:: text

   enable[p] = shift[p] & S[p-1]          (p > 0)
             | self[p]  & S[p]
             | start[p]
             | OR over links k with enable and dst[k] = p of S[src[k]]
             | OR over counting units c with window[p][c] of W[c]
   S'[p]     = enable[p] & class[p][byte]

``S`` is the state before the byte and ``S'`` after it. ``start[p]`` makes
``p`` an initial position, so a pattern that begins there is searched at
every byte offset. ``class[p][b]`` is bit ``p % 64`` of word ``b`` of mask
memory ``p / 64``.

A position with ``accept[p]`` set reports a match record for every byte after
which it is active.

Counting units
--------------

A counting unit keeps a bounded repetition ``X{min,max}`` of one class ``X``
as a bit vector ``V`` of 64 counts, in the form that the explainer describes
in its section "The idea": bit *i* set means that a count of *i* + 1
repetitions is possible, and one shift advances every possible count. For
unit *c*:

.. code-block:: text

   E[c]  = from_start[c] ? 1 : S[source[c]]
   V'[c] = ((V[c] << 1) | E[c]) & class[q[c]][byte] & ones(max[c])
   W[c]  = OR of V[c] bits min[c]-1 to max[c]-1

``q[c]`` is the class position whose mask column the unit uses. ``ones(m)``
keeps the low *m* bits. ``W[c]`` is formed from the counts before the byte,
like a state bit, and it enables every position whose ``window`` bit for
unit *c* is set. A pattern that ends with a repetition ``X{m,n}`` is written
as ``X{m-1,n-1}`` in a counting unit followed by one accepting position of
class ``X``. A unit with ``min`` greater than ``max`` never opens its window.

One cycle per byte
------------------

The automaton's state update closes in one core cycle. The loop runs from the
state bits through sixteen ``P``:1 link selectors, the link destination
decode, the OR with the shift, self-loop, start and window terms and the AND
with the class mask, back to the state bits. The destination decode is a
registered one-hot copy of the link configuration, so only the selectors and
an AND-OR stand in the loop. The class mask comes straight from the mask
memories' outputs, so each mask memory is read one cycle ahead with the next
byte as its address. The mask memories sit next to the automaton for that
reason.

Record path
-----------

Each engine's reporter turns the accepting positions of each byte into
records, at most one record a cycle, through a record queue of 8 entries.
When a byte makes more than one accepting position active, or when the record
queue is full, the automaton stalls. No record is ever dropped.

Each station holds 4 record entries and returns a record credit to its engine
as each entry leaves. The merge tree is a tree of 2:1 round-robin nodes with
two-entry skid buffers. The output stage gives at most one record a cycle to
``m_axis``. With ``m_axis_tready`` held high and at most one record per eight
scanned bytes across the block on average, the merge tree keeps up with eight
engines scanning at full rate.

Throughput
----------

Each engine scans exactly one byte per core cycle while bytes are available,
so the block scans eight bytes a cycle, 6.4 GB/s at 1.25 ns, when three
conditions hold:

* the host keeps the room rule for all eight engines
* the block finds at most one record per eight scanned bytes on average
* ``m_axis_tready`` is high

The decoder produces up to two bytes a cycle into a 32-entry byte queue, so
it stays ahead of the automaton through header, token and copy overheads, for
any mix of compression ratios. A host that sends units for one engine only
reaches the rate of that one engine, because no engine buffers a whole
compressed unit.

The room rule
-------------

``s_axis_room[e]`` is a registered output. It is 1 while the path to engine
*e* can take at least 4 more beats beyond those already accepted. The host
may transfer a beat for engine *e* in a cycle only if ``s_axis_room[e]`` was
1 in that cycle or in one of the three cycles before it, read at a fixed
reaction delay. At most four beats can then be accepted for *e* on one
reading, so every beat has a place, and a host that keeps the rule never sees
``s_axis_tready`` low after reset.

The depths follow from the credit loop between the dispatch core and a
station. A beat holds its station entry from acceptance to the cycle in which
the station has passed its two words to the engine, and the credit then
takes three cycles back along the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - stage
     - cycles
     - note
   * - input stage to dispatch bus
     - 2
     - skid register, bus head
   * - dispatch bus to station
     - 3
     - pipelined along the spine
   * - station to engine
     - 2
     - two words, given an engine credit
   * - credit back to the dispatch core
     - 3
     - pipelined along the spine
   * - room register
     - 1
     -

A station entry is held for about 11 cycles. Each station has 6 beat
entries, so with the 4 beats that the room rule reserves, two beats are in
flight at any time, which carries 2 beats per 11 cycles, about 2.9 payload
bytes a cycle for each engine. An engine scanning incompressible data needs
one payload byte a cycle. Each engine's input queue holds 16 words, which
covers the engine credit loop of 6 cycles at one word a cycle.

A host that ignores the rule still gets correct results. A beat whose
station is full waits in the input stage, ``s_axis_tready`` falls, and the
whole input waits for that engine.

Errors
------

A header, framing or decode error ends the unit at ``tlast`` with a status
record, and no snapshot is saved for it. The top's input stage checks each
header and the framing of each unit, per engine, and tells the engine with
each word (see the engine's ports). The framing verdict arrives with the
unit's last word. A unit with both a decode error and a framing error
therefore ends with status 3 when the decode error shows at a byte of an
earlier word, and with status 2 otherwise. Because beats of two units for one engine
may not interleave, a host that breaks that rule can corrupt the unit that it
interrupted. The marker and check code of the header stop the corruption from
reaching another stream: a payload beat taken as a header fails its check,
and that unit ends with a header error.

Register ring
-------------

The ring is a daisy chain of 8-bit registers on ``ring_clk``. A frame is 8
bytes, and ``ring_in_frame`` marks its first byte. It passes node 0 at the
top, then the engines in the order ``u_engine0``, 1, 2, 3, 7, 6, 5, 4, then
the top's output register. Each node adds one register stage, so a byte takes
10 ring cycles from ``ring_in`` to ``ring_out``. Node addresses are 0 for the
top and 1 + *e* for ``u_engine``\ *e*, whatever their order on the ring.

.. list-table:: Frame
   :header-rows: 1
   :widths: 12 25 63

   * - byte
     - field
     - meaning
   * - 0
     - command, node
     - bits 7:4 command, bits 3:0 node address (15 = every engine)
   * - 1, 2
     - register address
     - 16 bits, little-endian
   * - 3 to 6
     - data
     - 32 bits, little-endian
   * - 7
     - reply
     - written by the addressed node

.. list-table:: Commands
   :header-rows: 1
   :widths: 12 20 68

   * - code
     - name
     - action
   * - 0
     - none
     - the frame passes unchanged
   * - 1
     - post write
     - the node starts a write of the data to the register
   * - 2
     - post read
     - the node starts a read of the register
   * - 3
     - fetch
     - the node puts its result into the frame
   * - other
     - reserved
     - the frame passes unchanged

Configuration that the core domain uses lives in the core domain, and a
request and acknowledge crossing reaches it in several ring cycles. Accesses
are therefore split. A post starts the access, and a later fetch reads the
node's result register, which is in the ring domain.

On a post addressed to it, a node writes reply bit 0 if it took the post, or
bit 1 if it dropped it because its previous access has not finished. A new
post clears the result's done flag. When the access completes, the result
register holds done = 1, the status and, for a read, the data. On a fetch
addressed to it, a node replaces bytes 3 to 6 with the result data and byte 7
with ``{done, 4'b0, status[2:0]}``. A fetch does not change the result.

A post with node address 15 goes to every engine, and each engine ORs its
two reply bits into byte 7. A fetch with node address
15 collects one set-only bit per engine: engine *e* sets bit *e* of byte 3 if
its done flag is set, bit *e* of byte 4 if its status is not 0, and bit *e* of
byte 5 if its core domain is in reset. Node 0 passes both unchanged.

.. list-table:: Access status
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - cause
   * - 0
     - ok
     -
   * - 1
     - refused
     - a write to a protected register while the engine runs
   * - 2
     - in reset
     - the node's core domain is in reset
   * - 3
     - no register
     - the address is not in the map, or a write to a read-only register

While a node's core domain is in reset, a post completes at once with status
2. An access in flight when the core domain is reset either completes with
status 2, or completes after the reset with its usual status; a write that
completes with status 0 has taken effect.

Engine registers
----------------

Addresses are in 32-bit registers. Protected registers accept writes only
while the engine is stopped, that is, ``RUN`` is 0 and no byte is being
scanned. An accepted write to a protected register clears every snapshot
valid flag.

.. list-table::
   :header-rows: 1
   :widths: 20 18 10 52

   * - address
     - name
     - access
     - content
   * - 0x0000
     - CONTROL
     - rw
     - bit 0 RUN, reset 0
   * - 0x0001
     - STATUS
     - ro
     - bit 0 running (not stopped), bit 1 stopped, bit 2 idle (no unit in
       the engine)
   * - 0x0002
     - UNITS
     - ro
     - status records emitted, wraps
   * - 0x0003
     - MATCHES
     - ro
     - match records emitted, wraps
   * - 0x0004
     - ERRORS
     - ro
     - status records with a status other than 0, wraps
   * - 0x0400 + *p*
     - POSITION[p], *p* < 512
     - rw, protected
     - bit 0 shift, bit 1 self, bit 2 start, bit 3 accept, bits 7:4 window
       for counting units 3 to 0
   * - 0x0200 + *k*
     - LINK[k], *k* < 16
     - rw, protected
     - bits 8:0 source, bits 24:16 destination, bit 31 enable
   * - 0x0300 + 2 *c*
     - COUNT_A[c], *c* < 4
     - rw, protected
     - bits 8:0 source, bit 9 from start, bits 24:16 class position,
       bit 31 enable
   * - 0x0301 + 2 *c*
     - COUNT_B[c]
     - rw, protected
     - bits 5:0 min - 1, bits 13:8 max - 1
   * - 0x1000 + 0x200 *m* + 2 *b* + *h*
     - MASK[m][b]
     - rw, protected
     - half *h* of word *b* of mask memory *m*; writing half 0 holds the
       data, writing half 1 writes the whole word

Positions and links out of range read as zero and ignore writes. A link or
position field that names a position at or above ``POSITIONS`` never
matches. Every configuration register resets to zero. The mask memories are
not reset, so you must write every mask word that a pattern uses after a core
reset.

Reads of MASK words need the mask memories' port, so they are refused like
protected writes while the engine is not stopped. Reads of the other
protected registers are allowed at any time.

Setting ``RUN`` to 0 stops the scan at the next byte. A unit in progress
continues from its current state once ``RUN`` is 1 again.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ID
     - ro
     - 0x52584531
   * - 0x0001
     - HEADER_ERRORS
     - ro
     - units with a header error, wraps
   * - 0x0002
     - FRAMING_ERRORS
     - ro
     - units with a framing error, wraps
   * - 0x0003
     - UNITS_IN
     - ro
     - header beats taken, including those with a header error, wraps

Clocks and resets
-----------------

``core`` is 1.25 ns in ``func`` and 10 ns in ``shift``. ``ring`` is 10 ns in
both modes and asynchronous to ``core``. Every crossing uses a synchronizer
wrapper: a two-flop synchronizer for a level, or a request and acknowledge
handshake whose data is held until the acknowledge returns.

Each partition and the top synchronize each reset locally, with asynchronous
assertion and synchronous deassertion after two clock edges. Functional flops
take the synchronized reset as a synchronous reset, because no ASAP7 scan
flop has an asynchronous reset. In test mode the synchronizers are bypassed,
and the reset pins drive the flops directly.

The ready, valid, credit and room outputs of the top and of each partition
are gated by the asynchronously asserted reset, so no transfer is taken at
the edge where a reset starts.

Core reset alone
  Every core-domain register of the top and the engines returns to its reset
  value. Beats, words and records in flight are lost, every snapshot valid
  flag is cleared, the configuration registers return to zero, and ``RUN``
  is 0. ``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` are 0 from
  the edge at which ``core_rst_n`` falls until two ``core_clk`` edges after
  it rises. Each engine then returns its input credits, one per cycle, so
  ``s_axis_room`` bits rise within 20 cycles. The ring keeps running. A post
  to an engine whose core domain is in reset completes at once with status 2.
  A beat offered in the first cycle after the reset ends waits until
  ``s_axis_tready`` is 1, and is then taken as the first beat of a unit.

Ring reset alone
  The ring registers and the nodes' result registers return to zero, and
  frames on the ring are lost. ``ring_out`` and ``ring_out_frame`` are 0 while
  the ring domain is in reset. Ring bytes are ignored until two ``ring_clk``
  edges after ``ring_rst_n`` rises. An access already handed to the core
  domain completes there, and its result is lost. The core domain keeps
  scanning.

Engine partition
----------------

.. list-table:: Units
   :header-rows: 1
   :widths: 22 48 30

   * - unit
     - function
     - storage
   * - input queue
     - takes words from the station, returns a credit for each word it
       frees
     - 16 words in flops
   * - token decoder
     - parses the header and the Snappy or LZ4 elements, expands literals and
       copies into the byte queue, writes every output byte to the history
     - history in four ``fakeram_256x64``
   * - byte queue
     - decouples decoder and automaton, two bytes in and one out a cycle
     - 32 entries in flops
   * - class lookup
     - reads one 64-bit mask word from each mask memory, addressed by the
       next byte
     - ``POSITIONS`` / 64 ``fakeram_256x64``
   * - automaton
     - the state bits and their update
     - flops
   * - counting units
     - four 64-count vectors and their windows
     - flops
   * - snapshot
     - saves and restores state and counts for 64 streams, valid flags
     - ``fakeram7_64x256``, two at 192 and 256 positions, three at 320
   * - match reporter
     - records, record queue, credits towards the station
     - 8 records in flops
   * - ring node and configuration
     - ring frames, the crossing to the core domain, registers, counters
     - flops

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - async
     - the block's resets, synchronized in the partition
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - core, ring
     - chains 0 to 3 on ``core_clk``, chain 4 on ``ring_clk``
   * - ``engine_id``
     - in
     - 3
     - static
     - the engine's number, tied at the top
   * - ``in_valid``
     - in
     - 1
     - core
     - a word is present
   * - ``in_data``
     - in
     - 64
     - core
     - the word, bytes little-endian
   * - ``in_last``
     - in
     - 1
     - core
     - last word of the unit
   * - ``in_error``
     - in
     - 2
     - core
     - the top's verdict: 1 header error on every word of the unit, 2
       framing error on the last word, else 0
   * - ``in_credit``
     - out
     - 1
     - core
     - one pulse for each word freed from the input queue
   * - ``rec_valid``
     - out
     - 1
     - core
     - a record is present
   * - ``rec_data``
     - out
     - 64
     - core
     - the record
   * - ``rec_last``
     - out
     - 1
     - core
     - the record is a status record
   * - ``rec_credit``
     - in
     - 1
     - core
     - one pulse for each station record entry freed
   * - ``ring_in``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - ring bytes from the previous node
   * - ``ring_out``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - ring bytes to the next node

Every partition port is registered inside the partition, and the station
registers the other side. Both credit counters reset to zero. After a core
reset the engine sends 16 ``in_credit`` pulses, and the station sends 4
``rec_credit`` pulses, so neither side sends to a partner that is still in
reset, even when the two reset synchronizers release a cycle apart.

The station sends a unit's words in order: two header words, then the payload
words. A last beat whose ``tkeep`` bits 15:8 are clear gives one word.

Engine internal interfaces
--------------------------

The engine's units meet at three interfaces. All three are in the core
domain and use ``rst``, the synchronized core reset, active high.

Decoder to scanner
  The decoder pushes a unit descriptor into the unit queue (4 entries) before
  any byte of that unit, then pushes byte entries into the byte queue (32
  entries), up to two a cycle. Each queue keeps a registered count of its free
  entries, and the decoder never pushes more entries in a cycle than that
  count shows.

  .. list-table::
     :header-rows: 1
     :widths: 25 75

     * - descriptor field
       - meaning
     * - ``stream[5:0]``, ``tag[15:0]``
       - from the header, as received
     * - ``open``, ``close``
       - header flags
     * - ``length[13:0]``
       - uncompressed length

  .. list-table::
     :header-rows: 1
     :widths: 25 75

     * - byte entry field
       - meaning
     * - ``end``
       - 0 for a byte, 1 for an end entry that closes a unit with an error
     * - ``data[7:0]``
       - the byte, or for an end entry the status in bits 3:0
     * - ``last``
       - the unit's last byte, which decoded without error

  A unit that decodes without error ends with a byte whose ``last`` bit is
  set. Any other unit ends with one end entry, which follows whatever bytes
  were decoded before the error. The scanner takes at most one entry a cycle
  and pops the descriptor when the unit ends.

Register requests
  The ring node hands each access to the core domain as a one-cycle request
  (``write``, ``address[15:0]``, ``write_data[31:0]``). The register file
  answers, after any number of cycles, with a one-cycle acknowledge carrying
  ``status[2:0]`` and ``read_data[31:0]``.

Configuration to scanner
  The register file drives ``run``, the position, link and counting unit
  configuration, and a pulse that clears every snapshot valid flag. The
  scanner returns ``stopped`` (``run`` is 0 and no byte is being scanned),
  ``idle``, and one-cycle pulses for each status record, error status record
  and match record. While ``stopped`` is 1 the register file owns the mask
  memories' port through the class lookup.

Port budgets across the partition boundary
------------------------------------------

A core-domain path between a station register and a partition port register
crosses the channel between spine and partition. Of the 1.25 ns, the
partition keeps 500 ps for the path from its pin to its register (or from
its register to its pin), and the top keeps the remaining 750 ps, less setup,
uncertainty and derate, for clock-to-output, the spine's wire and the
channel. The partition's constraints therefore set input and output delays
of 750 ps on its core-domain ports. The ring ports keep the block's 4 ns each
way, and the scan ports 40% of the period.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - input stage
     - registers ``s_axis`` at the south end of the spine in a two-entry skid
       buffer, checks headers and per-engine framing, keeps the credits and
       computes ``s_axis_room``
   * - dispatch bus
     - a 128-bit bus pipelined in three stages west and east of the centre,
       with a credit return path of three stages
   * - stations
     - one per partition: 6 beat entries, split into words, engine input
       credits; 4 record entries, record credits
   * - merge tree
     - seven 2:1 round-robin merge nodes with skid buffers along the spine
   * - output stage
     - the ``m_axis`` register at the south end of the spine
   * - ring node 0
     - the top's registers and the ring's output register

Floorplan
---------

The block is a rectangle of about 2:1, near 680 x 340 um. Four partitions sit
above a horizontal spine and four below it, with plain channels of 10 um
between them. The upper row is mirrored about the x axis, so every partition's
port edge faces the spine. The streams and ``core_clk`` sit at the middle of
the south edge and reach the spine through the channel between ``u_engine5``
and ``u_engine6``, or over those partitions on M7 outside the reserved bands.
The ring, scan, reset and ``ring_clk`` ports sit on the west edge.

A partition is about 160 x 150 um at ``POSITIONS`` = 256 and a starting
utilization of 50%, counted as standard-cell and macro area over core area.
Its port edge holds all signal pins, on M5. The mask memories sit along the
far edge in pairs mirrored so that each pair's pins face a shared channel,
with the automaton directly inside them. The snapshot memories face the
automaton. The history memories sit along the side edges near the port edge,
with pins toward the decoder, which lies near the input pins. Every memory's
pin edge faces the open core or a channel of at least 14 um, and macros sit
flush with the core edge.

Partitions route on M1 to M6 and keep their supply on M6 and below. The top
routes signals to M7 and keeps out of the chip's M7 bands, which are 10.24 um
wide on a 30.72 um pitch. Power runs on M8 and M9 at the top and drops
through M7 outside the bands to the partitions' M6 straps. The static drop
budget of 2% is shared as 1.5% at the top and 0.5% in a partition, with each
memory counted at 1.5 mW.

Test
----

All flops except the reset synchronizers' are scan flops. Each chain holds
flops of one clock. A partition has four core chains and one ring chain. The
top has nine chains: chain *k* < 8 passes the top's own core flops and the
four core chains of ``u_engine``\ *k*, and chain 8 passes the top's ring
flops and every engine's ring chain. Clock gates are ``ICGx*`` cells behind a
wrapper, with the test enable tied to ``scan_en``.

Sizing
------

``POSITIONS`` is 192, 256 or 320. The mask memories number ``POSITIONS`` /
64, and the snapshot needs ``ceil((POSITIONS + 256) / 256)`` memories, so an
engine holds 9, 10 or 12 memories and the block 72, 80 or 96.

The first synthesis of the whole engine at the slow corner, with the flow's
cell lists and registers kept (run S1 in the run table), gave these counts. Each is far above the
estimate of about 24,000 cells a partition, mostly because every ASAP7 flop
has an inverted output and the engine holds about 12,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``POSITIONS``
     - cells
     - flops
     - memories
     - memories in the block
   * - 192
     - 41,590
     - 12,332
     - 9
     - 72
   * - 256
     - 46,390
     - 14,288
     - 10
     - 80
   * - 320
     - 52,034
     - 16,245
     - 12
     - 96

``POSITIONS`` is set to 192, the size whose count lies nearest the
estimate. The top synthesized to 26,210 cells, against an estimate of about
11,000, because the stations, merge tree and dispatch bus hold about 13,800
flops. The outlines are derived from these areas in the floorplan scripts.
