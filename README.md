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
controller for all 37 SRAMs. The design is full scan. The current release,
1.5, is the bank of release 1.1 with a slice laid out again from the RTL of
release 1.2 and three repairs: each tracked result is checked with its own
filter verdict, `CNT_CONFIG` counts the packet accepted right after a
counter clear, and the rare-port filter and scan detector judge each read
in the window of the words that it read. Its DNS filter rejects ports 53, 5353 and 5355 (interface
specification, section Allocation filters). A faster bin of the same slice,
the 1.2 GHz grade (`frc_bank_1200`, `frc_slice_1200`), is built from the
same RTL at 833 ps with SLVT cells. Both slices keep the die and signal pins
of release 1.1.

![Routed slice, four banks by their abstract, clock tree in colour](runs/frc_slice_routed.png)

## Targets and results

The figures are those of release 1.5, and the last column names the run that
made each. Release run 7 built them from a fresh clone.

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS, 5% OCV, 28/8 ps uncertainty, every mode | setup +75.8 ps (SS), hold +3.2 ps (FF) | release run 7 |
| clock, slice | as above, bank by its views | setup +55.1 ps (SS), hold +2.9 ps (FF), every mode | release run 7 |
| clock, flat | as above, both netlists with parasitics | setup +40.5 ps (func and bist), hold +5.1 ps in every mode | release run 7 |
| filter verdicts | a tracked result is checked with its own verdict | `test_untracked_outcomes` passes its 126 cases; on release 1.3's RTL 7 of its first 90 failed | slice repair 1 |
| rare-port window | a rare-port decision is that of the state before or after a pending update | `test_rare_window_edge` passes at all 13 offsets; on release 1.4's RTL 5 of them failed | slice repair 2 |
| rare-port counters | an update to a word two or more windows old sets the current count to 1 and the previous to 0 | `test_rare_stale_word` passes; its hand mutant (current count 0) makes it fail | CI |
| `CNT_CONFIG` | counts configuration packets accepted, the reading one included | `test_config_count_after_clear` passes and fails on release 1.3's RTL | slice repair 1 |
| name-resolution filter | ports 53, 5353 and 5355 rejected with status `8'h11` | `name_resolution` and `test_name_resolution_ports` pass; 4 of 4 hand mutants caught | CI |
| bank input budgets | no input earlier than 15 ps after the bank's mean clock | earliest 35.8 ps (BIST), 40.4 ps (lookup) at FF | release run 7 |
| scan capture | shift timed with `test_scan_en` free | no miss, shift hold +5.1 ps flat | release run 7 |
| verdict latency | 14 cycles at most | 11 | bench workload |
| lookups | one per cycle while misses and inserts each run at up to a quarter | 1000 per 1000 cycles with misses spaced evenly (workload, max_rate); with random misses at a quarter, worst 996.2 and mean 999.66 over 100 seeds of 10,000 cycles: **not met** | bench workload, bench max_rate, lookup rate 2 |
| misses, parked included | at least 240 per 1000 cycles | 246 (workload), 250 (max_rate) | bench workload, bench max_rate |
| inserts | at least 240 per 1000 cycles | 251 (workload), 250 (max_rate) | bench workload, bench max_rate |
| BIST | under 5,000 cycles, 37 SRAMs | 3,603 cycles | bench bist |
| bank size | 25,000 cells planned, 50,000 ceiling | 23,971 synthesized, 28,257 placed | release run 7 |
| top size | 17,000 cells planned, 34,000 ceiling | 24,555 synthesized, 6,967 of them registers | release run 7 |
| scan chains | at most 600 flops | 50 chains, all shift, longest 566 | release run 7 |
| bank utilization | 56% | 55.6% routed | release run 7 |
| channels | at most 10 um | 9.984 um | hold recovery 1 |
| static drop | 0.6% in a bank, 2.4% at the top | bank 0.18%, slice 2.01% | release run 7 |
| workload power | none specified | bank 42.2 mW, slice 205.7 mW with its banks | release run 7 |
| SLVT share | at most 32% per level | 0% at both (LVT only) | release run 7 |
| coverage | 90% of lines and branches | bank 98.8% and 100%, slice 100% and 100% | release run 7 |
| mutants | 85% caught, 70% in control logic | bank 93.3% and 90%, slice 100% and 95% | release run 7 |
| hold buffers | at most 2,000 in a bank and 2,000 at the top | 544 in a bank, 649 at the top | release run 7 |
| reset | no control output unknown after reset | known from the second edge of reset at the slice, the third at the banks | reset check |

