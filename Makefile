FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

comma := ,

# Speed grade: 1060 is the bin at 943 ps in LVT cells, 1200 the
# bin at 833 ps with SLVT cells allowed. Constraints and layout settings
# read FRC_GRADE.
GRADE ?= 1060
export FRC_GRADE = $(GRADE)
SYNTH_VT ?= $(if $(filter 1200,$(GRADE)),LVT SLVT,LVT)

KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$1_nldm_2*)))
SLOW_LIBS = $(call kit_libs,SS)
FAST_LIBS = $(call kit_libs,FF)
TYPICAL_LIBS = $(call kit_libs,TT)

# bank
BANK_BUILD = build/frc_bank
BANK_RTL ?= rtl/frc_pkg.sv rtl/frc_secded_pkg.sv rtl/frc_clock_gate.sv rtl/frc_sram.sv \
  rtl/frc_secded_encode.sv rtl/frc_secded_decode.sv $(wildcard rtl/frc_bank*.sv)
BANK_SDC ?= constraints/frc_bank.sdc
BANK_MACRO_LIBS = $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram_256x64.lib
BANK_NETLIST = $(BANK_BUILD)/synth/frc_bank.v
BANK_RESULTS = $(BANK_BUILD)/flow/results/asap7/frc_bank/base
BANK_ABSTRACT = $(BANK_BUILD)/abstract
BANK_EQ = $(BANK_BUILD)/equivalence

PHONY_REVIEW := review-bank review-slice
.PHONY: $(PHONY_REVIEW) synth-bank floorplan-bank place-bank cts-bank grt-bank route-bank final-bank abstract-bank equivalence-bank check-layout-bank check-flow-bank report-bank report-bank-cts report-bank-grt report-bank-final picture-bank picture-bank-final

synth-bank: $(BANK_NETLIST)
floorplan-bank: $(BANK_RESULTS)/2_floorplan.odb
place-bank: $(BANK_RESULTS)/3_6_place_repair_timing.odb
cts-bank: $(BANK_RESULTS)/4_cts.odb
grt-bank: $(BANK_RESULTS)/5_1_grt.odb
route-bank: $(BANK_RESULTS)/5_route.odb
final-bank: $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.gds
check-flow-bank: $(BANK_BUILD)/check/flow.log
check-layout-bank: $(BANK_BUILD)/check/layout.log $(BANK_BUILD)/check/layout_bad.log
equivalence-bank: $(BANK_EQ)/run.log
abstract-bank: $(BANK_ABSTRACT)/frc_bank_slow.lib $(BANK_ABSTRACT)/frc_bank_typical.lib \
  $(BANK_ABSTRACT)/frc_bank_fast.lib $(BANK_ABSTRACT)/frc_bank.lef
report-bank: $(BANK_BUILD)/report/slack.rpt
review-bank: $(BANK_BUILD)/report/review_paths.rpt
report-bank-cts: $(BANK_BUILD)/report/4_cts_slow.rpt $(BANK_BUILD)/report/4_cts_fast.rpt
report-bank-grt: $(BANK_BUILD)/report/5_1_grt_slow.rpt $(BANK_BUILD)/report/5_1_grt_fast.rpt
report-bank-final: $(foreach corner,slow fast typical,$(BANK_BUILD)/report/6_final_$(corner).rpt) \
  $(BANK_BUILD)/report/6_final_fast_shift.rpt $(BANK_BUILD)/report/6_final_typical_shift.rpt
picture-bank: $(BANK_BUILD)/report/placed.png
picture-bank-final: $(BANK_BUILD)/report/routed.png

