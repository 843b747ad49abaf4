Integration notes
=================

Durance-RXE is delivered as one hard block, ``rxe_top``, with its eight
engine partitions inside. The block is 771.336 x 386.100 um (297,813 um2,
release 1.3, layout T50 of commit 0c33bad). You place it whole, feed its two
clocks and two resets, connect the two streams and the register ring, keep
your wires to the M7 bands that it leaves free, and feed its power grid from
bumps above it.

The figures on this page that name E40 or T50 come from the layouts of the
partition and the top at commit 0c33bad. The release run rebuilt both levels
as E41 and T51, whose final DEFs are those of E40 and T50 byte for byte.

The release run of release 1.3 (commit 6e13a3f) gave SIGNOFF PASS with the release bars at the
partition (W25) and at the top (W26), and every one of the project's own
checks passed in the same run, so the block is signed off at release 1.3 by
the project's definition (README, section Status, which also lists the
earlier releases). The README's table gives the verdicts and figures, and
``signoff/pending`` each open item with its cause.

Views
-----

``make handoff`` writes the hand-off views of both levels from their final
databases into ``build/handoff/rxe_top`` and ``build/handoff/rxe_engine``.
You need the top's views to place the block, and the partition's to time the
top's netlist with its partitions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file
   * - layout, merged and filled
     - ``rxe_top.gds``
   * - abstract
     - ``rxe_top.lef``
   * - timing models
     - ``rxe_top_SS.lib``, ``rxe_top_TT.lib``, ``rxe_top_FF.lib``
   * - netlists
     - ``rxe_top.v``, and ``rxe_top.physical.v`` with fill, taps and
       supply pins
   * - parasitics
     - ``rxe_top_SS.spef``, ``rxe_top_TT.spef``, ``rxe_top_FF.spef``
   * - constraints
     - ``rxe_top.func.SS.sdc``, ``rxe_top.func.TT.sdc``,
       ``rxe_top.func.FF.sdc``, and the same three of ``shift``

The partition's folder holds the same views of ``rxe_engine``. The abstract
leaves M7 open over the chip's bands and gives VDD and VSS every M9 strap as
a pin. The kit's extraction rules hold one RC model, so the parasitics are
the same at every corner. ``SHA256SUMS`` in ``build/handoff`` lists every
file of both levels.

Constraints
~~~~~~~~~~~

Each constraints file holds one mode at one corner and stands alone: it
sources nothing and names no register of the block. Time a level at a
corner with that corner's file, its netlist, its SPEF and the corner's
Liberty, with the partition's timing model of the same corner below the
top.

The port budgets (section Port budgets) count from the mean clock arrival
at the block's registers, which differs from corner to corner. Each file
therefore defines a virtual clock for each clock port, ``core_ports`` and
``ring_ports``, with the period and uncertainty of ``core`` and ``ring`` and
with that mean as its source latency, early and late. Every input and
output delay stands against the virtual clock of its port, and every
exception between ``core`` and ``ring`` covers the virtual clocks as well.
The block's own clocks propagate through its built trees. The means are
taken over the registers that sign-off counts, without the memories, the
partitions and the clock gates, in a session of each mode and corner on the
final database with the port drivers of the constraints. The head of each
file quotes them.

.. list-table:: Mean register clock arrival, early and late, in ps, on E40 and T50
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - SS
     - TT
     - FF
   * - ``rxe_engine`` ``core``
     - 226.5, 272.7
     - 172.1, 205.7
     - 142.3, 169.0
   * - ``rxe_engine`` ``ring``
     - 126.3, 145.7
     - 98.4, 113.6
     - 83.0, 95.7
   * - ``rxe_top`` ``core``
     - 531.4, 611.8
     - 407.7, 468.1
     - 337.3, 386.7
   * - ``rxe_top`` ``ring``
     - 458.7, 519.7
     - 354.1, 401.3
     - 294.6, 333.9

Both modes gave the same means on E40 and T50. A file of another corner
shifts every port path by the difference of the means, up to 225 ps at the
top's core clock between SS and FF, so always pair a file with its own
corner.

