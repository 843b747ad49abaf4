E39 to W28: the port repairs and release 1.3
============================================

Five faults seen at the ports of release 1.2 were repaired in the RTL and
taken into the layout by a new run of both levels, not by an ECO. Each has a
bench test that fails on release 1.2's RTL and passes on the repaired RTL.
The new run uses every stage of ``make layout``, the final hold repair and
the clock balance included, so no ECO or metal patch script is left that
only an earlier layout needs.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - fault
     - cause and repair
     - bench test and its failure on release 1.2
   * - a post write cut by a short core reset ended with status 2 and still
       reached the register file
     - The ring node starts a request on its synchronized view of the core
       reset, so a request could rise during a reset of a few edges; the core
       side left reset, went idle before it saw the request and served it,
       while the ring side answered status 2. The crossing's core side now
       serves a request only while its reset flag and the flag's echo are
       both down, and answers any other with status 2.
     - ``write_reset``: 39 cut writes on nodes 1, 4 and 5; each node gave
       7 writes with status 2 whose register read the written value
   * - an LZ4 block whose final zero-literal token came in a late word ended
       with status 3
     - The parser judged the end of the block after a match only from the
       bytes in its window. A match now waits until a byte follows the token
       after it or the window is complete.
     - ``limits``: status 3 at 81 bytes (97 with a length extension byte)
       where status 0 is due
   * - a last header beat with ``tkeep`` bits 15:8 clear gave two words
     - The input stage kept header beats out of the one-word rule; it no
       longer does.
     - ``limits``: tag 0x5AA5 where 0x0000 is due, for ``tkeep`` 0x00FF,
       0x001F and 0x0001
   * - counts above a counting unit's maximum opened its window after the
       limits were raised inside a unit
     - The count vector kept counts above the maximum. It now takes the
       specification's ``ones(max)`` term, decoded from the maximum's
       register.
     - ``limits``: matches at offsets 44 to 61 after the stop, where none is
       due
   * - a byte with *k* match records cost *k* scan cycles, one more than the
       README stated
     - After each record the reporter took the rest as two or more until
       fewer than two were left. It now counts one, two and three or more
       of the hits left, so the slot frees with the last record.
     - ``limits``: 40, 60 and 160 cycles lost for 20 bytes with 2, 3 and
       8 records, against 20, 40 and 140; 2 cycles after a last byte with
       two matches, against 1

The reset pin bounds in both levels' constraints now give the reason that
holds: they keep the synchronizers of the block within one edge of each
other, since separate synchronizers of one asynchronous pin can resolve a
change one edge apart.

The crossing's refusal also covers the power-up in the early core order:
in ``make check-ring-reset-power-up`` that case now sends nothing, so the
target requires both orders to send nothing, and ``make
check-ring-reset-bad`` shows the early order's write on a copy of the
crossing that leaves reset idle and serves requests while the flag is up.
The interface description keeps the reset order, since the check runs one
power-up state.

E39: the reset bypass
---------------------

The first layout of the repairs (E39, commit 53e6c92) kept ``ones(max)``
as registered masks beside the window masks, 256 more unreset flops a
partition. Synthesis then built the core reset synchronizer's test-mode
bypass as an OA222 with a consensus term on ``core_rst_n``::

   OA222x2_ASAP7_75t_SL _43448_ (.Y(u_core_reset.port_enable),
       .A1(~test_mode), .A2(core_rst_n), .B1(test_mode), .B2(release_chain[1]),
       .C1(core_rst_n), .C2(release_chain[1]))

The case analysis on ``test_mode`` can't close that term, so the flow timed
``core_rst_n`` to ``in_credit`` and ``rec_valid`` against the pin's 150 ps
share and stopped before detailed routing::

   Error: route.tcl, 99 global routing leaves 0 gcell edges over all tracks, WNS -709.7 and 0 antenna violations

Synthesis of each RTL change alone showed the registered masks as the one
that turned the bypass into this form. With the mask decoded from the
maximum's register (commit 0c33bad), synthesis again builds it as an AO21
on ``test_mode``, as on release 1.2, and estimates the clock met with 5 ps
to spare. The form of the bypass rests on synthesis, and nothing but the
flow's WNS gate at global routing would catch it; the README lists this.

