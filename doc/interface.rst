Durance-RXE interface
=====================

This is what you see of Durance-RXE at its ports and registers: the
streams, the unit header and the compressed formats that the block accepts,
the records it sends, the register ring and the register maps, and the
outcome wherever two requests meet on one resource. A testbench or a driver
can be written from it alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 10 50

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - 800 MHz in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - unit header beat, then compressed payload
   * - ``s_axis_tkeep``
     - in
     - 16
     - core
     - valid bytes of the beat
   * - ``s_axis_tdest``
     - in
     - 3
     - core
     - engine that takes the unit
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last beat of a unit
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - beat present
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - beat taken when both are 1 at a rising edge
   * - ``s_axis_room``
     - out
     - 8
     - core
     - bit *e*: engine *e* can take at least 4 further beats
   * - ``m_axis_tdata``
     - out
     - 64
     - core
     - one match or status record
   * - ``m_axis_tdest``
     - out
     - 3
     - core
     - engine that produced the record
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - the record is the unit's status record
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - record present
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - record taken when both are 1 at a rising edge
   * - ``ring_clk``
     - in
     - 1
     -
     - 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring-domain reset, active low
   * - ``ring_in``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - ring bytes, and the mark of a frame's first byte
   * - ``ring_out``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - ring bytes after the last node
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - core, ring
     - chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``

Both streams follow AXI4-Stream. Once ``tvalid`` is 1 it stays 1, with the
beat unchanged, until the transfer. ``s_axis_tready`` and ``m_axis_tvalid``
are registered outputs, gated by the last stage of the core reset
synchronizer, so they change only after a ``core_clk`` edge.

Sending units
-------------

Send a unit as one packet for one engine: the header beat, then the payload,
with ``tlast`` on the last beat. Beats of units for different engines may
interleave in any way. Beats of two units for one engine must not. Keep the
room rule: send a beat for engine *e* only in a cycle in
which ``s_axis_room[e]`` was 1, read at a fixed delay of at most three
cycles. A host that does so never sees ``s_axis_tready`` at 0 outside reset.

Before a unit is scanned, its engine must be configured and its ``RUN`` bit
set. Units sent to a stopped engine wait in its queues, and the room for
that engine closes.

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
scanned and their match records are emitted. The rest of the unit's payload
is discarded up to ``tlast``.

In LZ4, the literals and the match of a sequence are separate elements.
Literals that pass their checks are scanned when the match after them fails.
A block that ends directly after a match part has no final literals. It
scans the bytes of that match, when the match passes its checks, and then
ends with a decode error, while a final token with zero literals ends the
block correctly.

A unit with a framing error scans a prefix of the bytes that its elements
decode. That prefix holds at least the bytes of the elements that lie in
words before the last word, and at most all that its words decode, depending
on when the last word arrives. A literal that the unit's words cut short can
be scanned in part. The status record counts the bytes scanned.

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
     - stream number from the header, as driven, whatever the ``tkeep``
       bits of the header beat
   * - 55:40
     - tag
     - unit tag from the header, as driven, whatever the ``tkeep`` bits of
       the header beat; bytes 8 to 15 of a header beat with ``tlast`` set and
       ``tkeep`` bits 15:8 clear never reach the engine and read as zero
   * - 39:26
     - bytes
     - bytes of the unit that were scanned
   * - 25:22
     - status
     - see the table below
   * - 21:0
     - cycles
     - for status 0, core cycles from the end of the engine's previous unit,
       whatever its status (or from the cycle before this unit's first byte,
       for the first unit after a core reset), to the scan of this unit's
       last byte, saturating; zero for other statuses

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
     - a unit without the open flag for a stream whose snapshot is not
       valid; status 4 takes precedence over 2 and 3

Within one unit, match records come in byte order, and the records of one
byte come in ascending position order. The status record is the last record
of the unit.

The ``cycles`` field measures the scan rate. An engine that scans a unit of
*n* bytes with no lost cycle, directly after its previous unit or as its
first unit after a core reset, reports exactly *n*.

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
An answer that arrives while a fetch to the node passes is held until the
frame has passed, so every byte of one fetch comes from the same result.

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
     - a write to a protected register, or a read of a MASK word, while the
       engine runs
   * - 2
     - in reset
     - the node's core domain is in reset
   * - 3
     - no register
     - the address is not in the map, or a write to a read-only register

