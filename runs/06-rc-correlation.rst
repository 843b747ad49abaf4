R1: wire estimates from the extraction rules
============================================

The layout stages estimate wires before extraction: placement with one
resistance and capacitance per um for every wire, the clock tree stage the
same with the tree's own clock wires, and global routing with a value per
layer. Up to commit 68d45b4 these came from the platform's set-up script,
whose values were fitted on other designs. On the routed partition of E7 the
correlation report found them off extraction on most layers, and the
resistance of M2 to M4 was 12 to 56% high.

From commit d02fa64 the technology set-up takes every value from the kit's
extraction rules, the file that extraction itself reads. Each layer's
resistance is the rules' value for the LEF width. Its capacitance is that of a
wire between the layers below and above it with a neighbour one free track
away on each side, which is the median spacing that the router left between
signal wires on M3 to M6 of E7 (two free tracks for clock wires, whose rule
doubles the spacing). The placement values weight the layers by the wire and
cuts of E7's routed partition, and add the cuts' resistance to each um of
wire, since placement draws no vias. Via resistance stays the platform's,
because the rules hold none.

The figures below come from ``make check-correlation
CHECK_ENGINE_DIR=build/flowc/rxe_engine`` with ``RC_TCL`` pointing at the
old and the new set-up, which times E7's databases of each stage again with
that set-up's wire estimates at the slow corner.

Per-layer values
----------------

Global routing's value against the fit to extraction over 50,048 nets, in
fF/um and ohm/um. Resistance is fitted with R2 1.000, capacitance with 0.974.

.. list-table::
   :header-rows: 1

   * - layer
     - C extracted
     - C before
     - C after
     - R extracted
     - R before
     - R after
   * - M2
     - 0.1987
     - -7.1%
     - -25.4%
     - 29.70
     - +55.6%
     - +0.0%
   * - M3
     - 0.1685
     - -8.6%
     - -4.8%
     - 31.29
     - +16.1%
     - +0.0%
   * - M4
     - 0.1653
     - +14.6%
     - +2.8%
     - 18.06
     - +12.5%
     - -0.1%
   * - M5
     - 0.1661
     - +3.3%
     - -0.2%
     - 19.00
     - +1.6%
     - -0.1%
   * - M6
     - 0.1377
     - +27.9%
     - +10.7%
     - 11.88
     - -0.1%
     - +0.0%
   * - placement, signal
     - 0.1719
     - +0.8%
     - -6.7%
     - 46.42
     - -30.4%
     - +0.5%
   * - placement, clock
     - 0.1451
     - -0.4%
     - +6.7%
     - 41.24
     - +24.6%
     - +0.5%
   * - clock tree on M5
     - 0.1451
     - +18.2%
     - +14.2%
     - 41.24
     - -53.2%
     - -53.9%

The rules give these capacitances, in fF/um, for a wire between its layers
below and above with no, one or two free tracks to its neighbours. The middle
column is the new set-up's.

.. list-table::
   :header-rows: 1

   * - layer
     - no free track
     - one
     - two
   * - M2
     - 0.2289
     - 0.1482
     - 0.1395
   * - M3
     - 0.2410
     - 0.1605
     - 0.1384
   * - M4
     - 0.2627
     - 0.1699
     - 0.1810
   * - M5
     - 0.2627
     - 0.1658
     - 0.1550
   * - M6
     - 0.2520
     - 0.1525
     - 0.1493

Stage margins
-------------

Each stage's worst setup slack against extraction on the same 38,048
endpoints, in ps. A positive figure is optimism, and the bar is 37.5 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS before
     - WNS after
     - between registers before
     - between registers after
   * - placement
     - +53.1
     - +55.3
     - +77.2
     - +83.4
   * - clock tree
     - -5.6
     - -1.7
     - -33.8
     - -37.2
   * - global route
     - -6.2
     - -3.2
     - -11.8
     - -1.6

The 1,000 worst paths of the routed partition, timed with each estimate,
stay within 5% of their extracted delay: placement -1.9 to +4.6% (mean
+1.7%), global route -3.0 to +2.9% (mean -0.2%, before +2.2%).

The placement margin does not come from the wires. The routed netlist timed
with the placement estimate and ideal clocks reads 133.2 ps between registers
against the placed netlist's 199.7, and the built tree takes it to 114.2,
against 116.3 extracted. The new wire values therefore put placement 2.1 ps on
the pessimistic side of extraction on the same netlist, where the old ones
were 5.6 ps optimistic. The rest is 66.5 ps of netlist and placement change
after the placement stage and 19.0 ps of clock skew. The worst port path
(``core_rst_n`` to ``rec_valid``) gains the output buffer that the clock tree
stage inserts, 65 ps, which placement cannot see.

On the same 471 clock nets of the tree stage, the clock wire capacitance
that the layout program estimates is +3.9% off extraction, against +12.5%
before. The program prices clock wires by the layers they will be routed on
and by the signal value, and ignores the clock wire setting of the set-up
and the tree stage's ``set_wire_rc -clock -layer``.

A second layout, E8 (scripts of commit e8a9bd5), gave the same picture with
the weights of E7: M2 -22.3%, M3 -5.8%, M4 -1.8%, M5 -3.8% and M6 +12.9%.
No stage read more than 5.0 ps more optimistic than extraction there, and
global routing came from 34.8 to 15.8 ps on the pessimistic side. Its port
paths from ``in_data`` stay beyond 10% of their extracted delay, 5 at
placement and 3 at global routing (10 and 7 before).

Misses
------

- M2 is 25.4% below the fit. M2 carries the pin access, with 3.3 V1 and 4.1
  V2 cuts per um of wire, so the fit cannot tell M2's wire from its cuts.
  With a free capacitance for each via layer the fit puts M2 at 0.232 fF/um
  and V1 at -0.028 fF a cut, which is not physical. Even a wire with
  neighbours on both adjacent tracks reads only 0.229 in the rules.
- M6 is 10.7% above the fit. The partition routes nothing above M6, and M5
  lies under only 16% of M6's wire. Without M5 below, the rules give 0.127 to
  0.133 fF/um at the same spacing, within the 0.125 to 0.139 that the fit
  gives with different via terms.
- Placement's signal capacitance is 6.7% low, as it follows from M2 and M3.
  Over all signal nets of the routed netlist, the placement estimate gives
  7.8% less wire capacitance than extraction, against 0.4% before.
- Placement's clock value is 6.7% high. Clock wires have few neighbours, so
  the layers above and below, which the rules assume present, weigh more,
  and the rules' M4 entry at two free tracks lies 12% above those beside it.
  The layout program does not use this value.
- The clock tree line compares M5's layer value with extracted clock wires.
  Its resistance leaves out the 21 ohm/um that the cuts add to clock wires.
- Placement stays 55.3 ps (83.4 between registers) more optimistic than
  extraction, for the reasons above.

Not checked: the top, which has no routed layout yet, and a layout run with
the new values, which change the estimates of synthesis and of every stage.
The E7 figures and the spacing medians were read from E7's routed DEF and
databases; the clock skew and netlist figures from sessions on E7's placed
and routed databases.
