E1 to E7 and T1 to T7: clock trees and routing
==============================================

The stages after placement (clock tree, routing, finishing, GDS and the
partition's views) ran on six threads in scratch folders, the partition up to
E7 on the scripts of commit 6601abe and the top on them with the partition's
E7 views. Cell area leaves memories and partitions out.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS SS (ps)
     - worst hold (ps)
     - global-route overflow
     - router DRC
     - cell area (um2)
   * - E1
     - global route, stopped by too strict an overflow rule
     - +129.4
     - +10.4
     - 4 edges into the reserve
     -
     - 8,233.3
   * - E3
     - GDS and views
     - +137.7
     - +4.1
     - 0 over all tracks
     - 0
     - 8,233.3
   * - E7
     - GDS and views
     - +116.3
     - +6.4
     - 0 over all tracks
     - 0
     - 8,082.0
   * - T7
     - global route, stopped
     - -474.6
     - +11.0
     - 0 over all tracks
     -
     - 7,832.5

Sign-off's timing checks on E7 (``signoff run signoff/rxe_engine.toml
--only slack,electrical,clocks`` with the ``[files]`` paths of the scratch
folder):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 437 s
   PASS  slack        42 of 42 items passed, 438 s
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates:
           the timing views are typical only

Setup slack read 0.1315 ns against the flow's 0.116, hold 0.0058 ns, clock
skew 41.6 ps, port skew 11.5 ps and clock slew at TT 54.6 ps against 60.
On E3 the electrical check failed ``port_buffers`` on ``in_credit`` and
``rec_valid``, and on E6 on ``core_rst_n``; one buffer per port mended both.

Memory clock: with the memories clocked 60 ps after the flops that drive
them, as the review's R9 fix says, the memory inputs took 937 hold cells on
one placement; clocked 60 ps before, 173. The clock tree stage uses the
second.

The top stops at global route on the committed files. All 105 failing
endpoints of T7 start at ``scan_en``, which the layout constraints time at
the core period; six partitions sit off the M5 track grid, which left 1,038
partition pins without an access point in a trial; and the top's grid left
440 router markers (M9 minimum step at the die edge, V6 cut spacing). Not
run: the top's routing, DRC, LVS, IR and whole sign-off runs.
