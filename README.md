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
1.2, is the bank of release 1.1 with the slice after ECO 1, a change made on
the routed slice that makes the DNS filter reject ports 5353 and 5355 as well
as 53 (interface specification, section Allocation filters; `eco/eco1`).
A faster bin of the same slice, the 1.2 GHz grade (`frc_bank_1200`,
`frc_slice_1200`), is built from release 1.2's RTL at 833 ps with SLVT
cells, on release 1.2's die and pins. Release 1.3 (commit 48b07ab) adds the grade
to release 1.2, and release run 5 signed off both grades from a fresh clone.

![Routed slice, four banks by their abstract, clock tree in colour](runs/frc_slice_routed.png)

## Targets and results

The figures are those of release 1.2, and the last column names the run that
made each. Release run 4 built them from a fresh clone. The bank's figures
equal release 1.1's, and the slice's are those of its sign-off after ECO 1.

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS, 5% OCV, 28/8 ps uncertainty, every mode | setup +75.8 ps (SS), hold +3.2 ps (FF) | release run 4 |
| clock, slice | as above, bank by its views | setup +21.4 ps (SS), hold +3.7 ps (FF), every mode | release run 4 |
| clock, flat | as above, both netlists with parasitics | setup +15.5 ps (func and bist), hold +5.1 ps in every mode | release run 4 |
| ECO 1 | on the routed slice, no start cell moved, clock tree, pins and outline kept | 34 cells added, 9 removed, 0 moved, 112 nets rewired | release run 4 |
| name-resolution filter | ports 53, 5353 and 5355 rejected with status `8'h11` | `name_resolution` passes 365 checks and fails on release 1.1's RTL; 4 of 4 hand mutants caught | ECO 1 |
| bank input budgets | no input earlier than 15 ps after the bank's mean clock | earliest 20.0 ps (test), 25.0 ps (lookup) at FF | hold recovery 1 |
| scan capture | shift timed with `test_scan_en` free | no miss, shift hold +5.1 ps at both levels | hold recovery 1 |
| verdict latency | 14 cycles at most | 11 | bench workload |
| lookups | 1000 per 1000 cycles | 1000 (workload), 1000 at the stated maxima over 10,000 cycles | bench workload, bench max_rate |
| misses, parked included | at least 240 per 1000 cycles | 246 (workload), 250 (max_rate) | bench workload, bench max_rate |
| inserts | at least 240 per 1000 cycles | 251 (workload), 250 (max_rate) | bench workload, bench max_rate |
| BIST | under 5,000 cycles, 37 SRAMs | 3,603 cycles | bench bist |
| bank size | 25,000 cells planned, 50,000 ceiling | 23,971 synthesized, 28,257 placed | release run 4 |
| top size | 17,000 cells planned, 34,000 ceiling | 24,614 synthesized, 6,948 of them registers | release run 4 |
| scan chains | at most 600 flops | 50 chains, all shift, longest 567 | release run 4 |
| bank utilization | 56% | 55.6% routed | release run 4 |
| channels | at most 10 um | 9.984 um | hold recovery 1 |
| static drop | 0.6% in a bank, 2.4% at the top | bank 0.18%, slice 2.01% | release run 4 |
| workload power | none specified | bank 42.2 mW, slice 205.3 mW with its banks | release run 4 |
| SLVT share | at most 32% per level | 0% at both (LVT only) | hold recovery 1 |
| coverage | 90% of lines and branches | bank 98.7% and 100%, slice 100% and 100% | release run 4 |
| mutants | 85% caught, 70% in control logic | bank 93.3% and 90%, slice 96.7% and 95% | release run 4 |
| hold buffers | at most 2,000 in a bank and 2,000 at the top | 544 in a bank, 749 at the top | release run 4 |
| reset | no control output unknown after reset | known from the second edge of reset at the slice, the third at the banks | reset check |

### 1.2 GHz grade

The figures are those of grade 1200 run 1 (bank of run 1, slice of run 4),
signed off with `--record` in the working checkout. The grade keeps the
specification's limits except where the section Speed grade 1.2 GHz of the
slice specification changes them.

