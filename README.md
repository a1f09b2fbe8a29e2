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
commit. The outlines are frozen with it and stand as sign-off goals on the
die area: the bank is 204.336 x 114.480 um (23,392.4 um2) and the slice
477.900 x 238.950 um (114,194.2 um2).

**Both levels are signed off.** The bank's whole sign-off run (bank sign-off
4, every mode, layout as built since commit 98c3e09, RTL of commit c474135) and the
slice's (slice sign-off 1, every mode, layout and RTL of commit 56f4d30)
each end in SIGNOFF PASS, with nothing in `signoff/pending`. The records are
`runs/bank_signoff_1.rst`, `runs/slice_signoff_1.rst` and
`runs/project_checks_1.rst`.

The figures below come from those two runs and from the project's own
checks on the same layouts (`make project-checks`), as named in the last
column. Figures that involve the SRAMs rest on their typical-only timing
views with a 10% derate and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 943 ps at SS, 5% OCV, 28/8 ps uncertainty, every mode | setup +98.4 ps (SS), hold +12.0 ps (FF, shift) | bank sign-off 4 |
| clock, slice | as above, bank by its views | setup +29.0 ps (SS), hold +11.5 ps (FF), every mode | slice sign-off 1 |
| clock, flat | as above, both netlists with their parasitics | setup +20.1 ps (func), +19.9 ps (bist); hold +12.1 ps in every mode | flat timing 1 |
| verdict latency | 14 cycles at most | 11 | bench workload |
| lookups | 1000 per 1000 cycles | 1000 | bench workload |
| misses, parked included | at least 240 per 1000 cycles | 246 | bench workload |
| inserts | at least 240 per 1000 cycles | 251 | bench workload |
| BIST | under 5,000 cycles, 37 SRAMs | 3,603 cycles | bench bist |
| bank size | 25,000 cells planned, 50,000 ceiling | 23,971 synthesized, 33,379 placed | bank sign-off 4 |
| top size | 17,000 cells planned, 34,000 ceiling | 23,944 synthesized, 6,815 of them flops; 119,773 cells placed in all | slice sign-off 1 |
| scan chains | at most 600 flops | 50 chains of 561 to 563, all shift | scan shift 1 |
| bank utilization | 56% | 56.3% routed | bank sign-off 4 |
| channels | at most 10 um | 9.936 um | final layout check 1 |
| static drop | 0.6% in a bank, 2.4% at the top | bank 0.18%, slice 2.01% | bank sign-off 4, slice sign-off 1 |
| SLVT share | at most 32% per level | 0% at both (LVT only) | final layout check 1 |
| coverage | 90% of lines and branches | bank 98.7% and 100%, slice 100% and 100% | bank sign-off 4, slice sign-off 1 |
| mutants | 85% caught, 70% in control logic | bank 86.7% and 70%, slice 93.3% and 75% | bank sign-off 4, slice sign-off 1 |
| reset | no control output unknown after reset | known from the second edge of reset at the slice, the third at the banks | reset check |

## Open items

Nothing stands in `signoff/pending`. These are known and not failing:

- The top holds 6,815 flops, more than its own ten chains of 600 take, so
  each bank chain starts with 30 top flops (the interface specification,
  section Ports, and the specification, section Scan). The longest chain
  holds 563 flops.
- At a quarter of misses the pending table's port is about 75% busy, so the
  lookup rate holds 1000 per 1000 cycles with little margin (999 with one of
  five seeds in earlier runs).
- The bank's mutants are caught at exactly the bars (26 of 30, 14 of 20 in
  control logic). At the slice, sign-off's analysis of the surviving mutants
  did not finish (a proof timed out and a search was killed), so the
  survivors are listed without it.
- The spine is 69.2 um wide against the plan's 40 um estimate, since the
  2:1 rule fixes the slice's width from the taller bank.
- Flat timing takes its port reference over all registers of the slice, the
  banks' included, while the slice's sign-off takes it over the top's
  registers alone; both pass.
- Capture mode of scan and the timing of shift are covered only by the shift
  mode's static timing, not by simulation.
- Figures that involve the SRAMs rest on their typical-only timing views
  with a 10% derate and are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit tests of the bank, front and miss handler, the BIST fault
check, the four-state reset check and its bad input, `signoff run --only
lock,design,bench` at both levels, the flow through global placement of the
bank with its flow gate and layout check, equivalence of that netlist with
the RTL, `signoff run --early` at both levels, sign-off's coverage check at
both levels and both levels' mutants.

`make -k signoff` rebuilds both levels from the committed files to GDS and
their hand-off views, runs the whole `signoff run` of the bank and then of
the slice, and then the project's own checks (`make project-checks`): the
scan shift simulation of every chain on the final netlists, the final layout
checks (SLVT share, bank utilization, channels), flat timing in func, bist
and shift at SS and FF, and the clock report. Each of these checks has a
target that passes only when it fails on a bad input (`scan-shift-bad`,
`check-final-bad`, `flat-timing-bad`, `reset-x-bad`). Run from a clean clone of commit cdbac3b on 8 threads, it
took 46 minutes: both levels ended in SIGNOFF PASS, every project check
passed with the figures above, and the views it built equalled the
committed ones (`runs/project_checks_1.rst`).

Other targets: `make bench` (the slice testbench, 12 runs), `make model`
(the Murphi models, outside CI), `make handoff` (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and SDC of each level under `build/LEVEL/views`),
`make views` (the committed LEF and Liberty in `views/`), and the stage
targets `synth-`, `place-`, `cts-`, `grt-`, `route-`, `final-` and
`abstract-` with the suffix `bank` or `slice`.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs a level off), the synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`, Verilator, OpenROAD with OpenROAD-flow-scripts and the
ASAP7 platform, KLayout, and the Debian package `rumur` for `make model`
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
