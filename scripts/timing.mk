include tools/timing.mk

# flat timing of the slice, each bank linked from its own netlist and
# parasitics
FLAT_BUILD = build/flat
FLAT_SLICE ?= final
FLAT_DIR ?= $(FLAT_BUILD)/$(FLAT_SLICE)
FLAT_SUMMARY ?= $(FLAT_BUILD)/summary.rpt
FLAT_SDC ?= $(SLICE_SDC)
FLAT_THREADS ?= 4
FLAT_MODES ?= func bist shift
FLAT_BANK_SDC ?= $(BANK_SDC)

flat_cells = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$1_nldm_2*)))))
FLAT_SRAM_LIBS = $(sort $(BANK_MACRO_LIBS) $(SLICE_MACRO_LIBS))
FLAT_SLOW_LIBS = $(call flat_cells,SS) $(FLAT_SRAM_LIBS)
FLAT_FAST_LIBS = $(call flat_cells,FF) $(FLAT_SRAM_LIBS)
flat_libs = $(if $(filter slow,$1),$(FLAT_SLOW_LIBS),$(FLAT_FAST_LIBS))

FLAT_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
FLAT_BANK_SPEFS ?= $(foreach bank,0 1 2 3,$(BANK_RESULTS)/6_final.spef)

# The placed slice has no clock tree, so its clock stays ideal and its wires
# are estimated from placement.
ifeq ($(FLAT_SLICE),placed)
FLAT_SLICE_NETLIST = $(FLAT_BUILD)/placed/frc_slice.v
FLAT_SLICE_SPEF = $(FLAT_BUILD)/placed/frc_slice.spef
FLAT_CLOCK = ideal
else
FLAT_SLICE_NETLIST = $(SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF = $(SLICE_RESULTS)/6_final.spef
FLAT_CLOCK = propagated
endif

FLAT_INPUTS = $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEFS) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_SDC) $(FLAT_BANK_SDC)

# The placed database is read without a make dependency, because naming it
# would let make rerun the slice's placement. The netlist is replaced only
# when it changes.
.PHONY: flat-placed-database
$(FLAT_BUILD)/placed/frc_slice.v $(FLAT_BUILD)/placed/frc_slice.spef &: flat-placed-database
	mkdir -p $(FLAT_BUILD)/placed
	test -s $(SLICE_RESULTS)/3_6_place_repair_timing.odb
	PLACED_LIBS="$(SLICE_SLOW_LIBS)" PLACED_ODB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb \
	PLACED_NETLIST=$(FLAT_BUILD)/placed/new.v PLACED_SPEF=$(FLAT_BUILD)/placed/new.spef \
	  $(TIMING_TOOL) scripts/placed_slice.tcl > $(FLAT_BUILD)/placed/placed.log 2>&1 || { tail -5 $(FLAT_BUILD)/placed/placed.log; exit 1; }
	for kind in v spef; do \
	  cmp -s $(FLAT_BUILD)/placed/new.$$kind $(FLAT_BUILD)/placed/frc_slice.$$kind \
	    || mv $(FLAT_BUILD)/placed/new.$$kind $(FLAT_BUILD)/placed/frc_slice.$$kind; done

# $1 mode, $2 check, $3 corner, $4 libraries
define flat_session
$(FLAT_DIR)/$1_$2.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/session.tcl
	mkdir -p $$(dir $$@)
	rm -f $$@
	SIGNOFF_MODE=$1 FLAT_CHECK=$2 FLAT_CORNER=$3 FLAT_CLOCK=$(FLAT_CLOCK) FLAT_LIBS="$4" \
	FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEFS="$(FLAT_BANK_SPEFS)" \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(FLAT_SDC) FLAT_BANK_SDC=$(FLAT_BANK_SDC) FLAT_REPORT=$$@ \
	  $$(TIMING_TOOL) scripts/flat_timing.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	$$(call timing_log_check,$$@.log)
	grep '^figures' $$@
endef
$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(mode),setup,slow,$(call flat_libs,slow))))
$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(mode),hold,fast,$(call flat_libs,fast))))

FLAT_SESSIONS ?= $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_setup.rpt $(FLAT_DIR)/$(mode)_hold.rpt)

# The summary is written after every run, so a session that did not run shows
# in it instead of an older result.
.PHONY: flat-timing
flat-timing:
	-$(MAKE) --no-print-directory -k $(FLAT_SESSIONS)
	mkdir -p $(dir $(FLAT_SUMMARY))
	tclsh scripts/flat_summary.tcl $(FLAT_SUMMARY) "$(FLAT_SLICE) slice, clock $(FLAT_CLOCK), constraints $(FLAT_SDC)" \
	  $(FLAT_SESSIONS); status=$$?; cat $(FLAT_SUMMARY); exit $$status

# flat timing must fail on tightened constraints, and on a bank whose SPEF
# holds a single net
FLAT_BAD = $(FLAT_BUILD)/bad
FLAT_NO_NETS_SPEF = $(FLAT_BAD)/no_nets.spef

