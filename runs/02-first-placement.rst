P1 to P3: first placements of both levels
=========================================

The layout stages (floorplan, power grid, scan swap and stitching,
timing-driven global placement) ran on both levels with four threads. The
figures are placement estimates at the slow corner, not extracted.

P1, 256 positions, commit f2b8b6d
---------------------------------

The engine placed on a 191.6 x 179.8 um outline at 49.9% starting
utilization with -148.4 ps of setup WNS. Its two failing paths ran from
``test_mode`` through the reset synchronizer's bypass to ``rec_valid`` and
``in_credit``: the layout constraints left ``test_mode`` free, and a free
``test_mode`` forms port-to-port paths that neither sign-off mode has. The
top read -3,390 ps on ``test_mode`` to ``ring_out`` for the same reason, and
up to -509 ps on its scan outputs.

Fix: the layout constraints hold ``test_mode`` at 0 and keep ``scan_en``
free (commit 514e870).

P2, 192 positions, commit 514e870
---------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (ps)
     - TNS (ps)
     - worst between registers (ps)
   * - ``rxe_engine``
     - +193.5
     - 0.0
     - +193.5
   * - ``rxe_top``
     - -197.7
     - -3,677.6
     - +185.5

The top's misses, read in the sign-off modes by the timing-modes report,
were the scan outputs (-165.0 ps in func mode at SS):

.. code-block:: text

   Startpoint: u_engine7 (rising edge-triggered flip-flop clocked by core)
   Endpoint: scan_out[7] (output port clocked by core)
          -165.0   slack (VIOLATED)

Each top chain ended on a partition's chain-end pin, across the block from
its scan output on the west edge, because the stitching put the top's own
flops ahead of the partition's chain. The top's power stage also stopped
(PDN-0185) once the engine's outline changed to 182.52 x 171.18 um, because
the M8 loop took the strap offset as its centre, while it is the lower edge.

Fix: the top's flops now follow the partition's chain, ordered east to west
so the chain ends next to its output pin; the M8 loop fits each strap whole;
``repair_design`` buffers long nets after the timing-driven placement
(commits 0cc311b and the one before it).

P3, 192 positions, commit 0cc311b
---------------------------------

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - ``rxe_engine``, func, SS
     - +136.0
     - 0.0
     - -8.7
   * - ``rxe_engine``, func, FF
     - +324.8
     - 0.0
     - -9.7
   * - ``rxe_top``, func, SS
     - -223.6
     - -1,208.1
     - +38.4
   * - ``rxe_top``, func, FF
     - -27.7
     - -42.9
     - +13.4

The scan outputs now pass. The top still misses on ``core_rst_n`` and
``scan_in[7]`` to the far partitions' pins: ``core_rst_n`` is bounded to one
core period, and the placeholder view of the partition asks about 830 ps of
that bound inside the partition, which leaves too little for the 700 um from
the west edge. Hold is before the clock tree. Open: the top's reset and scan
input distribution, to be read again on the partition's real views after its
clock tree.
