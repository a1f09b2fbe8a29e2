# flat timing and the clock report run in laypnr, which reads the top's and
# the four banks' parasitics in seconds
TIMING_TOOL = $(LAYPNR) -threads $(FLAT_THREADS) -exit

# The timer warns STA-3192 where a SPEF leaves loads unjoined to their
# drivers: such parasitics do not match the netlist they were read for.
timing_log_check = ! grep -q 'STA-3192' $1 || { echo "flat timing: parasitics leave loads unjoined to their drivers"; exit 1; }