### 1.2 GHz grade

The figures are those of release run 7. The grade keeps the specification's
limits except where the section Speed grade 1.2 GHz of the slice
specification changes them.

| target | specification | measured |
|---|---|---|
| clock, bank | 833 ps at SS, 5% OCV, 28/8 ps uncertainty, every mode | setup +53.2 ps (SS), hold +1.9 ps (FF) |
| clock, slice | as above, bank by its views | setup +34.5 ps (SS), hold +3.7 ps (FF), every mode |
| clock, flat | as above, both netlists with parasitics | setup +2.3 ps (func and bist), hold +5.1 ps in every mode |
| core ports | 466 ps outside (`mis_*`, `res_*`) | met in sign-off and flat timing |
| pins | the footprint of the 1.06 GHz slice | 788 of 788 signal pins equal to its LEF |
| SLVT share | at most 32% per level | bank 2.5%, slice 24.5% |
| hold buffers | at most 2,000 a level | 711 in a bank, 913 at the top |
| size | 50,000 and 34,000 cells at most | bank 24,045 synthesized, top 24,293 synthesized |
| static drop | 0.6% in a bank, 2.4% at the top | bank 0.19%, slice 2.27% |
| workload power | none specified | bank 47.9 mW, slice 233.8 mW with its banks |

## Releases

The current release is 1.5. Releases are named by commit, and the repository
carries no tags.

| release | commit | run record in `runs/` |
|---|---|---|
| 1.0 | 24ee442 | Release 1 |
| 1.1 | e5db735 | Release run 3 |
| 1.2 | 7134102 | Release run 4, ECO 1 |
| 1.3 | 48b07ab | Release run 5 |
| 1.4 | 505e496 | Release run 6, slice repair 1 |
| 1.5 | a882c10 | Release run 7, slice repair 2 |

A release is built in a fresh clone of its commit, with `build` linked to an
empty folder, and must end with exit 0 and SIGNOFF PASS for each
configuration that `make signoff` runs: from release 1.4 on `frc_bank`,
`frc_slice`, `frc_bank_1200` and `frc_slice_1200` (releases 1.2 and 1.3 also
ran `frc_slice_eco1`).

```
git clone <repository> frc && cd frc
git checkout <commit>
make -k signoff SIGNOFF_ARGS=--release
```

Sign-off finds the checks frozen, antenna and faults not applicable, and
levels as well at the banks. Each release record from 1.2 on lists the
checksums of the hand-off netlists, parasitics, LEF and Liberty.
`signoff/pending` is empty, so no check is pending or waived. The RTL has
been frozen since commit c474135, and an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Release 1.5

Release 1.5 is commit a882c10. Release run 7 built it from a fresh clone in
86 minutes (exit 0): SIGNOFF PASS with the release bars for `frc_bank`
(30 checks), `frc_slice` (31), `frc_bank_1200` (30) and
`frc_slice_1200` (31), the project's checks and both hand-off sets of 34
files. The banks are release 1.4's, with equal netlists, parasitics, LEF
and Liberty views. Both slices
were laid out again from synthesis on the same die and signal pins, and
their LEFs equal release 1.4's, so every other slice file of the hand-off
sets changed (integration notes, section Release 1.5).

## Open items

These are known and not failing, except the lookup rate, which is a miss:

- The slice does not sustain one lookup per cycle when misses come at
  random at a quarter on average, as the hash and the traffic place them.
  Over 100 seeds of 10,000 cycles, with each descriptor a new flow with
  probability 1/4 and the cores answering 30 to 60 cycles later at most
  once in 4 cycles, the worst seed gave 996.2 lookups per 1000 cycles and
  the mean was 999.66 (72 seeds under 1000). Over 40 seeds of 100,000
  cycles the same traffic gave a worst of 976.5 and a mean of 986.53, as the
  cores' backlog grows, and with results up to one in 3 cycles a worst of
  999.2 and a mean of 999.45. With misses spaced exactly one in four and the
  banks as the hash picks them, 5 of 100 seeds lost one cycle (worst 999.9,
  mean 999.99), when a bank took 8 lookups in a row while it held a queued
  write (lookup rate 2).
- The held slice testbench's duplicate test draws flows beside a held flow
  without keeping them off its pending-table index. Such a flow is
  untracked and not cached, as specified, and the test's last lookup then
  expects a hit. The first repair of the result path drew such a pair in the
  coverage build (slice repair 1); the repair that stands does not.
- The mutant survivors that the closure review named are killed or proved
  equivalent, but mutant proofs 1 assumes conditions on neighbouring modules
  that were read from the RTL and not proved, and four bank survivors are
  equivalent only by reasoning (design review, row R3-2). One of them,
  mutant 103, also survives the BIST fault check (BIST faults 1). At the
  1.06 GHz slice of release 1.5, sign-off's own analysis judged mutants 21
  (the counters' reset), 31 and 103 equivalent, set 28 aside and left 94
  (the owed filter verdict) surviving. At the 1.2 GHz slice it left 21, 28,
  94 and 103 without a verdict. The unit tests catch 21 and 94, and
  sign-off does not run them. Sign-off drew no mutant in the lines of the
  rare-port window repair.
- Each bank chain starts with 33 top flops, because the top has more flops
  than its own ten chains of 600 take (the interface specification, section
  Ports).
- Of the 1.06 GHz top's 649 hold buffers, 327 sit at SRAM inputs, whose
  typical-only view asks about 50 ps of hold at FF.
- The 1.06 GHz slice's clock root buffer sits 53 um from the `clk` pin, so
  the pin's load in its Liberty views is 10.0 fF at SS against 2.35 fF in
  release 1.4 and in the 1.2 GHz grade. Sign-off's clock checks pass, and
  the views carry the insertion delay with that wire. Why the tree builder
  placed it there was not traced.
- The banks' views are written in func mode, so their `test_scan_en` and
  `test_scan_in[9]` pins are timed in shift by flat timing only.
- The hand-off constraints were read by the open OpenROAD only and compared
  at SS (setup) and FF (hold) only, not at TT.
- The spine is 60.6 um wide against the plan's 40 um, because the 2:1 rule
  sets the slice's width from the taller bank. The slice's repairs before
  routing aim 40 ps above zero, because global routing read setup up to
  80 ps worse than after the clock tree.
- The hold repair margin of 5 ps rests on the extraction spread of one
  layout of each level at FF in func, 4.86 ps in the bank (hold recovery 1)
  and 4.10 ps at the slice (slice hold spread 1), both before release 1.4.
  The 1.06 GHz slice's worst hold end reads +2.9 ps at sign-off (the scan
  detector SRAM's address).
- Flat timing of the 1.2 GHz grade reads +2.3 ps of setup at the output
  `mis_data[19]`, where the slice's own sign-off reads +35.9 ps. Flat
  timing counts an output delay from the early clock arrival at its
  reference register and sign-off from the late one, 52.3 ps apart there
  (slice repair 2). This was read on that port only.
- The random traffic in which the rare-port window fault was first seen
  (thresholds of 1 or 2, windows of 16 to 63 updates) was not run after the
  repair. No test exercises the scan detector's comparison at a window's
  end, because the old rule gave an outcome that the order of a read and an
  update allows in every case that was worked through.
- The 1.2 GHz slice drops 2.27% of the top's 2.4% share, and its hold
  repair margin of 8 ps rests on the extraction spread of the grade's first
  layout (grade 1200 run 1).
- The 1.2 GHz slice keeps its port buffers only because a flow hook keeps
  the nets between ports and buffers and moves the buffers to the pins;
  timing-driven placement otherwise removes a buffer on a critical port.
- Scan capture is timed statically (capture timing 2) but not simulated.
- Figures that involve the SRAMs rest on their typical-only timing views
  with a 10% derate and are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It first writes the slice's sources (`make eco1-src`, below) and then runs
four groups side by side, each on a fixed share of the cores: the slice's
mutants (5 cores), the bank's mutants (2 cores) followed by the hand mutants
of the name-resolution ports (`make eco1-hand-mutants`,
`eco1-hand-mutants-bad`), the other suites in turn with the flow on 8
threads, and the 1.2 GHz grade's checks on two threads. The suites are the
unit tests, the hand mutants of the miss handler (`make unit-hand-mutants`,
`unit-hand-mutants-bad`: each one-line fault in
`tests/cases/mutants/unit_*.sed` must make the miss unit test fail), the
BIST fault and reset checks, `signoff run --only
lock,design,bench` and `signoff run --early` at both levels, the bank flow
through global placement with its equivalence check, sign-off's coverage at
both levels, the mutant proofs (`make mutant-proofs`, `mutant-proofs-bad`,
`mutant-counterexample-104`) and the lookup-rate bench (`make lookup-rate`,
`lookup-rate-bad`). For the grade it runs `signoff run --only lock,design`
on both grade configurations and `signoff run --early` on each grade
level's synthesized netlist (`make signoff-lock-1200`,
`signoff-early-bank-1200`, `signoff-early-slice-1200`). A fresh clone of
commit 49cbad1 ran it in 18.7 minutes with an empty HOME (exit 0).