Timing on the hand-off files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff`` times each level in this way, in func mode at SS, TT
and FF and in shift mode at SS and FF, and fails on a negative setup or hold
slack or an unconstrained endpoint. The first stages of the reset
synchronizers, which only a reset pin reaches, count as constrained by the
``set_max_delay`` from that pin. On the release layouts E40 and T50 every
session passed with these worst slacks, in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 14 14 14 14

   * - level, mode
     - corner
     - setup
     - hold
     - input hold
     - output setup
     - output hold
   * - ``rxe_engine``, func
     - SS
     - +75.4
     - +47.9
     - +65.4
     - +75.4
     - +66.1
   * - ``rxe_engine``, func
     - TT
     - +124.9
     - +30.4
     - +36.6
     - +186.9
     - +46.3
   * - ``rxe_engine``, func
     - FF
     - +132.1
     - +16.8
     - +22.5
     - +249.6
     - +34.8
   * - ``rxe_engine``, shift
     - SS
     - +3636.9
     - +47.9
     - +65.4
     - +3704.6
     - +66.1
   * - ``rxe_engine``, shift
     - FF
     - +3819.1
     - +16.8
     - +22.5
     - +3826.3
     - +34.8
   * - ``rxe_top``, func
     - SS
     - +164.3
     - +28.8
     - +28.8
     - +164.3
     - +109.6
   * - ``rxe_top``, func
     - TT
     - +298.5
     - +26.8
     - +26.8
     - +301.0
     - +62.0
   * - ``rxe_top``, func
     - FF
     - +356.4
     - +13.7
     - +13.8
     - +370.3
     - +34.3
   * - ``rxe_top``, shift
     - SS
     - +3173.0
     - +28.8
     - +28.8
     - +4525.6
     - +109.6
   * - ``rxe_top``, shift
     - FF
     - +4536.1
     - +13.7
     - +13.8
     - +4849.0
     - +34.3

The worst setup path of each level in func mode at SS runs from the second
stage of its core reset synchronizer to an output port (``in_credit`` in the
partition, ``m_axis_tvalid`` at the top). The partition's worst input path
keeps +113.4 ps. The worst hold path at FF lies inside each level.

Comparison with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's sign-off gave setup +107.4 ps and hold +16.7 ps at the
partition (W25) and setup +182.1 ps and hold +11.6 ps at the top (W26), on
E41 and T51. The hand-off files of E40 and T50 give setup of
+75.4 ps and hold of +16.8 ps at the partition, and +164.3 ps and +13.7 ps
at the top. The check also times the same netlists and SPEF on the
project's own constraints, whose budgets count from the register nearest
the mean, as sign-off's do, and sets those port slacks beside the
hand-off's. The table splits the differences on the top at SS.

.. list-table:: Worst port slacks of ``rxe_top``, func mode at SS, in ps
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - timing
     - input setup
     - input hold
     - output setup
     - output hold
   * - sign-off (W28, on T51)
     - +182.1
     - +34.1
     - +234.0
     - +183.9
   * - project's constraints on the hand-off netlist and SPEF of T50
     - +185.0
     - +29.0
     - +207.1
     - +144.4
   * - hand-off file, netlist and SPEF of T50
     - +184.7
     - +28.8
     - +164.3
     - +109.6

Sign-off's figures are the worst input and output paths of its SS
reports. On T51 the inputs agree with the project's constraints within
2.9 ps in setup and 5.1 ps in hold. The hand-off files count from the mean
itself, and sign-off from the register nearest it. Sign-off's outputs read
26.9 ps more in setup (worst at ``m_axis_tvalid`` in both) and 39.5 ps more
in hold (sign-off's worst at ``scan_out[8]``, the project's at
``scan_out[3]``) than the project's constraints on the same netlist.

