POPPY ?= poppy
RESET_BUILD = build/reset
RESET_BENCH ?= tests/reset/frc_reset_x_tb.sv
RESET_MODELS = models/ICGx1_ASAP7_75t_L.sv models/fakeram_256x128.sv models/fakeram_256x64.sv \
  models/fakeram7_256x32.sv models/fakeram7_64x28.sv
RESET_BAD_SOURCE = $(filter %/frc_front_verdict.sv,$(SLICE_RTL))
RESET_BAD_PATCH = tests/cases/frc_front_verdict_no_reset.patch
RESET_BAD_COPY = $(RESET_BUILD)/bad/frc_front_verdict.sv
RESET_BAD_RTL = $(patsubst $(RESET_BAD_SOURCE),$(RESET_BAD_COPY),$(SLICE_RTL))

.PHONY: reset-x reset-x-bad

# four-state runs from unknown flops, with a reset of four cycles and with one of a single cycle;
# a run passes on exit 0 with BENCH PASS as its last line ahead of Poppy's closing lines
reset-x: $(SLICE_RTL) $(RESET_MODELS) $(RESET_BENCH)
	@mkdir -p $(RESET_BUILD)
	@for cycles in 4 1; do \
	  log=$(RESET_BUILD)/reset_$$cycles.log; \
	  timeout 600 $(POPPY) sim $(SLICE_RTL) $(RESET_MODELS) $(RESET_BENCH) --top frc_reset_x_tb --seed 1 \
	    --cache $(RESET_BUILD)/cache +reset_cycles=$$cycles > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^poppy: ' $$log | tail -n 1); \
	  sed -n '/^rst_n low/,/^hdr_ready rose/p' $$log; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    grep -E '^(ERROR|error|BENCH FAIL)|: error' $$log | head -10; \
	    echo "reset-x FAIL with a reset of $$cycles cycles (exit $$status, see $$log)"; \
	    exit 1; \
	  fi; \
	  echo "reset-x pass with a reset of $$cycles cycles"; \
	done

$(RESET_BAD_COPY): $(RESET_BAD_SOURCE) $(RESET_BAD_PATCH)
	@mkdir -p $(dir $@)
	patch --silent --fuzz=0 --reject-file=- -o - $(RESET_BAD_SOURCE) $(RESET_BAD_PATCH) > $@.tmp
	mv $@.tmp $@

# passes only when the check fails on the verdict valid flop that the patch leaves without a reset
reset-x-bad: $(RESET_BAD_COPY) $(SLICE_RTL) $(RESET_MODELS) $(RESET_BENCH)
	@mkdir -p $(RESET_BUILD)
	@case " $(RESET_BAD_RTL) " in *" $(RESET_BAD_COPY) "*) ;; \
	  *) echo "reset-x-bad FAIL: $(RESET_BAD_SOURCE) is not in the slice file list"; exit 1;; esac
	@log=$(RESET_BUILD)/reset_bad.log; \
	timeout 600 $(POPPY) sim $(RESET_BAD_RTL) $(RESET_MODELS) $(RESET_BENCH) --top frc_reset_x_tb --seed 1 \
	  --cache $(RESET_BUILD)/cache_bad +reset_cycles=4 > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^poppy: ' $$log | tail -n 1); \
	grep -E '^ERROR vrd_valid' $$log | head -3; \
	if [ $$status -eq 1 ] && [ "$$last" = "BENCH FAIL" ] && grep -q '^ERROR vrd_valid is x after edge' $$log; then \
	  echo "reset-x-bad pass: the check fails on the patched copy"; \
	else \
	  echo "reset-x-bad FAIL: the check did not fail on vrd_valid (exit $$status, see $$log)"; \
	  exit 1; \
	fi
