W16 and W17: the release run of commit 1316c76
===============================================

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` on a clean checkout of
commit 1316c76 laid out both levels (E32 and T30, whose DEFs equal those of
E30 and T27 byte for byte), ran the sign-off command with its release bars
on each, W16 on the partition and W17 on the top, and then the project's own
checks. The figures recorded by W10 and W11 (``runs/signoff.csv``) were the
reference of the release's record check. The run took 2 h 20 min.

An earlier attempt at commit c41a516 was stopped: its partition run was
killed for want of memory while other runs shared the machine, so it judged
nothing. Its layouts are T27 and the same E30.

Partition
---------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 680 s
   PASS  drc          3 of 3 items passed, 1814 s
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  ir           2 of 2 items passed, 2272 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals W12's, as the layout does: setup +109.0 ps at SS, hold
+11.5 ps at FF, drop 0.383% of VDD and 0.397% of VSS, 29 of 30 and 20 of 20
mutants, 98.5% of lines and 97.5% of branches, 39.67 mW on the workload.

Top
---

.. code-block:: text

   PASS  slack        36 of 36 items passed, 753 s
   PASS  clocks       16 of 16 items passed, 1142 s
   PASS  ir           2 of 2 items passed, 1486 s
         drop/VDD 0.38778 % (at most 1.5), 2.44 mV at core_clk_tree_pad_9 (322.272, 175.23)
         drop/VSS 0.40698 % (at most 1.5), 2.56 mV at clkbuf_leaf_44_core_clk (322.191, 173.88)
   PASS  drc          3 of 3 items passed, 5229 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +188.1 ps at SS and hold +12.7 ps, mutants 27 of 30 and 15 of 20,
coverage 98.7% of lines and 97.8% of branches, power 320.6 mW with the
partitions, cell area 6,862.3 um2 and 423,196 um of wire; DRC and LVS are
clean. The top's worst drop moved from the M8 straps (W13, 0.32% and 0.28%)
to the nine ``BUFx24`` buffers that delay the register tree at its root,
which stand together by the ``core_clk`` root buffer.

Project's own checks
--------------------

.. code-block:: text

   clock_skew: PASS, every partition's registers within 17.9 ps of the top's (worst u_engine6 ring at SS)
   flat_timing: PASS, flat worst setup 116.6 ps and hold 11.8 ps; the views were up to 1093.0 ps optimistic at a pin, 32.6 ps near failing
   ir_drop: PASS, both levels together drop VDD 0.771 %, VSS 0.804 %
   correlation: FAIL, 3 misses: 6 of 1000 paths at placed beyond 10% of their extracted delay; 6 of 1000 paths at cts beyond 10% of their extracted delay; 5 of 1000 paths at groute beyond 10% of their extracted delay
   signoff: failed steps: layout-checks
   signoff: 8 passed, 1 failed

Every check passed but the correlation report, whose row stays in the
pending list after four attempts (records 6, 9, 13 and 16). The hand-off
views of both levels were written from the release databases and read back
in 16 sessions, all passing. The utilization, SLVT share, channel, M7 band,
clock cell, memory clock, floorplan, scan shift, four-state reset and ring
reset checks passed as on release 1.0.

Result
------

Both levels end SIGNOFF PASS with the release bars in one run of one commit,
but the project's own correlation report misses its 10% bound on six port
paths of the partition, and the run ends ``signoff: 8 passed, 1 failed``
with make's exit status 2. The block is signed off only when the sign-off
command passes at every level and every own check passes in the same run,
so it is not signed off at release 1.1.
