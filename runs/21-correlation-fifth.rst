E33 to E35: every port path set by its cells, a fifth correlation attempt
==========================================================================

E33, E34 and E35 are the partition laid out from the netlist of E30 (the
same synthesis, byte for byte) with the port registers and the gates after
them placed by their pins, new layer capacitances in the technology set-up,
a lower slew bound for the partition's clock tree and, on E35, hold repair
on the extracted wires. T31 and T32 are the top laid out on E35. On E35 the
correlation report passes for the first time since E24, and sign-off timing
of the partition passes with its clock checks. T32 meets setup and hold in
its final stage, and the top's flat timing and clock skew checks pass on it,
so the change is kept.

Cause
-----

E31 placed the ``rec_data`` registers by their pins and took those paths
within 2.1%, but it missed on six other items, which have four causes:

- ``rec_last``, ``rec_valid`` and ``in_credit`` leave their registers through
  an inverter and, for the last two, an AND gate with the core port enable.
  Left to the placer, ``rec_last``'s register stood 43 um from its pin on
  E31 and its path read -10.1% with the global routes. The port enable's
  gate (``_42760_``), its NOR gate and the second core reset synchronizer
  stage stood together 68 um from the pins, toward the core reset tree that
  the same gate drives, so the 37 ps path from ``core_rst_n`` to the gate
  was one wire and read +12.2% at placement.
- M3's set-up value, 0.1716 fF/um, lay below its fit on every routed layout
  (-1.1% on E24, -2.5% on E29, -5.5% on E31), M4's above it (+1.6 to +2.2%),
  and M6's, 0.1353, above the fits of both layouts with the 0.544 um straps
  (+1.8% on E29, +5.7% on E31). Each value sat at one edge of the spread.
- E31's ring chain started on
  ``u_ring_node.u_crossing.u_core_state_seen.first_stage[0]``, a first
  synchronizer stage 130 um from ``scan_in[4]``, whose scan input path kept
  3.8 ps of hold at FF. The partition's flow repaired hold only where it
  was negative, so its worst hold followed the layout (E30 +11.8 ps in the
  flow, +11.5 ps in sign-off).
- The tree builder's slew bound was the common 80 ps. E31's tree read 77.7
  ps at its worst register at the builder's estimate and 60.008 ps at one
  clock pin at TT in sign-off, over the 60 ps bar.

E33 fixed the outputs and the port enable alone. Its report then failed on
two input paths, ``in_data[9]`` (-11.7% at placement, -15.4% with the global
routes) and ``in_data[28]`` (+12.1% and +11.8%). Their registers stood 26 and
34 um from their pins, so the port's delay cell (``HB1xp67``) drove that one
wire to the hold cell beside the register: the same kind of path on the
input side.

Fix
---

The placement stage now places, before its first placement, the register
of every partition port that meets it through buffers, inverters and at most
one gate, together with those cells, in the rows just inside the pin
(specification, section Floorplan). The ports are listed in the partition's
settings: ``rec_valid``, ``rec_last``, ``rec_data``, ``in_credit`` and
``ring_out`` among the outputs, ``in_valid``, ``in_last``, ``in_error``,
``in_data`` and ``rec_credit`` among the inputs. A gate's other input, the
core port enable, goes between the two gates that it feeds with the cells
behind it back to a register and the ports (``_42760_``, ``_42759_`` and
``u_core_reset.release_chain[1]``), at x = 94.4 um, 0.6 um from the
``core_rst_n`` pin. All 145 registers stand within 3.0 um of their pins.
The scan outputs and ring inputs are left out, and each partition chain
now starts on the flops nearest its scan input, never on a first
synchronizer stage.

The set-up's M3 and M4 values are the mean of their fits on E24, E29 and
E31, and M6 the mean of its fits on E29 and E31 (technology set-up, section
Wire RC). M2 and M5 lay inside the spread and stay. E35 is a layout that none
of the values was fitted on. The partition's tree builder takes a slew bound
of 50 ps, and its final stage repairs hold below 12 ps on the extracted
wires, as the top's does below 8 ps.

The top's delay step for the partitions' ring clock pins delayed a pin by
one ``BUFx4`` whenever it was more than 12 ps early. One buffer adds 31 to
46 ps (T30, T31). On T31, laid out on E35, all eight pins were 13.0 to 23.3
ps early and each took a buffer, and the ring registers of ``u_engine3`` and
``u_engine7`` landed 30.7 and 30.8 ps after the top's in flat timing, over
the 30 ps limit of ``make check-clock-skew``. The tolerance was raised to
20 ps, about half a buffer, and T32 delays no pin. That step was not kept
on main: the partitions' ring clock pins left the register tree for a
matched tree with the balance after routing (record 20), which has no
delay step, so the release lays its top on E35's partition without it.

