# Lobito-FRC flow-result cache slice

Lobito-FRC is one flow-result cache slice of a router network processor, in
ASAP7 at 1.06 GHz (943 ps). Each cycle it takes a parsed-header descriptor,
hashes the IPv4 5-tuple with CRC-32, looks the flow up in one of four banks
and answers with a verdict 11 cycles later. A hit carries the result that the
packet-processing cores computed for the flow's first packet. A miss goes to
the cores, and later packets of that flow are parked until the result returns
and then leave on the release port with it. Configuration packets share the
header port, a BIST controller tests all 37 SRAMs, and the design is full
scan.

The slice has two levels. The bank partition `frc_bank` (four ways of 256
sets in eight SRAMs, SEC-DED, pseudo-LRU, insert queue) is hardened once and
placed four times. The top level `frc_slice` holds the hash, the miss handler
with its pending table, node store and free list, the allocation filters, the
result path and release engine, configuration and counters, the BIST
controller and five SRAMs.

![Routed slice, four banks by their abstract, clock tree in colour](runs/frc_slice_routed.png)

## Status

Both levels are routed to GDS, and their hand-off views are built by make.
**RTL freeze is declared** at commit c474135: from there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The outlines were frozen with it at 204.336 x 114.480 um for the bank
and 477.900 x 238.950 um for the slice, and the die area of each stands as a
sign-off goal.

**Release 1.1 is made** at commit e5db735 (section Release 1.1 below), and
**release 1.0** at commit 24ee442 (section Release 1.0).

**Hold is recovered and both levels are re-outlined.** Hold is now repaired
once, on the extracted routes, to a margin of 5 ps, the scan chains are
linked by clock arrival after the tree, and the bank's inputs have a minimum
delay of 15 ps (rows R5-1 to R5-11 of the design review, run record
`runs/hold_recovery_1.rst`). A bank holds 544 hold buffers instead of 5,951
and the top 749 instead of 5,928. The bank is 204.336 x 112.320 um
(22,951.0 um2) and the slice 469.260 x 234.630 um (110,102.5 um2), both
below their frozen goals, and these outlines are frozen with release 1.1.
Whole sign-off runs with `--record` gave bank sign-off 6 and slice sign-off
3, both SIGNOFF PASS. A first release run (commit c5d8af5) failed the
hand-off constraint comparison at the slice by 2.15 ps; with one hand-off
constraint file per corner the comparison reads 0.83 ps at most (hand-off
3), and the release run of commit e5db735 passed both levels' sign-off with
the release bars, the project's checks and the hand-off set (release run 3).

The figures below come from those runs, flat timing and the project's checks
of the recovery (hold recovery 1), as named in the last column; release
run 3 gave the same figures from a fresh clone.
Figures that involve the SRAMs rest on their typical-only timing
views with a 10% derate and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS, 5% OCV, 28/8 ps uncertainty, every mode | setup +75.8 ps (SS), hold +3.2 ps (FF) | bank sign-off 6 |
| clock, slice | as above, bank by its views | setup +19.1 ps (SS), hold +3.7 ps (FF), every mode | slice sign-off 3 |
| clock, flat | as above, both netlists with their parasitics | setup +15.9 ps (func), +15.8 ps (bist); hold +5.1 ps in every mode | hold recovery 1 |
| bank input budgets | no input earlier than 15 ps after the bank's mean clock | earliest 20.0 ps (test), 25.0 ps (lookup) at FF | hold recovery 1 |
| scan capture | shift timed with `test_scan_en` free | no miss; shift hold +5.1 ps at both levels | hold recovery 1 |
| verdict latency | 14 cycles at most | 11 | bench workload |
| lookups | 1000 per 1000 cycles | 1000 (workload), 1000 at the stated maxima over 10,000 cycles | bench workload, bench max_rate |
| misses, parked included | at least 240 per 1000 cycles | 246 (workload), 250 (max_rate) | bench workload, bench max_rate |
| inserts | at least 240 per 1000 cycles | 251 (workload), 250 (max_rate) | bench workload, bench max_rate |
| BIST | under 5,000 cycles, 37 SRAMs | 3,603 cycles | bench bist |
| bank size | 25,000 cells planned, 50,000 ceiling | 23,971 synthesized, 28,257 placed | bank sign-off 6 |
| top size | 17,000 cells planned, 34,000 ceiling | 24,648 synthesized, 6,948 of them registers | slice sign-off 3 |
| scan chains | at most 600 flops | 50 chains, all shift, longest 567 | hold recovery 1 |
| bank utilization | 56% | 55.6% routed | bank sign-off 6 |
| channels | at most 10 um | 9.984 um | hold recovery 1 |
| static drop | 0.6% in a bank, 2.4% at the top | bank 0.18%, slice 2.01% | bank sign-off 6, slice sign-off 3 |
| workload power | none specified | bank 42.2 mW, slice 205.3 mW with its banks | bank sign-off 6, slice sign-off 3 |
| SLVT share | at most 32% per level | 0% at both (LVT only) | hold recovery 1 |
| coverage | 90% of lines and branches | bank 98.7% and 100%, slice 100% and 100% | bank sign-off 6, slice sign-off 3 |
| mutants | 85% caught, 70% in control logic | bank 93.3% and 90%, slice 96.7% and 95% | bank sign-off 6, slice sign-off 3 |
| hold buffers | at most 2,000 in a bank and 2,000 at the top | 544 in a bank, 749 at the top | hold recovery 1 |
| reset | no control output unknown after reset | known from the second edge of reset at the slice, the third at the banks | reset check |