While a node's core domain is in reset, a post completes at once with status
2. An access in flight when the core domain is reset either completes with
status 2, or completes after the reset with its usual status. A write that
completes with status 0 has taken effect, and one that completes with status
2 has not.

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
     - bit 0 running (not stopped), bit 1 stopped, bit 2 idle (no word,
       unit or record left in the engine; records that the engine has
       already sent towards the top do not count)
   * - 0x0002
     - UNITS
     - ro
     - status records formed by the engine, counted before they reach
       ``m_axis``, wraps
   * - 0x0003
     - MATCHES
     - ro
     - match records formed by the engine, counted before they reach
       ``m_axis``, wraps
   * - 0x0004
     - ERRORS
     - ro
     - status records with a status other than 0 formed by the engine,
       counted before they reach ``m_axis``, wraps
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
       bit 31 enable; without the enable the unit's counts are zero and its
       window never opens, also when the enable is cleared inside a unit
   * - 0x0301 + 2 *c*
     - COUNT_B[c]
     - rw, protected
     - bits 5:0 min - 1, bits 13:8 max - 1
   * - 0x1000 + 0x200 *m* + 2 *b* + *h*
     - MASK[m][b], *m* < ``POSITIONS`` / 64
     - rw, protected
     - half *h* of word *b* of mask memory *m*; writing half 0 holds the
       data, writing half 1 writes the whole word; other MASK addresses are
       not in the map

Bits outside the fields read as zero, and writes to them are ignored.
Positions and links out of range (``POSITION[p]`` with ``POSITIONS`` <= *p*
< 512, and the link addresses 0x0210 to 0x02FF) read as zero and ignore
writes. A write to one of them while the engine is stopped ends with status 0
and, like every accepted protected write, clears every snapshot valid flag.
A link or position field that names a position at or above ``POSITIONS``
never matches. Every configuration register resets to zero. The mask memories
are not reset, so you must write every mask word that a pattern uses after a
core reset.

Each engine has one mask holding register, which is not reset. An accepted
half-0 write loads it. A half-1 write of any word and any memory writes it
as the low half of that word, and a read of either half returns that half of
the memory word.

Reads of MASK words need the mask memories' port, so they are refused like
protected writes while the engine is not stopped. Reads of the other
protected registers are allowed at any time.

Setting ``RUN`` to 0 stops the scan after the byte in the scan stage. That
is the byte being scanned, or, while the automaton stalls to send the match
records of a byte, the second byte after that one, because the automaton
takes one more byte before it stalls. A unit in progress continues from its
current state once ``RUN`` is 1 again.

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
     - units without a header error whose framing is wrong, whatever their
       status, wraps
   * - 0x0003
     - UNITS_IN
     - ro
     - header beats taken, including those with a header error, wraps

Reading results
---------------

Each engine's records form one packet a unit, ended by the status record.
Collect packets by ``m_axis_tdest``: packets of different engines interleave
record by record, and packets of one engine arrive in the order of that
engine's units. Nothing else orders records of different engines.

The ``cycles`` field of a status record depends on timing and is not
predicted by the model. All other fields are.

Register access
---------------

Post an access, then fetch the node's result until its done bit is 1. One
access can be in flight at each node. A post to a node whose previous access
has not finished is dropped, and the node sets reply bit 1 of that frame.
A fetch returns the result of the last post that the node took, as often as
you fetch it.

