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

This document is the plan of record: the units of both levels and their
internal interfaces, the derived queue depths and budgets, the floorplan and
the clocking. The formats and rules that you see at the ports and registers
(the unit header, the compressed formats and their errors, the records, the
register ring and the register maps) are in the interface description, which
this document cites by section. Figures of release 1.3's layouts name the
runs E40 (partition) and T50 (top) of commit 0c33bad. The release run
rebuilt them as E41 and T51, whose final DEFs are those of E40 and T50 byte
for byte.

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
   * - 2, 3 or 4
     - either
     - no save, clear the stream's valid flag
   * - 1
     - either
     - no save, clear every valid flag of the engine, because a header that
       fails its check gives no stream number to trust

At the start of a unit:

* with the open flag, the unit starts from the initial state, in which no
  position is active and every counter is zero
* without the open flag, with the stream's valid flag set, the unit starts
  from the stream's saved state
* without the open flag, with the valid flag clear, the unit is discarded and
  its status record has status 4 (a header error takes precedence)

A core reset clears every valid flag, so it ends every open stream. A write
that the configuration accepts into a protected register (interface
description, section Engine registers) also clears every valid flag.

A unit that fails therefore ends its stream. Without that rule, the next
unit of the stream would resume from the state saved before the failed unit
(or from an older file's state, if the failed unit had the open flag), and
its records would be computed from the wrong state under a good status.

The next unit's header and snapshot are fetched while the current unit is
still being scanned, so a unit switch costs no scan cycle. When the next unit
belongs to the stream whose save is still pending, the restore takes the
saved state directly, not the memory's older word. That covers a unit that
directly follows another of its stream (A then B), and one that follows a
short unit of another stream (A, X, B). A save has priority on the
single-port snapshot memories. When a restore must wait for a save, the scan
stalls, which can happen only for a unit shorter than the restore lead of two
cycles.

The fetch ahead is provisional. The valid flag is checked at the unit
switch, in the cycle in which the unit's first byte enters the scan stage,
after the previous unit's save, close or error has taken effect. A unit
that fails the check there is discarded with status 4, whatever was fetched
for it. A reconfiguration needs the engine stopped, so it always lands
before the next unit's check.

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
records, through a record queue of 8 entries, and sends at most one record a
cycle. A unit's last byte writes its match record and the unit's status
record into the queue in the same cycle when two entries are free, so a
single match there costs no scan cycle.
When a byte makes more than one accepting position active, or when the record
queue is full, the automaton stalls. No record is ever dropped.
The automaton scans the next byte before it stalls, so during the stall the
second byte after the one with the records waits in the scan stage, and a
stop takes effect after it.

Each station holds 4 record entries and returns a record credit to its engine
as each entry leaves. The merge tree is a tree of 2:1 round-robin nodes with
two-entry skid buffers. The output stage gives at most one record a cycle to
``m_axis``. With ``m_axis_tready`` held high, each node alternates between
its two inputs while both wait, so an engine with a record waiting gets at
least one output cycle in eight. Beyond its reporter's drain slot, an engine
holds 14 records: 8 in its record queue, 4 in its station and 2 in its first
merge node. Every engine therefore scans at full rate, and the merge tree
keeps up with all eight, when each engine finds at most *n*/8 + 8 records
in every *n* consecutive bytes that it scans and at most one match record
in any byte. Under the first bound an engine's backlog stays within the 8
records above its share and the few that the path's latency adds at one
record per eight cycles, inside its 14 places. The second is needed
because a byte with *k* match records stalls the automaton for *k* - 1
cycles, however empty the queues are. An average of one record per
eight bytes with no bound on its bursts, as from records at random bytes, can
fill the queues and stall the scan from time to time, and records that one
engine finds faster than that can stall it even when the block as a whole
finds fewer.

Throughput
----------

Each engine scans exactly one byte per core cycle while bytes are available,
so the block scans eight bytes a cycle, 6.4 GB/s at 1.25 ns, when three
conditions hold:

* the host keeps the room rule for all eight engines
* each engine finds at most *n*/8 + 8 records in every *n* consecutive
  bytes that it scans, and at most one match record in any byte (section
  Record path)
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
record. No snapshot is saved for it, and its stream's valid flag is cleared,
or every flag of the engine after a header error (section Streams and
snapshots). The top's input stage checks each
header and the framing of each unit, per engine, and tells the engine with
each word (section Engine partition). The framing verdict arrives with the
unit's last word. A unit with both a decode error and a framing error
therefore ends with status 3 when the decode error shows at a byte of an
earlier word, and with status 2 otherwise. Because beats of two units for one engine
may not interleave, a host that breaks that rule can corrupt the unit that it
interrupted. The marker and check code of the header stop the corruption from
reaching another stream: a payload beat taken as a header fails its check,
and that unit ends with a header error.

An element that fails produces no byte (interface description, section
Decode errors). Before the decoder passes on a literal's first byte, it
compares the literal's length with the compressed bytes left in the unit,
counted from the header's compressed length. A literal that the end of the
compressed bytes cuts short therefore fails whole, and none of its bytes is
scanned, not even those that arrived. The unit's status record counts only
the bytes of the elements before it. When the unit also has a framing error,
the error of such a literal can show at the literal's length field or at the
last compressed byte, so its status is 3 when both lie in earlier words, 2
when both lie in the last word, and either 2 or 3 otherwise.

Clocks and resets
-----------------

``core`` is 1.25 ns in ``func`` and 10 ns in ``shift``. ``ring`` is 10 ns in
both modes and asynchronous to ``core``. Every crossing uses a synchronizer
wrapper: a two-flop synchronizer for a level, or a request and acknowledge
handshake whose data is held until the acknowledge returns.

Each partition and the top synchronize each reset locally through two
flops, for assertion and release alike. Functional flops take the
synchronized reset as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. In test mode the synchronizers are bypassed, and the
reset pins drive the flops directly.

The ready, valid, credit and room outputs of the top and of each partition
are gated by the last stage of the reset synchronizer. They therefore
change only after a clock edge, and never inside the setup window of a
receiver on the same clock, which a gate driven straight from the
asynchronous reset pin could not promise. The gate closes at the edge after
which the flops behind the port take the reset, one edge before they reset,
so no transfer is taken at an edge at which the logic behind the port is in
reset, and none is taken by logic about to lose it without the reset
explaining the loss. On release, the flops leave reset at the same edge at
which the gate opens. A reset pin must stay low for at least four edges of
its clock, with the clock running.

Core reset alone
  Every core-domain register of the top and the engines returns to its reset
  value. Beats, words and records in flight are lost, every snapshot valid
  flag is cleared, the configuration registers return to zero, and ``RUN``
  is 0. ``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` fall after
  the second ``core_clk`` edge at which ``core_rst_n`` is seen low, and rise
  after the second edge at which it is seen high again (a change inside a
  flop's setup window may be seen one edge later). Each engine then returns its input credits, one per cycle, so
  ``s_axis_room`` bits rise within 20 cycles. The ring keeps running. A post
  to an engine whose core domain is in reset completes at once with status 2.
  The core side also refuses, with status 2, a request that it sees after
  the reset while the ring side can still read the core domain as in reset,
  so status 2 always means that the access did not reach the register file.
  A beat offered in the first cycle after the reset ends waits until
  ``s_axis_tready`` is 1, and is then taken as the first beat of a unit.

Ring reset alone
  The ring registers and the nodes' result registers return to zero, and
  frames on the ring are lost. At the block's ports, ``ring_out`` and
  ``ring_out_frame`` are 0 from the second ``ring_clk`` edge at which
  ``ring_rst_n`` is seen low, while the ring domain is in reset, because the
  top gates its output register. A partition's ``ring_out`` and
  ``ring_out_frame`` are 0 from the third edge (section Engine partition).
  Ring bytes are ignored until two ``ring_clk`` edges after ``ring_rst_n``
  rises. An access already handed to the core domain completes there, and
  its result is lost. The core domain keeps scanning.

Both resets from unknown values
  The ring node's request flag, ``ring_request``, keeps its value in reset
  until the core side answers, and the synchronizers between the two sides
  have no reset, so a four-state simulation from unknown values can leave
  the request unknown. No node sends anything because of it. A reset leaves
  the core side busy, so a request that is still up is answered without
  reaching the register file, and in reset the ring side marks that request
  abandoned, so the answer never reaches the result register. Without a
  post, neither side can start a request.

  The ring reset bench (``make check-ring-reset``) shows this in two states.
  Once both domains are in reset, it starts node 0 and an engine node at
  each of the 8,192 values of the 13 control bits that have no reset, then
  releases the resets together, four edges later, core first or ring first,
  at core periods of 1.25, 10 and 13.7 ns, with no frame on the ring. On
  commit b350bcb none of the 98,304 runs sent a request to a register file,
  a byte onto the ring or a value into a result register. In 25,981 runs the
  core side answered a request that the reset had left up, and every
  crossing was ready for a post within 17 ring cycles of the last release.
  This holds when each domain stays in reset for at least two edges of its
  own clock after both are in reset, as it does when both pins are held low
  together for four edges.

  A power-up whose core reset ends before the ring's synchronized reset
  asserts does not meet that condition. For up to two ring edges the ring
  logic then runs from its power-up values, and it can start a request. The
  core side serves a request only once its reset flag and the flag's echo
  from the ring side are both down, and the flag stays up until the ring
  side has seen it, so such a request is answered unserved. The interface
  description asks that, at power-up and whenever both resets are
  applied together, ``core_rst_n`` not be released before ``ring_rst_n``
  has been low for at least four ``ring_clk`` edges (section Resets), so
  the ring domain's synchronized reset clears the ring logic first.

  ``make check-ring-reset-power-up`` runs one power-up in both orders, with
  the ring synchronizer starting released and the ring logic two edges
  before a post's reply byte, and passes only when no node sends a request,
  a ring byte or a result in either order. In the required order the core
  reset ends at 36.875 ns, 21.5 ns after the ring's asserted. With the core
  pin released after four core edges, it ends at 6.875 ns, before the ring's
  asserts at 15.349 ns. ``make check-ring-reset-bad`` runs the early order
  on a copy of the crossing whose core side leaves reset idle and serves
  requests while the flag is up, and that copy sends node 0's register file
  a write to 0x5aa5.

Clock trees
~~~~~~~~~~~

Each partition's registers must see ``core_clk`` and ``ring_clk`` on average
within 30 ps of the top's own registers, at the slow and at the fast corner.
A partition's view gives the mean latency from its clock pin to its
registers: 249.7 ps at SS and 155.7 ps at FF for ``core_clk``, and 119.7 ps
and 84.0 ps for ``ring_clk`` (E30). The top's 13,733 core registers lie in
the spine and the channels, and its 90 ring registers at the west end of
the spine, by the ring ports. The eight partitions' clock pins stand at the
same place on each port edge, in four columns 194.4 um apart, two pins to a
column on either side of the 40.5 um spine. Each ``ring_clk`` pin stands
31.1 um west of the ``core_clk`` pin.

Each clock has a tree of its own for the partitions' pins, which is built
after the register trees:

* a ``BUFx8_ASAP7_75t_L`` driver stands beside each pin, just outside the
  partition's halo, which is the drive that the partition's constraints
  assume
* the two drivers of a column are fed from a ``BUFx24_ASAP7_75t_L`` node at
  the middle of the spine, two columns from a node halfway between them, and
  the two halves from a root at the middle of the spine, with one repeater
  on each 194.4 um half
* every pin's path therefore holds five cells and the same wire (400.2 um
  for ``core_clk`` and 428.3 um for ``ring_clk`` on T43), and these nets are
  routed at twice the layer's width and spacing, except the short net into
  each pin. They are routed together with the signal nets, not ahead of
  them.
* a chain of ``BUFx24_ASAP7_75t_L`` buffers, at most 100 um apart, feeds the
  root from the first net of the clock's register tree, by the root buffer
  at the clock port: one buffer for ``core_clk`` and four for ``ring_clk``
  on T43, whose port is on the west edge
* the register tree itself hangs on a chain of as many
  ``BUFx24_ASAP7_75t_L`` buffers that runs back from the end of the feed
  along the same points, so the top's registers share the feed with the
  partitions

The tree builder alone balanced each partition's pin against the
partition's last register, on the placement estimate. That estimate read 1
to 39 ps off extraction, by partition and by layout, because each pin hung
on a different leaf of the register tree, with its own wire and up to two
delay buffers. With a matched tree, any error of the estimate is the same for
every partition, so one correction after routing serves all eight: after
extraction the eight paths land within 3.0 ps of each other for
``core_clk`` and 4.0 ps for ``ring_clk`` on T43.

The partitions' path from the clock port is long: the feed, the five cells
of their tree and their own tree reach about 600 ps at SS for ``core_clk``
and 550 ps for ``ring_clk``, where the register tree alone reaches about
360 ps and 85 ps. Each register tree therefore waits behind
``BUFx24_ASAP7_75t_L`` buffers at its root, added one at a time after the
chain back until the partitions' mean register clock lies at least 8 ps
before the top's, seven for either clock on T43. The partitions are left
early because the balance stage after routing can add delay but cannot
remove it. The wider rule is set on the tree's nets before each reading,
since it speeds the estimate of the ring clock's 830 um of feed and tree by
29 ps.

Cell delays fall by about a third from SS to FF while wire delays do not,
so a partition whose path holds more wire than the top's registers' path
arrives relatively later at FF. On T26 the core pins hung on branches with
different shares of cells and wire, and partitions that were 30 ps apart at
SS were up to 50 ps apart at FF. In the matched tree every partition's path
has the same cells and wire, so the ratio is the same for all eight. The
chain back serves the same end between the partitions and the top's
registers. Without it (T41), the ring register tree waited behind 17
buffers alone, whose delay falls to 0.615 of itself at FF, while the
partitions' path to the pin falls to 0.656 and their own ring tree to 0.70.
The partitions' ring registers then stood 25 ps later against the top's at
FF than at SS, and resizing the tree's cells cannot remove a gap between
the corners. With the chain back, the gap before the balance was 20 ps on
T43.

The balance stage after routing trims what remains. It times the routed
top at each corner in a session that loads that corner alone, as the skew
check does, and asks for each partition the change at SS that centres it
between its two corners' offsets, with the FF change taken at the pin's own
ratio of arrivals. It then sizes one node, repeater or driver of a clock's
tree at a time between ``BUFx4`` and ``BUFx24`` (a few ps each), or adds a
``BUFx4`` in front of a driver (about 25 ps), taking the change that lowers
the foretold worst offset most, until none gains 0.5 ps. The feed and the
chain back are left alone, since they clock both sides. The changed cells
alone are legalized, their nets are routed again and the top is extracted
again. Rounds repeat until every partition is within 10 ps at both
corners, four rounds at most.

``ring_clk`` has 90 registers in the top and 113 in each partition. Until
T41 its partition pins hung on the register tree, with ``BUFx4`` delay
buffers at the tree stage, and landed within 17.9 ps on T27 and 23.8 ps on
T29.

The estimates of the partitions' offsets on T43, in ps from the top's mean,
are below. The tree, global route and balance figures come from the
partition views and the pin arrival. The skew check times both levels
flat.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - stage
     - core SS
     - core FF
     - ring SS
     - ring FF
   * - tree stage, placement estimate
     - -33.5 to -29.4
     -
     - -26.2 to -24.8
     -
   * - global routes
     - -19.8 to -13.4
     -
     - -17.0 to -13.9
     -
   * - extracted, before the balance
     - -27.1 to -24.1
     - -7.2 to -4.5
     - -21.4 to -17.4
     - -1.4 to +2.2
   * - extracted, after one round of the balance
     - -8.4 to -2.5
     - -4.2 to -2.0
     - -5.6 to -1.7
     - -1.7 to +2.3
   * - skew check, flat
     - -6.4 to -0.5
     - -4.9 to -2.6
     - -3.2 to +0.8
     - -2.2 to +1.9
   * - T30, skew check, flat (ring on the register tree)
     - -6.0 to -4.5
     - -1.9 to +6.9
     - -3.4 to +17.9
     - +8.6 to +16.2
   * - T26, skew check, flat (tree builder alone)
     - -34.2 to +14.3
     - -51.6 to +4.4
     -
     -

T44 repeats T43 with the M9 grid of release 1.0. Both register trees took
eight buffers, one round of the balance sufficed, and the skew check read
the ring registers within 8.5 ps, where T29 had read 23.8 ps, and the core
registers within 8.5 ps at FF, where T29 had read 6.6 ps. The balance stops
once every partition is inside its 10 ps window by the views, and on T44
the core's two resized nodes left 7.8 ps there against a foretold 5.5 ps.

The release layout of release 1.3 (T50, on the partition of E40, whose
port registers stand by their pins) took two rounds of the balance, each of
which resized nodes and repeaters of both trees. Its skew check reads the
core registers at -3.8 to +2.9 ps at SS and -0.8 to +4.2 ps at FF, and the
ring registers at -6.5 to +1.5 ps and +4.0 to +8.7 ps.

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

The ring outputs are not gated. ``ring_out`` and ``ring_out_frame`` come
from a plain register that takes the synchronized ring reset, so they are 0
from the third ``ring_clk`` edge at which ``ring_rst_n`` is seen low. After
the second edge they can still hold a byte, also one formed from unknown
power-up values.

The station sends a unit's words in order: the header words, then the
payload words. Each beat gives two words, and a last beat whose ``tkeep``
bits 15:8 are clear gives one, also when it is the header beat.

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

Between engines the ring runs straight from one partition's ``ring_out`` to
the next one's ``ring_in``. Two partition shares of 6 ns would exceed the
10 ns ring period, so those links rest on the ring ports' registers standing
at the pins (each node adds one register stage), not on the budgets. The
top times each link whole, through the partitions' views.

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

The block is a rectangle of about 2:1, near 770 x 390 um. Four partitions sit
above a horizontal spine and four below it, with plain channels of 10 to 12 um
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

A port that meets its register through at most one gate, buffers and
inverters aside, has that register and the cells between placed in the rows
just inside its pin before the first placement, and held there until
legalization. Left to the placer, a ``rec_data`` register stood 20 to 67 um
from its pin on E30, and the one wire between them set a path of 98 to 155
ps, which the placement and global route estimates read up to 26% slower
than extraction. An ``in_data`` register 26 um from its pin on E33 left the
port's delay cell driving that wire alone, and the estimates read that path
up to 15% off. At the pin such a path is set by its cells.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ports
     - cells placed by the pin
   * - ``rec_data``, ``rec_last``, ``ring_out``, ``ring_out_frame``
     - the port register and its inverter
   * - ``rec_valid``, ``in_credit``
     - the port register, its inverter and the AND gate with the core port
       enable
   * - ``in_data``, ``in_last``, ``in_error``
     - the port register
   * - ``in_valid``, ``rec_credit``
     - the AND gate with the core reset and the port register

The core port enable feeds both AND gates. Its gate, which selects
``core_rst_n`` in test mode and the second core reset synchronizer stage
otherwise, stands between them with that stage and its NOR gate, so the
enable's path to either pin stays short. The ``core_rst_n`` pin lies within
a few um, so the reset input's path to the gate stays short as well. The
scan outputs are not held this way, because their registers are the chains'
last flops, which the stitching picks after placement, and the ring inputs
pass through logic before their registers. Each partition chain starts on
the flops nearest its scan input instead, and never on a first synchronizer
stage.

The memories are clocked about 60 ps before the flops that drive their
inputs, in place of hold buffers on each of their 1,120 inputs a partition.
With a driving flop clocked at 0 ps, a memory hold time *H* and 10 ps of hold
uncertainty, new data must not arrive before *H* + 10 ps with no skew, and
before *H* - 50 ps with the memory clocked 60 ps early. The fakeram views ask
about 50 ps of hold, so the early clock leaves those inputs with little or no
repair. The 60 ps comes off the setup budget of the address, data and enable
paths into the memories, which start at registers beside them, and is added
to the paths from the memory outputs, so the mask read into the automaton
loop gains it. Clocking the memories 60 ps late instead would add 60 ps to
every memory input's hold requirement and take 60 ps from the mask path.

Partitions route on M1 to M6 and keep their supply on M6 and below. The top
routes signals to M7 and keeps out of the chip's M7 bands, which are 10.24 um
wide on a 30.72 um pitch. Power runs on M8 and M9 at the top and drops
through M7 outside the bands to the partitions' M6 straps.

Power grid
----------

The static drop budget of 2% of the supply is shared as 1.5% at the top and
0.5% in a partition. It is judged at the SS corner (0.63 V), with each memory
counted at 1.5 mW, so the top's share is 9.45 mV and a partition's 3.15 mV.
The block draws about 320 mW there, 508 mA on each rail, and a partition
39.6 mW, or 63 mA (run W8). The chip feeds each rail from bumps with 16 um
pads on a 50 um grid, the ground grid offset by 25 um in x and y, so about
120 bumps carry VDD and 105 carry VSS, some 4.2 to 4.8 mA each.

The sign-off analysis takes the kit's sheet resistances: 0.38 ohm a square on
M6 and about 0.40 on M7, M8 and M9, and 8.2 ohm a cut on V6 and V7 and 6.3 on
V8. ASAP7 allows M7 no wider than 0.544 um and M8 no wider than 2.0 um, so
capacity on those layers comes from more straps. The LEF sets no limit on
M9, but the DRC deck allows no M9 wider than 2 um (rule M9.W.5).
M8 and M9 carry only supply in this block.

The first grid (one M7 pair in each gap between the bands, M8 of 1.6 um for
each rail every 12.5 um, a pair of 1.6 um M9 straps under each bump column)
dropped 2.47% on VDD in W8. The analysis was run again on the same database
with each layer made ideal in turn, from M9 down, to find where the drop
lies:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - layers made ideal
     - VDD drop
     - share of the drop
   * - none (W8)
     - 2.47%
     -
   * - M9 with V8
     - 2.29%
     - M9 0.18%
   * - and M8 with V7
     - 1.97%
     - M8 0.32%
   * - and M7 with V6
     - 1.70%
     - M7 and its cuts 0.27%

The remaining 1.70% lay on the partitions' M6 pins. The analysis draws a
block's current at the centre of each rectangle of its supply pins, which in
the partition's abstract were the middle and the two ends of each M6 strap,
and the nearest M7 feed stood 10 to 19 um along the strap from them
(1.32 ohm/um). The ground rail split the same way (2.72% in all; M9 0.24%,
M8 0.42%, M7 0.23%, M6 pins 1.83%). The grid is therefore sized as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - layer
     - straps
     - reason
   * - M9
     - four 2.0 um straps, 4 um apart, under each bump column of a rail
     - 0.050 ohm/um a column; between bumps 34 um of strap is fed from both
       ends at 0.084 mA/um, about 0.6 mV (0.10%)
   * - M8
     - 2.0 um straps every 3.125 um, the rails taking turns
     - 2.5 times the old metal a rail, about 0.13%
   * - M7
     - 0.544 um straps in pairs of both rails 0.106 um apart, a pair at each
       edge of every gap between the bands and two pairs between them, the
       order of the rails mirrored about the middle of the gap; none within
       1 um of a partition's side edge
     - four feeds a rail in each gap and four times the V6 and V7 cuts,
       about 0.07%; both rails stand within 1.1 um of every band, so a pin
       end inside a band is fed from the band's nearer side
   * - M6 (partition)
     - 0.544 um straps every 6.48 um a rail, in the partition
     - 6.3 uA/um along a strap at half the old resistance (0.70 ohm/um);
       feeds of a rail stand at most 12.4 um apart
   * - M1 to M6 (top)
     - the partition's rails and M5 straps, and M6 straps of 0.288 um
       every 6.48 um, joined to M7
     - the top's own cells draw about 3 mW (W8) and sit in the spine and
       the channels between the M7 feeds

The cuts between M6 and M7 stand on a pitch of 0.34 by 0.08 um and those
between M8 and M9 on 0.114 um, where the deck's cut spacing needs them. The
grid builder drops the second of two straps laid by separate calls closer
than about 2 um, so each M7 pair and the whole M8 pattern are laid in one
call each. The partition's abstract repeats a short rectangle every 2 um
along each M6 supply pin, on the metal already drawn, so that the top's
analysis draws the partition's current along its pins rather than at their
middles and ends.

A partition edge inside a band leaves its pins unfed up to the band's far
side. The floorplan therefore places the columns, on the grid of sites and
pin tracks and within the die area goal of 299,000 um2, where no M6 pin of
either rail lies more than the least possible distance from a feed: 7.0 um
on the 771.336 um block (columns every 194.400 um from 5.184 um), against
15.9 um with the columns packed from the west edge.

The partition's own analysis is fed where the top feeds it: at every point
where a top M7 strap of the rail crosses one of the partition's M6 pins of
that rail. The columns stand at different offsets to the bands, so the
points come from the column whose pins reach farthest from a feed, for each
rail. With the columns placed as above, the four columns' reaches lie
within 0.6 um of each other (5.6 to 6.8 um). The partition's share then
counts the spread along M6 between the feeds. The top's power stage writes
both sets of points, and ``make power-sources`` copies them into the
sign-off configurations.

With the 0.288 um M6 straps, the partition fed at these points dropped
0.52% of its ground, at a history memory by its west edge; made ideal in
turn, M6 with its cuts held 0.23% of that, M5 0.15% and M4 0.16%. The
0.544 um straps bring it to 0.42% and 0.40% (VDD and VSS, a drop analysis
of that layout with W9's cell powers). The top's grid above gave 0.26% and
0.24% in the same way on the earlier partition. At release 1.3 the
partition drops 0.383% of VDD and 0.397% of VSS (W25) and the top 0.348%
and 0.493% (W26), at the buffers that delay the core register tree, which
stand together by the clock root, so both levels together drop 0.731% and
0.890% against 2%. Fed at each of the four partition columns' points in
turn, the
partition drops 0.34% to 0.38% of VDD and 0.37% to 0.40% of VSS, the
column that sign-off analyses being the worst (D2 to D5).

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
cell lists and registers kept (run S1 in the run table), gave these counts.
Each is far above the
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

The plan size of each level was corrected at the RTL freeze from this first
synthesis at 192 positions: 42,000 cells a partition and 26,500 at the top,
beside the requirements' estimates of about 24,000 and 11,000. Sign-off
holds each level's cell count to 1.5 times its plan size. The same limits set
a goal on the die area: at most 32,000 um2 for the partition and 299,000 um2
for the top, the outlines that a starting utilization of 50% gives.

The layouts of release 1.3 (runs E40 and T50 at commit 0c33bad) measured
the following.
Utilization counts standard-cell and memory area over core area, and at the
top the partitions count as blocks. Timing and power rest on the memories'
typical-only models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - cells at synthesis
     - 41,923 (12,395 flops)
     - 26,268 (13,823 flops)
   * - memories
     - 9
     - 72 in eight partitions
   * - outline
     - 182.952 x 172.800 um (31,614 um2)
     - 771.336 x 386.100 um (297,813 um2)
   * - channels between partitions
     -
     - 11.448 um
   * - utilization, placed and routed
     - 50.55% and 51.26%
     - 87.14% and 87.27%
   * - standard-cell area after routing
     - 8,175.3 um2
     - 6,972.4 um2
   * - setup and hold slack after routing, SS / FF
     - +83.4 ps / +16.8 ps
     - +187.0 ps / +13.7 ps
   * - partitions' mean register clock from the top's, core / ring
     -
     - within 4.2 ps / 8.7 ps

The eight partitions take 252,913 um2, 84.9% of the block, so the block's
area follows from the partition's outline at the 50% starting utilization,
and the spine, which holds the top's logic between the two rows, adds the
rest.

.. image:: images/rxe_engine_routed.png
   :alt: The routed partition of release 1.3 (run E40), memories along its edges and the port registers in the top rows

The partition's outline follows from its synthesized area at the 50%
starting utilization, with its height on the 4.32 um grid that puts the
history memories' pins on the M4 tracks. The block's outline follows from
the partitions, placed on a 0.432 um grid (a common multiple of the site
width and the M5 pitch, so every partition pin meets a top track), where
their M6 pins reach least far from the top's M7 feeds (section Power grid).

Each top chain *k* < 8 starts on two top flops by ``scan_in[k]``, links the
four core chains of its partition through one top flop each, and ends on two
top flops by ``scan_out[k]``, so no scan path crosses the block in one
cycle. Chain 8 links the eight ring chains through seven top flops.
``scan_en`` is timed at the shift period in the shift mode.

RTL freeze
----------

The RTL is frozen at commit 0c33bad, the last change to ``rtl/``. A later
RTL change needs a reason from a report, a review or a failing test, and CI
runs coverage at both levels.
