S1: first synthesis and the choice of POSITIONS
===============================================

The engine was synthesized whole at the slow corner at each allowed size,
with the flow's cell lists and registers kept, and the top with the engines
as boxes (``make synth-engine POSITIONS=N``, ``make synth-top``; RTL of commit
0f68caa, four threads).

.. list-table::
   :header-rows: 1

   * - level
     - ``POSITIONS``
     - cells
     - flops
     - memories
     - area (um2, memories included)
     - SLVT share
   * - ``rxe_engine``
     - 192
     - 41,590
     - 12,332
     - 9
     - 14,430
     - 0.8%
   * - ``rxe_engine``
     - 256
     - 46,390
     - 14,288
     - 10
     - 16,088
     - 0.7%
   * - ``rxe_engine``
     - 320
     - 52,034
     - 16,245
     - 12
     - 19,271
     - 0.7%
   * - ``rxe_top``
     -
     - 26,210
     - 13,823
     - 0
     - 5,283
     - 0.0%

Every size lies far above the estimate of about 24,000 cells a partition.
About a third of the cells are inverters behind flops, because every ASAP7
flop has an inverted output, and the engine holds about 12,000 flops: the
input queue (1,072), the destination rows of the links (16 x 192), the
configuration (about 2,700), the snapshot buffers and the record queue.

Decision: the specification sets ``POSITIONS`` to the size whose count lies
nearest the estimate, so the engine takes 192 positions and nine memories,
and the block 72 memories. An earlier synthesis of the scanner's RTL at
commit 8236dff gave 37,994, 42,201 and 47,729 cells at the three sizes, in
the same order.

The top exceeds its estimate of about 11,000 cells for the same reason: its
stations, merge tree and dispatch bus hold 13,800 flops.

Not checked here: timing beyond the synthesis estimate, which is by ideal
clocks and wire load by fan-out.