The slice is built from a copy of `rtl/` with ECO 1's patch
(`eco/eco1/eco1.patch`), which `make eco1-src` writes to `build/eco1/src`
with its design description. The patch adds ports 5353 and 5355 to the DNS
filter and carries the testbench's reference model and `name_resolution`
test with that change, because `tb/` is held as released. The bank's
sign-off, `make bench` and the rate bench run the testbench on `rtl/`, whose
DNS filter rejects port 53 alone.

`make -k signoff` rebuilds both levels and runs the whole `signoff run` of
the bank and then of the slice (`SIGNOFF_ARGS` passes `--record` or
`--release` to each). It goes on with the project's checks (`make
project-checks`) and the hand-off set (`make handoff-release`, described in
the integration notes) on those layouts. Last, `make signoff-1200` builds
the 1.2 GHz grade under `build/g1200` and runs the whole sign-off of
`frc_bank_1200` and `frc_slice_1200`, the project's checks on the grade's
layouts (`project-checks-1200`) and its hand-off set (`handoff-1200`). Any
rule of the flow runs for the grade as `make g1200-RULE`, for example
`g1200-final-slice`. Each of the project's checks has a `-bad` target that
passes only when the check fails on a bad input. Other targets are `make
bench` (12 runs of 16 tests), `make model` (outside CI), `make views` and
the stage targets `synth-`, `place-`, `cts-`, `grt-`, `route-`, `final-` and
`abstract-` with the suffix `bank` or `slice`. ECO 1's stage on the routed
slice of release 1.1 (`tools/eco.mk`, `make eco1-slice`) and its sign-off
configuration `signoff/frc_slice_eco1.toml` run at commit 48b07ab.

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
| `eco/` | ECO 1's patch, which the slice's sources take, and the start checksums of its stage |
| `runs/` | [run table](runs/runs.rst), run records and layout pictures |