| target | specification | measured |
|---|---|---|
| clock, bank | 833 ps at SS, 5% OCV, 28/8 ps uncertainty, every mode | setup +53.2 ps (SS), hold +1.9 ps (FF) |
| clock, slice | as above, bank by its views | setup +24.7 ps (SS), hold +3.1 ps (FF), every mode |
| clock, flat | as above, both netlists with parasitics | setup +16.2 ps (func and bist), hold +5.1 ps in every mode |
| core ports | 466 ps outside (`mis_*`, `res_*`) | met in sign-off and flat timing |
| pins | the footprint of release 1.2 | 788 of 788 signal pins equal to release 1.2's LEF |
| SLVT share | at most 32% per level | bank 2.5%, slice 20.4% |
| hold buffers | at most 2,000 a level | 711 in a bank, 915 at the top |
| size | 50,000 and 34,000 cells at most | bank 24,045 synthesized, top 24,326 synthesized |
| static drop | 0.6% in a bank, 2.4% at the top | bank 0.19%, slice 2.27% |
| workload power | none specified | bank 47.9 mW, slice 233.8 mW with its banks |

## Releases

The current release is 1.3. Releases are named by commit, and the repository
carries no tags.

| release | commit | run record in `runs/` |
|---|---|---|
| 1.0 | 24ee442 | Release 1 |
| 1.1 | e5db735 | Release run 3 |
| 1.2 | 7134102 | Release run 4, ECO 1 |
| 1.3 | 48b07ab | Release run 5 |

A release is built in a fresh clone of its commit, with `build` linked to an
empty folder, and must end with exit 0 and SIGNOFF PASS at both levels, and
from release 1.2 on also for the ECO's configuration `frc_slice_eco1`:

```
git clone <repository> frc && cd frc
git checkout <commit>
make -k signoff SIGNOFF_ARGS=--release
```

Sign-off finds the checks frozen, antenna and faults not applicable, and
levels as well at the bank. For the ECO, frozen compares its layout with the
routed slice of release 1.1, which `make` rebuilds and whose checksums
`eco/eco1/start.sha256` lists. Each release record from 1.2 on lists the
checksums of the hand-off netlists, parasitics, LEF and Liberty. `signoff/pending` is empty, so no check is
pending or waived. The RTL has been frozen since commit c474135, and an RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

## Release 1.3

Release 1.3 is commit 48b07ab: release 1.2 with the 1.2 GHz grade. Release
run 5 built it from a fresh clone in 102 minutes (exit 0): SIGNOFF PASS with
the release bars for `frc_bank` (30 checks), `frc_slice` (31),
`frc_slice_eco1` (32), `frc_bank_1200` (30) and `frc_slice_1200` (31), the
project's checks and both hand-off sets of 34 files. The grade's slack is
+53 ps setup and +2 ps hold in the bank, +25 and +3 ps at the slice, and
+16.2 and +5.1 ps flat; release 1.2's figures are those of release run 4.
Release run 5 lists both grades side by side and the grade's hand-off
checksums.

## Release 1.2

Release 1.2 is commit 7134102. Release run 4 built it from a fresh clone in
117 minutes: SIGNOFF PASS for `frc_bank` (30 checks), for the frozen slice of
release 1.1 (31) and for the slice after ECO 1 (`frc_slice_eco1`, 32, the
frozen check included), each with the release bars and its record. On the
ECO's slice the setup slack is +21.4 ps, hold +3.7 ps, flat timing +15.5 ps
setup and +5.1 ps hold, power 205.3 mW and drop 2.01%, with 34 cells added,
9 removed, none moved and 112 nets rewired. The project's checks and the
hand-off set of 34 files passed on the release's layouts, and the hand-off
constraints time exactly as the committed ones. The integration notes,
section Release 1.2, list the hand-off files that changed.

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
  hold cell on the trunk of `rst_n`, whose minimum input delay is 0 ps. Only
  the branch to `u_reset.reset_n` needs it, and a cell there alone would
  free the header's path by about 59 ps, an estimate for a later layout
  (rst_n hold 1). ECO 1 left the net as it was. The 1.2 GHz slice has no
  cell on the trunk, one on each of the branches to `u_reset.reset_n` and
  `u_reset.ports_open`, and its header path has +96.6 ps in the flow's
  report (grade 1200 run 1).
- The banks' views are written in func mode, so their `test_scan_en` and
  `test_scan_in[9]` pins are timed in shift by flat timing only.
