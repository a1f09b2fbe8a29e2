POPPY ?= poppy
ECO1_SRC ?= build/eco1/src
ECO1_SIM_BUILD ?= build/eco1/sim
ECO1_SEED ?= 1
ECO1_PERIOD_NS ?= 0.943
ECO1_TIMEOUT ?= 900
ECO1_MUTANTS ?= $(filter-out tests/cases/mutants/eco1_bad_%,$(wildcard tests/cases/mutants/eco1_*.sed))
ECO1_BAD_MUTANTS ?= $(wildcard tests/cases/mutants/eco1_bad_*.sed)
ECO_SIM_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: eco1-hand-mutants eco1-hand-mutants-bad

# hand mutants of the DNS filter, each run through name_resolution in a copy of $(ECO1_SRC) with one sed script
# applied to rtl/frc_miss_filters.sv. The unmutated copy runs first and must pass. A mutant is caught only when
# exactly one line changed and its run reached the bench and ended without BENCH PASS, so a script that matches
# nothing, a time-out or a build error fails the target.
eco1-hand-mutants: eco1-src
	@if [ ! -d $(ECO1_SRC)/rtl ] || [ ! -f $(ECO1_SRC)/tb/frc_slice_tb.f ]; then \
	  echo "$@ FAIL: no patched copy in $(ECO1_SRC) (make eco1-src)"; exit 1; fi
	@if [ -z "$(strip $(ECO1_MUTANTS))" ]; then echo "$@ FAIL: no mutant in tests/cases/mutants"; exit 1; fi
	@mkdir -p $(ECO1_SIM_BUILD); \
	failed=0; \
	for script in unmutated $(ECO1_MUTANTS); do \
	  name=$$(basename $$script .sed); \
	  work=$(ECO1_SIM_BUILD)/$$name; \
	  log=$$work/sim.log; \
	  rm -rf $$work; mkdir -p $$work; \
	  cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/designs $$work/ || exit 1; \
	  if [ $$script != unmutated ]; then \
	    if ! sed -i -f $$script $$work/rtl/frc_miss_filters.sv; then \
	      echo "$$name FAIL: sed error"; failed=1; continue; fi; \
	    changed=$$(diff $(ECO1_SRC)/rtl/frc_miss_filters.sv $$work/rtl/frc_miss_filters.sv | grep -c '^>'); \
	    if [ "$$changed" -eq 0 ]; then \
	      echo "$$name FAIL: rtl/frc_miss_filters.sv unchanged"; failed=1; continue; fi; \
	    if [ "$$changed" -ne 1 ]; then \
	      echo "$$name FAIL: $$changed lines changed instead of one"; failed=1; continue; fi; \
	  fi; \
	  sed -e "s|^rtl/|$$work/rtl/|" -e "s|^tb/|$$work/tb/|" -e "s|^models/|$(CURDIR)/models/|" \
	    $$work/tb/frc_slice_tb.f > $$work/files.f; \
	  start=$$(date +%s); \
	  timeout --kill-after=10 $(ECO1_TIMEOUT) $(POPPY) sim -j 4 -f $$work/files.f --top frc_slice_tb \
	    --seed $(ECO1_SEED) --cache $(ECO1_SIM_BUILD)/cache +test=name_resolution +seed=$(ECO1_SEED) \
	    +period_ns=$(ECO1_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -v '^poppy: ' $$log | tail -n 1); \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "$$name FAIL: no end after $(ECO1_TIMEOUT) s"; failed=1; \
	    if [ $$script = unmutated ]; then exit 1; fi; \
	  elif [ $$script = unmutated ]; then \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	      echo "$$name pass ($$seconds s)"; \
	    else \
	      echo "$$name FAIL (exit $$status, see $$log)"; \
	      grep -E '^(ERROR|BENCH FAIL)|: error' $$log | head -5; \
	      exit 1; \
	    fi; \
	  elif [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$$name FAIL: survived ($$seconds s)"; failed=1; \
	  elif grep -q -e '^ERROR' -e '^BENCH FAIL' $$log; then \
	    echo "$$name caught (exit $$status, $$seconds s): $$(grep -m 1 '^ERROR' $$log)"; \
	  else \
	    echo "$$name FAIL: the run did not reach the bench (exit $$status, see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# the same check on mutants that name_resolution cannot catch; it must report each of them. The copy is
# already made, so the inner make takes eco1-src as done.
eco1-hand-mutants-bad: eco1-src
	@if [ -z "$(strip $(ECO1_BAD_MUTANTS))" ]; then echo "$@ FAIL: no bad mutant in tests/cases/mutants"; exit 1; fi
	@mkdir -p $(ECO1_SIM_BUILD); \
	out=$(ECO1_SIM_BUILD)/bad.log; \
	$(MAKE) --no-print-directory -f $(ECO_SIM_MK) -o eco1-src eco1-hand-mutants POPPY=$(POPPY) ECO1_SRC=$(ECO1_SRC) \
	  ECO1_SIM_BUILD=$(ECO1_SIM_BUILD)/bad "ECO1_MUTANTS=$(ECO1_BAD_MUTANTS)" > $$out 2>&1; \
	status=$$?; \
	grep -v '^make' $$out; \
	if [ $$status -eq 0 ]; then echo "$@ FAIL: the check passed"; exit 1; fi; \
	if ! grep -q '^unmutated pass' $$out; then echo "$@ FAIL: the unmutated copy did not pass"; exit 1; fi; \
	for script in $(ECO1_BAD_MUTANTS); do \
	  name=$$(basename $$script .sed); \
	  if ! grep -q -e "^$$name FAIL: survived" -e "^$$name FAIL: rtl/frc_miss_filters.sv unchanged" $$out; then \
	    echo "$@ FAIL: $$name was not reported"; exit 1; fi; \
	done; \
	echo "$@ pass: the check failed on every mutant"