## Release 1.1

Release 1.1 is commit e5db735. It is built from a fresh clone:

```
git clone <repository> frc && cd frc
git checkout e5db735
make -k signoff SIGNOFF_ARGS=--release
```

Such a clone built both levels from the committed files and ran that
command, which took 96 minutes on 8 threads and ended with exit 0
(`runs/release_3.rst`):

- `frc_bank`: SIGNOFF PASS with the release bars, 30 checks passed.
- `frc_slice`: SIGNOFF PASS with the release bars, 31 checks passed, the
  four banks by their views.
- Each level's figures equalled the record of bank sign-off 6 and slice
  sign-off 3, and nothing stood in `signoff/pending`.
- The project's checks (scan shift of the bank's 10 and the slice's 50
  chains, final layout checks, flat timing, clock report, capture timing,
  hold buffer count) and the hand-off set under `build/handoff` (34 files,
  the constraint comparison within 0.83 ps) passed, each bad input failing
  as it must.

| figure | frc_bank | frc_slice |
|---|---|---|
| die | 204.336 x 112.320 um (22,951.0 um2) | 469.260 x 234.630 um (110,102.5 um2) |
| setup slack, SS, every mode | +75.8 ps | +19.1 ps |
| hold slack, FF, every mode | +3.2 ps | +3.7 ps |
| flat timing, setup and hold | | +15.8 ps and +5.1 ps, worst of the three modes |
| port register skew | 15.2 ps | 17.3 ps |
| clock slew | 27.9 ps | 28.2 ps |
| workload power | 42.2 mW | 205.3 mW, banks included |
| static drop | 0.18% | 2.01% |
| utilization | 55.6% | 90.7% with the banks' outlines |
| synthesized cells | 23,971 | 24,648 at the top |
| hold buffers | 544 | 749 at the top |
| scan chains | 10, longest 533 | 50, longest 567 |
| coverage, lines and branches | 98.7% and 100% | 100% and 100% |
| mutants caught, all and control | 93.3% and 90% | 96.7% and 95% |

The release differs from commit 5b22d31, on which bank sign-off 6 and slice
sign-off 3 ran, in flat timing's path files for the run records, the
hand-off constraint files (one per level, mode and corner) and documents.
What stays open is listed under Open items.

## Release 1.0

Release 1.0 is commit 24ee442. Releases are named by commit, and the
repository carries no tags. Release 1.0 is built from a fresh clone:

```
git clone <repository> frc && cd frc
git checkout 24ee442
make -k signoff SIGNOFF_ARGS=--release
```

Such a clone built both levels from the committed files and ran that
command, which took 69 minutes on 8 threads and ended with exit 0
(`runs/release_1.rst`):

- `frc_bank`: SIGNOFF PASS with the release bars, 30 checks passed.
- `frc_slice`: SIGNOFF PASS with the release bars, 31 checks passed, the
  four banks by their views.
