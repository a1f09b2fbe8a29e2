# capture timing: which mode times the observe flops, the scan links and the
# scan enable, setup at the slow corner and hold at the fast one
REVIEW_BUILD = build/review
CAPTURE_BUILD ?= $(REVIEW_BUILD)/capture
CAPTURE_BANK_SDC ?= $(BANK_SDC)
CAPTURE_SLICE_SDC ?= $(SLICE_SDC)
CAPTURE_MODES = func bist shift
# a command that runs the slice's sessions one at a time on a shared machine,
# for example a flock; empty by default
HEAVY_LOCK ?=

CAPTURE_BANK_SLOW_LIBS = $(BANK_SLOW_LIBS)
CAPTURE_BANK_FAST_LIBS = $(BANK_FAST_LIBS)
CAPTURE_SLICE_SLOW_LIBS = $(SLOW_LIBS) $(SLICE_MACRO_LIBS) $(BANK_ABSTRACT)/frc_bank_slow.lib
CAPTURE_SLICE_FAST_LIBS = $(FAST_LIBS) $(SLICE_MACRO_LIBS) $(BANK_ABSTRACT)/frc_bank_fast.lib

# The layout is named by its netlist and parasitics, which have no rule of
# their own: naming the database would let make rebuild the level.
# $1 run folder, $2 level, $3 results, $4 constraints, $5 mode, $6 check,
# $7 corner libraries, $8 lock or nothing
define capture_session
$1/$5_$6.txt: $3/6_final.v $3/6_final.spef $4 scripts/capture_timing.tcl scripts/session.tcl
	mkdir -p $1
	test -s $3/6_final.odb
	rm -f $$@
	SIGNOFF_MODE=$5 CAPTURE_LEVEL=$2 CAPTURE_CHECK=$6 CAPTURE_LIBS="$7" CAPTURE_ODB=$3/6_final.odb \
	CAPTURE_SPEF=$3/6_final.spef CAPTURE_SDC=$4 CAPTURE_RESULT=$$@ \
	  $8 $$(TIMING_TOOL) scripts/capture_timing.tcl > $1/$5_$6.log 2>&1 || { tail -5 $1/$5_$6.log; exit 1; }
	grep '^capture ' $1/$5_$6.log
endef

# $1 run folder, $2 level, $3 results, $4 constraints, $5 slow libraries,
# $6 fast libraries, $7 lock or nothing; a failed summary stays in .tmp
define capture_level
$(foreach mode,$(CAPTURE_MODES),$(eval $(call capture_session,$1,$2,$3,$4,$(mode),setup,$5,$7)))
$(foreach mode,$(CAPTURE_MODES),$(eval $(call capture_session,$1,$2,$3,$4,$(mode),hold,$6,$7)))

$1/summary.rpt: $(foreach mode,$(CAPTURE_MODES),$1/$(mode)_setup.txt $1/$(mode)_hold.txt)
	CAPTURE_MODES="$(CAPTURE_MODES)" CAPTURE_RESULTS="$$^" CAPTURE_REPORT=$$@.tmp tclsh scripts/capture_timing.tcl
	mv $$@.tmp $$@
endef

$(eval $(call capture_level,$(CAPTURE_BUILD)/bank,frc_bank,$(BANK_RESULTS),$(CAPTURE_BANK_SDC),$(CAPTURE_BANK_SLOW_LIBS),$(CAPTURE_BANK_FAST_LIBS),))
$(eval $(call capture_level,$(CAPTURE_BUILD)/slice,frc_slice,$(SLICE_RESULTS),$(CAPTURE_SLICE_SDC),$(CAPTURE_SLICE_SLOW_LIBS),$(CAPTURE_SLICE_FAST_LIBS),$(HEAVY_LOCK)))

.PHONY: capture-timing capture-timing-bank capture-timing-slice capture-timing-bad
capture-timing: capture-timing-bank capture-timing-slice
capture-timing-bank: $(CAPTURE_BUILD)/bank/summary.rpt
capture-timing-slice: $(CAPTURE_BUILD)/slice/summary.rpt

