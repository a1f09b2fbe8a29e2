UNIT_MUTANT_SRC ?= build/eco1/src/rtl
UNIT_MUTANT_BUILD ?= build/unit_mutants
UNIT_MUTANT_TIMEOUT ?= 900
UNIT_MUTANTS ?= $(filter-out tests/cases/mutants/unit_bad_%,$(wildcard tests/cases/mutants/unit_*.sed))
UNIT_BAD_MUTANTS ?= $(wildcard tests/cases/mutants/unit_bad_*.sed)
UNIT_MUTANTS_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: unit-hand-mutants unit-hand-mutants-bad

# Hand mutants of the miss handler, each run through the miss unit test in a copy of $(UNIT_MUTANT_SRC) with one
# sed script applied to the file that its '# file:' line names. The unmutated copy runs first and must pass. A
# mutant is caught only when exactly one line changed and the test ran and reported errors, so a script that
# matches nothing, a build error or a time-out fails the target.
unit-hand-mutants: eco1-src
	@if [ ! -d $(UNIT_MUTANT_SRC) ]; then echo "$@ FAIL: no sources in $(UNIT_MUTANT_SRC)"; exit 1; fi
	@if [ -z "$(strip $(UNIT_MUTANTS))" ]; then echo "$@ FAIL: no mutant in tests/cases/mutants"; exit 1; fi
	@mkdir -p $(UNIT_MUTANT_BUILD); \
	failed=0; \
	for script in unmutated $(UNIT_MUTANTS); do \
	  name=$$(basename $$script .sed); \
	  work=$(UNIT_MUTANT_BUILD)/$$name; \
	  log=$$work/run.log; \
	  rm -rf $$work; mkdir -p $$work; \
	  cp -r $(UNIT_MUTANT_SRC) $$work/rtl || exit 1; \
	  if [ $$script != unmutated ]; then \
	    file=$$(sed -n 's/^# file: //p' $$script | head -n 1); \
	    if [ -z "$$file" ] || [ ! -f $$work/rtl/$$file ]; then \
	      echo "$$name FAIL: no '# file:' line naming a source"; failed=1; continue; fi; \
	    if ! sed -i -f $$script $$work/rtl/$$file; then \
	      echo "$$name FAIL: sed error"; failed=1; continue; fi; \
	    changed=$$(diff $(UNIT_MUTANT_SRC)/$$file $$work/rtl/$$file | grep -c '^>'); \
	    if [ "$$changed" -ne 1 ]; then \
	      echo "$$name FAIL: $$changed lines of $$file changed instead of one"; failed=1; continue; fi; \
	  fi; \
	  start=$$(date +%s); \
	  MISS_UNIT_BUILD=$(CURDIR)/$$work/build timeout --kill-after=10 $(UNIT_MUTANT_TIMEOUT) \
	    bash tests/unit/run_miss.sh $$work/rtl > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "$$name FAIL: no end after $(UNIT_MUTANT_TIMEOUT) s"; failed=1; \
	    if [ $$script = unmutated ]; then exit 1; fi; \
	  elif [ $$script = unmutated ]; then \
	    if [ $$status -eq 0 ] && grep -q '^miss handler unit test PASSED' $$log; then \
	      echo "$$name pass ($$seconds s)"; \
	    else \
	      echo "$$name FAIL (exit $$status, see $$log)"; \
	      grep -E '^ERROR|%Error' $$log | head -5; \
	      exit 1; \
	    fi; \
	  elif [ $$status -eq 0 ] && grep -q '^miss handler unit test PASSED' $$log; then \
	    echo "$$name FAIL: survived ($$seconds s)"; failed=1; \
	  elif grep -q '^ERROR' $$log && grep -q '^miss handler unit test FAILED with' $$log; then \
	    echo "$$name caught (exit $$status, $$seconds s): $$(grep -m 1 '^ERROR' $$log)"; \
	  else \
	    echo "$$name FAIL: the test did not run to its end (exit $$status, see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# the same check on a rewrite that no test can catch; it must report it. The sources are already written, so the
# inner make takes eco1-src as done.
unit-hand-mutants-bad: eco1-src
	@if [ -z "$(strip $(UNIT_BAD_MUTANTS))" ]; then echo "$@ FAIL: no bad mutant in tests/cases/mutants"; exit 1; fi
	@mkdir -p $(UNIT_MUTANT_BUILD); \
	out=$(UNIT_MUTANT_BUILD)/bad.log; \
	$(MAKE) --no-print-directory -f $(UNIT_MUTANTS_MK) -o eco1-src unit-hand-mutants \
	  UNIT_MUTANT_SRC=$(UNIT_MUTANT_SRC) UNIT_MUTANT_BUILD=$(UNIT_MUTANT_BUILD)/bad \
	  "UNIT_MUTANTS=$(UNIT_BAD_MUTANTS)" > $$out 2>&1; \
	status=$$?; \
	grep -v '^make' $$out; \
	if [ $$status -eq 0 ]; then echo "$@ FAIL: the check passed"; exit 1; fi; \
	if ! grep -q '^unmutated pass' $$out; then echo "$@ FAIL: the unmutated copy did not pass"; exit 1; fi; \
	for script in $(UNIT_BAD_MUTANTS); do \
	  name=$$(basename $$script .sed); \
	  if ! grep -q "^$$name FAIL: survived" $$out; then echo "$@ FAIL: $$name was not reported"; exit 1; fi; \
	done; \
	echo "$@ pass: the check failed on every bad mutant"
