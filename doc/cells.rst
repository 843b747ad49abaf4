Cell lists
==========

Every cell that synthesis or the layout may place comes from a list in
``flow/cells``, one list for each use. ``make tech`` checks every name
against the Liberty and LEF cells of the kit, expands the patterns over the
slow corner's Liberty cells, and writes the expanded lists to
``build/tech/cells``, which the scripts read. A name or pattern that matches
no cell stops ``make tech``, and so does a list that breaks one of the rules
below. The counts on this page are those of ``make tech`` at commit 8e20e0f.
Counts on the routed levels come from the layouts E40 and T50 of commit
0c33bad. The release run rebuilt them as E41 and T51, whose final DEFs are
those of E40 and T50 byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 34

   * - list
     - cells
     - read by
     - use
   * - ``logic``
     - 332
     - no stage (a record of what the others may choose)
     - logic cells in all three Vts, less those barred
   * - ``dont_use``
     - 274
     - synthesis, and every repair from placement on
     - cells that synthesis and repair never choose
   * - ``clock_tree``
     - 11
     - the clock tree stage
     - tree buffers and inverters
   * - ``hold``
     - 5
     - hold repair after the tree, on the global routes and on the
       extracted wires
     - delay for hold
   * - ``tie``
     - 2
     - synthesis
     - constant drivers
   * - ``tap``
     - 1
     - the floorplan
     - well taps and row ends
   * - ``fill``
     - 2, each taken in every Vt
     - the final stage
     - fill of every gap in the rows
   * - ``decap``
     - 5
     - the layout checks
     - decoupling capacitors
   * - ``scan``
     - 12 pairs, 2 flops kept out
     - the scan stage, and the set-up's mapping check
     - each flop's scan twin

To change a list, edit its file and run ``make tech``, which reruns when a
list changes. Every layout stage that reads the expanded list then runs
again, because each stage reruns when the content of its inputs changes.

Logic
-----

Synthesis and repair may use every Liberty cell of LVT, RVT and SLVT less
the barred ones: 113 LVT, 113 RVT and 106 SLVT cells. All three Vts are
open so that timing repair can trade speed for leakage cell by cell. The
SLVT share stays under the cap of 32% (Technology set-up, section SLVT
cap). No stage reads the expanded logic list. Synthesis and the layout
stages bar the dont-use list instead, so the logic list shows the outcome and
lets ``make tech`` confirm that every pattern still matches.

Cells kept out
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pattern
     - reason
   * - ``*x1p*``, ``*xp*``
     - weak and fractional-drive cells, which the kit's own flow bars to
       ease routing congestion (189 cells)
   * - ``DFFHQx4``, ``DFFLQx4``
     - these flops have a ``Q`` output, and every scan flop of the kit has
       ``QN``, so they have no scan twin
   * - ``SDF*``
     - scan flops come only from the scan stage's swap
   * - ``ICG*``
     - clock gates come only from the clock gate wrapper, which places
       ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``
   * - ``DHL*``, ``DLL*``
     - the design has no latch, and no chain needs a lockup latch, since
       each chain holds flops of one clock
   * - ``DFF*_ASAP7_75t_SL``
     - no flop may be SLVT, a target of the requirements that the clock cell
       check holds

The reason for barring SLVT flops is not written down. The likely one is
hold, because an SLVT flop has the shortest clock-to-output delay of the
kit.

``make tech`` also checks the list against the flops. It stops if an SLVT
flop, a scan flop or a clock gate is free for mapping, or if a free plain
flop or latch has no row in the scan list.

Placement bars ``CKINVDC*`` as well (``placement_dont_use`` in the
settings). With the weak cells barred, a placement repair buffered
``scan_in[2]`` with a ``CKINVDCx20``, which the floorplan check's chain
trace does not follow (run record P4 to T11, section Dont-use list at
placement).

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cells
     - use
   * - ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``, ``BUFx16f``,
       ``BUFx24``, all ``_ASAP7_75t_L``
     - tree buffers. ``BUFx24`` also roots each tree, ``BUFx12f`` builds
       the memories' early clock, and ``BUFx4`` delays a late partition
       clock pin at the top.
   * - ``CKINVDCx8`` to ``CKINVDCx20``, ``_ASAP7_75t_L``
     - tree inverters

