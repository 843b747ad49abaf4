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

![The engine partition after placement, run C1](doc/images/rxe_engine_placed.png)

The block is **not signed off**. The table gives each target against the
latest measured figure and the run that gave it (see `runs/`).

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, func mode | 1.25 ns, setup WNS at placement at least -62 ps | engine +136 ps (C1); top -224 ps (P3, open) | C1, P3 |
| hold at the fast corner | no negative slack after the clock tree | engine -9.7 ps before the clock tree; not yet measured after it | C1 |
| port budgets (600, 560 ps; 4 ns ring; 40% scan) | held by the constraints | constraint checks of the early sign-off pass at both levels | C1 |
| SLVT share | at most 32% of cells | engine 1.4%, top 0.05% at synthesis | C1 |
| partition starting utilization | 50% | 50.0% (182.52 x 171.18 um) | C1 |
| block outline | about 2:1 | 760.2 x 382.9 um | C1 |
| channels between partitions | at most 12 um | 10.04 um | C1 |
| memories | 72 at 192 positions | 72 (9 a partition) | S1 |
| cells | about 24,000 a partition, 11,000 at the top | 41,664 and 26,210 (see the pending list) | C1 |
| throughput | 6.4 GB/s | `bench_scan_gbps` 6.4 | C1 |
| bench | every run passes, under 40 s together | 10 of 10 pass; 187 s (open) | C1 |
| mutants | 85% of 30, 70% of 20 in control | partition: 80% and 80% (open) | C1 |
| static IR drop | 2% per rail (1.5% top, 0.5% partition) | not run yet | |
| sign-off | SIGNOFF PASS at both levels | not run whole yet | |

The figures come from the runs named in `runs/runs.csv`: S1 is the first
synthesis at commit 0f68caa, P3 the placement of both levels at commit
0cc311b, and C1 the CI run on a clean checkout of commit 4555b94. Each miss
stands in `signoff/pending` with its figure.

## Status

Closed: the specification, interface description and review table; the
reference model and the generated cases; the RTL of both levels at full size
with 192 positions; the top-level testbench with its ten runs; constraints of
both modes; synthesis, scan, floorplan, power grid and placement of both
levels; the floorplan, reset and scan shift checks; equivalence of the placed
partition with its RTL; CI.

Begun: the partition runs through clock tree, routing, fill, GDS and its
three timing views, and sign-off's slack, electrical and clocks checks pass
on it (run E7: setup +131.5 ps, hold +5.8 ps). The top stops at global route.

Open: the top's placed timing in func mode, the bench's run time, the mutant
score at the partition, the top's routing, and the whole sign-off runs, IR
drop and correlation report of both levels. The top-level mutants are
not run in CI, because they repeat the whole bench over the whole block.

The sign-off command `signoff`, installed on the build machine, is the
project's sign-off; `signoff/` holds its configurations. Only SIGNOFF PASS at
both levels signs the block off.


## Known weaknesses

These were found by the benches, probes and reasoning, and stand until a
change or a test answers them.

- The register crossing assumes that the core domain reacts within one ring
  period. With the core clock slower than about 1.5 ns (as in shift mode), a
  fetch can report done with the previous result's data.
- An assertion in the match reporter is not disabled during reset and can
  fire before reset from a random start.
- Streams made only of one-byte literals or copies of one to three bytes
  decode at about one byte a cycle, below the rate that keeps the scan busy.
- The bench reaches only one of the two outcomes allowed for an access cut by
  a core reset, checks a post while busy only loosely, never reads back mask
  contents, and does not check outputs while their valid is low.
- The equivalence job starts from reset, takes an unknown of the RTL as
  either value and leaves glitches and crossings to other checks.
- The sign-off crossing check has not been run, and the configurations list
  no crossings yet.
- The partition's hold at the fast corner reads -9.7 ps before the clock
  tree; hold is repaired only in the stages after placement.
- The placement stage does not apply the dont-use list, so its repairs use
  barred cells (about 5,200 ``INVxp33`` in the partition); the later stages
  apply it. Applying it in placement broke one scan chain in a trial, which
  the floorplan check caught, so the change was left out.
- The review's R9 fix clocks the memories about 60 ps after the flops that
  drive them. That makes hold at the memory inputs harder: on one placement
  it took 937 hold cells at the memory inputs, against 173 with the memories
  clocked 60 ps before their flops, which the clock tree stage now uses. The
  plan and the review table still state the first direction.

## Building

You need the sign-off command `signoff` (installed on the build machine),
the ASAP7 kit and the open flow in `$PDK_ROOT` and `$FLOW_HOME`, Verilator,
Python 3 and the four tools that `tools/README.rst` lists with their versions
and the steps they run.

| command | what it does |
|---|---|
| `make ci` | the integration checks that CI runs (`.ci/run` calls it) |
| `make synth-engine`, `make synth-top` | synthesis of each level into `build/` |
| `make place-engine`, `make place-top` | floorplan, power grid, scan and placement |
| `make check-floorplan` | the floorplan and scan targets on the placed layouts |
| `make check-reset-xcheck`, `make check-scan-shift` | the four-state reset and scan shift simulations |
| `make eqcheck-engine` | equivalence of the engine netlist with its RTL |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model |

`build/` is a link that you make to a folder of your own, for example under
`/var/cache`, so that every build starts empty.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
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
