W19 and W20: the release run of commit c0301e1
===============================================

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
commit c0301e1, the commit with the renewed record, laid out both levels
(E37 and T48), ran the sign-off command with its release bars on each, W19
on the partition and W20 on the top, and then the project's own checks.
Both layouts came out byte for byte as E36 and T47 (their final DEFs
compared equal). The partition run took 50 min.

Partition
---------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 2761 s
   PASS  ir           2 of 2 items passed, 2894 s
         drop/VDD 0.38333 % (at most 0.5), 2.42 mV at u_decoder.u_history.u_bank0.u_macro (8.36, 151.968)
         drop/VSS 0.39714 % (at most 0.5), 2.5 mV at u_decoder.u_history.u_bank0.u_macro (8.36, 151.584)
   PASS  mutants      2 of 2 items passed, 2974 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +64.6 ps at SS, on ``u_decoder.u_aligner.window_data[10]`` to
``u_decoder.u_parser.literal_chunk[5]``, and hold +16.3 ps at FF, against
+109.0 and +11.5 ps in W16. The drop is 0.383% of VDD and 0.397% of VSS as
in W16, mutants 29 of 30 and 20 of 20, coverage 98.5% of lines and 97.5% of
branches, and the workload draws 40.05 mW (W16: 39.67 mW). The record check
compared with W18's figures, which the same layout gave.

Top
---

W20 started at 10:08 and had passed 28 of its checks when this record was
written, with routing and DRC still running: setup +191.9 ps at SS from
``s_axis_tdest[1]``, hold +13.8 ps at FF, mutants 27 of 30 and 15 of 20,
LVS traced clean, and a drop of about 0.30% of VDD and 0.28% of VSS in its
voltage maps. Its DRC ran about three times slower than W17's while the
routing check shared the eight jobs.

Project's own checks
--------------------

They run after W20 and had not started. On E36 and T47, the same layouts
built from commit d2249dd, every own check passed but the drop sum, which
reads the sign-off reports:

.. code-block:: text

   utilization: PASS, rxe_engine from 50.51% placed to 51.46% routed, rxe_top from 87.14% placed to 87.24% routed
   slvt_share: PASS, SLVT cells rxe_engine 1.23%, rxe_top 0.22%, at most 32% each
   channels: PASS, 6 channels of 11.45 to 11.45 um, at most 12.0, with no cell or row
   m7_bands: PASS, 28082 top M7 shapes, none in the 26 bands
   clock_cells: PASS, rxe_engine 889 tree cells, rxe_top 892 tree cells, every one an LVT buffer or inverter, and no SLVT flop
   memory_clock: PASS, 9 memories lead their flops by 56.6 to 70.0 ps at SS, hold slack at their inputs 27.4 ps or more
   flat_timing: PASS, flat worst setup 50.2 ps and hold 13.9 ps; the views were up to 1218.7 ps optimistic at a pin, 44.7 ps near failing
   clock_skew: PASS, every partition's registers within 8.2 ps of the top's (worst u_engine6 core at FF)
   ir_drop: FAIL, 2 misses: no report of rxe_engine: build/signoff/rxe_engine/report.json (No such file or directory); no report of rxe_top: build/signoff/rxe_top/report.json (No such file or directory)
   correlation: PASS, capacitance within 5% on M2 to M6, delays within 10%, every stage within 37.5 ps of extraction
   handoff: PASS, 2 levels, 22 sessions, every view read back, 10 netlists timed on their own constraints without a negative slack

The scan shift through every chain of both levels, the four-state reset and
the ring reset checks passed in that run.

Result
------

The partition is signed off at its level (W19). The release's verdict waits
for the end of W20 and of the own checks.