Part of the output difference comes from the choice of the reference
register. Many registers lie within a picosecond of the mean arrival, so a
small change in extraction picks another one. Sign-off chose
``u_dispatch.g_stage[2].west_held[56]``, and the project's constraints on
the hand-off SPEF chose ``u_station2.g_record[3].data[0]``, whose late
arrivals there differ by less than 0.01 ps and whose midway arrivals by
0.55 ps. The timer gives back the pessimism of the clock tree that the
reference register shares with the launching register. The launching
register of ``m_axis_tvalid`` (``u_core_reset.release_chain[1]``) shares the
tree down to ``clkbuf_leaf_8_core_clk`` with sign-off's reference, and only
down to ``clkbuf_1_1_0_core_clk`` with the project's. On the hand-off netlist and SPEF
with sign-off's reference register, the setup slack at ``m_axis_tvalid``
reads +222.8 ps (59.3 ps of pessimism given back, against 42.5 ps), which is
11.2 ps short of sign-off's +234.0 ps (run A1). At ``scan_out[3]`` the
choice changes nothing, since the launching register
``u_ring_node.u_crossing.answer_read_data[17]`` shares only the root buffers
with either reference. There the hold slack stays +144.4 ps against
sign-off's +186.3 ps, and those 41.9 ps, like the 11.2 ps in setup, have no
traced cause.

Outputs have less slack on the hand-off files than on the project's
constraints: 42.8 ps in setup and 34.8 ps in hold at the top at SS, 38.5 ps
and 22.0 ps at FF (T50), and 7.5 to 14.1 ps at the partition (E40).
Sign-off's reference register shares the root of the clock tree
with every launching register, and the timer gives back the early and late
spread of that shared part (clock reconvergence pessimism). A virtual clock
shares no part of the tree, and neither does the register on your side of
the port, so the hand-off figure is the one that holds in the chip.

The rest is the timing environment. Sign-off extracts its own parasitics
and times the layout in a session of its own, while the hand-off carries the
layout's SPEF. Release 1.3's flow gave setup +83.4 and +187.0 ps against
sign-off's +107.4 and +182.1 ps (E40, T50, W25, W26). On release 1.1's
layouts sign-off also saw each register's clock later than the layout
program, by 1.5 to 9.3 ps. That moves the reference register and the
capturing registers together, so it changes the port slacks far less. Its
cause was not traced.

The views come from the layouts as they stand. Those of release 1.3 come
from E40 and T50.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - edge
     - layer
     - ports
     - place
   * - south
     - M7
     - ``core_clk``, ``s_axis_*``, ``m_axis_*`` (229 pins)
     - a 128 um window at the middle of the edge, x = 321.7 to 449.7 um on
       T50's outline, on M7 tracks outside the bands and the top's M7
       straps
   * - west
     - M4
     - ``ring_*`` with ``ring_clk`` and ``ring_rst_n``, ``scan_*`` with
       ``scan_en``, ``core_rst_n``, ``test_mode`` (41 pins)
     - along the spine, y = 174.8 to 211.3 um

The pins are spread evenly over the free tracks of their window in the
order of these patterns, names in dictionary order, from west to east and
from south to north. The north and east edges have no pins. Exact pin
shapes are in the top's DEF. The streams reach the spine through the
channel between ``u_engine5`` and ``u_engine6`` or over those partitions on
M7 outside the bands (specification, section Floorplan).

M7 bands and routing over the block
-----------------------------------

The block keeps the chip's M7 bands free: vertical bands 10.24 um wide on a
30.72 um pitch from the block's west edge, 26 bands over T50's width, one
third of the M7 tracks. The top has no M7 wire, via, pin or strap in them
(none of 27,490 M7 shapes in T50), and the GDS merge stops on any shape
there. You may route your own wires in those bands. Outside them the block
uses M7 for signals and straps, and M8 and M9 over its whole area for
supply, so route nothing else over it. The partitions route on M1 to M6
only.

Power feed
----------

The block takes VDD and VSS from bumps above it. The top's power stage lays
one bump grid for each rail, and the sign-off drop analysis feeds the grid
from those bumps.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - rail
     - first bump (um)
     - pitch (um)
     - bumps on T50's outline
   * - VDD
     - 25, 25
     - 50 in x and y
     - 120 (15 columns, 8 rows)
   * - VSS
     - 50, 50
     - 50 in x and y
     - 105 (15 columns, 7 rows)