- Each level's figures lay within the record of bank sign-off 5 and slice
  sign-off 2, and nothing stands in `signoff/pending`.
- The project's checks (scan shift of the bank's 10 and the slice's 50
  chains, final layout checks, flat timing, clock report, capture timing,
  hold buffer count) and the hand-off set under `build/handoff` (22 files) passed, each bad
  input failing as it must.

| figure | frc_bank | frc_slice |
|---|---|---|
| setup slack, SS, every mode | +98.7 ps | +27.3 ps |
| hold slack, FF, every mode | +12.0 ps | +11.5 ps |
| flat timing, setup and hold | | +14.7 ps and +12.1 ps, worst of the three modes |
| port register skew | 15.6 ps | 22.6 ps |
| clock slew | 27.7 ps | 31.8 ps |
| workload power | 42.5 mW | 206.7 mW, banks included |
| static drop | 0.18% | 2.01% |
| utilization | 56.4% | 89.2% with the banks' outlines |
| synthesized cells | 23,971 | 24,570 at the top |
| scan chains | 10, longest 533 | 50, longest 567 |
| coverage, lines and branches | 98.7% and 100% | 100% and 100% |
| mutants caught, all and control | 93.3% and 90% | 96.7% and 95% |

What stays open is listed under Open items. The release differs from the
closure round's signed-off record only in testbench traffic, the mutant
proofs, the report scripts' shared setup file and documents.

## Open items

`signoff/pending` is empty: the slice's hand-off constraint comparison,
which failed in release run 2, passes with one constraint file per corner
(hand-off 3). These are known and not failing:

- Every mutant survivor that the closure review named is killed or proved
  equivalent. `queue_timing` kills the set compare of the bank queue's ECC
  write-back admission for its fourth entry, and `duplicate` kills the
  result path's hash-valid flag, which the mutant proofs showed not to be
  equivalent. Release 1's mutant checks catch both (runs `hot_bank,
  queue_timing` and `collision,duplicate`). The mutant proofs
  (`runs/mutant_proofs_1.rst`) prove the release engine's clear equivalent
  and the node store's capture enable harmless where its word is read,
  under conditions on the
  neighbouring modules that were read from the RTL and not proved. Four
  bank survivors are equivalent in legal use by reasoning (design review,
  row R3-2). One of them, mutant 103, which makes every BIST access of way
  0's result SRAM write, also survives the BIST fault check with a short
  planted in that SRAM (BIST faults 1). Sign-off's own follow-up on survivors did not finish at the
  slice (a proof was killed with exit -9 and a search ran past its
  time-out), so it states none of them equivalent.
- The top holds 6,948 flops, more than its own ten chains of 600 take, so
  each bank chain starts with 32 top flops (the interface specification,
  section Ports, and the specification, section Scan). The longest chain
  holds 567 flops.
- The lookup rate holds 1000 per 1000 cycles at the stated maxima, which the
  interface specification now states over every window of 4 descriptors and
  4 cycles (lookup rate 1). Random misses above that limit, 7 or 8 bank
  misses among 12 descriptors, cost 2 or 3 cycles, which is the 999 of two
  workload seeds out of ten.
- Hold repair leaves 544 buffers in a bank and 749 at the top (hold
  recovery 1). Of the top's, 281 sit at SRAM inputs, whose typical-only view
  asks about 50 ps of hold at FF. The slice's worst setup path holds a hold
  cell of 59 ps behind `rst_n`, whose minimum input delay is 0 ps.
- The banks' timing views are written in func mode, so at the slice level
  the banks' `test_scan_en` and `test_scan_in[9]` pins carry no check in
  shift. Flat timing in shift covers them (hold +5.1 ps, hold recovery 1).
- The hand-off constraints were read by the open OpenROAD only, and
  compared at SS (setup) and FF (hold) only (hand-off 3). Each file refers
  its port delays to the register that the writing session finds nearest
  the mean clock arrival at its corner, and the open timer, which measures
  the arrivals its own way, picks another register from the committed
  constraints at SS in func, so the
  slice's port paths read up to 0.83 ps apart at SS, against the
  comparison's bound of 1.0 ps (hand-off 3).
- The spine is 60.6 um wide against the plan's 40 um estimate, since the
  2:1 rule fixes the slice's width from the taller bank. The slice's repairs
  before routing aim 40 ps beyond zero, because global routing there read
  setup up to 80 ps worse than the estimates after the tree.
- The repair margin of 5 ps rests on the spread between the flow's
  extraction and sign-off's measured on one layout of each level at FF in
  func: up to 4.86 ps worse at sign-off in the bank (hold recovery 1, run
  9) and 4.10 ps at the slice (slice hold spread 1).
- Capture mode of scan and the timing of shift are covered by static timing
  (capture timing 2) and the shift simulation of every chain, not by a
  simulation of capture.
- Figures that involve the SRAMs rest on their typical-only timing views
  with a 10% derate and are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit tests of the bank, front and miss handler, the BIST fault
check in the two-state and four-state simulators (a short in one macro of
each SRAM type, run record BIST faults 1), the four-state reset check and its bad input, `signoff run --only
lock,design,bench` at both levels, the flow through global placement of the
bank with its flow gate and layout check, equivalence of that netlist with
the RTL, `signoff run --early` at both levels, sign-off's coverage check at
both levels, both levels' mutants, and the mutant proofs of the slice's
surviving mutants with their bad inputs (`make mutant-proofs`,
`mutant-proofs-bad`, `mutant-counterexample-104`; `runs/mutant_proofs_1.rst`).

`make -k signoff` rebuilds both levels from the committed files to GDS and
their hand-off views, runs the whole `signoff run` of the bank and then of
the slice (`SIGNOFF_ARGS` passes `--record` or `--release`), then the
project's own checks (`make project-checks`): the scan shift simulation of
every chain on the final netlists, the final layout checks (SLVT share, bank
utilization, channels), flat timing in func, bist and shift at SS and FF,
the clock report, capture timing of every mode and the hold buffer count.
It ends with the hand-off set (`make handoff`). Each of these checks has a
target that passes only when it fails on a bad input (`scan-shift-bad`,
`check-final-bad`, `flat-timing-bad`, `capture-timing-bad`,
`hold-buffers-bad`, `handoff-bad`, `reset-x-bad`). From a clean clone of
commit 76ab576 on 8 threads, the build, both whole runs with `--record`, the
project checks and the hand-off set passed (`runs/signoff_2.rst`,
`runs/project_checks_2.rst`, `runs/handoff_2.rst`), except the hold buffer
count's bad input, whose rule named a database that a clean build does not
make. Commit 4354231 fixed the rule, and the target then passed in the same
clone.

Other targets: `make bench` (the slice testbench, 12 runs of 16 tests),
`make model` (the Murphi models, outside CI), `make handoff` (the hand-off
set under `build/handoff`: GDS of the slice with its banks, LEF, Liberty at
SS, TT and FF, netlists, SPEF, one resolved SDC per level, mode and corner,
the constraint comparison, flat timing and a manifest; `doc/integration.rst`
describes it),
`make views` (the committed LEF and Liberty in `views/`), and the stage
targets `synth-`, `place-`, `cts-`, `grt-`, `route-`, `final-` and
`abstract-` with the suffix `bank` or `slice`.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs a level off), the synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`, Verilator, OpenROAD with OpenROAD-flow-scripts and the
ASAP7 platform, KLayout, SymbiYosys with Yosys for the mutant proofs, and
the Debian package `rumur` for `make model`
(installed on first use).

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification, the review table and the models' reference |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | plain-write models of the SRAM macros, and a clock-gate cell model for the project's own simulations |
| `tb/` | reference model and slice testbench |
| `tests/` | bench scripts, unit tests, BIST fault check, reset check, scan shift bench, test inputs in `tests/cases/` |
| `model/` | Murphi models of the miss protocol and the lookup pipeline |
| `constraints/` | SDC of both levels for the modes func, bist and shift |
| `flow/`, `scripts/` | floorplan, grid, scan, clock, placement and report scripts, flat timing, clock report and the layout checks |
| `tools/` | synthesis script, tool make includes and hooks, with the tools' notes |
| `views/` | committed LEF and Liberty of both levels |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
