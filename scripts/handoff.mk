# hand-off set of both levels for chip integration
HANDOFF_DIR = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_MODES = func bist shift
# a command that runs the slice's sessions one at a time on a shared machine,
# for example a flock; empty by default
HEAVY_LOCK ?=
HANDOFF_TIMER = openroad -no_init -no_splash -threads 4 -exit
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# libraries of every cell flavour at a corner (SS, TT or FF)
handoff_cells = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$1_nldm_2*)))))
handoff_corner = $(if $(filter slow,$1),SS,$(if $(filter fast,$1),FF,TT))
HANDOFF_KIT_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
HANDOFF_SRAMS = $(sort $(basename $(notdir $(BANK_MACRO_LIBS) $(SLICE_MACRO_LIBS))))

# $1 level, $2 corner
handoff_libs = $(call handoff_cells,$(call handoff_corner,$2)) \
  $(if $(filter frc_bank,$1),$(BANK_MACRO_LIBS),$(SLICE_MACRO_LIBS) $(BANK_ABSTRACT)/frc_bank_$2.lib)
handoff_set_libs = $(call handoff_cells,$(call handoff_corner,$2)) \
  $(if $(filter frc_bank,$1),$(BANK_MACRO_LIBS),$(SLICE_MACRO_LIBS) $(HANDOFF_DIR)/frc_bank/frc_bank_$2.lib)
handoff_lefs = $(HANDOFF_KIT_LEFS) $(patsubst %.lib,$(KIT_LEF)/%.lef,$(notdir \
  $(if $(filter frc_bank,$1),$(BANK_MACRO_LIBS),$(SLICE_MACRO_LIBS)))) \
  $(if $(filter frc_slice,$1),$(HANDOFF_DIR)/frc_bank/frc_bank.lef)

# Constraints with every value resolved, one file a mode and corner, written
# from the routed layout with the clock tree in place in a session of that
# corner alone. The open timer writes them, as it reads them in the
# comparison and in sign-off: the router's timer put the slice's mean clock
# 0.03 ps later at SS, picked another reference register, and the ECO's
# port paths then compared 1.14 ps apart.
HANDOFF_CORNERS = slow typical fast
handoff_writer_lefs = $(HANDOFF_KIT_LEFS) $(patsubst %.lib,$(KIT_LEF)/%.lef,$(notdir \
  $(if $(filter frc_bank,$1),$(BANK_MACRO_LIBS),$(SLICE_MACRO_LIBS)))) \
  $(if $(filter frc_slice,$1),$(BANK_ABSTRACT)/frc_bank.lef)
# $1 level, $2 build folder, $3 results, $4 project constraints, $5 mode, $6 corner, $7 lock or nothing
define handoff_sdc
$2/views/$1_$5_$6.sdc: $3/6_final.def $4 scripts/handoff_sdc.tcl scripts/session.tcl $(call handoff_libs,$1,$6)
	mkdir -p $2/views $(HANDOFF_WORK)/sdc
	test -s $3/6_final.spef
	HANDOFF_LEVEL=$1 SIGNOFF_MODE=$5 HANDOFF_CORNER=$6 HANDOFF_PROJECT_SDC=$4 HANDOFF_SDC=$$@ \
	HANDOFF_DEF=$3/6_final.def HANDOFF_LEFS="$(call handoff_writer_lefs,$1)" HANDOFF_SPEF=$3/6_final.spef \
	HANDOFF_LIBS="$(call handoff_libs,$1,$6)" \
	  $7 $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$1_$5_$6.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc/$1_$5_$6.log; exit 1; }
	grep '^handoff_sdc: ' $(HANDOFF_WORK)/sdc/$1_$5_$6.log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,frc_bank,$(BANK_BUILD),$(BANK_RESULTS),$(BANK_SDC),$(mode),$(corner),))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,frc_slice,$(SLICE_BUILD),$(SLICE_RESULTS),$(SLICE_SDC),$(mode),$(corner),$(HEAVY_LOCK)))))

.PHONY: handoff-sdc handoff-sdc-bad
handoff-sdc: $(foreach level,frc_bank frc_slice,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(if $(filter frc_bank,$(level)),$(BANK_BUILD),$(SLICE_BUILD))/views/$(level)_$(mode)_$(corner).sdc)))

# the writer must refuse port budgets that count from the ideal clock edge
handoff-sdc-bad: $(BANK_RESULTS)/6_final.def scripts/handoff_sdc.tcl scripts/session.tcl
	rm -rf $(HANDOFF_BAD)/sdc && mkdir -p $(HANDOFF_BAD)/sdc
	if HANDOFF_LEVEL=frc_bank SIGNOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_PROJECT_SDC=tests/cases/frc_bank_ideal_budgets.sdc \
	    HANDOFF_SDC=$(HANDOFF_BAD)/sdc/frc_bank_func_slow.sdc HANDOFF_DEF=$(BANK_RESULTS)/6_final.def \
	    HANDOFF_LEFS="$(call handoff_writer_lefs,frc_bank)" HANDOFF_SPEF=$(BANK_RESULTS)/6_final.spef \
	    HANDOFF_LIBS="$(call handoff_libs,frc_bank,slow)" \
	    $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_BAD)/sdc/run.log 2>&1; then \
	  echo "the writer passed budgets without a reference pin"; exit 1; fi
	grep 'port delay without a reference pin' $(HANDOFF_BAD)/sdc/run.log
	test ! -e $(HANDOFF_BAD)/sdc/frc_bank_func_slow.sdc
	echo "the writer failed on budgets from the ideal clock edge"

