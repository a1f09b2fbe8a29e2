COVERAGE_BUILD = build/coverage
COVERAGE_CORES ?= 2
COVERAGE_CONFIGS ?= signoff

.PHONY: coverage-bank coverage-slice

# sign-off's coverage check alone, one level at a time; the target passes only on that check's PASS
# line, so a pending row that turns it into OPEN fails here too
coverage-bank coverage-slice: coverage-%:
	@mkdir -p $(COVERAGE_BUILD)
	@log=$(COVERAGE_BUILD)/$*.log; \
	signoff run $(COVERAGE_CONFIGS)/frc_$*.toml --only coverage -j $(COVERAGE_CORES) -v --out $(COVERAGE_BUILD)/$* > $$log 2>&1; \
	status=$$?; \
	grep -E '^[A-Z/]+ +coverage |^ +(pass|fail|note)|^figures:|^SIGNOFF' $$log; \
	if [ $$status -ne 0 ] || ! grep -qE '^PASS +coverage ' $$log || grep -qE '^(FAIL|ERROR|OPEN) ' $$log; then \
	  echo "coverage-$* FAIL (exit $$status, see $$log and $(COVERAGE_BUILD)/$*/coverage/uncovered.txt)"; \
	  exit 1; \
	fi; \
	echo "coverage-$* pass"
