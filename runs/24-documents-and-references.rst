A1: the reference register of the port budgets
==============================================

At the top at SS, sign-off's worst output slacks (W28 on T51) read 26.9 ps
more in setup and 39.5 ps more in hold than the project's constraints give
on the hand-off netlist and SPEF of the same layout, while the inputs agree
within 5.1 ps. Run A1 timed the hand-off session of the top at SS in func
mode again (the reference session of ``make check-handoff``, on the release
build's hand-off files of T51) with these commands added after the
constraints and the second SPEF read:

.. code-block:: tcl

   report_checks -path_delay max -to [get_ports m_axis_tvalid] -format full_clock_expanded
   report_checks -path_delay min -to [get_ports {scan_out[3]}] -format full_clock_expanded
   set ref [get_pins {u_dispatch.g_stage[2].west_held[56]$_DFF_P_/CLK}]
   set_output_delay -clock core -reference_pin $ref -max 560 [get_ports {m_axis_tvalid scan_out[3]}]
   set_output_delay -clock core -reference_pin $ref -min 0 [get_ports {m_axis_tvalid scan_out[3]}]
   report_checks -path_delay max -to [get_ports m_axis_tvalid] -format full_clock_expanded
   report_checks -path_delay min -to [get_ports {scan_out[3]}] -format full_clock_expanded

The port budgets count from the register nearest the mean clock arrival.
Sign-off chose ``u_dispatch.g_stage[2].west_held[56]`` (its timing report
names it), and the project's constraints on the hand-off SPEF chose
``u_station2.g_record[3].data[0]``. In the hand-off session their late
arrivals are 611.510 and 611.509 ps, and their early arrivals 530.6 and
531.7 ps, so either could be the nearest.

.. list-table:: Worst output slack of ``rxe_top`` at SS, func mode, in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - reference register
     - ``m_axis_tvalid`` setup
     - pessimism given back
     - ``scan_out[3]`` hold
   * - ``u_station2.g_record[3].data[0]`` (own constraints)
     - +207.1
     - 42.5
     - +144.4
   * - ``u_dispatch.g_stage[2].west_held[56]`` (sign-off's)
     - +222.8
     - 59.3
     - +144.4
   * - sign-off, W28
     - +234.0
     -
     - +186.3

The launching register of ``m_axis_tvalid``,
``u_core_reset.release_chain[1]``, shares the clock tree with sign-off's
reference down to ``clkbuf_leaf_8_core_clk`` and with the own one only down
to ``clkbuf_1_1_0_core_clk``, so the timer gives back 16.8 ps more of the
derated tree. That explains 15.7 ps of the 26.9 ps in setup. The launching
register of ``scan_out[3]``, ``u_ring_node.u_crossing.answer_read_data[17]``,
branches off at ``core_clk_tree_pad_6`` from both references, and its hold
slack does not move. The remaining 11.2 ps in setup and 41.9 ps in hold were
not traced. The hand-off files, whose budgets count from a virtual clock
that shares no part of the tree, give +164.3 and +109.6 ps, and those are
the figures that hold in the chip (integration notes, section Comparison
with sign-off).

Left open
---------

* The 11.2 ps in setup at ``m_axis_tvalid`` and the 41.9 ps in hold at
  ``scan_out[3]`` between sign-off and the hand-off session with the same
  reference register.

Document check of release 1.3
-----------------------------

A read-through of the README, the interface description, the
specification, the integration notes and the review tables against the RTL
and the run records corrected the output gate's description (the last stage
of the reset synchronizer), the causes of status 1 (a MASK read too), the
release run's length, the hold comparison of the port budgets and the
release runs that repeat the review's bench runs. It found these left open:

* Several E40 and T50 figures in the README, the specification and the
  integration notes (own-check figures, hand-off slack table, hold cell
  count, wire over the partitions, skew ranges, flop counts, simulated time
  of the bench runs) are named by their layout, but record 23 does not hold
  their report lines.
* The specification still quotes some earlier layouts' figures (partition
  clock latencies from E30, root buffer counts on T43, the column drops D2
  to D5 on E30, a partition's power from W8) beside release 1.3's.
* The ring reset check's figures (98,304 runs) come from run B1 on the
  crossing before its reset repair; the release run repeated the check but
  its counts are not recorded.
* The four control survivors of the top's draw in W26 have no test.
