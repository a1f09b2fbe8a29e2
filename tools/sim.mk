POPPY ?= poppy
BENCH_FILELIST ?= tb/frc_slice_tb.f
BENCH_RUNS ?= workload bist reset bist_entry backpressure,max_rate collision,duplicate hot_bank,queue_timing ecc filters config drain lru,lru_timing
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 0.943
POPPY_BUILD = build/tb/poppy

.PHONY: sim-bench $(addprefix sim-,$(BENCH_RUNS))

# four-state runs of the slice bench; a run passes on exit 0 with BENCH PASS as its last line, ahead of
# the simulator's own summary lines
sim-bench: $(addprefix sim-,$(BENCH_RUNS))

$(addprefix sim-,$(BENCH_RUNS)): sim-%:
	@mkdir -p $(POPPY_BUILD)
	@$(POPPY) sim -f $(BENCH_FILELIST) --top frc_slice_tb --seed $(BENCH_SEED) --cache $(POPPY_BUILD)/cache \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(POPPY_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^poppy: ' $(POPPY_BUILD)/$*.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$* pass"; \
	  else \
	    echo "$* FAIL (exit $$status, see $(POPPY_BUILD)/$*.log)"; \
	    grep -E '^(ERROR|BENCH FAIL)' $(POPPY_BUILD)/$*.log | head -5; \
	    exit 1; \
	  fi

# four-state runs of the BIST fault check, with the fault model in place of the four SRAM models; a
# case passes when it plants its fault in the number of macros listed and ends as listed
BIST_FAULT_CASES ?= tests/cases/bist_faults.txt
POPPY_FAULT_BUILD = build/tb/poppy_fault

.PHONY: sim-bist-fault
sim-bist-fault:
	@mkdir -p $(POPPY_FAULT_BUILD)
	@if [ "$$(grep -c '^models/fakeram' $(BENCH_FILELIST))" -ne 4 ]; then \
	  echo "sim-bist-fault FAIL: $(BENCH_FILELIST) does not name the four SRAM models"; exit 1; fi
	@grep -v '^models/fakeram' $(BENCH_FILELIST) > $(POPPY_FAULT_BUILD)/files.f
	@echo tests/cases/fakeram_fault.sv >> $(POPPY_FAULT_BUILD)/files.f
	@grep -v '^#' $(BIST_FAULT_CASES) > $(POPPY_FAULT_BUILD)/cases.txt; \
	if ! grep -q ' fail$$' $(POPPY_FAULT_BUILD)/cases.txt; then \
	  echo "sim-bist-fault FAIL: no case in $(BIST_FAULT_CASES) must fail"; exit 1; fi; \
	failed=0; \
	while read -r name target planted expected ending; do \
	  log=$(POPPY_FAULT_BUILD)/$$name.log; \
	  timeout 300 $(POPPY) sim -j 4 -f $(POPPY_FAULT_BUILD)/files.f --top frc_slice_tb --seed $(BENCH_SEED) \
	    --cache $(POPPY_FAULT_BUILD)/cache +test=bist +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    +bist_expect=$$expected "+sram_fault=$$target" > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v -e '^poppy: ' -e '^fault ' $$log | tail -n 1); \
	  count=$$(grep -c '^fault planted: ' $$log); \
	  if [ "$$count" = "$$planted" ] && [ $$ending = pass ] && [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$$name pass, fail bits $$expected"; \
	  elif [ "$$count" = "$$planted" ] && [ $$ending = fail ] && [ $$status -ne 124 ] && [ "$$last" = "BENCH FAIL" ]; then \
	    echo "$$name fails as it must, fail bits $$expected"; \
	    grep -m 1 '^ERROR' $$log; \
	  else \
	    echo "$$name FAIL (wanted $$ending, exit $$status, fault in $$count macros, see $$log)"; \
	    grep -E '^(ERROR|BENCH FAIL)|: error' $$log | head -5; \
	    failed=1; \
	  fi; \
	done < $(POPPY_FAULT_BUILD)/cases.txt; \
	exit $$failed
