SEEDS ?= 1..40
WINDOW ?= 10000
MODE ?= random

.PHONY: lookup-rate lookup-rate-spaced lookup-rate-bad

lookup-rate:
	SEEDS="$(SEEDS)" WINDOW=$(WINDOW) MODE=$(MODE) bash tests/rate/run_rate.sh

lookup-rate-spaced:
	SEEDS="$(SEEDS)" WINDOW=$(WINDOW) MODE=spaced bash tests/rate/run_rate.sh

# The cores lose the result of the 100th miss of the traffic, so the drain must find its packet never released.
# The target passes only on that failure.
lookup-rate-bad:
	@if SEEDS=1 WINDOW=2000 MODE=random NAME=bad PLUSARGS=+lose_result=100 bash tests/rate/run_rate.sh; then \
	  echo "lookup-rate-bad FAIL: the bench passed with a lost result"; exit 1; \
	fi; \
	if ! grep -q 'RATE FAIL .*drain: .* releases still owed' build/rate/bad-1.log; then \
	  echo "lookup-rate-bad FAIL: the bench failed for another reason, see build/rate/bad-1.log"; exit 1; \
	fi; \
	echo "lookup-rate-bad pass"