Each bump is a 16 um pad, and a bump is laid only where its whole pad lies
within the block. The chip's bump grid must put the block's first VDD bump
at (25, 25) um from its south-west corner, since the M9 straps stand under
those columns. Four 2.0 um M9 straps of the bump's rail run under each bump
column, 4 um apart. The drop analysis feeds each rail at the points where
its M9 straps cross under its pads, three along each strap (the pad's
centre and both edges), 1,440 points on VDD and 1,260 on VSS. The power stage
writes the bumps to ``bumps.csv`` and the feed points to
``power_sources.toml`` in the top's build folder, and the points where its
M7 straps cross the partitions' M6 pins to ``partition_sources.toml``.
``make power-sources`` copies both into the sign-off configurations, and
``make signoff`` stops if the committed points differ from the floorplan's
(``check-power-sources``).

The partition's configuration takes the column whose pins reach farthest
from a feed. To analyse another column, copy ``signoff/rxe_engine.toml``
into a folder of its own, keeping its name, and write that column's points
into the copy from the routed top, where column 0 is the westmost:

.. code-block:: text

   python3 flow/scripts/power_sources.py --layout build/rxe_top/final.def \
       --abstract build/rxe_engine/views/rxe_engine.lef --column 1 --config COPY.toml

The script takes a point wherever an M6 to M7 via of the rail stands on one
of the partition's M6 pins of that rail, and stops if the two partitions of
the column differ. It prints every column's feed count and reach, which
must equal those that the power stage printed.

From the bumps the current runs down M9 and M8 to the top's M7 straps,
which stand between the bands, and from M7 into the partitions' M6 pins and
the top's own M6 and M5 straps and rails.

The static drop budget is 2% on each rail, 1.5% from the bumps to the
partitions' pins and 0.5% inside a partition, judged at the SS corner with
each memory counted at 1.5 mW. The partition's own analysis is fed where the
top's M7 straps cross its M6 pins, so its share counts the spread along M6
between the feeds. The specification's section Power grid derives the grid
below from the drop of the first grid (2.47% and 2.72% at the top in W8),
and the run table gives the figures of each run.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - layer
     - width (um)
     - placement
   * - M1, M2
     - 0.018
     - rails along the cell rows
   * - M5
     - 0.120
     - a VSS and VDD pair every 5.40 um, 0.36 um apart
   * - M6
     - 0.288
     - a VSS and VDD pair every 6.48 um, 0.352 um apart, outside the
       partitions
   * - M7
     - 0.544
     - in each 20.48 um gap between the bands, four pairs of both rails
       0.106 um apart: one at each band edge (0.45 and 1.10 um from it) and
       two between, the order mirrored about the gap's middle; none within
       1 um of a partition's side edge
   * - M8
     - 2.000
     - one strap every 3.125 um, VSS and VDD in turn
   * - M9
     - 2.000
     - four of the rail's straps under each bump column, 4 um apart

The grid joins M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to
M9, and the partitions from M6 to M7. Inside a partition the grid has the
same M5 straps, M6 straps of 0.544 um every 6.48 um a rail, and its supply
pins on M6. The partitions' columns are placed where their M6 pins reach
least far from an M7 feed of either rail, 7.0 um on T50.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - clock
     - functional
     - scan shift
     - note
   * - ``core_clk``
     - 800 MHz (1.25 ns)
     - 100 MHz (10 ns)
     - the streams, the engines' decode and scan
   * - ``ring_clk``
     - 100 MHz (10 ns)
     - 100 MHz (10 ns)
     - the register ring, asynchronous to ``core_clk``

``core_clk`` comes from the controller's DRAM fabric clock. The two clocks
need no phase relation. Every crossing between them passes a two-flop
synchronizer or a handshake whose data is held until the acknowledge, so
you provide no crossing logic. The constraints assume a ``BUFx8_ASAP7_75t_R``
driving each clock pin and carry 35 ps of setup and 10 ps of hold
uncertainty, which must cover your clock's jitter, with a 5% derate on
every cell and net.

