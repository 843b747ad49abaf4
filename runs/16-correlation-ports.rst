E31: the rec_data registers by their pins
=========================================

E31 is the partition laid out at commit 1285eca (not merged) from the netlist of E30,
with the 64 ``rec_data`` registers placed by their pins. It removes the
port paths from the correlation report's misses, but the report still fails
on other items, sign-off timing fails on one clock slew, and hold margin
falls to +3.8 ps, so the change was not taken.

Cause
-----

On E30, 9 of the 10 paths beyond 10% at any estimate ran from a ``rec_data`` register
through an inverter to the port buffer at its pin. The tenth, at +10.6%
with the placement estimate, was the 798 ps path from ``in_valid_port`` to
``u_regs.acknowledge_read_data[2]``. The ``rec_data`` registers stood 20 to
67 um from their pins (47 um on average, against 11.5 um for ``in_data``),
so each path of 98 to 155 ps carried that distance in wire to the top edge,
mostly in one wire on M4 to M6. Near the edge these wires have few
neighbours, and both estimates priced them above extraction:

.. list-table::
   :header-rows: 1

   * - net
     - routed wire
     - extracted
     - placement estimate
     - global routes
   * - inverter to port buffer of ``rec_data[11]``
     - 21 um, M4 at y = 171.5 um
     - 2.03 fF
     - 3.09 fF
     - 4.59 fF, M2 in the partial gcell row at the edge
   * - inverter to port buffer of ``rec_data[42]``
     - 37 um, M5 and M6
     - 4.60 fF
     - 6.10 fF
     - 5.37 fF

The placement estimate knows nothing of the supply straps or of the gcell
capacities, yet it read five ``rec_data`` paths beyond 10%. A change to the M6
straps or to the global router's capacity near the pins would have left
those, so the fix takes the long wire out of the port path instead.

Fix
---

The placement stage now places the registers of the outputs listed in the
partition's settings (``rec_data*``) before its first placement, in every
other row from 0.54 um below their pins, each as near its pin as the rows
allow. They are held through both placements and legalized with the rest,
as the reset synchronizers are. On E31 every one stands within 2.3 um of its
pin, and the long wire moves to the register's input, whose paths keep more
than 500 ps of slack. The top's settings list no such outputs.

``rec_valid`` can't be taken the same way: it passes through an AND gate
after its register, and the step stops on it. ``rec_last`` has the same
inverter as ``rec_data`` but was not listed, since it read within 1.1% on
E30.

Results
-------

The correlation check, ``make check-correlation``, before and after:

.. code-block:: text

   E30  correlation: placed estimate of 1000 worst paths: -4.1% to +12.7%, mean +1.2%, 6 beyond 10%, worst rec_data_port[42]$_DFF_P_/QN to rec_data[42]
   E30  correlation: groute estimate of 1000 worst paths: -4.8% to +26.0%, mean +2.2%, 5 beyond 10%, worst rec_data_port[11]$_DFF_P_/QN to rec_data[11]
   E31  correlation: placed estimate of 1000 worst paths: -7.8% to +12.2%, mean +1.7%, 1 beyond 10%, worst core_rst_n to _42760_/A1
   E31  correlation: groute estimate of 1000 worst paths: -10.1% to +7.2%, mean +1.6%, 1 beyond 10%, worst rec_last_port$_DFF_P_/QN to rec_last
   E31  correlation: FAIL, 5 misses: M3 capacitance estimated -5.5% off extraction; M6 capacitance estimated +5.7% off extraction; 1 of 1000 paths at placed beyond 10% of their extracted delay; 1 of 1000 paths at cts beyond 10% of their extracted delay; 1 of 1000 paths at groute beyond 10% of their extracted delay

With the registers by their pins the ``rec_data`` paths gain over 100 ps of
slack, and 54 of them leave the 1,000 worst. All 64 were timed apart with
each estimate on the same netlist:

.. list-table::
   :header-rows: 1

   * - item
     - E30
     - E31
   * - ``rec_data`` paths, extracted
     - 98.3 to 155.4 ps
     - 53.8 to 58.2 ps
   * - placement and tree estimates
     - -1.3 to +12.7%
     - -1.1 to +0.9%
   * - global routes
     - -0.2 to +26.0%
     - -0.7 to +2.1%
   * - worst ``rec_data`` slack
     - 148.6 ps
     - 260.3 ps
   * - M2 to M6 against their fit
     - -3.0 to +1.8%
     - M3 -5.5%, M6 +5.7%, the rest within 3.2%
   * - setup at SS, flow / sign-off timing
     - +108.7 / +109.0 ps (W12)
     - +82.6 / +102.0 ps
   * - hold at FF, flow / sign-off timing
     - +11.8 / +11.5 ps (W12)
     - +3.8 / +3.8 ps
   * - cell area
     - 8,180.8 um2
     - 8,100.6 um2
   * - gcell edges over all tracks, router violations, antenna
     - 0, 0, 0
     - 0, 0, 0

The sign-off figures of E31 come from ``signoff run --only timing`` in a
folder of its own. It fails on one item of its clock checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1282 s
         fail slew/func/TT: 60.008 ps (at most 60), u_scanner.u_snapshot.saved_value[127]$_DFF_P_/CLK; 1 of 12395 pins over
   figures: period_ns=1.25 setup_slack_ns=0.10203 hold_slack_ns=0.003834 timed_endpoints=64406 exceptions=10 excepted_endpoints=6010 max_delays_ns=12.4

Parasitics, electrical, slack, corners, exceptions, constrained and sdc
passed. The clock slew miss is the new layout's tree, which the change
moves with everything else.

Misses and what was not run
---------------------------

- The correlation check fails on E31. The placement estimate reads the
  37 ps path from ``core_rst_n`` to the port enable gate ``_42760_`` +12.2%
  slow. That gate now stands 68 um from the pin (26 um on E30). The global
  routes read ``rec_last`` -10.1% fast. Both are short paths set by one long
  wire, as the ``rec_data`` paths were.
- M3 reads -5.5% and M6 +5.7% against their fit to E31. Without the nets
  that reach above y = 160 um, M6 fits +0.9% on E31 and -1.3% on E30, so the
  nets by the pin edge carry most of the M6 change. M3 stays at -5.2%
  without them, and its fit has moved from -2.5% to -5.5% between layouts
  of the same values. Neither layer value was changed.
- The flow's own worst hold at FF fell to +3.8 ps, on ``scan_in[4]`` to the
  SI pin of ``u_ring_node.u_crossing.u_core_state_seen.first_stage[0]``.
  The ring chain's order follows placement, and it now starts on that flop.
  Sign-off timing reads the same +3.8 ps (W12: +11.5 ps).
- Setup after routing fell by 26 ps, on paths into the aligner, within the
  spread between layouts of record 9.
- The top was not laid out again on E31, and its placement stage, which
  also runs this script, was not rerun. The layout bad-input check, the
  floorplan check, the full sign-off run and the correlation document were
  not run or regenerated.
