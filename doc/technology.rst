Technology set-up
=================

Synthesis, every layout stage and the project's layout checks read the
ASAP7 kit through one set-up that the build generates. ``make tech`` runs
``flow/tech/make_tech.tcl`` on the platform under
``$FLOW_HOME/platforms/asap7`` and writes the result into ``build/tech``.
The generator copies no file of the kit. It takes the files that the
platform names, reads values out of them, checks them against each other and
against the committed cell lists, and prints each fault. On any fault it
writes nothing and stops.

The values on this page are those that ``make tech`` wrote at commit
8e20e0f. Figures measured on the routed levels come from the layouts E40
and T50 of commit 0c33bad. The release run rebuilt them as E41 and T51,
whose final DEFs are those of E40 and T50 byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - file in ``build/tech``
     - content
     - read by
   * - ``tech.tcl``
     - corners, Liberty by corner and Vt, memories, physical views, routing
       layers and the layer range of each level, the M7 bands, the SLVT cap
     - synthesis, every layout stage, the layout checks
   * - ``tracks.tcl``
     - the routing tracks, as ``make_tracks`` commands
     - the floorplan of both levels
   * - ``rc.tcl``
     - wire resistance and capacitance for the estimates before
       extraction
     - synthesis and every layout stage
   * - ``tech.mk``
     - the same files as make variables (``TECH_LEF``, ``CELL_LEFS``,
       ``SS_LIBS`` and so on)
     - the Makefile
   * - ``cells/*.txt``
     - the expanded cell lists, one cell a line
     - see the Cell lists page

The rule for ``build/tech`` depends on the generator and the cell lists
only. After the kit is updated, remove ``build/tech`` and run ``make tech``
again, or the build goes on with the old set-up.

Corners and Liberty
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 18 34

   * - corner
     - role
     - supply
     - temperature
     - RC name
   * - SS
     - slow, setup and power
     - 0.63 V
     - 100 °C
     - max
   * - TT
     - typical
     - 0.70 V
     - 25 °C
     - typical
   * - FF
     - fast, hold
     - 0.77 V
     - 0 °C
     - min

Supply and temperature are read from the sequential library of each Vt, and
the three Vts must agree. The kit's extraction rules hold one RC model, so
the RC names differ but every corner sees the same wires.

Each corner reads fifteen NLDM libraries, the groups INVBUF, SIMPLE, AO, OA
and SEQ in LVT, RVT and SLVT, followed by the two memory views. The
platform's ``config.mk`` names one dated file for each group, Vt and corner,
and the generator takes exactly that file. The dates are 220122 for INVBUF,
211120 for SIMPLE, AO and OA, and 220123 for SEQ. Where the kit holds two
dates of one library (SIMPLE RVT FF), the platform's choice holds.

To change the corners, edit ``corners``, ``corner_role``, ``vts`` and
``groups`` in the generator. A new dated library in the kit is taken once
the platform's ``config.mk`` names it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - memory
     - use in a partition
     - views
   * - ``fakeram_256x64``
     - history (4) and mask (3 at 192 positions)
     - typical Liberty, abstract LEF, behavioural Verilog in the kit
   * - ``fakeram7_64x256``
     - snapshot (2)
     - typical Liberty, abstract LEF, and a Verilog in the kit that
       declares the ports only

Both memories have a typical view alone, which the generator checks. Every
corner reads that view, and the partition's constraints derate the memory
cells by ``macro_derate``, 10% each way. Timing through a memory is
therefore an estimate at every corner, and sign-off notes it as such (run
record E1 to E7 and T1 to T7). The kit has no layout of either memory, so
the GDS merge leaves them empty. Simulation and sign-off use the project's
behavioural models in ``sim/``.

Physical views and layers
-------------------------

The technology LEF is ``asap7_tech_1x_201209.lef``, and the generator stops
if the platform names another. The cell LEFs are
``asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef`` and the cell GDS
``asap7sc7p5t_28_{L,R,SL}_220121a.gds``. Rows use the site
``asap7sc7p5t``, 0.054 x 0.270 um.

The routing layers, their direction, pitch and width come from the
technology LEF. The layer ranges of each level are set in the generator.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 10 30 30

   * - layer
     - direction
     - pitch (um)
     - width (um)
     - partition
     - top
   * - M1
     - vertical
     - 0.036
     - 0.018
     - cell pins, rails
     - cell pins, rails
   * - M2
     - horizontal
     - 0.036
     - 0.018
     - signal, rails
     - signal, rails
   * - M3
     - vertical
     - 0.036
     - 0.018
     - signal
     - signal
   * - M4
     - horizontal
     - 0.048
     - 0.024
     - signal and clock, memory pins
     - signal and clock, west pins
   * - M5
     - vertical
     - 0.048
     - 0.024
     - signal and clock, pins, straps
     - signal and clock, straps
   * - M6
     - horizontal
     - 0.064
     - 0.032
     - signal and clock, straps, supply pins
     - signal and clock, straps
   * - M7
     - vertical
     - 0.064
     - 0.032
     - none
     - signal and clock, south pins, straps, outside the bands
   * - M8
     - horizontal
     - 0.080
     - 0.040
     - none
     - supply
   * - M9
     - vertical
     - 0.080
     - 0.040
     - none
     - supply, bump connection

Signals route on M2 to M6 in the partition and M2 to M7 at the top, and
clocks on M4 to M6 and M4 to M7 (``signal_layers`` and ``clock_layers``).
Each level's limits file holds its highest signal and supply layer (M6 and
M6 for the partition, M7 and M9 for the top). Those limits belong to the
specification, so a change of a range in the generator must stay within
them.

Routing tracks
--------------

The generator takes the track commands of the platform's
``make_tracks.tcl`` as they are and checks the pitch across each layer's
direction against the LEF on M3 to M9.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - layer
     - x offset and pitch (um)
     - y offset and pitch (um)
   * - M1
     - 0.009, 0.036
     - 0.009, 0.036
   * - M2
     - 0.009, 0.036
     - seven tracks in each 0.270 um row, at 0.045, 0.081, 0.117, 0.153,
       0.189, 0.225 and 0.270
   * - M3
     - 0.009, 0.036
     - 0.009, 0.036
   * - M4
     - 0.009, 0.036
     - 0.012, 0.048
   * - M5
     - 0.012, 0.048
     - 0.012, 0.048
   * - M6
     - 0.012, 0.048
     - 0.016, 0.064
   * - M7
     - 0.016, 0.064
     - 0.016, 0.064
   * - M8, M9
     - 0.116, 0.080
     - 0.116, 0.080

The LEF does not give M2's seven offsets in a row, which is why the tracks
come from the platform. A different track plan would need the generator to write its
own ``make_tracks`` lines in place of the platform's, under the same check.

M7 reservation
--------------

The chip keeps bands of M7 free over the block for its own wires. The bands
are 10.24 um wide on a 30.72 um pitch and start at the block's west edge
(``m7_band_width``, ``m7_band_pitch`` and ``m7_band_offset``). On the M7
tracks that is 160 of every 480, one third. The generator stops unless
width and pitch are whole numbers of tracks and the band is one third of the
pitch.

The top's floorplan lays an M7 obstruction, vias included, over every band
across the whole block. The top's M7 straps stand in pairs in the gaps
between the bands (specification, section Power grid), a strap within 1 um
of a partition's side edge is left out, and the south pins avoid bands and
straps. The final stage lists the bands as keep-outs, the GDS merge stops on
any shape in them, and ``make check-m7-bands`` reads the top's DEF for M7
wires, vias, pins and straps in a band. T50 (release 1.3) has 26 bands and
none of its 27,490 M7 shapes lies in one. The partitions
route nothing on M7.

To move or resize the bands, change the three values in the generator and
lay the top out again from the floorplan. A share other than one third also
needs the generator's check changed.

SLVT cap
--------

At most 32% of the cells of each level may be SLVT (``slvt_max_share``
0.32, cells that match ``slvt_pattern``, ``*_ASAP7_75t_SL``). Synthesis
stops when its netlist exceeds the cap, and ``make check-slvt-share``
measures each routed level. E40 has 1.31% and T50 0.19%.
The cap is a target of the requirements and is never relaxed. You can
tighten it in the generator. SLVT flops are barred outright (Cell lists,
section Cells kept out).

Wire RC
-------

Before extraction the stages estimate wires from ``rc.tcl``. Global routing
takes a value for each layer, and placement and the clock tree one value per
um for every signal wire and every clock wire. Extraction after routing
uses the kit's extraction rules and replaces all of these.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - wire
     - R (ohm/um)
     - C (fF/um)
     - source
   * - M1
     - 31.29
     - 0.1332
     - rules
   * - M2
     - 29.71
     - 0.2067
     - mean fit of E18 to E23
   * - M3
     - 31.29
     - 0.1770
     - mean fit of E24, E29 and E31
   * - M4
     - 18.04
     - 0.1645
     - mean fit of E24, E29 and E31
   * - M5
     - 18.99
     - 0.1522
     - mean fit of E18 to E23
   * - M6
     - 11.88
     - 0.1305
     - mean fit of E29 and E31
   * - M7
     - 12.51
     - 0.1639
     - rules
   * - M8, M9
     - 8.447, 8.895
     -
     - rules, supply only
   * - placement, signal
     - 46.66
     - 0.1752
     - layers and cuts of E7, C scaled by 1.092
   * - placement, clock
     - 41.44
     - 0.1549
     - layers and cuts of E7

Via resistance is the platform's ``setRC.tcl`` value, because the rules hold
none: 17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and V7,
and 6.3 ohm for V8.

Each layer's resistance is the rules' value at the LEF width. The
capacitance of M2 to M6 is the correlation report's fit to extraction over
every net of the routed partition, with a term of its own for the cuts of
each via layer, so that each value is the wire's alone (record 9). A value
that lay beyond the fits of every routed layout was moved to their mean
(record 21). M3 had read 1.1%, 2.5% and 5.5% below its fit on E24, E29 and
E31, and M4 1.6 to 2.2% above, so both take the mean fit of those three. M6
takes the mean fit of E29 and E31, the layouts with the 0.544 um supply
straps, which stand closer to the signal wires beside them than E24's. M2
and M5 keep the mean fit of E18 to E23, which lies within the fits of E24,
E29 and E31. M1 and M7 keep the rules'
value for a wire between the layers below and above with a neighbour one
free track away on each side. Placement and the clock tree stage take the
layout program's own estimate from the extraction rules (``tools/``), and
the single placement values above, the layers and cuts of E7 with the
capacitance scaled by 1.092, stand only for a flow without it. Clock wires,
whose rule doubles the spacing, take two free tracks.

On E35, a layout that none of the values was fitted on, every layer of M2
to M6 lies within 3.7% of its fit, every stage's margin within 3% of the
period, and the 1,000 worst paths within -2.8% to +6.0% of their extracted
delay (Wire estimates against extraction, section Result).

To recalibrate, run ``make check-correlation`` on a routed partition, then
change ``fitted_capacitance``, ``placement_capacitance_scale``, the
``usage`` tables or ``clock_free_tracks`` in the generator. ``make tech``
then rewrites ``rc.tcl``, and both levels rebuild from synthesis, which
reads it as well.
