D2 to D5: the partition's drop in every column
==============================================

The partition's drop analysis is fed where the top's M7 straps meet its M6
supply pins. The power stage picks, for each rail, the column whose pins
reach farthest from a feed, and writes only that column's points. Review
row P2 of the power grid review asked for the other three columns, whose
feeds stand at other offsets and could leave a memory further from a feed.

The points of every column were read from the routed top T26 by
``power_sources.py --layout`` (commit e94c9f9), which takes a point wherever
an M6 to M7 via of the rail stands on one of the partition's M6 pins of that
rail. Both partitions of each column gave the same points, the reaches equal
those that the power stage printed, and column 2 gave the committed points
exactly. Each column's points were written into a copy of the partition's
configuration, and ``signoff run COPY --only ir`` ran on E30 with commit
e94c9f9.

.. list-table::
   :header-rows: 1
   :widths: 8 10 18 10 10 11 11 22

   * - run
     - column
     - partitions
     - feeds
     - reach (um)
     - VDD drop
     - VSS drop
     - worst point
   * - D2
     - 0
     - ``u_engine0``, ``u_engine4``
     - 24, 24
     - 6.22, 5.57
     - 0.3557%
     - 0.3710%
     - mask memory ``g_memory[0]`` at (60.69, 21.17) um
   * - D3
     - 1
     - ``u_engine1``, ``u_engine5``
     - 24, 24
     - 6.22, 5.57
     - 0.3419%
     - 0.3689%
     - history memories ``u_bank2`` (VDD) and ``u_bank3`` (VSS) by the far edge
   * - D4
     - 2
     - ``u_engine2``, ``u_engine6``
     - 23, 23
     - 6.79, 6.14
     - 0.3833%
     - 0.3971%
     - history memory ``u_bank0`` at (8.36, 151.97) um
   * - D5
     - 3
     - ``u_engine3``, ``u_engine7``
     - 24, 24
     - 6.64, 5.99
     - 0.3619%
     - 0.3765%
     - mask memory ``g_memory[0]`` at (60.69, 21.17) um

Column 2 reproduces W12's figures to the last digit.

Every column stays within the partition's 0.5% on both rails. The column
that the power stage picks, column 2, whose pins reach farthest from a feed,
is also the worst one, so the sign-off configuration keeps its points and P2
is closed. In columns 0 and 3 the worst point moves to a mask memory by the
far edge, at a lower drop. The copies of the configuration for
columns 0, 1 and 3 also set ``patience = 3``, which only lengthens the
time-outs on a loaded machine; a first column 3 run at one job timed out
in the activity model's compile and judged nothing.