Results
-------

``make check-correlation``:

.. code-block:: text

   E30  correlation: placed estimate of 1000 worst paths: -4.1% to +12.7%, mean +1.2%, 6 beyond 10%, worst rec_data_port[42]$_DFF_P_/QN to rec_data[42]
   E30  correlation: groute estimate of 1000 worst paths: -4.8% to +26.0%, mean +2.2%, 5 beyond 10%, worst rec_data_port[11]$_DFF_P_/QN to rec_data[11]
   E31  correlation: FAIL, 5 misses: M3 capacitance estimated -5.5% off extraction; M6 capacitance estimated +5.7% off extraction; 1 of 1000 paths at placed beyond 10% of their extracted delay; 1 of 1000 paths at cts beyond 10% of their extracted delay; 1 of 1000 paths at groute beyond 10% of their extracted delay
   E33  correlation: placed estimate of 1000 worst paths: -11.7% to +12.1%, mean +1.3%, 2 beyond 10%, worst in_data[28] to in_data_port[28]$_DFF_P_/D
   E33  correlation: groute estimate of 1000 worst paths: -15.4% to +11.8%, mean +1.5%, 2 beyond 10%, worst in_data[9] to in_data_port[9]$_DFF_P_/D
   E35  correlation: placed estimate of 1000 worst paths: -2.8% to +6.0%, mean +0.5%, 0 beyond 10%, worst u_scanner.u_automaton.state[1]$_DFFE_PP_/QN to u_scanner.u_automaton.state[75]$_DFFE_PP_/D
   E35  correlation: groute estimate of 1000 worst paths: -2.5% to +3.0%, mean +0.8%, 0 beyond 10%, worst u_scanner.u_automaton.state[108]$_DFFE_PP_/QN to u_scanner.u_automaton.state[50]$_DFFE_PP_/D
   E35  correlation: PASS, capacitance within 5% on M2 to M6, delays within 10%, every stage within 37.5 ps of extraction

E34 is E35 before its final hold repair, and its report passes with nearly
the same figures (global routes -2.5% to +3.4%, M3 +3.8%).

