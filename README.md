# Durance-RXE

Durance-RXE is a decompress-and-search regular-expression engine for a
computational-storage SSD controller. It takes 8 KB storage units,
compressed with Snappy or LZ4, on a 128-bit AXI4-Stream, hands each unit to
one of eight engine partitions, and merges the engines' match records onto a
64-bit AXI4-Stream. Each engine decodes its units into an 8 KB history and
scans every decompressed byte, one a cycle, with a homogeneous NFA of 192
positions, sixteen programmable links and four counting units for bounded
repetitions. The block is built on ASAP7 at 800 MHz: a top level,
`rxe_top`, and eight copies of one hardened partition, `rxe_engine`.

![The top level of release 1.3 after routing (run T51, the DEF of T50, drawn by the layout picture script that `make images` runs): eight partitions about the spine, the streams arriving on M7 over u_engine5 and u_engine6](doc/images/rxe_top_routed.png)

Release 1.3 is commit 6e13a3f. `make signoff` with `SIGNOFF_RELEASE=1` on a
clean checkout of that commit built both levels (E41 and T51, whose final
DEFs are those of E40 and T50 byte for byte), ran the sign-off command with
its release bars on each, W25 on the partition and W26 on the top, then the
project's own checks, in 1 h 47 min; a CI run and a record run of the top
shared the machine for part of that time. W25 and W26 ended SIGNOFF PASS
and the run ended `signoff: 9 passed, 0 failed`, so the block is signed off
at release 1.3 by the project's definition (section Status).
Earlier releases are listed in that section. Timing and power rest on the
memories' typical-only models and are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, after routing | 1.25 ns, no negative slack | partition +107.4 ps, top +182.1 ps in sign-off (+83.4 and +187.0 ps in the flow) | W25, W26 |
| hold, fast corner, after routing | no negative slack | partition +16.7 ps, top +11.6 ps in sign-off | W25, W26 |
| placed timing, slow corner | setup WNS at least -62 ps | partition +50.4 ps, top +92.4 ps | E40, T50 |
| flat timing across the hierarchy | no negative slack, func and shift, SS and FF | setup +98.5 ps, hold +13.7 ps | T50 |
| clock skew, partitions against the top | within 30 ps of the top's mean | core within 4.2 ps, ring within 8.7 ps | T50 |
| memory clock lead (review R9, Q4) | memories clocked before their drivers | 51.8 to 75.8 ps ahead, input hold at least 22.4 ps | E40 |
| SLVT share | at most 32% of cells | partition 1.31%, top 0.19% | E40, T50 |
| clock-tree cells | LVT buffers and inverters, no SLVT flop | 565 and 1,360 tree cells, all LVT; no SLVT flop | E40, T50 |
| partition starting utilization | 50% | 50.55% placed, 51.26% routed | E40 |
| block outline and die area | about 2:1; at most 32,000 um2 a partition, 299,000 um2 at the top | 182.952 x 172.800 um (31,614 um2); 771.336 x 386.100 um (297,813 um2) | W25, W26 |
| channels between partitions | at most 12 um | 11.45 um, no cell or row | T50 |
| M7 reservation | no top shape in the 26 bands | none of 27,490 top M7 shapes | T50 |
| memories | 72 at 192 positions | 72 (9 a partition) | E40 |
| cells | plan 42,000 a partition and 26,500 at the top, at most 1.5 times (estimates of the requirements: about 24,000 and 11,000) | 41,923 and 26,268 at synthesis | W25, W26 |
| throughput | 6.4 GB/s | `bench_scan_gbps` 6.4 | W25, W26 |
| bench | every run passes, under 40 s together | all eleven runs pass at both levels | W25, W26 |
| mutants | 85% of 30, 70% of 20 in control | partition 29 of 30 and 20 of 20; top 27 of 30 and 16 of 20 | W25, W26 |
| coverage | 90% of lines and branches | partition 99.0% of lines and 98.3% of branches (W25), top 99.1% and 98.4% (the CI run of the same RTL and bench; record 23) | W25, CI |
| power | for the drop and the hand-off | 39.77 mW a partition, 321.6 mW the block (the partitions' 318.1 mW and the top's own cells' 3.4 mW), at SS on the workload | W25, W26 |
| static IR drop | 2% per rail (1.5% top, 0.5% partition) | partition 0.383% and 0.397%; top 0.348% and 0.493%, at the `BUFx24` buffers before the top's core register tree (323.4, 173.6 and 321.2, 173.9 um); both levels together 0.731% and 0.890% | W25, W26 |
| scan shift through every chain | every chain shifts end to end | partition 5 chains, top 9 chains through the partitions' | E40, T50 |
| correlation of the layout's estimates | 5% per layer, 10% on paths, 3% of the period per stage | every layer within 5% (M2 -3.8%); none of the 1,000 worst paths beyond 10% (-5.3% to +8.8% placed, -7.2% to +6.6% on the global routes) | E40 |
| DRC and LVS | no class of error beyond a stock block's, connections traced | both LVS traces clean; no judged DRC marker at either level | W25, W26 |
| hand-off views | every view reads back, each level timed alone on its files without a negative slack | 22 sessions pass, func setup +75.4 and +164.3 ps at SS, hold +16.8 and +13.7 ps at FF, at the partition and the top | E40, T50 |
| sign-off | SIGNOFF PASS at both levels and every own check passing, in one run | W25 and W26 SIGNOFF PASS, and all 9 steps of the run passed (`signoff: 9 passed, 0 failed`) | W25, W26 |

## Status

The block is signed off when one `make signoff` run on a clean checkout
gives SIGNOFF PASS at every level and every one of the project's own checks
passes in the same run.

Release 1.3 (commit 6e13a3f) is signed off. One `SIGNOFF_RELEASE=1
SIGNOFF_JOBS=8 make signoff` on a clean checkout gave SIGNOFF PASS with the
release bars on the partition (W25, 29 checks) and on the top (W26, 30
checks), and every own check passed in the same run, which ended `signoff:
9 passed, 0 failed` (record 23). The sign-off command refuses a record
renewal in a release run, so the record was renewed in runs of its own on
the same layouts: W24 for the partition before the release run, and W28 for
the top after it; the release run's record check compared the top with
W23's figures of release 1.2.

Release 1.2 (commit da8c17a) was signed off in the same way, with W21 and
W22 (record 22).

Release 1.1 (commit 1316c76): W16 and W17 ended SIGNOFF PASS on the
partition and the top with the release bars, but the project's correlation
report failed in the same run, which ended `signoff: 8 passed, 1 failed`
(record 19). It was not signed off. Release 1.0 (commit d470106) failed the
top's DRC on 60 M9.W.5 markers (record 15).

The RTL is frozen at commit 0c33bad (specification, section RTL freeze).

Closed: the specification, interface description and review tables (R1 to
R11, Q1 to Q4, S1, P1 to P5 and K1); the reference model and the generated
cases; the RTL of both levels at full size with 192 positions; the
top-level testbench with eleven runs; constraints of both modes; synthesis, scan,
floorplan, power grid, placement, clock trees, routing, the clock balance
after routing, fill, GDS and the views of both levels from `make`; the
hand-off views and their read-back check; the technology set-up, cell
lists, correlation report and integration notes in `doc/`; the project's
own checks (flat timing, skew, memory clock lead, utilization, SLVT share,
channels, M7 bands, clock-tree cells, IR sum, correlation, hand-off views,
scan shift at both levels, four-state reset, ring reset from every start
value and at power-up, floorplan and scan targets), each seen to fail on a
bad input; CI.

Open: nothing that a target or check of the requirements asks for;
`signoff/pending` holds no row. The weaknesses below are listed as found.

The block asks for a reset order at power-up. `core_rst_n` must stay low
until `ring_rst_n` has been low for at least four `ring_clk` edges
(interface description, section Resets). The register crossing refuses a
request while the core reset flag or its echo is up, and in the early core
case of `make check-ring-reset-power-up` no node sends anything, but that
check runs one power-up state, so the order stays required.

The sign-off command `signoff`, installed on the build machine, is the
project's sign-off; `signoff/` holds its configurations. SIGNOFF PASS at
both levels is needed, and is not enough without the own checks, for the
block to be signed off.

## Known weaknesses

These were found by the benches, probes and reasoning, and stand until a
change or a test answers them.

- The top's draw of mutants catches 27 of 30 and 16 of 20 in control (run
  W26). No bench run can be held to the three survivors of the draw over
  all modules. On u_engine6, bit 5 of the zero that the ring side reads as
  a result's data while the core domain is in reset is inverted, and the
  interface description leaves the data of a result with status 2 open.
  Counting unit 0's configuration clock on u_engine3 loses its settling
  term and opens only while the engine is stopped, but its registers change
  only through writes that the engine accepts while stopped with `RUN` at
  0, and the engine stays stopped until a later write sets `RUN`, so the
  clock opens after every change in either form. Bit 27 of the framing
  error counter rises only after 2^27 framing errors, at least 2^27 beats
  or 0.17 s at 800 MHz, and the counter can be neither written nor preset,
  while the eleven bench runs simulate 363 us in all.
