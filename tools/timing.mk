# flat timing and the clock report run in laypnr, which reads the top's and
# the four banks' parasitics in seconds
TIMING_TOOL = $(LAYPNR) -threads $(FLAT_THREADS) -exit
