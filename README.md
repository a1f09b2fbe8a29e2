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

![Slice placed with the routed bank's abstract](runs/frc_slice_placed.png)

## Status

This is the trial netlist: specified, modelled, written, tested, synthesized
and placed at both levels. The bank is also routed to GDS. Its last complete
whole sign-off run passed every check but the record of its bench figures,
which have been recorded since; a repeat was stopped by the machine running
out of memory. The slice is not routed. **Nothing is signed off yet.** The
figures below were measured on commit f2bc258 (the slice's layout on its RTL
of commit 624d548, which is unchanged since) in the runs named in the last
column, whose records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clock | 943 ps at SS, 5% OCV, 28/8 ps uncertainty | bank routed: setup +96.2 ps, hold +12.3 ps | bank sign-off 1 and 2 |
| placed timing, func at SS | WNS -47 ps or better | bank +118.4 ps, slice +35.6 ps (ideal clocks) | bank_place_3, slice_place_5 |
| verdict latency | 14 cycles at most | 11 | bench workload |
| lookups | 1000 per 1000 cycles | 1000 (seeds 1 to 4; 999 with seed 5) | bench workload |
| misses, parked included | at least 240 per 1000 cycles | 246 | bench workload |
| inserts | at least 240 per 1000 cycles | 251 | bench workload |
| BIST | under 5,000 cycles, 37 SRAMs | 3,603 cycles | bench bist |
| bank size | 25,000 cells planned | 23,803 (synthesis), 23,971 at sign-off | bank_synth_1 |
| top size | 17,000 cells planned | 24,060 cells, 6,815 of them flops | slice_place_5 |
| scan chains | at most 600 flops | bank 10 of about 533; top 10 of 681 to 682 (open) | slice_place_5 |
| bank utilization | 56% | 56% at the floorplan, 59.6% routed | bank sign-off 1 |
| bank outline | from 56% utilization | 205.2 x 108.0 um | bank sign-off 1 |
| slice outline | 2:1, channels of at most 10 um | 451.98 x 225.99 um, channels 9.888 um | slice_place_5 |
| static drop | 0.6% in a bank, 2.4% at the top | bank 0.29% | bank sign-off 1 |
| SLVT share | at most 32% | 0% (LVT only) | bank_synth_1 |

## Open items

`signoff/pending` lists every sign-off item that does not pass yet, with its
figure or reason. The main ones:

- The slice is placed but not routed, so its layout, timing and gatesim
  checks have not run.
- The top level holds more flops than its ten scan chains of 600 can take.
- At a quarter of misses the pending table's port is about 75% busy, so the
  lookup rate holds 1000 per 1000 cycles with little margin (999 with one of
  five seeds).
- Mutants at the slice level: the control-logic bar is not met yet.
- RTL freeze is not declared.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit tests of the bank, front and miss handler, the BIST fault
check, `signoff run --only lock,design,bench` at both levels, the flow
through global placement of the bank with its flow gate and layout check,
equivalence of that netlist with the RTL, `signoff run --early` at both
levels and both levels' mutants. Other targets: `make bench` (the slice
testbench, 12 runs), `make model` (the Murphi models, outside CI),
`make synth-bank`, `place-bank`, `final-bank`, `abstract-bank`, `synth-slice`,
`place-slice` and the other stage targets in the Makefile.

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
| `tests/` | bench scripts, unit tests, BIST fault check, test inputs in `tests/cases/` |
| `model/` | Murphi models of the miss protocol and the lookup pipeline |
| `constraints/` | SDC of both levels for the modes func, bist and shift |
| `flow/`, `scripts/` | floorplan, grid, scan, clock, placement and report scripts, and the layout check |
| `tools/` | synthesis script and tool make include, with the tools' notes |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