E40 and T50: the layouts
------------------------

``make layout`` of commit 0c33bad took 4 min 16 s at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - E38 and T49 (release 1.2)
     - E40 and T50
   * - partition cells at synthesis
     - 41,694
     - 41,923
   * - partition setup and hold after routing, flow
     - +50.2 ps, +16.8 ps
     - +83.4 ps, +16.8 ps
   * - partition cell area
     - 8,238.5 um2
     - 8,175.3 um2
   * - top setup and hold after routing, flow
     - +189.5 ps, +13.9 ps
     - +187.0 ps, +13.7 ps
   * - top cell area
     - 6,896.6 um2
     - 6,972.4 um2
   * - flat timing across the hierarchy
     - +50.2 ps, +13.9 ps
     - +98.5 ps, +13.7 ps
   * - partitions' registers against the top's
     - within 8.2 ps
     - within 8.7 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0

The partition's worst setup path before the repairs, on the decoder, no
longer limits it: sign-off timing of E40 gives +107.4 ps (W24) against
+64.6 ps in W21. Why the decoder paths gained was not traced. The
correlation report passes on E40 (every path within -7.2% to +8.8%,
capacitance within 5% on M2 to M6), and so do the memory clock lead,
utilization, SLVT share, channels, clock-tree cells and hand-off checks.

Mutants
-------

The new RTL text moved the draws. On the partition the sign-off command
catches 29 of 30 and 20 of 20, with the survivor of release 1.2. On the top
it first caught 26 of 30 and 15 of 20. Two survivors lay in the new RTL
(``limit_mask[57]`` of u_engine1's counting unit 0 stuck at 0, and the
pair term over positions 8 to 11 in u_engine0's count of a byte's hits
stuck at 0), and the ``limits`` case gained a count to 61 on u_engine1 and
a byte with matches at positions 8 and 10 on u_engine0. In the simulator,
the ``limits`` run fails on a scratch copy of the RTL with each of these
bits forced, and passed on it without the addition.

The record
----------

W24 renewed the partition's figures in ``runs/signoff.csv`` with
``signoff run --record --only bench,size,placement,routing,power,slack,exceptions``
on E40 in 18 min, since its setup lies 43 ps from W18's, beyond the record's
2% of the period. The top's figures from W23 stay: on T50 the sign-off
command gave setup +182.1 ps and hold +11.6 ps (``--only slack``), 10 and
2 ps from them, the cell area lies 1.1% above, and the block's power is the
partitions' 8 x 39.77 mW (W24) and the top's own 3.43 mW (``--only
power``), 0.7% below.

