C1: integration checks on a clean checkout
==========================================

``bash .ci/run`` ran on a fresh clone of commit 4555b94 with an empty
``HOME``, as CI does, with twelve sign-off jobs. It took 33 minutes and ended
``ci: 12 passed, 0 failed``. The lock check read N/A, because the clone had
no locked folder beside it; CI has one.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - partition: design, bench, mutants
     - 1,106
     - SIGNOFF PARTIAL, mutants open
   * - top: design, bench
     - 113
     - SIGNOFF PARTIAL
   * - four-state reset check
     - 2
     - pass
   * - partition placement
     - 51
     - pass
   * - partition timing by mode
     - 9
     - pass
   * - floorplan and scan targets
     - 13
     - pass
   * - scan shift through every chain
     - 19
     - pass
   * - equivalence of the placed partition with its RTL
     - 26
     - pass
   * - partition early sign-off on the placed DEF
     - about 370
     - SIGNOFF PARTIAL
   * - top synthesis and placement
     - 45
     - pass
   * - top early sign-off on the placed DEF
     - 226
     - SIGNOFF PARTIAL

Sign-off report lines, partition:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        14 of 14 items passed, 136 s
           note: the runs took 187 s in all; over 40 s makes gatesim and mutants slow
   OPEN  mutants      1 of 2 items passed, 1104 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   figures: bench_cycles=28718 bench_scan_gbps=6.4

Early sign-off, partition and top:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 365 s
   PASS  constrained  19 of 19 items passed, 366 s
   PASS  sdc          21 of 21 items passed, 366 s
   ...
   PASS  constrained  12 of 12 items passed, 222 s
           note: there is no Liberty yet for rxe_engine (build/rxe_engine/views/rxe_engine_SS.lib),
           so its paths, unconstrained endpoints and unclocked registers were not judged

Partition at placement, ideal clocks and placement parasitics:

.. code-block:: text

   mode   corner  setup_wns  setup_tns   hold_wns  setup_failing  hold_failing
   func   SS          136.0        0.0       -8.7              0            64
   func   FF          324.8        0.0       -9.7              0           101
   shift  SS         3700.5        0.0       -8.7              0            64
   shift  FF         3824.8        0.0       -9.7              0           101

The partition's four core chains hold 3,069 or 3,070 flops and its ring
chain 110; the scan shift check moved a pattern through each with the
traced length and polarity. The top's timing by mode was not part of this
run; run P3 on the same scripts gives it.

Unchecked here: the sign-off bench time (187 s against 40 s), mutants at the
top, coverage, gate-level simulation and everything after placement.
