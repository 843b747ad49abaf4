Durance-RXE interface
=====================

This is what you see of Durance-RXE at its ports and registers. A testbench
or a driver can be written from it together with the formats in the
specification (doc/spec.rst): the unit header, the records and status codes,
the register ring's frame, and the register maps.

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
are registered outputs, gated by the asynchronously asserted core reset.

Sending units
-------------

Send a unit as one packet for one engine: the header beat, then the payload,
with ``tlast`` on the last beat. Beats of units for different engines may
interleave in any way. Beats of two units for one engine must not. Keep the
room rule of the specification: send a beat for engine *e* only in a cycle in
which ``s_axis_room[e]`` was 1, read at a fixed delay of at most three
cycles. A host that does so never sees ``s_axis_tready`` at 0 outside reset.

Before a unit is scanned, its engine must be configured and its ``RUN`` bit
set. Units sent to a stopped engine wait in its queues, and the room for
that engine closes.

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
       stream needs the open flag
   * - ``RUN`` set to 0 while a unit is scanned
     - the scan stops before the next byte; records of bytes already scanned
       are still sent; with ``RUN`` at 1 again, the unit continues where it
       stopped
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

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - what you see
   * - ``core_rst_n`` falls
     - ``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` fall at once;
       no beat or record is transferred at that edge or later during the
       reset
   * - during a core reset
     - ring frames pass; a post to an engine or to node 0 completes at once
       with status 2; a broadcast fetch shows the in-reset bits
   * - ``core_rst_n`` rises
     - after two ``core_clk`` edges, ``s_axis_tready`` rises; each
       ``s_axis_room`` bit rises within 20 cycles; every configuration
       register reads zero, ``RUN`` is 0 and no stream is open
   * - a beat offered in the first cycle after a core reset
     - taken when ``s_axis_tready`` is 1, as the first beat of a unit
   * - traffic cut by a core reset
     - beats and records in flight are lost; a packet on ``m_axis`` can end
       without its status record; resent units need the open flag, or they
       end with status 4
   * - an access in flight at a core reset
     - completes with status 2, or completes after the reset with its usual
       status
   * - ``ring_rst_n`` falls
     - ``ring_out`` and ``ring_out_frame`` are 0 from the next ``ring_clk``
       edge; frames on the ring are lost
   * - ``ring_rst_n`` rises
     - ring bytes are ignored until two ``ring_clk`` edges later; a frame
       whose first byte arrives at the third edge or later is handled
   * - an access in flight at a ring reset
     - completes in the core domain, a write takes effect, and the result is
       lost; the next post is taken normally
   * - core traffic during a ring reset
     - unchanged