# The check must fail on bank constraints that hold the scan enable high in
# shift, which leave its pins timed in no mode, and on constraints that hold
# both scan inputs low in shift, which leave the observe flops unclocked.
$(eval $(call capture_level,$(CAPTURE_BUILD)/bad_scan_en,frc_bank,$(BANK_RESULTS),tests/cases/frc_bank_scan_en_held.sdc,$(CAPTURE_BANK_SLOW_LIBS),$(CAPTURE_BANK_FAST_LIBS),))
$(eval $(call capture_level,$(CAPTURE_BUILD)/bad_test_mode,frc_bank,$(BANK_RESULTS),tests/cases/frc_bank_test_mode_low.sdc,$(CAPTURE_BANK_SLOW_LIBS),$(CAPTURE_BANK_FAST_LIBS),))

capture-timing-bad:
	mkdir -p $(CAPTURE_BUILD)
	rm -f $(CAPTURE_BUILD)/bad_*/summary.rpt $(CAPTURE_BUILD)/bad_*/summary.rpt.tmp
	if $(MAKE) --no-print-directory $(CAPTURE_BUILD)/bad_scan_en/summary.rpt > $(CAPTURE_BUILD)/bad_scan_en.log 2>&1; then \
	  echo "capture timing passed constraints that hold the scan enable in shift"; exit 1; fi
	if $(MAKE) --no-print-directory $(CAPTURE_BUILD)/bad_test_mode/summary.rpt > $(CAPTURE_BUILD)/bad_test_mode.log 2>&1; then \
	  echo "capture timing passed constraints that hold the scan inputs low in shift"; exit 1; fi
	for check in setup hold; do \
	  grep -E "^FAIL [0-9]+ of the scan enable pins are timed for $$check in no mode" $(CAPTURE_BUILD)/bad_scan_en/summary.rpt.tmp || exit 1; \
	  grep -E "^FAIL [0-9]+ of the observe flops, D are timed for $$check in no mode" $(CAPTURE_BUILD)/bad_test_mode/summary.rpt.tmp || exit 1; done
	grep '^capture timing FAIL' $(CAPTURE_BUILD)/bad_scan_en/summary.rpt.tmp $(CAPTURE_BUILD)/bad_test_mode/summary.rpt.tmp
	echo "capture timing failed on both bad constraints"

# hold buffers of the routed bank and of the slice's top, by cause and by
# master; sample paths are timed in shift mode, where every flop is clocked
HOLD_BUILD = $(REVIEW_BUILD)/hold
HOLD_PREFIX = hold
HOLD_MAX = 2000

# $1 name, $2 database, $3 parasitics or nothing, $4 constraints or nothing,
# $5 libraries, $6 lock or nothing, $7 ceiling other than HOLD_MAX
define hold_report
$(HOLD_BUILD)/$1.rpt: $(if $3,$(patsubst %.spef,%.v,$3)) scripts/hold_buffers.tcl scripts/session.tcl $4
	mkdir -p $(HOLD_BUILD)
	rm -f $$@
	test -s $2
	HOLD_ODB=$2 HOLD_PREFIX=$(HOLD_PREFIX) HOLD_MAX=$(or $7,$(HOLD_MAX)) HOLD_LIBS="$5" HOLD_REPORT=$$@.tmp HOLD_LIST=$(HOLD_BUILD)/$1.list \
	$(if $3,HOLD_SPEF=$3 HOLD_SDC=$4 HOLD_PATHS=$(HOLD_BUILD)/$1.paths SIGNOFF_MODE=shift) \
	  $6 $$(TIMING_TOOL) scripts/hold_buffers.tcl > $(HOLD_BUILD)/$1.log 2>&1 || { tail -5 $(HOLD_BUILD)/$1.log; exit 1; }
	mv $$@.tmp $$@
	cat $$@