.PHONY: flat-timing-bad
flat-timing-bad: $(FLAT_INPUTS)
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	if $(MAKE) --no-print-directory flat-timing FLAT_SDC=tests/cases/frc_slice_tight.sdc FLAT_DIR=$(FLAT_BAD)/tight \
	    FLAT_SUMMARY=$(FLAT_BAD)/tight/summary.rpt FLAT_SESSIONS=$(FLAT_BAD)/tight/func_setup.rpt > $(FLAT_BAD)/tight.log 2>&1; then \
	  echo "flat timing passed tightened constraints"; exit 1; fi
	grep -E '^func +slow +setup +-[0-9.]+ +-[0-9.]+ +[1-9][0-9]* .* FAIL' $(FLAT_BAD)/tight/summary.rpt
	awk '{ print } /^\*END/ { exit }' $(word 2,$(FLAT_BANK_SPEFS)) > $(FLAT_NO_NETS_SPEF)
	if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_BAD)/no_nets FLAT_SUMMARY=$(FLAT_BAD)/no_nets/summary.rpt \
	    FLAT_BANK_SPEFS="$(wordlist 1,2,$(FLAT_BANK_SPEFS)) $(FLAT_NO_NETS_SPEF) $(word 4,$(FLAT_BANK_SPEFS))" \
	    FLAT_SESSIONS=$(FLAT_BAD)/no_nets/func_setup.rpt > $(FLAT_BAD)/no_nets.log 2>&1; then \
	  echo "flat timing passed a bank without parasitics"; exit 1; fi
	grep 'no or partial parasitics in bank2' $(FLAT_BAD)/no_nets/func_setup.rpt.log
	grep -E "^func +- +setup .* did not run" $(FLAT_BAD)/no_nets/summary.rpt
	sed -E 's/^set min_input \{.*\}/set min_input {lookup 60 insert 60 clear 60 bist 60 test 60 reset 60}/' $(BANK_SDC) \
	  > $(FLAT_BAD)/late_inputs.sdc
	grep -q '^set min_input {lookup 60' $(FLAT_BAD)/late_inputs.sdc
	if $(MAKE) --no-print-directory flat-timing FLAT_BANK_SDC=$(FLAT_BAD)/late_inputs.sdc FLAT_DIR=$(FLAT_BAD)/late_inputs \
	    FLAT_SUMMARY=$(FLAT_BAD)/late_inputs/summary.rpt FLAT_SESSIONS=$(FLAT_BAD)/late_inputs/func_hold.rpt \
	    > $(FLAT_BAD)/late_inputs.log 2>&1; then \
	  echo "flat timing passed bank input budgets above the arrivals"; exit 1; fi
	grep -E '^func +fast +hold .* FAIL \(bank input budget missed\)' $(FLAT_BAD)/late_inputs/summary.rpt
	echo "flat timing failed on the three bad inputs"

# clock report of each level and flat, at the slow and fast corners, in
# functional mode
CLOCK_BUILD = $(FLAT_DIR)/clock
CLOCK_CORNERS = slow fast
CLOCK_LEVELS = bank slice flat

# $1 level, $2 corner, $3 libraries, $4 constraints
define clock_session
$(CLOCK_BUILD)/$1_$2.rpt: $(FLAT_INPUTS) $4 scripts/clock_report.tcl scripts/session.tcl
	mkdir -p $$(dir $$@)
	rm -f $$@
	SIGNOFF_MODE=func CLOCK_LEVEL=$1 CLOCK_CORNER=$2 CLOCK_LIBS="$3" CLOCK_SDC=$4 \
	CLOCK_BANK_NETLIST=$(FLAT_BANK_NETLIST) CLOCK_BANK_SPEFS="$(if $(filter bank,$1),$(firstword $(FLAT_BANK_SPEFS)),$(FLAT_BANK_SPEFS))" \
	CLOCK_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) CLOCK_SLICE_SPEF=$(FLAT_SLICE_SPEF) CLOCK_REPORT=$$@ \
	  $$(TIMING_TOOL) scripts/clock_report.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_session,bank,$(corner),$(call flat_libs,$(corner)),$(BANK_SDC))))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_session,flat,$(corner),$(call flat_libs,$(corner)),$(FLAT_SDC))))

# The slice level times the banks by their views, which are read without a
# make dependency for the same reason as the placed database.
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_session,slice,$(corner),$(call flat_libs,$(corner)) $(BANK_ABSTRACT)/frc_bank_$(corner).lib,$(FLAT_SDC))))

CLOCK_SESSIONS = $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_BUILD)/$(level)_$(corner).rpt))

.PHONY: clock-report
clock-report: $(CLOCK_SESSIONS)
	cat $(CLOCK_SESSIONS) > $(FLAT_DIR)/clock_report.rpt
	cat $(FLAT_DIR)/clock_report.rpt
