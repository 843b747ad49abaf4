W1 to W4: whole sign-off runs
=============================

Each run is ``signoff run signoff/LEVEL.toml`` with every check, on the
layout named, at the commit named. W1 and W2 ran on scratch copies of the
configuration with the scratch layout's paths; W3 and W4 ran in a clean
checkout of commit fd0c38a on the layouts E12 and T12, which ``make`` built
there (E12 at commit 8fa1c0a; its files were not touched by the later
commit). W3 and W4 wrote ``runs/signoff.csv`` (``--record``).

.. list-table::
   :header-rows: 1

   * - run
     - level, layout
     - passed
     - failed
     - cause of each failure
   * - W1
     - partition, E7
     - 22
     - gatesim, rtl, crossings, exceptions, record; mutants open
     - E7's netlist predated three RTL commits of the decoder (rtl), the
       configurations listed no crossings yet, the reset pins reached only
       asynchronous clears, which time no path (exceptions), and the bench
       changed under the run (gatesim, mutants)
   * - W2
     - partition, from commit 1abb8e3
     - 25
     - ir, mutants
     - VSS drop 0.618% against 0.5% on the port edge's rail; a stale
       pending row for mutants, which passed (29 of 30, 19 of 20)
   * - W3
     - partition, E12
     - 27, SIGNOFF PASS
     -
     - 
   * - W4
     - top, T12
     - 22 of the checks that had ended
     - lvs, routing, gatesim
     - the merged GDS holds the four mirrored partitions elsewhere than the
       database (lvs); 42 M5 end-of-line markers where top wires end at
       partition pins (routing); the partitions' RTL assertions fire from a
       random start before the synchronized reset has acted (gatesim)

W2's drop sat on the partition's top rail, along which the port buffers
stand. Pins within 84 nm of an M5 ground strap made the grid builder cut the
strap back from the edge, which left the rail one via in 7 um:

.. code-block:: text

   fail drop/VSS: 0.61794 % (at most 0.5), 3.89 mV at memory_clock_19 (164.538, 171.18)

From commit 3d51fa2 the pins keep a track beyond the wide-wire spacing off
the straps, and every ground strap outside the memories reaches the edge
rail.

A first whole run of T12's predecessor at commit 8fa1c0a failed the top's
structure check on the nine scan outputs, each read as driven twice because
the partition's scan output kept a net of the port's name, its crossings
check on a first synchronizer stage stitched straight onto a partition's
scan input, and its equivalence check on the partitions' scan inputs, which
the layout rewires. Commit fd0c38a renames the net, keeps first stages off
the chain ends and links, and holds the partitions' scan inputs at 0 in the
comparison, as scan_en at 0 does; on a rebuilt top the three checks pass.
The first W3 was stopped by the machine running out of memory with three
sign-off runs at once, and was run again.

W3 ended SIGNOFF PASS on the partition:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.095422 hold_slack_ns=0.005922 power_mw=39.634 cell_area_um2=8103.7
   SIGNOFF PASS rxe_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition's drops were 0.45% and 0.38% against 0.5%, and its mutants
29 of 30 and 20 of 20. When this record was written, W4's mutants and drc
checks had not ended; its IR check passed with the bumps' feed points
(about 0.42% on VDD and 0.36% on VSS, read from its voltage maps), and
slack, clocks, electrical, crossings, structure, equivalence, coverage and
bench passed. Its mutant score is expected at about 17 of 30, as in a
mutants-only run at commit e3928c0, and stands in the pending list.
