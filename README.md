# Lobito-FRC flow-result cache slice

Lobito-FRC is one flow-result cache slice of a router network processor, in
ASAP7 at 1.06 GHz (943 ps). Each cycle it hashes the IPv4 5-tuple of a
parsed-header descriptor with CRC-32 and looks the flow up in one of four
banks. A hit returns the result that the packet-processing cores computed
for the flow's first packet. A miss goes to the cores, and later packets of
the flow are parked until the result returns. The bank partition `frc_bank`
(four ways of 256 sets in eight SRAMs, SEC-DED, pseudo-LRU) is hardened once
and placed four times in the top level `frc_slice`, which holds the hash,
the miss handler, the result path, configuration, five SRAMs and the BIST
controller for all 37 SRAMs. The design is full scan.

![Routed slice, four banks by their abstract, clock tree in colour](runs/frc_slice_routed.png)

## Targets and results

The figures are those of release 1.1, and the last column names the run that
made each. Release run 3 built them from a fresh clone and matched the
record of bank sign-off 6 and slice sign-off 3.

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS, 5% OCV, 28/8 ps uncertainty, every mode | setup +75.8 ps (SS), hold +3.2 ps (FF) | release run 3 |
| clock, slice | as above, bank by its views | setup +19.1 ps (SS), hold +3.7 ps (FF), every mode | release run 3 |
| clock, flat | as above, both netlists with parasitics | setup +15.9 ps (func), +15.8 ps (bist), hold +5.1 ps in every mode | release run 3 |
| bank input budgets | no input earlier than 15 ps after the bank's mean clock | earliest 20.0 ps (test), 25.0 ps (lookup) at FF | hold recovery 1 |
| scan capture | shift timed with `test_scan_en` free | no miss, shift hold +5.1 ps at both levels | hold recovery 1 |
| verdict latency | 14 cycles at most | 11 | bench workload |
| lookups | 1000 per 1000 cycles | 1000 (workload), 1000 at the stated maxima over 10,000 cycles | bench workload, bench max_rate |
| misses, parked included | at least 240 per 1000 cycles | 246 (workload), 250 (max_rate) | bench workload, bench max_rate |
| inserts | at least 240 per 1000 cycles | 251 (workload), 250 (max_rate) | bench workload, bench max_rate |
| BIST | under 5,000 cycles, 37 SRAMs | 3,603 cycles | bench bist |
| bank size | 25,000 cells planned, 50,000 ceiling | 23,971 synthesized, 28,257 placed | release run 3 |
| top size | 17,000 cells planned, 34,000 ceiling | 24,648 synthesized, 6,948 of them registers | slice sign-off 3 |
| scan chains | at most 600 flops | 50 chains, all shift, longest 567 | release run 3 |
| bank utilization | 56% | 55.6% routed | release run 3 |
| channels | at most 10 um | 9.984 um | hold recovery 1 |
| static drop | 0.6% in a bank, 2.4% at the top | bank 0.18%, slice 2.01% | release run 3 |
| workload power | none specified | bank 42.2 mW, slice 205.3 mW with its banks | release run 3 |
| SLVT share | at most 32% per level | 0% at both (LVT only) | hold recovery 1 |
| coverage | 90% of lines and branches | bank 98.7% and 100%, slice 100% and 100% | release run 3 |
| mutants | 85% caught, 70% in control logic | bank 93.3% and 90%, slice 96.7% and 95% | release run 3 |
| hold buffers | at most 2,000 in a bank and 2,000 at the top | 544 in a bank, 749 at the top | release run 3 |
| reset | no control output unknown after reset | known from the second edge of reset at the slice, the third at the banks | reset check |

## Releases

The current release is 1.1. Releases are named by commit, and the repository
carries no tags.

| release | commit | run record in `runs/` |
|---|---|---|
| 1.0 | 24ee442 | Release 1 |
| 1.1 | e5db735 | Release run 3 |

A release is built in a fresh clone of its commit, with `build` linked to an
empty folder, and must end with exit 0 and SIGNOFF PASS at both levels:

```
git clone <repository> frc && cd frc
git checkout <commit>
make -k signoff SIGNOFF_ARGS=--release
```