- Four survivors of the top's control draw in W26 have no test that
  catches them: the snapshot's stream compare on u_engine5 held false, the
  reset values of u_station0's start credits and of the input stage's
  dispatch credits with bit 0 inverted, and u_engine5's `mask_pending` held
  at 1 (record 23). Tests for them were begun and have not landed.
- A byte with *k* match records, *k* of two or more, costs *k* - 1 scan
  cycles, one for each record beyond the first. A unit's last byte costs the
  same, since its status record goes out with its last match record. The
  full scan rate therefore asks for at most one match record in any byte
  (specification, section Throughput). The bench run `limits` measures the
  cost: 20 such bytes in a 400-byte unit cost 20, 40 and 140 cycles for *k*
  of 2, 3 and 8, and a last byte with two matches delays the next unit by
  one.
- The record density under which the merge tree keeps eight engines at full
  rate (specification, section Record path) is derived from the queue depths
  and the tree's round robin. No bench run measures it.
- Streams made only of one-byte literals or copies of one to three bytes
  decode at about one byte a cycle, below the rate that keeps the scan busy.
- The partition's sign-off setup has moved between layouts without a
  traced cause: +109.0 ps on release 1.1, +64.6 ps on release 1.2 (E38, on
  decoder paths from the aligner's window to the parser) and +107.4 ps on
  E40 (W24, from the byte queue's free count to the copy engine). How each
  change moved it was not traced (records 21 and 23).
- The engine's reset synchronizers rely on synthesis to build their
  test-mode bypass as a gate on `test_mode`, which the timer's case
  analysis closes. E39's netlist built it as an OA222 with a consensus term
  on `core_rst_n`, which the case analysis can't close, and only the flow's
  WNS gate at global routing stopped it (record 23).
- The top's final stage counts 1,868 hold cells on T50 (231 on scan paths
  and 1,637 between registers), against 779 on T30 and 958 on T43 with the
  release 1.1 partition. Some of them sit on paths from the partitions'
  port registers, which stand at their pins and, at FF, earlier; the
  rest were not traced (records 20 and 21).
- At the top at SS, sign-off's worst output slacks (+234.0 ps setup, +183.9
  ps hold in W28) lie 27 and 40 ps above those that the project's own
  constraints give on the hand-off netlist and SPEF (+207.1 and +144.4 ps on
  T50), where the inputs agree within 2.9 ps in setup and 5.1 ps in hold. In
  setup, 15.7 ps of the 26.9 ps come from the choice of a different
  reference register near the mean, which shares more of the clock tree with
  the launching register (run A1). The rest, and the 41.9 ps in hold at
  `scan_out[3]`, where the choice changes nothing, were not traced
  (integration notes, section Comparison with sign-off).