.. list-table::
   :header-rows: 1

   * - item
     - E30 (E32)
     - E31
     - E33
     - E35
   * - M3, M4, M6 against their fit
     - -2.5%, +1.6%, +1.8%
     - -5.5%, +2.2%, +5.7%
     - +0.2%, +0.0%, +3.0%
     - +3.7%, -0.4%, +3.1%
   * - paths beyond 10% (placement, tree, global routes)
     - 6, 6, 5
     - 1, 1, 1
     - 2, 2, 2
     - 0, 0, 0
   * - ``core_rst_n`` to ``_42760_/A1``, placement estimate
     - +3.0%
     - +12.2%
     - -1.5%
     - -0.6%
   * - setup at SS, flow / sign-off timing
     - +108.7 / +109.0 ps
     - +82.6 / +102.0 ps
     - +78.3 ps / not run
     - +50.2 / +64.6 ps
   * - hold at FF, flow / sign-off timing
     - +11.8 / +11.5 ps
     - +3.8 / +3.8 ps
     - +10.4 ps / not run
     - +16.8 / +16.3 ps
   * - worst clock slew at TT, sign-off timing
     - not recorded
     - 60.008 ps (fails)
     - not run
     - 36.229 ps
   * - tree builder's worst slew at a register
     - 79.8 ps
     - 77.7 ps
     - 51.3 ps
     - 49.1 ps
   * - hold cells (flow's last stage)
     - 764
     - 525
     - 516
     - 1,338
   * - cell area
     - 8,180.8 um2
     - 8,100.6 um2
     - 8,131.3 um2
     - 8,238.5 um2
   * - gcell edges over all tracks, router violations, antenna
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

Setup after routing fell from +108.7 ps (E30) to +50.2 ps, on paths from
the aligner's ``window_data`` to the parser's ``literal_chunk`` inside the
decoder. No port path is among them. The final hold repair of E35 reported
one endpoint below 12 ps and inserted 430 hold buffers, most on shift paths,
for 0.3% more cell area.

Sign-off timing of E35, ``signoff run signoff/rxe_engine.toml --only timing``
with its own ``--out`` folder:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 779 s
   PASS  parasitics   3 of 3 items passed, 784 s
   PASS  slack        36 of 36 items passed, 787 s
   PASS  corners      11 of 11 items passed, 787 s
   PASS  exceptions   3 of 3 items passed, 1705 s
   PASS  constrained  19 of 19 items passed, 1706 s
   PASS  clocks       16 of 16 items passed, 1706 s
   PASS  sdc          21 of 21 items passed, 1707 s
   figures: period_ns=1.25 setup_slack_ns=0.06462 hold_slack_ns=0.016307 timed_endpoints=64406 exceptions=10 excepted_endpoints=6010 max_delays_ns=12.4
   SIGNOFF PARTIAL rxe_engine (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The worst clock slew at TT is 36.229 ps, at
``u_scanner.u_snapshot.saved_value[414]$_DFF_P_/CLK``, and the core port
registers stand within 12.0 ps of their clock's mean at every corner.

The top on E35:

.. list-table::
   :header-rows: 1

   * - item
     - T30 (on E32)
     - T31
     - T32
   * - final setup at SS, flow
     - +187.2 ps
     - +195.1 ps
     - +193.9 ps
   * - final hold at FF, flow
     - +13.3 ps
     - +13.8 ps
     - +13.9 ps
   * - hold cells
     - 779
     - 1,354
     - 1,454
   * - cell area
     - 6,859.1 um2
     - 6,871.5 um2
     - 6,878.6 um2
   * - ring registers against the top's, flat, SS and FF
     - -3.4 to +17.9 ps
     - +20.1 to +30.8 ps (fails)
     - -12.0 to +18.1 ps
   * - core registers against the top's, flat, SS and FF
     - -6.0 to +6.9 ps
     - -5.9 to +10.2 ps
     - -5.9 to +8.4 ps

The top's register hold cells doubled against T30 (1,086 on T31 and 1,199
on T32, against 560). The partitions' output registers now stand at their
pins, so their paths to the top's registers are likely shorter and in need
of hold delay; where the new cells stand was not measured.

The project's own checks on E35 and T32:

.. code-block:: text

   flat_timing: PASS, flat worst setup 50.2 ps and hold 13.9 ps; the views were up to 1222.1 ps optimistic at a pin, 33.9 ps near failing
   clock_skew: PASS, every partition's registers within 18.1 ps of the top's (worst u_engine7 ring at FF)
   utilization: PASS, rxe_engine from 50.51% placed to 51.46% routed, rxe_top from 87.14% placed to 87.23% routed
   slvt_share: PASS, SLVT cells rxe_engine 1.23%, rxe_top 0.24%, at most 32% each
   channels: PASS, 6 channels of 11.45 to 11.45 um, at most 12.0, with no cell or row
   clock_cells: PASS, rxe_engine 889 tree cells, rxe_top 882 tree cells, every one an LVT buffer or inverter, and no SLVT flop
   memory_clock: PASS, 9 memories lead their flops by 56.6 to 70.0 ps at SS, hold slack at their inputs 27.4 ps or more
   m7_bands: PASS, 27557 top M7 shapes, none in the 26 bands
   scan_shift: PASS, 5 chains
   scan_shift: PASS, 9 chains (the top through the partitions)

The floorplan check passes at both levels. The partition's tree has 889
cells against 557 on E32, the cost of the lower slew bound, and the top's
882 against 1,247 on T30, a change that was not looked into.

Misses and what was not run
---------------------------

- Only the timing group of the sign-off command ran on E35, and nothing of
  it on the top. The layout, function, decks and project checks of either
  level were not run. The record check compares a release run with
  ``runs/signoff.csv``, where W16 holds +109.0 ps of setup for the
  partition: E35's +64.6 ps lies far beyond its 2%, so the next release run
  needs ``SIGNOFF_RECORD=1`` to renew that reference.
- Setup after routing fell to +50.2 ps in the flow, well inside the
  specification's bound but 58.5 ps below E30, on decoder paths that no
  change here touched. The partition's placed WNS, +57.1 ps, moved the
  other way (E30: -13.7 ps).
- The final hold repair of E35 reported one endpoint under its margin and
  inserted 430 buffers. Why so many for one endpoint was not looked into.
- The ring chain starts on ``u_ring_node.ring_out[7]``, 68 um from
  ``scan_in[4]``: the nearest ring flop, since the ring output registers now
  stand by their own pins. The core chains start within 5.3 um of theirs.
- The top's register hold cells doubled (1,199 on T32 against 560 on T30).
  Their cost in area is 0.3%, and in power it was not measured.
- The final stage checks no antennas after its repair, which rerouted 429
  nets of E35, and the sign-off antenna check was not run.
- M3's fit moved again: 0.1767 fF/um on E33 and 0.1707 on E35. Over E24,
  E29, E31, E33 and E35 it spans 0.1706 to 0.1815, and the new value,
  0.1770, lies inside that spread.
- Of the project's own checks, the hand-off views, the drop sum (which
  reads a whole sign-off run's reports), the four-state reset and ring
  reset benches, equivalence and the bad-input runs of the checks were not
  run.
- One comment of the placement script was reworded after E35. The placement
  stage ran again on the reworded script and wrote both levels' placed
  databases byte for byte as before.