# slice
SLICE_BUILD = build/frc_slice
# The slice is built from a copy of rtl/ with ECO 1's patch (scripts/eco.mk),
# which also carries the bench's reference model and name-resolution test,
# since tb/ is held as released. The bank's bench runs on rtl/ itself.
SLICE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/frc_slice.json"))["files"]))')
SLICE_RTL ?= $(addprefix build/eco1/src/,$(SLICE_SOURCES))
SLICE_SDC ?= constraints/frc_slice.sdc
SLICE_MACRO_LIBS = $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_256x32.lib $(KIT_LIB)/fakeram7_64x28.lib
SLICE_NETLIST = $(SLICE_BUILD)/synth/frc_slice.v
SLICE_RESULTS = $(SLICE_BUILD)/flow/results/asap7/frc_slice/base
SLICE_ABSTRACT = $(SLICE_BUILD)/abstract

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice report-slice picture-slice picture-slice-final check-layout-slice

synth-slice: $(SLICE_NETLIST)
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb
place-slice: $(SLICE_RESULTS)/3_6_place_repair_timing.odb
cts-slice: $(SLICE_RESULTS)/4_cts.odb
grt-slice: $(SLICE_RESULTS)/5_1_grt.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
final-slice: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds
abstract-slice: $(SLICE_ABSTRACT)/frc_slice_slow.lib $(SLICE_ABSTRACT)/frc_slice_typical.lib \
  $(SLICE_ABSTRACT)/frc_slice_fast.lib $(SLICE_ABSTRACT)/frc_slice.lef

# hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of
# each level under build/LEVEL/views; views/ keeps the committed LEF and
# Liberty, which sign-off compares with the ones just built. The complete set
# for chip integration, with resolved constraints per mode and corner, is
# handoff-set under build/handoff.
.PHONY: abstract-slice handoff handoff-bank handoff-slice views
handoff: handoff-bank handoff-slice handoff-set

# $1 level, $2 its build folder, $3 its results, $4 its constraints
define handoff_level
handoff-$(subst frc_,,$1): abstract-$(subst frc_,,$1)
	mkdir -p $2/views
	cp $3/6_final.gds $2/views/$1.gds
	cp $3/6_final.v $2/views/$1.v
	cp $3/6_final.spef $2/views/$1.spef
	cp $4 $2/views/$1.sdc
	cp $2/abstract/$1.lef $2/abstract/$1_*.lib $2/views/
endef
$(eval $(call handoff_level,frc_bank,$(BANK_BUILD),$(BANK_RESULTS),$(BANK_SDC)))
$(eval $(call handoff_level,frc_slice,$(SLICE_BUILD),$(SLICE_RESULTS),$(SLICE_SDC)))

BANK_VIEWS_DIR ?= views/frc_bank
SLICE_VIEWS_DIR ?= views/frc_slice
.PHONY: views-bank views-slice
views: views-bank views-slice

views-bank: abstract-bank
	mkdir -p $(BANK_VIEWS_DIR)
	cp $(BANK_ABSTRACT)/frc_bank.lef $(BANK_ABSTRACT)/frc_bank_slow.lib $(BANK_ABSTRACT)/frc_bank_typical.lib \
	  $(BANK_ABSTRACT)/frc_bank_fast.lib $(BANK_VIEWS_DIR)/

views-slice: abstract-slice
	mkdir -p $(SLICE_VIEWS_DIR)
	cp $(SLICE_ABSTRACT)/frc_slice.lef $(SLICE_ABSTRACT)/frc_slice_slow.lib $(SLICE_ABSTRACT)/frc_slice_typical.lib \
	  $(SLICE_ABSTRACT)/frc_slice_fast.lib $(SLICE_VIEWS_DIR)/
report-slice: $(SLICE_BUILD)/report/slack.rpt
review-slice: $(SLICE_BUILD)/report/review_paths.rpt
picture-slice: $(SLICE_BUILD)/report/placed.png
picture-slice-final: $(SLICE_BUILD)/report/routed.png
.PHONY: report-slice-cts report-slice-grt report-slice-final
report-slice-cts: $(SLICE_BUILD)/report/4_cts_slow.rpt $(SLICE_BUILD)/report/4_cts_fast.rpt
report-slice-grt: $(SLICE_BUILD)/report/5_1_grt_slow.rpt $(SLICE_BUILD)/report/5_1_grt_fast.rpt
report-slice-final: $(SLICE_BUILD)/report/6_final_slow.rpt $(SLICE_BUILD)/report/6_final_fast.rpt \
  $(SLICE_BUILD)/report/6_final_slow_bist.rpt $(SLICE_BUILD)/report/6_final_fast_shift.rpt