endef
$(eval $(call hold_report,bank,$(BANK_RESULTS)/6_final.odb,$(BANK_RESULTS)/6_final.spef,$(BANK_SDC),$(BANK_FAST_LIBS),))
$(eval $(call hold_report,slice,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,$(SLICE_SDC),$(CAPTURE_SLICE_FAST_LIBS),$(HEAVY_LOCK)))
$(eval $(call hold_report,bad_placed,$(BANK_RESULTS)/3_place.odb,,,$(BANK_FAST_LIBS),))
$(eval $(call hold_report,bad_ceiling,$(BANK_RESULTS)/6_final.odb,,,$(BANK_FAST_LIBS),,100))

.PHONY: hold-buffers hold-buffers-bad
hold-buffers: $(HOLD_BUILD)/bank.rpt $(HOLD_BUILD)/slice.rpt

# The placed bank has no hold buffers yet, and the routed bank has more than
# 100, so the count must fail on both.
hold-buffers-bad:
	rm -f $(HOLD_BUILD)/bad_placed.rpt $(HOLD_BUILD)/bad_placed.rpt.tmp
	if $(MAKE) --no-print-directory $(HOLD_BUILD)/bad_placed.rpt > $(HOLD_BUILD)/bad.log 2>&1; then \
	  echo "hold buffers passed the placed bank"; exit 1; fi
	grep '^FAIL no instance is named $(HOLD_PREFIX)<n>' $(HOLD_BUILD)/bad_placed.rpt.tmp
	rm -f $(HOLD_BUILD)/bad_ceiling.rpt $(HOLD_BUILD)/bad_ceiling.rpt.tmp
	if $(MAKE) --no-print-directory $(HOLD_BUILD)/bad_ceiling.rpt > $(HOLD_BUILD)/bad_ceiling.log 2>&1; then \
	  echo "hold buffers passed the routed bank under a ceiling of 100"; exit 1; fi
	grep -E '^FAIL [0-9]+ hold buffers, above 100' $(HOLD_BUILD)/bad_ceiling.rpt.tmp
	echo "hold buffers failed on the placed bank and over the ceiling"

# hold slack of a routed level end by end, in the flow's extraction and in
# sign-off's, at FF in func; needs a finished sign-off of that level
SPREAD_BUILD = $(REVIEW_BUILD)/spread

# $1 target, $2 level, $3 results, $4 libraries, $5 constraints, $6 report folder
define hold_spread
.PHONY: $1
$1: scripts/hold_spread.tcl scripts/hold_spread.py scripts/session.tcl
	mkdir -p $6
	test -s build/signoff/$2/parasitics/FF.spef
	for source in flow signoff; do \
	  spef=$3/6_final.spef; [ $$$$source = signoff ] && spef=build/signoff/$2/parasitics/FF.spef; \
	  SIGNOFF_MODE=func SPREAD_LIBS="$4" SPREAD_ODB=$3/6_final.odb SPREAD_SDC=$5 \
	  SPREAD_SPEF=$$$$spef SPREAD_REPORT=$6/$$$$source.txt \
	    $$(TIMING_TOOL) scripts/hold_spread.tcl > $6/$$$$source.log 2>&1 || { tail -5 $6/$$$$source.log; exit 1; }; done
	python3 scripts/hold_spread.py $6/flow.txt $6/signoff.txt 20 | tee $6/summary.rpt
endef
BANK_SIGNOFF ?= frc_bank
SLICE_SIGNOFF ?= frc_slice
$(eval $(call hold_spread,hold-spread,$(BANK_SIGNOFF),$(BANK_RESULTS),$(BANK_FAST_LIBS),$(BANK_SDC),$(SPREAD_BUILD)))
$(eval $(call hold_spread,hold-spread-slice,$(SLICE_SIGNOFF),$(SLICE_RESULTS),$(CAPTURE_SLICE_FAST_LIBS),$(SLICE_SDC),$(SPREAD_BUILD)/slice))
