T41 to T46: a matched clock tree for the partitions' ring clock
===============================================================

Record 17 gave the partitions' ``core_clk`` pins a matched tree of their own
and added the balance stage after routing, but ``ring_clk`` stayed on the
register tree. Its partitions landed within 17.9 ps of the top's ring
registers on the release layout (T30, the DEF of T27) and within 23.8 ps on
T29, against the 30 ps limit of the skew check. Commits 67fc5e1 and 4d149b8
give the ring clock the same tree and balance (specification, section Clock
trees). Every run here is the top of this branch on the release partition
E32. T42, T44 and T46 carry the M9 grid of T25 and release 1.0 (5.0 um
pairs under each bump column, commit d470106), applied to a scratch copy of
the branch as T29 was and not committed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - M9 grid
     - what changed
   * - T41
     - 67fc5e1
     - release
     - ring tree, register tree behind buffers alone
   * - T42
     - 67fc5e1
     - release 1.0
     - as T41
   * - T43
     - 4d149b8
     - release
     - register trees on a chain back along the feed
   * - T44
     - 4d149b8
     - release 1.0
     - as T43
   * - T45
     - 4d149b8, window 5 ps
     - release
     - tried, not kept
   * - T46
     - 4d149b8, window 5 ps
     - release 1.0
     - tried, not kept

Cause
-----

The ring pins hung on leaves of the register tree, and the tree stage gave
a pin more than 12 ps early a ``BUFx4`` delay buffer. The buffer's step
(45.8 ps on u_engine2) was far coarser than that tolerance, and the
placement estimate moved by pin on the way to extraction. On the release layout, u_engine2 and u_engine6 took
one buffer each, which the tree stage read at +14.7 and +14.6 ps after
legalizing, and the flat check at +17.8 and +17.9 ps, while the other six
partitions stood within 3.4 ps of the mean:

.. code-block:: text

   u_engine2/ring_clk: registers -17.7 ps from the top's mean, 28.1 after 1 buffers
   u_engine6/ring_clk: registers -25.9 ps from the top's mean, 14.5 after 1 buffers
   clock_skew: PASS, every partition's registers within 17.9 ps of the top's (worst u_engine6 ring at SS)

Fix
---

Commit 67fc5e1:

* The ring pins leave the clock with the core pins, and each clock in
  ``partition_tree_ports`` gets the same tree: a ``BUFx8`` driver beside
  each pin, ``BUFx24`` nodes and repeaters, five cells and 428.3 um on every
  ring path, and the wider routing rule. The tree stage stops if a
  partition clock has no tree of its own. The delay buffers and their
  settings ``partition_delay_*`` are gone.
* The wider rule is now set on each net of the tree before the offsets are
  read. It speeds the estimate by 18.7 ps for ``core_clk`` and 29.1 ps for
  ``ring_clk``, and it was set after the padding before, which is why T27's
  nine buffers stood at -14.5 ps in the padding loop and at -19.2 to
  -23.3 ps in the tree stage's report.
* The register tree takes buffers until the partitions are at or before
  the aim of -8 ps, rather than within half of a nominal 35 ps step of it.
  The old stop could leave them up to 9.5 ps late, which the balance
  cannot take back, and once the wider rule was set first it stopped
  ``core_clk`` at +5.4 ps.
  On the release layout ``core_clk`` keeps T27's nine buffers and tree
  stage exactly.

T41 then needed 17 buffers at the ring register tree's root, since that
tree holds 90 registers and some 85 ps at SS, and the partitions' path
begins with four feed buffers from the west edge. After extraction the ring
partitions stood 25 ps later against the top's at FF than at SS. Timed at
each corner alone on T41's balanced database, the buffers at the root
(from the first one's output to the last one's) fell to 0.615 of their SS
delay at FF (408.5 to 251.2 ps), the partitions' path from the first feed
buffer's output to the pin to 0.656 (308.1 to 202.0 ps), and the
partition's own ring tree, by its views, to 0.70 (119.7 to 84.0 ps).
Resizing cells of the tree cannot close a gap between the corners, so the
balance split it:

.. code-block:: text

   balance: worst partition offset 16.2 ps over the corners, window 10.0 ps
   clock_skew: PASS, every partition's registers within 15.8 ps of the top's (worst u_engine2 ring at FF)

Commit 4d149b8:

* Each register tree hangs on a chain of ``BUFx24`` that runs back from the
  end of the feed along the feed's points, so the top's registers share the
  feed and their path holds wire as the partitions' path does. Both clocks
  then took seven buffers at the root on the release layout.
* The balance sizes only the nodes, repeaters and drivers, since a change
  to the feed or the chain back moves both sides alike.

