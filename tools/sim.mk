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
