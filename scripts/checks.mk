FINAL_BANK_DEF ?= $(BANK_RESULTS)/6_final.def
FINAL_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
FINAL_BUILD = build/checks
FINAL_FLAVOUR_LEFS = $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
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

.PHONY: check-final-bank check-final-slice

check-final-bank:
	$(call final_check,frc_bank,$(FINAL_BANK_DEF),$(FINAL_BANK_LEFS),flavour utilization)

check-final-slice:
	$(call final_check,frc_slice,$(FINAL_SLICE_DEF),$(FINAL_SLICE_LEFS),flavour channels)