# files of each level's set
# $1 level, $2 build folder, $3 results
define handoff_level_set
HANDOFF_FILES += $(foreach corner,slow typical fast,$(HANDOFF_DIR)/$1/$1_$(corner).lib) $(HANDOFF_DIR)/$1/$1.lef \
  $(HANDOFF_DIR)/$1/$1.v $(HANDOFF_DIR)/$1/$1.spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$1/$1_$(mode)_$(corner).sdc))

$(HANDOFF_DIR)/$1/$1_%.lib: $2/abstract/$1_%.lib
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$1/$1.lef: $2/abstract/$1.lef
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$1/$1.v $(HANDOFF_DIR)/$1/$1.spef &: $3/6_final.odb
	mkdir -p $$(dir $$@)
	test -s $3/6_final.v && test -s $3/6_final.spef
	cp $3/6_final.v $(HANDOFF_DIR)/$1/$1.v
	cp $3/6_final.spef $(HANDOFF_DIR)/$1/$1.spef

$(HANDOFF_DIR)/$1/$1_%.sdc: $2/views/$1_%.sdc
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(eval $(call handoff_level_set,frc_bank,$(BANK_BUILD),$(BANK_RESULTS)))
$(eval $(call handoff_level_set,frc_slice,$(SLICE_BUILD),$(SLICE_RESULTS)))

# The slice's GDS holds the banks' layout, which the manifest checks against
# the bank's own GDS.
HANDOFF_FILES += $(HANDOFF_DIR)/frc_bank/frc_bank.gds $(HANDOFF_DIR)/frc_slice.gds

$(HANDOFF_DIR)/frc_bank/frc_bank.gds: $(BANK_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/frc_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

# comparison of the hand-off constraints with the project's, each set in a
# session of its own that reads only files of the set
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare

# A session that fails leaves no report, which the table counts as a failure.
# $1 level, $2 mode, $3 corner, $4 project or handoff, $5 constraints, $6 report, $7 lock or nothing
define handoff_compare_session
	@rm -f $6
	@echo "timing $1 in mode $2 at corner $3 with the $4 constraints"
	@COMPARE_LEVEL=$1 COMPARE_MODE=$2 COMPARE_CORNER=$3 COMPARE_CONSTRAINTS=$4 COMPARE_SDC=$5 COMPARE_REPORT=$6 \
	COMPARE_LEFS="$(call handoff_lefs,$1)" COMPARE_LIBS="$(call handoff_set_libs,$1,$3)" \
	COMPARE_NETLIST=$(HANDOFF_DIR)/$1/$1.v COMPARE_SPEF=$(HANDOFF_DIR)/$1/$1.spef \
	  $7 $(HANDOFF_TIMER) scripts/handoff_compare.tcl > $6.log 2>&1 || { tail -5 $6.log; rm -f $6; }
endef

# $1 level, $2 mode, $3 corner, $4 project constraints, $5 lock or nothing
define handoff_compare_pair
$(HANDOFF_COMPARE)/$1_$2_$3_project.rpt: $(HANDOFF_DIR)/$1/$1.v $(HANDOFF_DIR)/$1/$1.spef $4 \
    $(call handoff_set_libs,$1,$3) $(if $(filter frc_slice,$1),$(HANDOFF_DIR)/frc_bank/frc_bank.lef) scripts/handoff_compare.tcl scripts/session.tcl
	mkdir -p $(HANDOFF_COMPARE)
	$(call handoff_compare_session,$1,$2,$3,project,$4,$$@,$5)

$(HANDOFF_COMPARE)/$1_$2_$3_handoff.rpt: $(HANDOFF_DIR)/$1/$1.v $(HANDOFF_DIR)/$1/$1.spef $(HANDOFF_DIR)/$1/$1_$2_$3.sdc \
    $(call handoff_set_libs,$1,$3) $(if $(filter frc_slice,$1),$(HANDOFF_DIR)/frc_bank/frc_bank.lef) scripts/handoff_compare.tcl scripts/session.tcl
	mkdir -p $(HANDOFF_COMPARE)
	$(call handoff_compare_session,$1,$2,$3,handoff,$(HANDOFF_DIR)/$1/$1_$2_$3.sdc,$$@,$5)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast, \
  $(eval $(call handoff_compare_pair,frc_bank,$(mode),$(corner),$(BANK_SDC),))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast, \
  $(eval $(call handoff_compare_pair,frc_slice,$(mode),$(corner),$(SLICE_SDC),$(HEAVY_LOCK)))))

