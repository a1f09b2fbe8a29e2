FINAL_BANK_DEF ?= $(BANK_RESULTS)/6_final.def
FINAL_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
FINAL_BUILD = build/checks
FINAL_FLAVOUR_LEFS = $(filter-out $(KIT_CELL_LEFS),$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef)
FINAL_BANK_LEFS = $(BANK_LEFS) $(FINAL_FLAVOUR_LEFS)
FINAL_SLICE_LEFS = $(SLICE_LEFS) $(FINAL_FLAVOUR_LEFS)
FINAL_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

# arguments: log name, DEF, LEFs, checks. A DEF older than its database or
# than a LEF that it is read with fails, because its figures would mix two runs.
define final_check
	mkdir -p $(FINAL_BUILD)
	@for file in $(basename $2).odb $3; do \
	  if [ -f $$file ] && [ $$file -nt $2 ]; then echo "FAIL $2 is older than $$file"; exit 1; fi; done
	@echo "check_final $4 on $2"
	@FINAL_DEF=$2 FINAL_LEFS="$3" FINAL_CHECKS="$4" $(FINAL_OPENROAD) scripts/check_final.tcl \
	  > $(FINAL_BUILD)/$1.log 2>&1; status=$$?; \
	  grep -v -E '^\[INFO|^$$' $(FINAL_BUILD)/$1.log; \
	  ! grep -q -E '^\[(WARNING|ERROR)' $(FINAL_BUILD)/$1.log && \
	  grep -q '^check_final: 0 failures' $(FINAL_BUILD)/$1.log && [ $$status -eq 0 ]
endef

.PHONY: check-final-bank check-final-slice check-final-bad

check-final-bank:
	$(call final_check,frc_bank,$(FINAL_BANK_DEF),$(FINAL_BANK_LEFS),flavour utilization)

check-final-slice:
	$(call final_check,frc_slice,$(FINAL_SLICE_DEF),$(FINAL_SLICE_LEFS),flavour channels)

# each bad copy must fail with its own message
FINAL_BAD = $(FINAL_BUILD)/bad

define final_bad_case
	@FINAL_DEF=$(FINAL_BAD)/$1.def FINAL_LEFS="$2" FINAL_CHECKS="$3" $(FINAL_OPENROAD) scripts/check_final.tcl \
	  > $(FINAL_BAD)/$1.log 2>&1 && { echo "check_final passed the bad input $1"; exit 1; }; \
	  grep -m1 '^$4' $(FINAL_BAD)/$1.log || { echo "check_final on $1 did not report: $4"; exit 1; }
endef

check-final-bad:
	rm -rf $(FINAL_BAD)
	mkdir -p $(FINAL_BAD)
	tclsh tests/cases/final_bad_defs.tcl slvt $(FINAL_SLICE_DEF) $(FINAL_BAD)/slice_slvt.def
	tclsh tests/cases/final_bad_defs.tcl shrink $(FINAL_BANK_DEF) $(FINAL_BAD)/bank_shrunk.def
	tclsh tests/cases/final_bad_defs.tcl move $(FINAL_SLICE_DEF) $(FINAL_BAD)/slice_moved.def
	$(call final_bad_case,slice_slvt,$(FINAL_SLICE_LEFS),flavour,FAIL SLVT share)
	$(call final_bad_case,bank_shrunk,$(FINAL_BANK_LEFS),utilization,FAIL utilization)
	$(call final_bad_case,slice_moved,$(FINAL_SLICE_LEFS),channels,FAIL west channel)
	$(call final_bad_case,slice_missing,$(FINAL_SLICE_LEFS),channels,FAIL cannot read)