The release run (E41, T51, W25, W26)
------------------------------------

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` on a clean checkout of
commit 6e13a3f ran from 03:16 to 05:03. A CI run of commit c5396f4 (14 of
14 steps passed in 32 min, at 4 jobs) and W27 shared the machine for part
of that time. The run laid out E41 and T51, whose final DEFs equal those of
E40 and T50 byte for byte::

   e8a9e16274c962d9aa11077aecb246cd663ef4288ef8944f69db623bdb8231ae  E41 final.def
   a88316e47c9e3cebbcbddd02498651c2042f11f7dc4960f021f4605c7bdf0c0b  T51 final.def

The partition's sign-off took 29 min, the top's 68 min and the own checks
4 min. The run ended::

   signoff: engine: passed in 1730 s
   signoff: top: passed in 4105 s
   signoff: layout-checks: passed in 237 s
   ...
   signoff: 9 passed, 0 failed

Partition (W25)
~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  slack        36 of 36 items passed, 280 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  mutants      2 of 2 items passed, 1719 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +107.4 ps at SS, from ``u_scanner.u_byte_queue.free_count[0]`` to
``u_decoder.u_copy.copy_left[13]``, and hold +16.7 ps at FF. The drop is
0.383% of VDD and 0.397% of VSS at the first history memory, as in W21.
Mutants catch 29 of 30 and 20 of 20 (the survivor is release 1.2's),
coverage is 99.0% of lines and 98.3% of branches, and the workload draws
39.77 mW. The DRC deck ran on 69 of 342 windows with no judged marker. The
record check compared with W24's figures, which the same layout gave.

Top (W26)
~~~~~~~~~

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1281 s
   PASS  routing      6 of 6 items passed, 2529 s
   PASS  mutants      2 of 2 items passed, 2606 s
   PASS  drc          3 of 3 items passed, 4097 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=6975.5 wire_length_um=4.2628e+05 power_mw=321.55 period_ns=1.25 setup_slack_ns=0.18212 hold_slack_ns=0.011563 ...
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +182.1 ps and hold +11.6 ps. The block draws 321.6 mW, the
partitions 8 x 39.77 mW of it. The drop is 0.348% of VDD and 0.493% of
VSS, at the ``BUFx24`` buffers that delay the core register tree, which
stand together in the spine by the clock root; with the partition's, both
levels drop 0.731% and 0.890% (the own check of the same run). Mutants
catch 27 of 30 and 16 of 20: the three survivors of the draw over all
modules are those that the README explains. The four in control (the
snapshot's stream compare on u_engine5, the reset values of u_station0's
start credits and of the input stage's dispatch credits, and u_engine5's
``mask_pending`` held at 1) have no test that catches them, and no test was
written for them here. The DRC
deck ran on 609 of the die's 3,042 windows with no judged marker, and
702,489 markers lie in the 15 rules that stock blocks break too. LVS
passed its seven items. The record check compared the top with W23's
figures of T49, all 17 within 2%.

W26's own report folder is gone. The top's record run W28 was started in
the release build folder without a folder of its own, and the sign-off
command empties the folder of a run first, so W26's ``report.json`` and
logs were deleted; what is quoted here comes from the run's step log,
which holds each check's line, notes and the figures line, and from the own
checks of the same run. The paths and port slacks come from W28, on the
same layout, and the top's coverage from the CI run of commit c5396f4,
whose RTL and bench are the release's (99.1% of lines and 98.4% of
branches; the partition's CI coverage equals W25's).

The top's record (W27 and W28)
------------------------------

W27 ran ``signoff run signoff/rxe_top.toml --record --only
bench,size,placement,routing,power,slack,exceptions -j 6`` on T50 in its
own build folder during the release run, with a link to W25's report in
place of the partition's own run. The sign-off command did not take the
partition's power from it, so the block's power read 3.43 mW, the top's own
cells alone, and its figures were not kept.

W28 ran the same command at 8 jobs on T51 in the release run's build
folder, from 05:06 to 05:40, after the release run, and wrote the top's
figures into ``runs/signoff.csv`` in place of W23's:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2020 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=4149 bench_scan_gbps=6.4 synth_cells=26268 die_area_um2=2.9781e+05 core_area_um2=30406 cell_area_um2=6975.5 wire_length_um=4.2628e+05 power_mw=321.55 period_ns=1.25 setup_slack_ns=0.18212 hold_slack_ns=0.011563 exceptions=10 excepted_endpoints=2184 max_delays_ns=11.25

Its seven checks passed with W26's figures. At SS the worst setup path runs
from ``s_axis_tdest[0]`` to ``u_input.room_count[4][2]`` (+182.1 ps), the
worst hold path from ``s_axis_tdata[94]`` (+34.1 ps), the worst output
setup ends at ``m_axis_tvalid`` (+234.0 ps) and the worst output hold at
``scan_out[8]`` (+183.9 ps); hold at FF is +11.6 ps, from ``ring_in[5]``.
W28 was started without a folder of its own, so it emptied W26's, as the
release section says.

Left open
---------

* The eleven bench runs took 34 to 36 s in all in runs with other work on
  the machine, against the 40 s that the sign-off command allows; no run
  gave a note on it.
* Run in the simulator's four-state mode from unknown values, the top-level
  bench fails at its first configuration, with every engine's crossing
  still reading its core domain as in reset; release 1.2's RTL does the
  same. The specification (section Clocks and resets, both resets from
  unknown values) explains the unknown request flag behind it, and sign-off
  runs the bench in two states. It was not changed.
* The record density condition of the specification's section Record path
  is derived, not measured.