check-layout-slice: $(SLICE_BUILD)/check/layout.log $(SLICE_BUILD)/check/layout_bad.log

# pictures from the open OpenROAD, which reads DEF
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
KIT_CELL_LEFS = $(foreach vt,$(SYNTH_VT),$(KIT_LEF)/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
BANK_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) \
  $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef

$(BANK_BUILD)/report/placed.png: $(BANK_RESULTS)/3_6_place_repair_timing.def flow/image.tcl scripts/shrink_png.py
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(BANK_LEFS)" LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@).full.png LAYOUT_RESOLUTION=0.18 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $@.log 2>&1
	python3 scripts/shrink_png.py $@.full.png $@

$(BANK_BUILD)/report/routed.png: $(BANK_RESULTS)/6_final.odb flow/image.tcl scripts/shrink_png.py
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(BANK_LEFS)" LAYOUT_DEF=$(BANK_RESULTS)/6_final.def LAYOUT_PNG=$(abspath $@).full.png LAYOUT_RESOLUTION=0.18 \
	  LAYOUT_CLOCK=1 QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $@.log 2>&1
	python3 scripts/shrink_png.py $@.full.png $@

SLICE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) \
  $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_256x32.lef $(KIT_LEF)/fakeram7_64x28.lef \
  $(BANK_ABSTRACT)/frc_bank.lef

$(SLICE_BUILD)/report/placed.png: $(SLICE_RESULTS)/3_6_place_repair_timing.def flow/image.tcl scripts/shrink_png.py
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(SLICE_LEFS)" LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@).full.png LAYOUT_RESOLUTION=0.27 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $@.log 2>&1
	python3 scripts/shrink_png.py $@.full.png $@

$(SLICE_BUILD)/report/routed.png: $(SLICE_RESULTS)/6_final.odb flow/image.tcl scripts/shrink_png.py
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(SLICE_LEFS)" LAYOUT_DEF=$(SLICE_RESULTS)/6_final.def LAYOUT_PNG=$(abspath $@).full.png LAYOUT_RESOLUTION=0.27 \
	  LAYOUT_CLOCK=1 QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $@.log 2>&1
	python3 scripts/shrink_png.py $@.full.png $@

# sign-off
.PHONY: signoff-design signoff-design-bank signoff-design-slice signoff-early-bank signoff-early-slice

signoff-design: signoff-design-bank signoff-design-slice

signoff-design-bank signoff-design-slice: signoff-design-%:
	signoff run signoff/frc_$*.toml --only lock,design,bench --out build/signoff/frc_$*-design

# the two levels' mutant runs go side by side, each on its own folder
.PHONY: signoff-mutants signoff-mutants-bank signoff-mutants-slice
signoff-mutants:
	$(MAKE) -j 2 -k signoff-mutants-bank signoff-mutants-slice

MUTANT_CORES ?= 6
signoff-mutants-bank signoff-mutants-slice: signoff-mutants-%:
	mkdir -p build
	signoff run signoff/frc_$*.toml --only mutants -j $(MUTANT_CORES) --out build/signoff/frc_$*-mutants \
	  > build/signoff-mutants-$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |fail |SIGNOFF' build/signoff-mutants-$*.log; exit $$status

signoff-early-bank: $(BANK_RESULTS)/3_6_place_repair_timing.def
	signoff run signoff/frc_bank.toml --early $<

signoff-early-slice: $(SLICE_NETLIST)
	signoff run signoff/frc_slice.toml --early $<

