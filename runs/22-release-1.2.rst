W21 and W22: the release run of commit da8c17a
==============================================

Release 1.2 carries three changes since release 1.1: the partition's port
registers and the gates after them stand by their pins, with the set-up's
M3, M4 and M6 capacitance from the routed fits (record 21); both partition
clocks hang on matched trees, with the balance after routing (record 20);
and the hand-off constraints give each port budget against a virtual clock
of its port that carries the corner's mean register clock arrival, and
``make check-handoff`` times each level on its own files (integration
notes, section Constraints).

Three runs led to the release. ``SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1 make
signoff`` on a clean checkout of d2249dd laid out E36 and T47, and the
sign-off command then refused both runs at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since a release compares its figures with the committed record. The
project's own checks of that run passed on E36 and T47 but the drop sum,
which reads the sign-off reports. ``make signoff`` now stops before the
layout when both are set (commit 3d9ec49). W18 then renewed the
partition's figures in ``runs/signoff.csv`` with ``signoff run --record
--only bench,size,placement,routing,power,slack,exceptions`` on E36, since
E36's setup (+64.6 ps) lies 44 ps from W16's, beyond the record's 2% of the
period. The same run of the top was stopped during its routing check to
leave time for the release: T47's figures from the flow lay within 1% of
W11's (setup 189.5 against 199.2 ps, wire 424,049 against 425,294 um, and a
power of about 323.6 mW by W18's partition figure against 320.7), so the
top's record stayed.

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` on a clean checkout of
commit c0301e1, the commit with the renewed record, laid out E37 and T48
(their final DEFs byte for byte those of E36 and T47) and ran W19 on the
partition, which ended SIGNOFF PASS with the figures that W21 repeats
below. W20 on the top had passed every check but DRC, which had reached
423 of its 609 windows, when the build machine was shut down. That ended
the run and took its build folder, so W20 has no verdict and the project's
own checks of that run never ran. Commit da8c17a differs from c0301e1 in
documents only.

The release run is ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` on a
clean checkout of commit da8c17a on the replaced machine, with no other run
beside it, from 12:16 to 15:25. It laid out both levels (E38 and T49), ran
the sign-off command with its release bars on each, W21 on the partition
and W22 on the top, and then the project's own checks. E38 and T49 give
the flow figures of E37 and T48 (placed setup +57.1 and +77.4 ps, final
setup +50.2 and +189.5 ps, cell area 8,238.5 and 6,896.6 um2); the earlier
DEFs went with the old build folder, so the files were not compared. Their
final DEFs have these SHA-256 sums, for a later rebuild to compare with::

   5290bc5140e4944cf0206c56cb6b485f57d9db3294c4b971ffc26ae1373e429b  E38 final.def
   80d8d2dbb8c315d58121f45d46b091525b686a7d2e006cdd9bbbe4351269043f  T49 final.def

The layouts took 8 min, W21 48 min, W22 122 min and the own checks
12 min.

Partition
---------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 625 s
   PASS  drc          3 of 3 items passed, 2423 s
   PASS  ir           2 of 2 items passed, 2875 s
         drop/VDD 0.38333 % (at most 0.5), 2.42 mV at u_decoder.u_history.u_bank0.u_macro (8.36, 151.968)
         drop/VSS 0.39714 % (at most 0.5), 2.5 mV at u_decoder.u_history.u_bank0.u_macro (8.36, 151.584)
   PASS  mutants      2 of 2 items passed, 2571 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +64.6 ps at SS, on ``u_decoder.u_aligner.window_data[10]`` to
``u_decoder.u_parser.literal_chunk[5]``, and hold +16.3 ps at FF, against
+109.0 and +11.5 ps in W16. The drop is 0.383% of VDD and 0.397% of VSS as
in W16, mutants 29 of 30 and 20 of 20 (the survivor:
``u_scanner.g_counter[0].u_counter.config_update`` stuck at 1), coverage
98.5% of lines and 97.5% of branches, and the workload draws 40.05 mW
(W16: 39.67 mW). The record check compared with W18's figures, which the
same layout gave. Each of these equals W19's.

Top
---

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1822 s
   PASS  ir           2 of 2 items passed, 2258 s
         drop/VDD 0.30048 % (at most 1.5), 1.89 mV at clkbuf_leaf_7_core_clk (539.19, 193.05)
         drop/VSS 0.27889 % (at most 1.5), 1.76 mV at clkbuf_leaf_7_core_clk (539.19, 192.78)
   PASS  routing      6 of 6 items passed, 4572 s
   PASS  drc          3 of 3 items passed, 7315 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +191.9 ps at SS, from ``s_axis_tdest[1]`` to