The block builds its own trees. The partitions' pins of each clock hang on a
tree of their own, with a driver beside each pin and the same five cells and
wire on every path, and each register tree waits behind buffers at its root
until the partitions' mean register clock meets the top's; a balance stage
after routing trims the rest (specification, section Clock trees). Each
partition's mean register clock stands within 30 ps of the top's registers:
on T50 the core clock is within 4.2 ps and the ring clock within 8.7 ps, at
both corners. The insertion from the pin to the registers is about 610 ps
at SS and 385 ps at FF for the core clock, and 520 ps and 335 ps for the
ring clock, and the 35 ps of setup uncertainty must cover your clock's
jitter alone.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. You may assert and release
each at any time without regard to its clock, but it must stay low for at
least four edges of its own clock with that clock running. At power-up, and
whenever you apply both together, you must hold ``core_rst_n`` low until
``ring_rst_n`` has been low for at least four ``ring_clk`` edges, so that
the ring logic is reset before any register file can take a request
(interface description, section Resets). Each level
synchronizes both resets through two plain flops, for assertion and release
alike, and the synchronizer flops stand 2 um inside the reset pins. The
constraints bound each pin to every synchronizer of the block within one
period of its clock, which keeps the synchronizers of both levels within one
edge of each other. The wire from your reset source to the pin is not timed.