# other suites
.PHONY: model bench unit bist-fault ci

bench:
	bash tests/run_bench.sh

unit: eco1-src
	bash tests/unit/run_bank.sh
	bash tests/unit/run_front.sh build/eco1/src/rtl
	bash tests/unit/run_miss.sh build/eco1/src/rtl

# BIST_MUTANT names a bank mutant of tests/cases/mutants to run on the way 0 result SRAM case
BIST_MUTANT ?=

bist-fault:
	bash tests/run_bist_fault.sh $(BIST_MUTANT)

# CI runs four groups side by side, each with its own build folders and a
# fixed share of the cores: the slice's mutants, the bank's mutants with the
# hand mutants of the name-resolution ports, every other suite in turn with
# the flow on eight threads,
# and the 1.2 GHz grade's lock and early checks.
CI_SUITES = tools-present unit unit-hand-mutants unit-hand-mutants-bad bist-fault sim-bist-fault reset-x reset-x-bad \
  signoff-design check-flow-bank equivalence-bank signoff-early-bank signoff-early-slice check-layout-bank \
  coverage-bank coverage-slice mutant-proofs mutant-proofs-bad mutant-counterexample-104 lookup-rate lookup-rate-bad
CI_ECO = eco1-hand-mutants eco1-hand-mutants-bad
CI_GRADE = signoff-lock-1200 signoff-early-bank-1200 signoff-early-slice-1200
.PHONY: ci ci-suites ci-mutants-bank ci-mutants-slice ci-grade

# The patched copy is made first, since every group reads it.
ci: eco1-src
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target ci-mutants-slice ci-mutants-bank ci-suites ci-grade

ci-mutants-slice:
	$(MAKE) --no-print-directory -j 1 signoff-mutants-slice MUTANT_CORES=5

ci-mutants-bank:
	$(MAKE) --no-print-directory -j 1 -k signoff-mutants-bank $(CI_ECO) MUTANT_CORES=2

ci-suites:
	$(MAKE) --no-print-directory -j 1 -k $(CI_SUITES) THREADS=8 COVERAGE_CORES=2

ci-grade:
	$(MAKE) --no-print-directory -j 1 -k $(CI_GRADE) THREADS=2

# Whole sign-off: both levels from the committed files to GDS and views, the
# command at each level (the bank first, since the slice's run reads the
# bank's verdict), the project's own checks and the hand-off set of the
# release, and last the 1.2 GHz grade. The whole runs take most of the
# machine's memory, so they never run side by side.
.PHONY: signoff signoff-bank signoff-slice project-checks handoff-release
# SIGNOFF_ARGS passes options to every run, for example --record, or
# --release for a release.
SIGNOFF_ARGS ?=
PROJECT_CHECKS = scan-shift-bank scan-shift-slice scan-shift-bad check-final-bank check-final-slice check-final-bad \
  flat-timing flat-timing-bad clock-report capture-timing capture-timing-bad hold-buffers hold-buffers-bad

signoff: signoff-bank signoff-slice project-checks handoff-release signoff-1200

signoff-bank: final-bank handoff-bank
	signoff run signoff/frc_bank.toml --out build/signoff/frc_bank $(SIGNOFF_ARGS)

signoff-slice: signoff-bank final-slice handoff-slice
	signoff run signoff/frc_slice.toml --out build/signoff/frc_slice $(SIGNOFF_ARGS)

project-checks: final-bank final-slice
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS) reset-x

handoff-release: final-bank final-slice
	$(MAKE) --no-print-directory -j 3 handoff-bank handoff-slice handoff-set

include tools/flow.mk
-include model/model.mk
# ECO 1's stage on the routed slice (tools/eco.mk) runs at commit 48b07ab
-include $(wildcard scripts/*.mk tests/*.mk tools/scan.mk tools/reset.mk tools/sim.mk tools/eco_sim.mk)