A frame passes every node, so you can post to several nodes with several
frames in a row, or with one broadcast post to every engine. The ring carries
a new frame every 8 ring cycles.

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is the
following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two units of one stream, the second restoring what the first saves
       (one after the other, or with a unit of another stream between)
     - the second starts from the state that the first left, exactly as if
       the units had been scanned with a pause between them
   * - a unit that restores a stream while an older save of it is pending
     - the restore takes the pending save
   * - a close and a following unit of the same stream without the open flag
     - the second unit ends with status 4
   * - a unit that ends with status 2, 3 or 4, and a following unit of the
       same stream without the open flag
     - the second unit ends with status 4, because a failed unit clears its
       stream's valid flag, even when it had the open flag itself
   * - a unit that ends with status 1, and any following unit without the
       open flag
     - the second unit ends with status 4, because a header error clears
       every valid flag of the engine
   * - a snapshot fetched ahead for a unit, and a close, error or accepted
       protected write that clears its flag before the unit starts
     - the unit ends with status 4; the flag is checked when the unit's
       first byte is scanned, not when its snapshot is fetched
   * - two units for one engine
     - scanned in arrival order, the second unit's records after the first
       unit's status record
   * - one stream number on two engines
     - each engine keeps its own state for that number, with no relation
       between them
   * - a mask, position, link or counting-unit write while the engine runs
     - refused with status 1, nothing changes
   * - a mask read while the engine runs
     - refused with status 1
   * - a position, link or counting-unit read while the engine runs
     - allowed, returns the current value
   * - an accepted protected write
     - clears every snapshot valid flag of that engine; the next unit of any
       stream needs the open flag, except that a unit that was stopped inside
       and continues after the write saves at its end as usual, so the next
       unit of its stream resumes
   * - ``RUN`` set to 0 while a unit is scanned
     - the scan stops after the byte in the scan stage, which during a stall
       for the records of a byte is the second byte after it; records of
       bytes already scanned are still sent; with ``RUN`` at 1 again, the unit
       continues where it stopped
   * - copy source and destination in the history
     - a copy reads every byte that the unit has decoded before it, and an
       overlapping copy (offset below its length) repeats the last *offset*
       bytes, as both formats define
   * - a counter read while the counter changes
     - returns the value at one cycle between the post and the done flag
   * - a broadcast write refused by some engines
     - engines that run refuse, the others accept; a broadcast fetch shows
       each engine's done, error and in-reset bits
   * - a ring access and a core reset of its node
     - see the reset rules below

Resets
------

The two resets act alone. ``core_rst_n`` resets the core domain of the top
and of every engine together. ``ring_rst_n`` resets the ring domain of the top
and of every engine together.

At power-up, and whenever you apply both resets together, you must not
release ``core_rst_n`` before ``ring_rst_n`` has been low for at least four
``ring_clk`` edges. The ring domain's reset asserts only at a clock edge, and
until it has cleared the ring logic, that logic can start a register access
from its power-up state. A core domain still in reset answers such an access
without passing it to a register file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - what you see
   * - ``core_rst_n`` falls
     - ``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` fall after
       the second ``core_clk`` edge at which ``core_rst_n`` is seen low (the
       third if it falls inside a flop's setup window), and never between
       edges; a beat or record transferred before they fall is lost with the
       rest of the traffic in flight; none is transferred after it during the
       reset
   * - length of a reset
     - ``core_rst_n`` and ``ring_rst_n`` must stay low for at least four
       edges of their own clock, with the clock running
   * - during a core reset
     - ring frames pass; a post to an engine or to node 0 completes at once
       with status 2; a broadcast fetch shows the in-reset bits
   * - ``core_rst_n`` rises
     - after the second ``core_clk`` edge at which ``core_rst_n`` is seen
       high, ``s_axis_tready`` rises; each
       ``s_axis_room`` bit rises within 20 cycles; every configuration
       register reads zero, ``RUN`` is 0 and no stream is open
   * - a beat offered in the first cycle after a core reset
     - taken when ``s_axis_tready`` is 1, as the first beat of a unit
   * - traffic cut by a core reset
     - beats and records in flight are lost; a packet on ``m_axis`` can end
       without its status record; resent units need the open flag, or they
       end with status 4
   * - an access in flight at a core reset
     - completes with status 2, and a write then has not taken effect, or
       completes after the reset with its usual status
   * - ``ring_rst_n`` falls
     - ``ring_out`` and ``ring_out_frame`` are 0 after the second
       ``ring_clk`` edge at which ``ring_rst_n`` is seen low; frames on the
       ring are lost
   * - ``ring_rst_n`` rises
     - ring bytes are ignored until two ``ring_clk`` edges later; a frame
       whose first byte arrives at the third edge or later is handled
   * - an access in flight at a ring reset
     - completes in the core domain, a write takes effect, and the result is
       lost; until it has completed, the node drops posts (reply bit 1), as
       for a post while its previous access has not finished
   * - core traffic during a ring reset
     - unchanged