HANDOFF_COMPARE_SESSIONS = $(foreach level,frc_bank frc_slice,$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,slow fast,$(foreach set,project handoff,$(HANDOFF_COMPARE)/$(level)_$(mode)_$(corner)_$(set).rpt))))

.PHONY: handoff-compare
handoff-compare: $(HANDOFF_COMPARE_SESSIONS)
	mkdir -p $(HANDOFF_DIR)
	tclsh scripts/handoff_compare.tcl $(HANDOFF_DIR)/sdc_comparison.rpt $(HANDOFF_COMPARE_SESSIONS)

# the comparison must fail on the bank's functional constraints with the input
# budget raised
.PHONY: handoff-compare-bad
handoff-compare-bad: $(HANDOFF_COMPARE)/frc_bank_func_slow_project.rpt $(HANDOFF_DIR)/frc_bank/frc_bank_func_slow.sdc
	rm -rf $(HANDOFF_BAD)/compare && mkdir -p $(HANDOFF_BAD)/compare
	tclsh tests/cases/handoff_raise_input_budget.tcl 60 $(HANDOFF_DIR)/frc_bank/frc_bank_func_slow.sdc $(HANDOFF_BAD)/compare/frc_bank_func_slow.sdc
	$(call handoff_compare_session,frc_bank,func,slow,handoff,$(HANDOFF_BAD)/compare/frc_bank_func_slow.sdc,$(HANDOFF_BAD)/compare/frc_bank_func_slow_handoff.rpt,)
	if tclsh scripts/handoff_compare.tcl $(HANDOFF_BAD)/compare/table.rpt $< $(HANDOFF_BAD)/compare/frc_bank_func_slow_handoff.rpt; then \
	  echo "the comparison passed a raised input budget"; exit 1; fi
	grep -E '^frc_bank +func +slow +setup .* FAIL \(.*port paths differ' $(HANDOFF_BAD)/compare/table.rpt
	echo "the comparison failed on the raised input budget"

# flat timing of the slice with both levels' netlists and parasitics, whose
# summary is written on every run
.PHONY: handoff-flat
handoff-flat:
	mkdir -p $(HANDOFF_DIR)
	$(HEAVY_LOCK) $(MAKE) --no-print-directory flat-timing
	cp $(FLAT_SUMMARY) $(HANDOFF_DIR)/flat_timing.rpt

# whole set and its manifest
.PHONY: handoff-set
handoff-set: $(HANDOFF_FILES) handoff-compare handoff-flat scripts/handoff_manifest.py
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_DIR)/manifest.txt \
	  --black-box "$(HANDOFF_SRAMS)" $(HANDOFF_FILES) $(HANDOFF_DIR)/sdc_comparison.rpt $(HANDOFF_DIR)/flat_timing.rpt

# the manifest must fail on a missing file, on a bank layout that differs from
# the one in the slice, and on empty cells that the list of SRAMs does not name
.PHONY: handoff-manifest-bad
handoff-manifest-bad: $(HANDOFF_DIR)/frc_bank/frc_bank.gds $(HANDOFF_DIR)/frc_slice.gds scripts/handoff_manifest.py
	rm -rf $(HANDOFF_BAD)/manifest && mkdir -p $(HANDOFF_BAD)/manifest
	$(HANDOFF_PYTHON) tests/cases/handoff_gds_damage.py $(HANDOFF_DIR)/frc_bank/frc_bank.gds $(HANDOFF_BAD)/manifest/frc_bank.gds
	if $(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF_BAD) $(HANDOFF_BAD)/manifest/manifest.txt --black-box "$(HANDOFF_SRAMS)" \
	    $(HANDOFF_BAD)/manifest/frc_bank.gds $(HANDOFF_DIR)/frc_slice.gds $(HANDOFF_BAD)/manifest/frc_bank.v \
	    > $(HANDOFF_BAD)/manifest/run.log 2>&1; then \
	  echo "the manifest passed a changed bank layout and a missing file"; exit 1; fi
	grep -E '^FAIL .*frc_bank.v: missing' $(HANDOFF_BAD)/manifest/run.log
	grep -E '^FAIL .*frc_slice.gds: cell frc_bank differs' $(HANDOFF_BAD)/manifest/run.log
	test ! -e $(HANDOFF_BAD)/manifest/manifest.txt
	if $(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_BAD)/manifest/manifest.txt $(HANDOFF_DIR)/frc_slice.gds \
	    > $(HANDOFF_BAD)/manifest/no_black_box.log 2>&1; then \
	  echo "the manifest passed SRAM cells without layout that no list allows"; exit 1; fi
	grep -E '^FAIL .*frc_slice.gds: cell fakeram.* is referenced and empty' $(HANDOFF_BAD)/manifest/no_black_box.log
	echo "the manifest failed on all three bad inputs"

.PHONY: handoff-bad
handoff-bad: handoff-sdc-bad handoff-compare-bad handoff-manifest-bad