- With the M9 grid of release 1.0 (T44), the partitions' core registers
  stood up to 8.5 ps early at FF, because the balance stops once every
  partition lies inside its 10 ps window by the views. A 5 ps window (T46)
  brought that to 7.2 ps but spread the core partitions over 11.1 ps at SS,
  and was not kept (record 20).
- Each register tree waits behind `BUFx24` buffers at its root, six for
  `core_clk` and eight for `ring_clk` on T50, so that the top's registers
  meet the partitions' long path. They stand together by each clock's root
  buffer, where the top's worst drop lies in W26 (0.348% of VDD and 0.493%
  of VSS, at the core clock's buffers by (321.2, 173.9 um)), as in W17
  (0.39% and 0.41%); W22 had put it at 0.300% and 0.279%, at a core clock
  leaf buffer. The top's registers share the feed of the partitions' tree,
  but the buffers and the partitions' own tree lie outside the shared path,
  so derating counts them on the partition crossings.
- The analysis of the top draws a partition's current at the centre of
  each rectangle of its supply pins, so the partition's abstract repeats a
  short pin rectangle every 2 um along each M6 pin. The top's figure rests
  on that spread, and the partition's own run counts the drop along M6
  between the top's feeds.
- The top's wires may run over a partition in the free tracks that the
  abstract shows below M7: T51 holds 4,668 um of M2 to M6 inside the
  partitions' outlines (T27: 4,439 um, both measured by
  `checks/layout/over_partitions.py`). That wire couples into partition
  nets that neither level's extraction sees. Closing M1 to M6
  over the partitions (T28) left 13 gcell edges over all tracks at the south
  stream pins, so the top keeps that freedom (record 17).
- Between engines the ring links rest on the port registers at the pins, not
  on the port budgets (specification, section Port budgets across the
  partition boundary).
- The bench checks configuration lines through the broadcast fetch's error
  bit rather than the exact status code (the ring run checks exact codes),
  and reset rise timing on `s_axis_tready` only.
- In a four-state simulation from unknown values the ring node's request can
  stay unknown, and the reset check samples outputs only. The two-state ring
  reset bench starts each node at all 8,192 values of the crossing's control
  bits without a reset and sees no request, ring byte or result in 98,304
  runs (specification, section Clocks and resets).
- An assertion guarded by the reset can't help where the reset itself starts
  unknown.
