MUTANT_BUILD = build/mutant_proofs
MUTANT_TIMEOUT ?= 600
SBY ?= sby

.PHONY: mutant-proofs mutant-proofs-bad mutant-counterexample-28 mutant-counterexample-104

# Each run applies one sed script of tests/cases/mutants to a copy of the module renamed with _mutant, checks
# that exactly one line changed, and runs a miter of tests/formal in that folder, whose proof files name their
# inputs relative to it. A run counts only by the last line of its log, so a time-out, an error or an unknown
# ending fails the target.
# $1 proof file, $2 task, $3 module, $4 mutation, $5 ending wanted: PASS, FAIL with a trace, or STEP for the
# inductive step of a k-induction alone
define mutant_run
	@mkdir -p $(MUTANT_BUILD)
	@copy=$(MUTANT_BUILD)/$4.sv; \
	sed -e 's/^module $3\b/module $3_mutant/' -f tests/cases/mutants/$4.sed rtl/$3.sv > $$copy || exit 1; \
	changed=$$(diff rtl/$3.sv $$copy | grep -c '^>'); \
	if [ "$$changed" -ne 2 ]; then echo "$4: the mutation changed $$((changed - 1)) lines instead of one"; exit 1; fi; \
	log=$(MUTANT_BUILD)/$1_$2.log; start=$$(date +%s); \
	work=$$(pwd)/$(MUTANT_BUILD)/$1_$2; \
	(cd tests/formal && timeout --kill-after=10 $(MUTANT_TIMEOUT) $(SBY) -f $1.sby $2 -d $$work) > $$log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	last=$$(tail -n 1 $(MUTANT_BUILD)/$1_$2/logfile.txt 2>/dev/null | sed 's/^SBY .*\] //'); \
	case "$5:$$status:$$last" in \
	  "PASS:0:DONE (PASS, rc=0)") echo "$1 $2 PASS ($$seconds s)";; \
	  "FAIL:2:DONE (FAIL, rc=2)") \
	    if [ -f $(MUTANT_BUILD)/$1_$2/engine_0/trace.vcd ]; then \
	      echo "$1 $2 FAIL, as wanted ($$seconds s, trace $(MUTANT_BUILD)/$1_$2/engine_0/trace.vcd)"; \
	    else echo "$1 $2: no trace"; exit 1; fi;; \
	  "STEP:4:DONE (UNKNOWN, rc=4)") \
	    if grep -q 'returned pass for induction' $(MUTANT_BUILD)/$1_$2/logfile.txt; then \
	      echo "$1 $2 induction step PASS ($$seconds s)"; \
	    else echo "$1 $2: no induction result"; exit 1; fi;; \
	  *) echo "$1 $2 wanted $5, got exit $$status and '$$last' after $$seconds s (see $$log)"; \
	    grep -m 3 'failed assertion\|ERROR' $$log; exit 1;; \
	esac
endef

# the surviving mutants of the slice; every proof must end in PASS, and each cover run shows that the clock
# runs and the assumptions leave room for traffic. The capture proof is a k-induction in two runs: no
# difference in the first 8 solver steps, and 4 good steps always followed by a good one.
mutant-proofs:
	$(call mutant_run,release,m102,frc_miss_release,frc_miss_release_102,PASS)
	$(call mutant_run,release,m102_reach,frc_miss_release,frc_miss_release_102,PASS)
	$(call mutant_run,node_store,m28_window,frc_miss_node_store,frc_miss_node_store_28,PASS)
	$(call mutant_run,node_store,m28_reach,frc_miss_node_store,frc_miss_node_store_28,PASS)
	$(call mutant_run,capture,m28_base,frc_miss_node_store,frc_miss_node_store_28,PASS)
	$(call mutant_run,capture,m28_step,frc_miss_node_store,frc_miss_node_store_28,STEP)

# mutants that the bench catches; each miter must find the difference
mutant-proofs-bad:
	$(call mutant_run,release,bad16,frc_miss_release,frc_miss_release_bad16,FAIL)
	$(call mutant_run,result_path,bad95,frc_miss_result_path,frc_miss_result_path_bad95,FAIL)
	$(call mutant_run,capture,bad_stuck0_base,frc_miss_node_store,frc_miss_node_store_bad_stuck0,FAIL)

# mutant 28 at the node store's ports without the capture window
mutant-counterexample-28:
	$(call mutant_run,node_store,m28,frc_miss_node_store,frc_miss_node_store_28,FAIL)

# mutant 104 differs from the design (a leave of the result's flow missed), so
# the bench has a run for it and its miter must keep finding the difference
mutant-counterexample-104:
	$(call mutant_run,result_path,m104,frc_miss_result_path,frc_miss_result_path_104,FAIL)
