Integration notes
=================

Durance-RXE is delivered as one hard block, ``rxe_top``, with its eight
engine partitions inside. You place it whole, feed its two clocks and two
resets, connect the two streams and the register ring, and join its power
grid from your bumps. This page lists what the chip must provide and what the
block assumes.

Views
-----

The hand-off views come from the layout stages after placement:
``make layout-engine`` builds the partition's GDS and its abstract and
timing views, and ``make layout-top`` the top's GDS on those views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file
   * - layout
     - ``build/rxe_engine/final.gds``, ``build/rxe_top/final.gds``
   * - partition abstract
     - ``build/rxe_engine/views/rxe_engine.lef``
   * - partition timing
     - ``build/rxe_engine/views/rxe_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - netlists
     - the final netlist of each level beside its GDS
   * - constraints
     - ``constraints/rxe_top.func.sdc``, ``constraints/rxe_top.shift.sdc``

Both levels reach GDS from a clean checkout (runs E12 and T12 in the run
table), and each has had a whole sign-off run. The block is not signed off:
the misses of those runs stand in ``signoff/pending`` and the README.

Clocks and resets
-----------------

``core_clk`` runs at 800 MHz in functional mode and 100 MHz in scan shift,
from the controller's DRAM fabric clock. ``ring_clk`` runs at 100 MHz and has
no phase relation to ``core_clk``. Drive each from a cell no weaker than
``BUFx8_ASAP7_75t_R``. Both resets are active low and may be asserted at any
time without a clock. The block synchronizes their release in each partition
and at the top.

Port timing
-----------

The block's port budgets count from the mean clock arrival at the block's
port registers. Your side of each path must fit the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - external delay
     - note
   * - ``s_axis_*``
     - 600 ps
     - both directions, ``func``
   * - ``m_axis_*``
     - 560 ps
     - both directions, ``func``
   * - ``ring_*``
     - 4 ns
     - both directions, ``ring``
   * - ``scan_*``
     - 40% of the period
     - shift mode at 100 MHz

Every input is budgeted for a ``BUFx4_ASAP7_75t_R`` driver, and every output
for a 10 fF load.

Floorplan and routing
---------------------

The block is a rectangle of about 680 x 340 um. The streams and ``core_clk``
have their pins at the middle of the south edge, and the ring, scan, reset
and ``ring_clk`` pins are on the west edge. The block routes signals up to
M7, and it keeps out of the chip's M7 bands: vertical bands 10.24 um wide on
a 30.72 um pitch, one third of the M7 tracks, over the whole block. You may
route host-to-flash wires in those bands. M8 and M9 carry the block's power
grid.

Power
-----

Feed VDD and VSS from bumps on a 50 um grid in x and y for each rail, with
VSS offset by 25 um, each on a 16 um pad over the block's M9 straps. The
static drop budget of 2% per rail is shared as 1.5% from the bumps to the
partitions' pins and 0.5% inside each partition, with every memory counted
at 1.5 mW at full access.

Test
----

The block has nine scan chains. Chains 0 to 7 shift on ``core_clk`` and
chain 8 on ``ring_clk``. Hold ``test_mode`` at 1 during scan test, so that the
reset pins drive the flops directly, and ``scan_en`` at 1 while shifting.
Hold both at 0 in functional operation.

Programming
-----------

The register ring reaches node 0 at the top and one node in each engine.
After a core reset every engine is stopped and unconfigured. Write each
engine's mask memories, positions, links and counting units, then set its
``RUN`` bit. The interface description gives the access
rules, the frame and the register maps.