.. code-block:: text

   ring_clk: fed from clknet_0_ring_clk over 4 buffers and back, partitions +145.6 ps from the top's registers
   ring_clk: register tree behind 7 buffers, partitions -25.5 ps from the top's registers
   ring_clk: size ring_clk_tree_node_16, foretold worst offset 11.7 ps
   ring_clk: size ring_clk_tree_repeater_17, foretold worst offset 10.0 ps
   balance: worst partition offset 8.4 ps over the corners, window 10.0 ps
   clock_skew: PASS, every partition's registers within 6.4 ps of the top's (worst u_engine6 core at SS)

The partition's layout stage of the clock tree was not run again. Both
commits change only the top's branches of that script, so E32's database
stands. Commit 28eb90e changes only comments in the top's scripts and
settings, and a rebuild with it gave T43's final DEF byte for byte.

Results
-------

Offsets of the partitions' mean register clock from the top's, in ps, as
the lowest and highest of the eight. The tree, global route, extracted and
balance rows come from the pin's arrival and the partition view's mean
latency, the check rows from the skew check, which times both levels flat.

.. list-table:: Release layout
   :header-rows: 1

   * - stage
     - T41 core
     - T41 ring
     - T43 core
     - T43 ring
   * - tree, SS
     - -23.3 to -19.2
     - -22.9 to -21.5
     - -33.5 to -29.4
     - -26.2 to -24.8
   * - global routes, SS
     - -10.1 to -4.0
     - +16.7 to +20.9
     - -19.8 to -13.4
     - -17.0 to -13.9
   * - extracted, SS
     - -13.9 to -11.4
     - +4.5 to +8.2
     - -27.1 to -24.1
     - -21.4 to -17.4
   * - extracted, FF
     - +4.1 to +6.5
     - +29.8 to +33.1
     - -7.2 to -4.5
     - -1.4 to +2.2
   * - after the balance, SS
     - -8.6 to -6.5
     - -15.3 to -12.3
     - -8.4 to -2.5
     - -5.6 to -1.7
   * - after the balance, FF
     - +3.0 to +7.5
     - +13.5 to +16.2
     - -4.2 to -2.0
     - -1.7 to +2.3
   * - balance rounds
     - 2
     - 2
     - 1
     - 1
   * - check, SS
     - -6.6 to -4.5
     - -12.9 to -9.7
     - -6.4 to -0.5
     - -3.2 to +0.8
   * - check, FF
     - +2.4 to +6.9
     - +13.0 to +15.8
     - -4.9 to -2.6
     - -2.2 to +1.9

The skew check by partition on the release layout, before (T30, in a build
of main at this branch's start, whose core figures equal T27's in record
17) and after (T43):

.. list-table::
   :header-rows: 1

   * - partition
     - core SS T30 / T43
     - core FF T30 / T43
     - ring SS T30 / T43
     - ring FF T30 / T43
   * - u_engine0
     - -5.1 / -6.3
     - +6.6 / -3.6
     - +3.4 / -1.5
     - +15.9 / -2.2
   * - u_engine1
     - -4.6 / -5.0
     - +6.8 / -2.7
     - -3.1 / +0.7
     - +8.9 / -0.3
   * - u_engine2
     - -4.7 / -6.4
     - +1.7 / -4.0
     - +17.8 / -0.4
     - +13.4 / +1.9
   * - u_engine3
     - -5.9 / -0.5
     - -1.8 / -4.9
     - -2.1 / -3.1
     - +11.1 / -0.4
   * - u_engine4
     - -5.1 / -6.2
     - +6.6 / -3.6
     - +3.7 / -1.5
     - +16.2 / -2.2
   * - u_engine5
     - -4.6 / -5.0
     - +6.9 / -2.6
     - -3.4 / +0.8
     - +8.6 / -0.3
   * - u_engine6
     - -4.5 / -6.4
     - +1.9 / -4.0
     - +17.9 / -0.6
     - +13.6 / +1.8
   * - u_engine7
     - -6.0 / -0.5
     - -1.9 / -4.9
     - -1.9 / -3.2
     - +11.2 / -0.4

The eight ring paths now lie within 1.4 ps of each other at the tree stage
and 4.0 ps after extraction, where T30's tree stage spread them over 25.5
ps. The ring registers' worst offset falls from 17.9 to 3.2 ps and the
core's from 6.9 to 6.4 ps.

A second layout
---------------

With the M9 grid of release 1.0, the tree stage took ten and 16 buffers
on T42 and eight for either clock on T44:

.. list-table:: M9 grid of release 1.0
   :header-rows: 1

   * - stage
     - T42 core
     - T42 ring
     - T44 core
     - T44 ring
   * - tree, SS
     - -22.1 to -17.8
     - -19.3 to -17.8
     - -26.4 to -22.2
     - -20.0 to -18.5
   * - global routes, SS
     - -10.9 to -6.5
     - +9.2 to +19.1
     - -14.9 to -10.9
     - -8.5 to +1.0
   * - extracted, SS
     - -18.5 to -16.7
     - +13.4 to +18.5
     - -23.4 to -21.0
     - -8.3 to -5.4
   * - extracted, FF
     - -3.7 to -2.2
     - +36.2 to +40.7
     - -8.2 to -6.1
     - +8.6 to +10.9
   * - after the balance, SS
     - -1.8 to +0.2
     - -10.7 to -7.4
     - -5.2 to -3.7
     - -9.9 to -5.1
   * - after the balance, FF
     - -5.6 to -1.3
     - +11.0 to +15.3
     - -7.8 to -3.9
     - +5.0 to +9.0
   * - balance rounds
     - 4
     - 4
     - 1
     - 1
   * - check, SS
     - +0.2 to +2.2
     - -8.3 to -4.9
     - -3.3 to -1.7
     - -7.4 to -2.7
   * - check, FF
     - -6.3 to -1.9
     - +10.5 to +14.9
     - -8.5 to -4.5
     - +4.5 to +8.5

.. code-block:: text

   balance: worst partition offset 9.9 ps over the corners, window 10.0 ps
   clock_skew: PASS, every partition's registers within 8.5 ps of the top's (worst u_engine1 ring at FF)

T29 had read the ring at up to 23.8 ps and the core at up to 6.6 ps. T44
takes the ring to 8.5 ps, but its core registers stand up to 8.5 ps early
at FF (u_engine7), 1.9 ps worse than T29. The balance sized two core nodes
for a foretold worst of 5.5 ps, the views then read 7.8 ps, and the stage
stopped because every partition was inside its 10 ps window. The ring's
global route estimates on T44 spread over 9.5 ps, where extraction spread
them over 2.9 ps.

A narrower window
-----------------

T45 and T46 repeat T43 and T44 with the balance window at 5 ps, to let the
balance go on where T44's core stopped at 7.8 ps. Both ran all four rounds.
T45's check stayed at 6.4 ps (ring 3.6 ps) and T46's fell to 7.2 ps, but
T46's second round resized the column nodes of u_engine1 and u_engine5 and
of u_engine3 and u_engine7, which spread the core partitions from -4.5 to
+6.6 ps at SS, where T44 held them within 1.6 ps:

.. code-block:: text

   balance: worst partition offset 9.3 ps over the corners, window 5.0 ps
   clock_skew: PASS, every partition's registers within 7.2 ps of the top's (worst u_engine7 core at FF)

The change gained nothing on the release layout and traded spread between
the partitions for 1.3 ps on the second, so the window stays at 10 ps.

Timing and area
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - T30
     - T41
     - T43
     - T29
     - T42
     - T44
   * - setup, final stage, SS
     - +187.2 ps
     - +184.7 ps
     - +188.4 ps
     - +180.4 ps
     - +173.0 ps
     - +186.6 ps
   * - hold, final stage, FF
     - +13.3 ps
     - +13.3 ps
     - +14.3 ps
     - +13.3 ps
     - +13.4 ps
     - +13.4 ps
   * - hold buffers, final stage
     - 779
     - 847
     - 958
     - not recorded
     - 1,542
     - 1,575
   * - cell area
     - 6,859.1 um2
     - 6,893.8 um2
     - 6,873.0 um2
     - 6,889.5 um2
     - 6,911.1 um2
     - 6,933.3 um2
   * - global route, edges over all tracks
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - router violations, route, balance and final
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

On T43 the project's flat timing check passed in both modes at both
corners (setup +116.6 ps, hold +11.8 ps) and the clock cell check passed
with 1,257 tree cells at the top, every one LVT. A sign-off run of T43
limited to its slack, clocks and electrical checks passed them all:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 492 s
   PASS  slack        36 of 36 items passed, 493 s
   PASS  clocks       16 of 16 items passed, 932 s
   figures: period_ns=1.25 setup_slack_ns=0.18919 hold_slack_ns=0.013874

Its clock figures were a skew of 20.8 ps, port registers within 12.5 ps of
their clock's mean and a clock slew of 52.5 ps. The project's channel, M7
band, SLVT share and utilization checks passed on T43 as well.

Not checked
-----------

* No whole sign-off run was made on T43 or T44. T43 passed the slack,
  clocks and electrical checks alone, and the top's drop, DRC, LVS and the
  rest are open for this change; T44 had none.
* The hold buffers of the final stage rose from 779 (T30) to 958 (T43), and
  the grid of release 1.0 takes about 1,550 with either commit. Traced
  through the final DEFs, every chain of T30 and T43 ends at a top
  register's D or SI pin. Chains fed from the partitions' ``rec_data`` and
  ``rec_last`` pins rose from 133 to 206 cells, where the partitions' core
  registers now stand earlier against the top's at FF (T30 -1.9 to
  +6.9 ps, T43 -4.9 to -2.6 ps), and chains fed from the top's own cells
  from 646 to 752; those were not traced further.
* T44's core registers miss T29's 6.6 ps by 1.9 ps, as above.
* The partition was not laid out again (E32 stands), and T42, T44 and T46
  ran in a scratch copy that is not part of the branch.