The requirements ask for LVT buffers and inverters in the clock trees, and
``make tech`` stops on any other cell in this list. ``make
check-clock-cells`` holds every cell that drives a clock net, clock gates
aside, to the same rule on the routed levels: E40 has 565 tree cells and
T50 1,360, all LVT. Why the drives start at x4 is not
written down. The likely reason is the trees' slew bound
(``clock_max_slew``, 80 ps at the top and 50 ps in the partition).

Hold fixing
-----------

The hold list holds ``BUFx2_ASAP7_75t_R`` and the delay cells
``HB1xp67`` to ``HB4xp67`` in RVT. The delay cells fall under the barred
``*xp*`` pattern, so each hold repair frees the hold list for its own run
and bars the list again afterwards. ``make tech`` allows LVT and RVT
buffers and delay cells here and never SLVT. RVT gives the most delay for
the area and leaks least of the two.

Hold repair runs after the clock tree, on the global routes and, where hold
still misses, on the extracted wires (at the top up to an 8 ps margin). The
memory inputs need few hold cells, because the memories are clocked about
60 ps before the flops that drive them (specification, section Floorplan).
Run E3 measured 937 hold cells at the memory inputs with the memories
clocked 60 ps after their flops and 173 with them 60 ps before. Each stage
reports its hold cells by where their chain starts or ends in
``reports/STAGE.hold_cells.txt``.

Tie cells
---------

The list names ``TIEHIx1_ASAP7_75t_L`` (pin ``H``) and
``TIELOx1_ASAP7_75t_L`` (pin ``L``), and synthesis ties every constant pin
to these two cells. ``make tech`` checks both against the kit and stops if
the dont-use list bars either, because synthesis would pass over a barred tie
cell without a message. Synthesis stops if the list lacks a ``TIEHI`` or a
``TIELO`` cell. At commit b234524 it places one ``TIELOx1`` in the partition
and one of each at the top, and placement repair then adds tie cells of the
same two kinds beside their loads. The placement's scan stitch removes the
tie cell that held a scan output before the chain drives that output.

Physical cells
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - list
     - use and reason
   * - tap
     - ``TAPCELL_ASAP7_75t_R`` serves as well tap and as end cap, because
       the kit has no end cap cell. Taps stand 25 um apart in alternate
       rows, so every cell lies within the kit's 30 um of a tap. Rows in the
       memory channels keep their ends capped by taps. The floorplan drops
       the rows of closed pockets together with their taps.
   * - fill
     - ``FILLER_ASAP7_75t_R`` (two sites) and ``FILLERxp5_ASAP7_75t_R``
       (one site), widest first. The final stage takes each in every Vt, so
       that a filler's implant matches the cells beside it. It removes the
       placement blockages first, because the strips kept free beside the
       memories need fill like any gap. Before commit 7b1f1f1 the fill kept
       out of them, and 79 n-wells between mask memories 1 and 2 reached no
       tap in the first whole run of E17.
   * - decap
     - ``DECAPx10`` to ``DECAPx1``, RVT, widest first. No stage places
       decaps, and the rows take fill only. The list serves the
       utilization check and the layout checks, which leave decap area out
       of the cell area. No run has measured dynamic drop, so whether the
       rows need decaps is not established.

The final netlist leaves taps and fill out, and the GDS takes them from the
kit's cell layouts.

Scan
----

Each row pairs a flop that synthesis may map to with its scan twin. The
twins are ``SDFHx1`` to ``SDFHx3`` for the rising-edge flops ``DFFHQNx1``
to ``DFFHQNx3``, and ``SDFLx1`` to ``SDFLx3`` for the falling-edge
``DFFLQNx1`` to ``DFFLQNx3``, each in LVT and RVT. ``make tech`` checks
that a twin has the same edge, drive and Vt as its flop. The scan stage swaps
each flop for its twin, keeps ``D``, ``CLK`` and ``QN``, connects ``SE`` to
``scan_en``, and leaves ``SI`` to the chain stitch at placement. A
sequential cell with no row stops the scan stage.

A twin of ``-`` keeps the flop out of the chains. The list has two such
rows, ``DFFASRHQNx1`` in LVT and RVT, flops with an asynchronous clear that
synthesis may use only in a reset synchronizer, where its script stops on
any other. The reset synchronizers are two plain flops each, which
synthesis maps to ``DFFHQNx1_ASAP7_75t_R`` (both netlists at commit
8e20e0f). The scan stage keeps them out of the chains by their instance
names (``u_core_reset`` and ``u_ring_reset``), as the specification's Test
section asks.