- The equivalence job starts from reset, takes an unknown of the RTL as
  either value and leaves glitches and crossings to other checks.

## Building

You need the sign-off command `signoff` (installed on the build machine),
the ASAP7 kit and the open flow in `$PDK_ROOT` and `$FLOW_HOME`, Verilator,
Python 3 and the four tools that `tools/README.rst` lists with their versions
and the steps they run.

| command | what it does |
|---|---|
| `make ci` | the integration checks that CI runs (`.ci/run` calls it) |
| `make layout` | both levels to GDS, the partition and its views first |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (below) |
| `make signoff` | both levels to GDS, then sign-off of each level and the project's own checks; `SIGNOFF_RELEASE=1` applies the release bars and compares the figures with `runs/signoff.csv`; `SIGNOFF_RECORD=1` renews that file, in a run without the release bars, since the sign-off command refuses both at once |
| `make power-sources` | the top's bump feeds and the partition's feeds at the top's M7 crossings into the sign-off configurations |
| `make check-own` | the project's layout checks on the routed levels (`checks/layout/README.rst`) |
| `make synth-engine`, `make synth-top` | synthesis of each level into `build/` |
| `make place-engine`, `make place-top` | floorplan, power grid, scan and placement |
| `make check-floorplan` | the floorplan and scan targets on the placed layouts |
| `make check-reset-xcheck`, `make check-scan-shift`, `make check-scan-shift-top` | the four-state reset simulation and the scan shift through the partition's chains and the top's |
| `make check-ring-reset`, `make check-ring-reset-power-up` | the ring node from every start value of its unreset control bits, and a power-up in the required reset order and with the core reset released early (`tb/unit/README.rst`) |
| `make equivalence-engine` | equivalence of the engine netlist with its RTL |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model |

`build/` is a link that you make to a folder of your own, for example under
`/var/cache`, so that every build starts empty.

## Hand-off views

`make handoff` collects the views that chip integration needs from the final
databases of both levels, laying them out first where they are not yet
built. Each level's views go to `build/handoff/LEVEL/`, with a
`SHA256SUMS` of all of them in `build/handoff/`. Nothing under `build/` is
committed.

| view | file | made from |
|---|---|---|
| GDS, merged with the kit's cells, every row gap filled | `LEVEL.gds` | the layout's `final.gds` |
| abstract | `LEVEL.lef` | the partition's views, and at the top a session of its own |
| timing models at SS, TT and FF | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | one session a corner |
| netlist without and with physical cells | `LEVEL.v`, `LEVEL.physical.v` | the final netlist, and the final database with supply pins |
| parasitics at SS, TT and FF | `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | the extraction of the routed database |
| constraints of func and shift mode at SS, TT and FF | `LEVEL.func.SS.sdc` to `LEVEL.shift.FF.sdc` | the project's constraints of the mode, and the mean register clock arrival of the corner |

The top's timing models are written as the partition's are, one corner in
each session and from constraints without `set_driving_cell`, because with
several corners loaded the fast model takes the slow delays, and a port
driver would be counted into every arc. The top's abstract shows its pins on
the south and west edges, leaves M7 open over the chip's 26 reserved bands,
where the chip routes its own wires, and gives VDD and VSS every M9 strap as
a pin, where the bumps land.

The kit gives no metal fill rules, so the GDS holds no metal fill. Its
extraction rules hold one RC model, so the SPEF of every corner is the same
extraction. Each SDC stands alone and holds one mode at one corner. It
sources nothing, and gives every exception with its reason as the project's
constraints write them. Sign-off counts the port budgets from the mean clock
arrival at the registers, so each SDC gives them against a virtual clock of
each clock port whose source latency, early and late, is that mean at its
corner. Timed alone on its own SDC, netlist and SPEF, each level shows no
negative slack in func mode at SS, TT and FF and in shift mode at SS and FF.
The integration notes (section Views) compare its port slacks with
sign-off's.

`make check-handoff` reads every view back, times each level alone on its
hand-off files in func and shift mode and fails on a negative slack or an
unconstrained endpoint. It is one of `make check-own`'s checks
(`checks/layout/README.rst`). The views are those of the layout as it
stands; the Status section says how far that layout is signed off. Both
abstracts list the block's own cuts within 0.1 um of a signal pin as
obstructions, so that the next router keeps its vias a cut spacing away.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, technology set-up, cell lists |
| `rtl/` | the RTL, one module per file, with the file lists |
| `sim/` | behavioural models of the memories |
| `model/` | the reference model |
| `tb/` | the self-checking top-level testbench and unit benches |
| `tests/` | the case generator and the cases it writes |
| `constraints/` | constraints of both levels by mode |
| `flow/` | technology set-up, cell lists, layout scripts and settings |
| `tools/` | the tools' make include, synthesis script, equivalence job, versions |
| `checks/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