- The hand-off constraints were read by the open OpenROAD only and compared
  at SS (setup) and FF (hold) only, not at TT. Since release 1.2 that timer
  writes them, and the comparison is exact (release run 4).
- The release 1.2 Liberty views of the slice differ from release 1.1's in
  the constraints of `test_scan_in[19]` by up to 3.5 ps, whose path the ECO
  did not rewire, so they are committed apart (`views/frc_slice_eco1`).
- ECO 1 cost 45 ps of setup at `_26047_/A` (63.0 ps left), where the new
  cone shares `s1_tuple[26]`'s flop output, and ran no repair (ECO 1).
- The rebuild of release 1.0 that gave 8,471 hold buffers at the top
  synthesized its top before the bank's views existed. How many of the
  extra buffers that netlist accounts for was not traced (hold recovery 1).
- The spine is 60.6 um wide against the plan's 40 um, because the 2:1 rule
  sets the slice's width from the taller bank. The slice's repairs before
  routing aim 40 ps above zero, because global routing read setup up to
  80 ps worse than after the clock tree.
- The hold repair margin of 5 ps rests on the extraction spread of one
  layout of each level at FF in func, 4.86 ps in the bank (hold recovery 1)
  and 4.10 ps at the slice (slice hold spread 1).
- Release run 5 did not compare release 1.2's hand-off checksums with
  release run 4's, nor read the grade's hold buffer counts and worst paths
  again (they are grade 1200 run 1's).
- The 1.2 GHz slice drops 2.27% of the top's 2.4% share, and its hold repair
  margin of 8 ps rests on the extraction spread of one layout (grade 1200
  run 1). Its worst hold ends are the header inputs (`hdr_data[25]` +3.3 ps
  at sign-off).
- The 1.2 GHz slice keeps its port buffers only because a flow hook keeps
  the nets between ports and buffers and moves the buffers to the pins;
  timing-driven placement otherwise removes a buffer on a critical port.
- Scan capture is timed statically (capture timing 2) but not simulated.
- Figures that involve the SRAMs rest on their typical-only timing views
  with a 10% derate and are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs four groups side by side, each on a fixed share of the cores: the
slice's mutants (5 cores), the bank's mutants (2 cores) followed by the
ECO's sources, the other suites in turn with the flow on 8 threads, and the
1.2 GHz grade's checks. The
suites are the unit tests, the BIST fault and reset checks, `signoff run
--only lock,design,bench` and `signoff run --early` at both levels, the bank
flow through global placement with its equivalence check, sign-off's
coverage at both levels and the mutant proofs (`make mutant-proofs`,
`mutant-proofs-bad`, `mutant-counterexample-104`). For the ECO, CI applies
the patch to a copy (`make eco1-src`), runs `signoff run --only
lock,design,bench` on `signoff/frc_slice_eco1.toml` (`make eco1-design`) and
the hand mutants of the new compares (`make eco1-hand-mutants`,
`eco1-hand-mutants-bad`). For the 1.2 GHz grade it runs `signoff run
--only lock,design` on both grade configurations and `signoff run --early`
on each grade level's synthesized netlist (`make signoff-lock-1200`,
`signoff-early-bank-1200`, `signoff-early-slice-1200`) as a fourth group on
two threads. A fresh clone of commit d9467c0 ran it in 18.8 minutes with an
empty HOME (grade 1200 run 1).

`make -k signoff` rebuilds both levels and runs the whole `signoff run` of
the bank, then of the slice of release 1.1, then makes ECO 1 on that slice
(`make eco1-slice`) and runs its own sign-off (`SIGNOFF_ARGS` passes
`--record` or `--release` to all three). It ends with the project's checks
(`make project-checks`) and the hand-off set (`make handoff-release`,
described in the integration notes) on the release's layouts, which are the
bank and the ECO's slice. `make project-checks-frozen` runs the same checks
on the frozen slice. Last, `make signoff-1200` builds the 1.2 GHz grade
under `build/g1200` and runs the whole sign-off of `frc_bank_1200` and
`frc_slice_1200`, the project's checks on the grade's layouts
(`project-checks-1200`) and its hand-off set (`handoff-1200`). Any rule of
the flow runs for the grade as `make g1200-RULE`, for example
`g1200-final-slice`. Each of the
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
| `eco/` | ECO patches on a frozen release and their start checksums |
| `runs/` | [run table](runs/runs.rst), run records and layout pictures |
