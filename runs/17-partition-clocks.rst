T27 to T29: a matched clock tree for the partitions and a balance after routing
==============================================================================

T26 failed the project's skew check: the core registers of four partitions
stood 34.2 to 51.6 ps before the top's (limit 30 ps). Commit 4851463 gives
the partitions' ``core_clk`` pins a tree of their own and adds a balance
stage after routing (specification, section Clock trees). T27 is the top of
commit c41a516 from a clean checkout, on the partition E30.

Cause
-----

The tree builder hung each partition pin on a different leaf of the register
tree and balanced it against the partition's last register. The tree stage
then moved each pin's mean with 0 to 2 ``BUFx4`` delay buffers of about 35 ps
each against a 12 ps tolerance, on the placement estimate. That estimate
read 1 to 39 ps off extraction, differently for each pin, because each pin's
branch had its own wire and its own cells. The branches also differed in
their share of cell and wire delay: the pins' arrival at FF was 0.59 to 0.68
of that at SS on T26, so the spread at FF (56 ps) was larger than at SS
(48.5 ps).

Fix
---

* The partitions' ``core_clk`` pins leave the clock before the tree
  builder runs. After it, each pin gets a ``BUFx8_ASAP7_75t_L`` driver beside
  it, and the drivers are joined in pairs by ``BUFx24_ASAP7_75t_L`` nodes, a
  column across the spine, then two columns, then the halves, with one
  repeater on each 194.4 um half. The tree stage checks that every path has
  the same cells and length (5 cells and 400.2 um on T27).
* A chain of ``BUFx24_ASAP7_75t_L`` feeds the tree's root from the register
  tree's first net. The register tree then waits behind ``BUFx24`` buffers
  at its root, one at a time, until the partitions' mean register clock lies
  within half a buffer of 8 ps early: nine buffers on T27.
* The new stage ``balance`` times the routed top at SS and at FF, each in a
  session of its own, sizes the tree's cells or adds a ``BUFx4`` before a
  driver, one change at a time, routes the changed nets again and extracts,
  until every partition is within 10 ps at both corners.
* ``ring_clk`` stays on the register tree, as before.
* The tree's nets are not routed ahead of the signal nets; the global and
  detailed router take them with the rest, at the wider rule.

Results
-------

Offsets of each partition's mean core register clock from the top's, in ps.
The tree, global route, routed and balance columns come from the pin's
arrival and the partition view's mean latency (the tree and global route
columns at SS only), the check columns from the skew check, which times both
levels flat.

.. list-table::
   :header-rows: 1

   * - partition
     - tree SS
     - global route SS
     - routed SS / FF
     - after balance SS / FF
     - check T27 SS / FF
     - check T26 SS / FF
   * - u_engine0
     - -19.3
     - -1.1
     - -10.9 / +7.1
     - -7.0 / +7.2
     - -5.1 / +6.6
     - -34.2 / -51.6
   * - u_engine1
     - -19.3
     - -6.7
     - -10.5 / +7.3
     - -6.6 / +7.5
     - -4.6 / +6.8
     - -27.9 / -45.5
   * - u_engine2
     - -23.0
     - -4.6
     - -10.8 / +6.9
     - -6.7 / +2.3
     - -4.7 / +1.7
     - -11.6 / -10.7
   * - u_engine3
     - -23.3
     - -5.9
     - -13.2 / +4.8
     - -7.9 / -1.2
     - -5.9 / -1.8
     - -9.9 / -6.0
   * - u_engine4
     - -19.3
     - -1.0
     - -10.9 / +7.1
     - -7.1 / +7.2
     - -5.1 / +6.6
     - -8.6 / -36.7
   * - u_engine5
     - -19.2
     - -6.5
     - -10.4 / +7.4
     - -6.6 / +7.5
     - -4.6 / +6.9
     - -27.8 / -45.4
   * - u_engine6
     - -23.0
     - -4.5
     - -10.6 / +7.0
     - -6.5 / +2.5
     - -4.5 / +1.9
     - +14.3 / +4.4
   * - u_engine7
     - -23.3
     - -5.7
     - -13.2 / +4.8
     - -8.0 / -1.3
     - -6.0 / -1.9
     - -9.9 / -5.9

Before the change, on T26, the tree stage's estimate and extraction
disagreed by partition. The tree column is the stage's own report after its
delay buffers; the extracted column is T26's final database read through
the partition views in the same way as the balance stage reads T27:

.. list-table::
   :header-rows: 1

   * - partition, T26
     - tree SS (delay buffers)
     - extracted SS
     - check SS / FF
   * - u_engine0
     - +4.9 (1)
     - -39.1
     - -34.2 / -51.6
   * - u_engine1
     - +10.5 (1)
     - -32.7
     - -27.9 / -45.5
   * - u_engine2
     - -4.7 (1)
     - -16.4
     - -11.6 / -10.7
   * - u_engine3
     - +2.8 (1)
     - -14.7
     - -9.9 / -6.0
   * - u_engine4
     - +10.7 (2)
     - -13.4
     - -8.6 / -36.7
   * - u_engine5
     - -8.5 (1)
     - -32.6
     - -27.8 / -45.4
   * - u_engine6
     - +13.0 (2)
     - +9.4
     - +14.3 / +4.4
   * - u_engine7
     - -11.2 (1)
     - -14.6
     - -9.9 / -5.9

On T26 the step from the tree stage to extraction ranged from -3.4 to
-44.0 ps, and the views read 4.8 ps earlier than the flat check at SS,
because the pins' edges there were 58 ps slow.

The estimates still move between stages, by 8 to 12 ps from the tree stage
to extraction, but they move together: after extraction the eight
partitions lie within 2.8 ps of each other at SS and 2.6 ps at FF, where T26
spread 48.5 and 56.0 ps. One round of the balance resized the feed buffer,
one repeater and one column node:

.. code-block:: text

   core_clk: size core_clk_tree_feed_1, foretold worst offset 10.3 ps
   core_clk: size core_clk_tree_repeater_9, foretold worst offset 9.7 ps
   core_clk: size core_clk_tree_node_4, foretold worst offset 9.0 ps
   detailed route: 0 violations after the balance
   balance: worst partition offset 8.0 ps over the corners, window 10.0 ps
   clock_skew: PASS, every partition's registers within 17.9 ps of the top's (worst u_engine6 ring at SS)

The views' estimate after the balance lies within 2.1 ps of the flat check
at SS and 0.9 ps at FF, since the ``BUFx8`` driver gives each pin a short,
sharp edge. The ring clock, still on the register tree, is the worst item
of the check, at +17.9 ps.

The partitions' paths and the top's registers now scale alike between the
corners: the top's mean falls from 596.4 ps at SS to 370.7 ps at FF (0.62)
and the partitions' from 591.3 to 377.3 ps (0.64).

T27 against T26:

.. list-table::
   :header-rows: 1

   * - figure
     - T26
     - T27
   * - setup, final stage, SS
     - +177.0 ps
     - +187.2 ps
   * - hold, final stage, FF
     - +13.7 ps
     - +13.3 ps
   * - hold buffers, final stage
     - 2,018
     - 779
   * - cell area
     - 6,940.6 um2
     - 6,859.1 um2

The hold buffers are those that the final stage counts over its repairs.
Why T27 needed fewer was not analysed.

A second layout
---------------

T29 repeats T27 with the top's M9 grid of T25 (5.0 um pairs under each bump
column, branch commit 3144180, not merged), the change that had moved the
partitions' balance between T25 and T26. The tree stage again needed nine
buffers at the register tree's root, and the partitions again moved
together:

.. list-table::
   :header-rows: 1

   * - stage, T29
     - SS
     - FF
   * - tree stage, placement estimate
     - +3.1 to +7.3
     -
   * - global routes
     - +16.3 to +19.5
     -
   * - extracted, before the balance
     - +4.2 to +8.3
     - +9.8 to +13.4
   * - extracted, after one round of the balance
     - -3.4 to -0.4
     - +5.3 to +7.3
   * - skew check, flat
     - -1.5 to +1.6
     - +4.6 to +6.6

The balance resized the feed buffer and one repeater. The ring clock, which
keeps the register tree, reached +23.8 ps at SS on T29 (limit 30 ps). T29's
final stage gave setup +180.4 ps and hold +13.3 ps.

Top wires over the partitions
-----------------------------

The top may route M1 to M6 over a partition where its abstract shows free
tracks. ``checks/layout/over_partitions.py`` measures that wire from the
final DEF: T26 holds 3,913 um of M2 to M6 inside the partitions' outlines
and T27 4,439 um (M2 631.5, M3 26.3, M4 830.4, M5 1,059.8 and M6 1,890.9 um),
beside the M7 that the top is meant to use there.

T28 laid the top of T27 on an abstract that closes M1 to M6 over the whole
partition but for windows at the signal pins (branch commit e3967e5, not
merged). Global routing stopped with 13 gcell edges over all tracks, all
horizontal and all at the south stream pins over ``u_engine5`` and
``u_engine6`` (y = 0 to 28 um), where the pins' nets need a short
horizontal jog to reach their M7 tracks:

.. code-block:: text

   global route: 15 gcell edges into the reserve, 13 over all tracks, worst setup slack 174.6
   Horizontal congestion capacity:0 usage:1 (443.46, 25.08) - (444.03, 25.65) net:m_axis_tdata[58]

T23 had stopped with 93 such edges when the pins spread over 96 um; the
128 um window of T24 brought that to 13, but not to zero. The change is not
kept, and the weakness stays listed with T27's length.
