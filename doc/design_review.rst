Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan. They worked concrete cases
through it and kept only faults that they could show with a failing case.
This table keeps each finding, the fix now in the specification, and the test
or run that covers it. A finding stays open until that test or run exists and
passes. The states name the run in the run table that closed them; C1 is the
CI run on a clean checkout, whose bench runs all passed. Every bench run
named below passed again in the release runs W25 (partition) and W26 (top)
at commit 6e13a3f. P2 of the power grid review was closed by the drop
analyses D2 to D5, and no row is open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 17 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Stream 9 on engine 2 sends unit A (open, no close) and then unit B.
       B's snapshot was fetched before A's last byte, so B started from the
       state before A and lost a match split across the boundary. With a
       one-beat unit X of another stream between them, A's save and B's read
       met on the single-port snapshot memory in one cycle.
     - high
     - A restore compares its stream with every pending save and takes the
       live or saving state on a hit. A save has priority on the memory, and
       a unit shorter than the restore lead may stall the scan.
     - bench run ``streams`` (A|B and A|X|B with a split match and a split
       counted repetition)
     - closed, C1
   * - R2
     - Engines 0 and 5 finish units at the same time, and the merge put
       records of both units into one output packet.
     - high
     - ``m_axis_tdest`` carries the engine number. A packet is one unit's
       records, ended by its status record, and packets interleave only
       between different ``m_axis_tdest`` values.
     - the bench's checker, which rebuilds packets per ``m_axis_tdest`` in
       every run
     - closed, C1
   * - R3
     - Engines 0 to 6 take incompressible units and engine 7 takes a unit
       compressed 100:1, beats in turn. Each turn waited for engine 7, and
       the block fell to about 13% of its rate, with no way for the host to
       see which engine was full.
     - high
     - The registered ``s_axis_room`` output and the room rule, with station
       and queue depths derived from the credit round trip.
     - bench runs ``workload`` (``scan_gbps`` with the rule kept) and
       ``noroom`` (the rule ignored, correctness only)
     - closed, C1 (``scan_gbps`` 6.4)
   * - R4
     - Rules that accept every four bytes in every engine offer two records a
       cycle against one on ``m_axis``, and three positions accepting on one
       byte give three records in one cycle.
     - medium
     - The rate is stated for at most one record per eight scanned bytes. The
       reporter queues 8 records and stalls the automaton when full, and no
       record is dropped.
     - bench runs ``workload`` and ``dense``
     - closed, C1
   * - R5
     - A ring read's answer crosses back three or four ring cycles after its
       address byte, when the frame has moved on. A running engine's refusal
       of a broadcast write was overwritten by the next node's success.
     - medium
     - Split accesses: a post, then a fetch of the node's result register
       with a done flag. Broadcast status is one set-only bit per engine. A
       node whose core domain is in reset answers at once.
     - bench run ``ring``
     - closed, C1 at 1.25 ns
   * - R6
     - After a core reset the host resent a unit whose state had already been
       saved, and every count advanced twice. A unit without the open flag
       for a stream never saved restored an unwritten word, and X reached
       ``m_axis_tvalid`` in four-state simulation.
     - high
     - A valid flag per stream, cleared by a core reset or a reconfiguration,
       set by a save and cleared by a close. A unit without the open flag for
       a stream whose flag is clear ends with status 4.
     - bench runs ``core_reset`` and ``streams``; the four-state reset
       simulation
     - closed, C1 and the reset X check
   * - R7
     - For engine 2 the host sent a0 a1 a2 b0 b1 (``tlast``) a3 a4. The byte
       count agreed at b1, the engine decoded b0 and b1 as part of A, took a3
       as a header for stream 23 and saved garbage there.
     - medium
     - The header has a marker and a check code. The station passes the
       last word and the top's verdict to the engine, and no snapshot is
       saved for a unit that ends with an error.
     - bench run ``errors``
     - closed, C1
   * - R8
     - ``core_rst_n`` fell in mid-cycle while ``s_axis_tready`` was 1. The
       flop held 1 to the next edge, and the host counted a beat that the
       reset dropped.
     - medium
     - ``s_axis_tready``, ``m_axis_tvalid``, ``s_axis_room`` and the
       partition's valid and credit outputs are gated by the reset, from
       case Q3 on by the synchronizer's last stage.
     - bench run ``core_reset`` (a beat at the reset edge)
     - closed, C1
   * - R9
     - A far row of four mask and two snapshot memories on a 160 um edge left
       three channels of 8.9 um, under the 14 um that rows need for taps. The
       snapshot pair put 1,042 pins into one channel. About 50 ps of hold on
       each of the 1,120 memory inputs would cost about 5,600 buffers.
     - medium
     - Every memory's pin edge faces the open core or a channel of at least
       14 um, and the snapshot memories face the automaton. The memories are
       clocked about 60 ps before the flops that drive them, in place of
       hold buffers (specification, section Floorplan). The plan first had
       them 60 ps after, which adds 60 ps to each memory input's hold
       requirement; the second review's case Q4 below found the same.
     - the floorplan check in CI; hold-buffer counts and fast-corner hold in
       the routed runs; the memory clock lead check on the routed partition
     - closed, E7: run E3 measured 937 hold cells at the memory inputs with
       the memories clocked 60 ps after their flops and 173 with them 60 ps
       before; on E7 the memory clock lead check reads the nine memories
       51 to 71 ps ahead of their flops at SS, with at least 17.7 ps of hold
       slack on every memory input, and sign-off's slack check passes; on
       E16 the check reads 52.8 to 92.1 ps ahead and at least 21.7 ps of
       hold
   * - R10
     - At ``POSITIONS`` = 320 the eight memories take 10,988 um2, 45.8% of a
       24,000 um2 partition, leaving about 1,000 um2 for cells at 50%
       utilization.
     - medium
     - The outline is derived from ``POSITIONS`` and the synthesized area at
       50% utilization, and the memory count follows (72, 80 or 96).
     - the cell counts and outline recorded at the first synthesis
     - closed, S1
   * - R11
     - At about 1 W/mm2, a single feed point per bump gives 1.55 to 1.76% of
       drop at the top, and about 2% under the memory rows, against a share
       of 1.5%.
     - medium
     - Each bump feeds its 16 um pad as the points where the M9 straps cross
       under it, and the top's grid is sized from the drop split by layer
       (specification, section Power grid). The split stays 1.5% at the top
       and 0.5% in a partition, whose analysis is fed where the top feeds
       it.
     - the ``ir`` check at both levels with the bump and crossing feeds, and
       the sum of both levels' drops
     - closed, W12 and W13: partition 0.38% and 0.40%, top 0.32% and 0.28%
       (2.47% and 2.72% in W8)
   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - Q1
     - Stream 5 holds a snapshot from a file never closed. Unit A reopens it
       and ends with a decode error, and unit B of stream 5 without the open
       flag restores the old snapshot and reports matches under status 0.
       Within one file, a failed unit 2 let unit 3 resume from unit 1's
       state. The design behaved so: a failed unit left its flag alone.
     - high
     - A unit that ends with status 2, 3 or 4 clears its stream's valid
       flag, and a header error (status 1) clears every flag of the engine,
       because its stream number can't be trusted. The clear reaches the
       flag check of a unit that starts in the same cycle.
     - bench runs ``errors`` and ``streams`` (both fail on the design before
       the fix)
     - closed, W2
   * - Q2
     - A unit's snapshot is fetched ahead while the previous unit runs, and
       the host then stops the engine and rewrites the automaton, or the
       previous unit closes the same stream. The fetched state would be
       used after its flag was cleared.
     - high
     - The flag is checked when the unit's first byte enters the scan
       stage, after the previous unit's save, close or error, and a
       protected write needs a stopped engine, so it lands before that
       check. The design already did this; the specification now says it.
     - bench run ``streams`` (reconfiguration with a fetched snapshot, and
       a close followed directly by a unit without the open flag)
     - closed, W2
   * - Q3
     - The handshake outputs were gated straight from the asynchronous reset
       pin, so ``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid``
       could change inside a host flop's setup window. The design behaved
       so.
     - high
     - Both resets are synchronized through two flops for assertion as well
       as release, and the outputs are gated by the synchronizer's last
       stage, one edge before the flops behind them reset.
     - bench runs ``core_reset``, ``ring`` and ``ring_reset`` (outputs
       change only after an edge; fail on the design before the fix); the
       sign-off crossing check (reset scheme)
     - closed, W2
   * - Q4
     - The plan clocked the memories 60 ps after the flops that drive them,
       which adds 60 ps to the hold requirement of every memory input and
       takes 60 ps from the mask path. It held for the plan only: the clock
       tree stage clocked them 60 ps early from run E3 on (R9).
     - medium
     - The memories are clocked about 60 ps before their drivers, and the
       specification budgets the 60 ps that this takes from the address,
       data and enable paths.
     - the memory clock lead check on the routed partition
     - closed, E7 and E16 (the check's figures are under R9)
   * - S1
     - At power-up the core pin rose after four core edges, so the core
       reset ended before the ring's synchronized reset asserted, while the
       ring logic ran two edges from power-up values that reach a post's
       reply byte. Each node sent its register file, already out of reset,
       a write that no post asked for (to 0x5aa5 and 0x5aa4 at 19.375 ns).
       The reset sequence allowed this order.
     - medium
     - At power-up, and whenever both resets are applied together,
       ``core_rst_n`` stays low until ``ring_rst_n`` has been low for at
       least four ``ring_clk`` edges (interface description, section
       Resets). The register crossing also refuses a request while the core
       reset flag or its echo is up, so the early order sends nothing in
       the power-up check either.
     - ``make check-ring-reset-power-up`` (nothing sent in either order),
       ``make check-ring-reset`` (98,304 runs from every start value in
       reset, none failed) and ``make check-ring-reset-bad`` (both bad
       inputs fail)
     - closed, commits c58a8e2 and bdaec8e

Power grid review
-----------------

The power grid section of the specification was changed after W8, and it
was given with the requirements to a reviewer who had no part in it, before
the layouts of the new grid were judged. The reviewer worked the figures
through and kept five findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 17 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - P1
     - The partition's estimate left out the unfed end of a pin. An edge
       inside a band with the straps 1.28 um off the band's edge left up to
       16.4 um of M6 beyond the last feed, about 2.2 mV (0.36%) on a single
       strap, or 0.77% with the partition's own 0.41%.
     - high
     - Both rails stand within 1.1 um of every band edge, and the floorplan
       places the columns where the pins reach least far from a feed
       (7.0 um, against 15.9 um). The partition's M6 straps are 0.544 um.
     - drop analysis of the partition fed at the top's points: 0.52% with
       0.288 um straps, 0.42% and 0.40% with 0.544 um straps; the ``ir``
       check of the partition's whole run
     - closed by the drop analysis; the whole run's figure is in the run
       table
   * - P2
     - The partition is analysed with the feeds of the column that reaches
       farthest, which need not be the worst column where the current is
       denser, for example a memory at a 14 um end.
     - medium
     - The columns are placed so that their reaches lie within 0.6 um of
       each other (5.6 to 6.8 um), so no column has a long unfed end.
     - the partition's drop analysis fed at each column's points (D2 to D5)
     - closed, D2 to D5: all four columns within 0.40% on both rails, the
       column that sign-off analyses the worst
   * - P3
     - Nothing fed the top's own cells in the spine and channels, and their
       drop was not estimated.
     - medium
     - The top keeps the partition's rails and M5 straps and M6 straps of
       0.288 um, joined to M7, under its own cells; their draw (about 3 mW in
       W8) is in the top's analysis.
     - the top's ``ir`` check
     - closed by the specification's table; the figure is in the run table
   * - P4
     - Eight M7 straps a gap give the same longest feed distance as four,
       and take tracks from the top's M7 signals.
     - medium
     - The straps now stand in pairs, so four feeds a rail in each gap take
       four pair widths, and a pin end inside a band is fed within 1.1 um of
       the band; the top routes with no overflow and no violation.
     - the top's global and detailed routes (T20)
     - closed
   * - P5
     - Only VDD was reported. The ground bumps sit 25 um further in, so
       ground metal overhangs the last bump further at two edges.
     - low
     - Both rails are analysed and reported; the integration notes give the
       bump grid's origin.
     - the ``ir`` check, which judges each rail
     - closed

Clock review
------------

The release run of commit d470106 and the relayout T26 were read against the
partition clock window of the specification (section Clock trees). The
finding below was shown by the project's skew check on T26.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 17 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - K1
     - T26 changed only the top's M9 straps from T25, yet its partitions'
       core registers moved from within 24.1 ps of the top's to 51.6 ps
       early at FF (window 30 ps). The tree stage hung each partition pin on
       its own leaf of the register tree and balanced it with 35 ps buffers
       against a placement estimate that read 1 to 39 ps off extraction, by
       partition and by layout, and branches of different cell and wire
       share scaled differently from SS to FF.
     - high
     - The partitions' core clock pins get a tree of their own, with a
       driver beside each pin and the same five cells and wire on every
       path. The register tree waits behind buffers at its root, and a
       balance stage after routing sizes the tree's cells at both corners.
       The partitions' ring clock pins, which had stayed on the register
       tree and reached 23.8 ps on T29, get the same tree, and each register
       tree hangs on a chain back along the partitions' feed (record 20).
     - the skew check on T27 and on T29, which keeps T25's M9 grid, and in
       the release run on T30; for both clocks on T43, on T44 with T25's M9
       grid, and in the release run of release 1.2
     - closed, T27, T29 and T30; both clocks T43, T44 and T47