Sign-off finds the checks frozen, antenna and faults not applicable, and
levels as well at the bank. `signoff/pending` is empty, so no check is
pending or waived. The RTL has been frozen since commit c474135, and an RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

## Open items

These are known and not failing:

- The mutant survivors that the closure review named are killed or proved
  equivalent, but mutant proofs 1 assumes conditions on neighbouring modules
  that were read from the RTL and not proved, and four bank survivors are
  equivalent only by reasoning (design review, row R3-2). One of them,
  mutant 103, also survives the BIST fault check (BIST faults 1). Sign-off's
  follow-up on the slice's survivors did not finish and states none of them
  equivalent.
- Each bank chain starts with 32 top flops, because the top has more flops
  than its own ten chains of 600 take (the interface specification, section
  Ports).
- Random misses above the stated maxima cost 2 or 3 cycles, which gives 999
  lookups per 1000 cycles in two workload seeds out of ten (lookup rate 1).
- Of the top's hold buffers, 281 sit at SRAM inputs, whose typical-only view
  asks about 50 ps of hold at FF. The slice's worst setup path has a 59 ps
  hold cell behind `rst_n`, whose minimum input delay is 0 ps (hold
  recovery 1).
- The banks' views are written in func mode, so their `test_scan_en` and
  `test_scan_in[9]` pins are timed in shift by flat timing only.
- The hand-off constraints were read by the open OpenROAD only and compared
  at SS (setup) and FF (hold) only. That timer picks another reference
  register at SS in func, so the slice's port paths differ by up to 0.83 ps,
  within the bound of 1.0 ps (hand-off 3).
- The spine is 60.6 um wide against the plan's 40 um, because the 2:1 rule
  sets the slice's width from the taller bank. The slice's repairs before
  routing aim 40 ps above zero, because global routing read setup up to
  80 ps worse than after the clock tree.
- The hold repair margin of 5 ps rests on the extraction spread of one
  layout of each level at FF in func, 4.86 ps in the bank (hold recovery 1)
  and 4.10 ps at the slice (slice hold spread 1).
- Scan capture is timed statically (capture timing 2) but not simulated.
- Figures that involve the SRAMs rest on their typical-only timing views
  with a 10% derate and are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit tests, the BIST fault and reset checks, `signoff run --only
lock,design,bench` and `signoff run --early` at both levels, the bank flow
through global placement with its equivalence check, sign-off's coverage and
mutants at both levels, and the mutant proofs (`make mutant-proofs`,
`mutant-proofs-bad`, `mutant-counterexample-104`).

`make -k signoff` rebuilds both levels and runs the whole `signoff run` of
the bank, then of the slice (`SIGNOFF_ARGS` passes `--record` or
`--release`), the project's checks (`make project-checks`) and the hand-off
set (`make handoff`, described in the integration notes). Each of the
project's checks has a `-bad` target that passes only when the check fails
on a bad input. Other targets are `make bench` (12 runs of 16 tests),
`make model` (outside CI), `make views` and the stage targets `synth-`,
`place-`, `cts-`, `grt-`, `route-`, `final-` and `abstract-` with the suffix
`bank` or `slice`.

The project needs the machine's `signoff` command, and only its SIGNOFF PASS
signs a level off. It also needs synthesis, the placer and router, the
simulator and the equivalence checker (the tool notes in `tools/` give their
versions and the tool that runs each step), Verilator, OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform, KLayout, SymbiYosys with Yosys
for the mutant proofs, and the Debian package `rumur` for `make model`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, models |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | models of the SRAM macros and a clock-gate cell |
| `tb/` | reference model and slice testbench |
| `tests/` | benches, unit tests, checks and their inputs |
| `model/` | Murphi models of the miss protocol and lookup pipeline |
| `constraints/` | SDC of both levels |
| `flow/`, `scripts/` | layout, report and check scripts |
| `tools/` | tool scripts, make includes and the [tool notes](tools/README.rst) |
| `views/` | committed LEF and Liberty of both levels |
| `signoff/`, `designs/` | sign-off configuration, limits and pending list |
| `runs/` | [run table](runs/runs.rst), run records and layout pictures |