``u_input.room_count[1][7]``, and hold +13.8 ps at FF, on a scan input in
``u_station3``. At SS the worst input hold is +24.7 ps
(``s_axis_tdata[113]``), the worst output setup +287.1 ps
(``s_axis_room[4]``) and the worst output hold +184.4 ps (``scan_out[6]``).
The drop is 0.300% of VDD and 0.279% of VSS, at a leaf buffer of the core
clock tree in the spine's east half, where W20's voltage maps had put it.
The block draws 323.6 mW on the workload, of which the eight partitions
draw 320.4 mW. Mutants catch 27 of 30 and 15 of 20; the three survivors
of the draw over all modules are the three that the README's Known
weaknesses explain, and coverage is 98.7% of lines and
97.8% of branches. The DRC deck ran 258 rules on 609 of the die's 3,042
windows with no judged marker, and 700,234 markers lie in the 15 rules that
stock blocks break too; LVS traced all 33,443 nets to their pins without an
open or a short. The record check compared with W11's figures, which still
stand for the top in ``runs/signoff.csv`` (setup 0.19185 against 0.19915 ns,
power 323.63 against 320.68 mW, wire 424,162 against 425,294 um, each within
its 2%).

Project's own checks
--------------------

Every step passed, and the run ended ``signoff: 9 passed, 0 failed`` with
make's exit status 0. The layout checks:

.. code-block:: text

   utilization: PASS, rxe_engine from 50.51% placed to 51.46% routed, rxe_top from 87.14% placed to 87.24% routed
   slvt_share: PASS, SLVT cells rxe_engine 1.23%, rxe_top 0.22%, at most 32% each
   channels: PASS, 6 channels of 11.45 to 11.45 um, at most 12.0, with no cell or row
   m7_bands: PASS, 28082 top M7 shapes, none in the 26 bands
   clock_cells: PASS, rxe_engine 889 tree cells, rxe_top 892 tree cells, every one an LVT buffer or inverter, and no SLVT flop
   memory_clock: PASS, 9 memories lead their flops by 56.6 to 70.0 ps at SS, hold slack at their inputs 27.4 ps or more
   flat_timing: PASS, flat worst setup 50.2 ps and hold 13.9 ps; the views were up to 1218.7 ps optimistic at a pin, 44.7 ps near failing
   clock_skew: PASS, every partition's registers within 8.2 ps of the top's (worst u_engine6 core at FF)
   ir_drop: PASS, both levels together drop VDD 0.684 %, VSS 0.676 %
   correlation: PASS, capacitance within 5% on M2 to M6, delays within 10%, every stage within 37.5 ps of extraction
   handoff: PASS, 2 levels, 22 sessions, every view read back, 10 netlists timed on their own constraints without a negative slack

and the rest of the run:

.. code-block:: text

   signoff: floorplan-checks: passed in 26 s
     PASS scan-chains            5 chains, one clock each, lengths 3070 3070 3070 3070 111
     PASS scan-chains            9 chains, one clock each, lengths 1716 1716 1717 1716 1717 1716 1717 1716 88
   signoff: scan-shift: passed in 21 s
     scan_shift: PASS, 5 chains
   signoff: scan-shift-top: passed in 37 s
     scan_shift: PASS, 9 chains
   signoff: reset-xcheck: passed in 2 s
     reset_xcheck: PASS, no control output unknown
   signoff: ring-reset: passed in 15 s
     ring_reset: PASS, no node sent a request, a ring byte or a result in 98304 runs
   signoff: ring-reset-power-up: passed in 0 s
   signoff: 9 passed, 0 failed

The hand-off check timed the top at SS on its own files at +191.3 ps setup
and +22.5 ps hold, with the worst output setup +209.3 ps at
``s_axis_room[4]`` and output hold +109.7 ps at ``scan_out[6]``, the
figures that the integration notes give.
The correlation check on E38 gave the same layer fits as the
correlation report's run E35 (M2 -3.2%, M3 +3.7%, M4 -0.4%, M5 +2.8%, M6
+3.1% off the set-up values) and the same ranges on the 1,000 worst paths
(-2.8% to +6.0% placed, -2.5% to +3.0% on the global routes). The report
was not rebuilt from E38, since ``make correlation-doc`` also needs E30's
report, which went with the old build folder.
The layout pictures that ``make images`` draws from E38 and T49 are byte for
byte those committed from E36 and T47.

Result
------

Both levels gave SIGNOFF PASS with the release bars and every own check
passed in the same run, so release 1.2, commit da8c17a, is signed off by the
project's definition (README, section Status). The record cannot be renewed
in a release run; W23 renewed the top's figures after it (below).

The top's record (W23)
----------------------

``signoff run signoff/rxe_top.toml --record --only
bench,size,placement,routing,power,slack,exceptions -j 8`` on T49, in the
release run's build folder, from 15:25 to 16:47, wrote the top's figures
into ``runs/signoff.csv`` in place of W11's, as W18 did for the partition:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4882 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=4149 bench_scan_gbps=6.4 synth_cells=26259 die_area_um2=2.9781e+05 core_area_um2=30406 cell_area_um2=6899.7 wire_length_um=4.2416e+05 power_mw=323.63 period_ns=1.25 setup_slack_ns=0.19185 hold_slack_ns=0.013752 exceptions=10 excepted_endpoints=2184 max_delays_ns=11.25
   SIGNOFF PARTIAL rxe_top (not signed off): 7 passed; not applicable: record; not run: lock, design, coverage, ...

Its seven checks passed with W22's figures. The CI run of the same commit
ran beside it for its first 30 minutes, and W23's bench check noted that
its runs took 44 s in all against 40 s; W22, alone on the machine, gave no
such note. That CI run, ``HOME= bash .ci/run`` on a clean checkout of
da8c17a on the replaced machine, passed all 14 steps in 30 min.