The ready, valid and room outputs are gated by the synchronizer's last
stage, so they change only after a clock edge, and never between edges.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The two resets act independently. Each reaches its domain in the top and in
every engine together. The interface description gives every case in its
section Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - what happens
   * - ``core_rst_n`` low, ring running
     - Every core register of the top and the engines returns to its reset
       value, and beats, words and records in flight are lost. Every
       snapshot valid flag clears, the configuration reads zero and ``RUN``
       is 0. ``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` fall
       after the second ``core_clk`` edge at which the pin is seen low.
   * - ring access during a core reset
     - Ring frames pass, and a post to an engine or to node 0 completes at
       once with status 2.
   * - ``core_rst_n`` released
     - ``s_axis_tready`` rises after the second edge at which the pin is
       seen high, and each ``s_axis_room`` bit within 20 cycles as the
       engines return their input credits. A resent unit needs the open
       flag.
   * - ``ring_rst_n`` low, core running
     - The ring registers and the nodes' result registers clear, and frames
       on the ring are lost. ``ring_out`` and ``ring_out_frame`` are 0 from
       the second ``ring_clk`` edge at which the pin is seen low. The core
       domain keeps scanning.
   * - ``ring_rst_n`` released
     - Ring bytes are ignored until two ``ring_clk`` edges later. An access
       already handed to the core domain completes there, and its result is
       lost.

Port budgets
------------

Each budget is the delay left to your side of the path, counted from the
mean clock arrival at the block's port registers. The block's side takes
the rest of the period, less its uncertainty and derate. The minimum delay
outside is 0 on every port, so hold is checked with your data changing at
the clock edge. Every input is budgeted for a ``BUFx4_ASAP7_75t_R``
driver, and every output for a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 18 22

   * - ports
     - clock
     - share
     - functional
     - scan shift
   * - ``s_axis_tdata``, ``_tkeep``, ``_tdest``, ``_tlast``, ``_tvalid``
       in, ``s_axis_tready``, ``s_axis_room`` out
     - core
     - 48%
     - 600 ps
     - 4.8 ns
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``_tdest``, ``_tlast``,
       ``_tvalid`` out
     - core
     - 44.8%
     - 560 ps
     - 4.48 ns
   * - ``ring_in``, ``ring_in_frame`` in, ``ring_out``,
       ``ring_out_frame`` out
     - ring
     -
     - 4 ns
     - 4 ns
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode`` in,
       ``scan_out[7:0]`` out
     - core
     - 40%
     - 500 ps
     - 4 ns
   * - ``scan_in[8]`` in, ``scan_out[8]`` out
     - ring
     - 40%
     - 4 ns
     - 4 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     -
     - asynchronous
     - asynchronous

In functional mode ``test_mode`` and ``scan_en`` are held at 0. The budgets
are the top's sign-off limits, and W26's timing and clock checks passed on
them. Inside the block the partitions keep budgets of their own
(specification, section Port budgets across the partition boundary).

Scan and test mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - pin
     - functional
     - scan shift
     - scan capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``core_rst_n``, ``ring_rst_n``
     - resets
     - high
     - act on the flops directly
   * - ``core_clk``, ``ring_clk``
     - 800 and 100 MHz
     - 100 MHz each
     - 100 MHz each

With ``test_mode`` at 1 the reset synchronizers are bypassed, and each
reset pin drives the reset of its domain's flops directly, so a pin held low
at a capture edge resets them at that edge. The shift mode times shift and
capture at 10 ns, and at-speed capture is not constrained.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - chain
     - clock
     - path
   * - 0 to 7
     - ``core_clk``
     - two top flops by ``scan_in[k]``, the top's own core flops, the four
       core chains of ``u_engine``\ *k*, each entered through one top flop,
       and two top flops by ``scan_out[k]``
   * - 8
     - ``ring_clk``
     - the top's ring flops and the ring chains of all eight partitions,
       linked through seven top flops

The reset synchronizers' flops, four in each level, are on no chain. Clock
gates have their test enable on ``scan_en``. Every scan flop has an inverted
output only, so each chain inverts by the parity of its flops and
inverters. The scan shift check writes each chain's traced length and
polarity, and shifted a pattern end to end through every chain of E40 and
T50. Of the top's own flops, chains 0 to 7 hold 1,716 or 1,717 each and
the ring chain 88, besides the partitions' chains that each passes.

What the chip provides
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - requirement
   * - clocks
     - ``core_clk`` at 800 MHz in use and 100 MHz in scan shift,
       ``ring_clk`` at 100 MHz, each driven at least as strongly as
       ``BUFx8_ASAP7_75t_R``, with jitter inside the 35 ps of setup
       uncertainty
   * - resets
     - ``core_rst_n`` and ``ring_rst_n``, active low, each low for at least
       four edges of its running clock, and at power-up, or whenever both
       are applied together, ``core_rst_n`` released only after
       ``ring_rst_n`` has been low for at least four ``ring_clk`` edges
   * - test controls
     - ``test_mode`` and ``scan_en`` at 0 in use, driven by your test
       controller in scan
   * - input stream
     - a host that keeps the room rule (interface description, section
       Sending units), within the port budgets above
   * - match stream
     - ``m_axis_tready`` high for the full rate of 6.4 GB/s
       (specification, section Throughput)
   * - register ring
     - a ring master on ``ring_in``, ``ring_in_frame``, ``ring_out`` and
       ``ring_out_frame`` (interface description, section Register ring)
   * - power
     - VDD and VSS bumps on the pattern above, and supply within 2% static
       drop at the block, 1.5% of it in the top's grid
   * - routing
     - your wires over the block in the M7 bands only

After a core reset every engine is stopped and unconfigured. Write each
engine's mask memories, positions, links and counting units over the ring,
then set its ``RUN`` bit. The interface description gives the access rules,
the frame and the register maps.

Estimates
---------

Both memories have a typical timing view only, which every corner reads
under a 10% derate, and an abstract in place of a layout. Sign-off notes
every path that touches a memory as an estimate. These figures therefore
rest on those models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - figure
     - value
     - run
   * - partition slack after routing, setup at SS and hold at FF
     - +107.4 ps and +16.7 ps in sign-off
     - W25, commit 6e13a3f
   * - top slack after routing, through the partition's views
     - +182.1 ps and +11.6 ps in sign-off
     - W26, commit 6e13a3f
   * - flat timing across the hierarchy
     - setup +98.5 ps and hold +13.7 ps
     - T50
   * - memory clock lead and memory input hold
     - 51.8 to 75.8 ps ahead, hold at least 22.4 ps
     - E40
   * - power
     - 39.77 mW a partition, 321.6 mW the block, each memory counted
       at a set 1.5 mW
     - W25, W26
   * - static drop
     - 0.38% and 0.40% in the partition, 0.35% and 0.49% at the top
     - W25, W26
   * - outline and utilization
     - 182.952 x 172.800 um a partition, 771.336 x 386.100 um the block,
       from the memories' abstract size
     - E40, T50

DRC and LVS do not see inside the memories, which are empty in the GDS.
The throughput of 6.4 GB/s (W25, W26) comes from the bench with behavioural
memory models and does not depend on their timing.
