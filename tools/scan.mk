POPPY ?= poppy
SCAN_BUILD = build/scan
SCAN_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_MAX_LENGTH ?= 600
SCAN_SEED ?= 1
SCAN_THREADS ?= 2
SCAN_ENV = POPPY=$(POPPY) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) SCAN_SEED=$(SCAN_SEED) SCAN_THREADS=$(SCAN_THREADS)

.PHONY: scan-shift-bank scan-shift-slice scan-shift-bad

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have
# the same functions, so a run-time copy is renamed for each flavour of the
# grade, and the project's clock gate model replaces the kit's ICGx1. Scan
# flops get 20 ps from clock to QN, so that zero delay clock buffers cannot
# race the shifted data.
SCAN_KIT_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_FLAVOURS = $(SYNTH_VT:VT=)
SCAN_CELLS = $(SCAN_BUILD)/cells/asap7sc7p5t_$(subst $(space),_,$(SCAN_FLAVOURS)).v
space := $(subst ,, )

$(SCAN_CELLS): $(SCAN_KIT_CELLS)
	test $(words $^) -eq 5
	mkdir -p $(dir $@)
	for flavour in $(SCAN_FLAVOURS); do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done \
	  | sed -E '/^module SDFH/,/^endmodule/ s/(\(posedge CLK => \(QN\+:.*\)\)\)) = 0;/\1 = 0.02;/' \
	  | awk '/^module ICGx1_ASAP7_75t_L /{skip = 1} !skip {print} skip && /^endmodule/{skip = 0}' > $@.tmp
	test $$(grep -c 'QN+:.* = 0.02;' $@.tmp) -eq $$((4 * $(words $(SCAN_FLAVOURS))))
	! grep -q '^module ICGx1_ASAP7_75t_L ' $@.tmp
	mv $@.tmp $@

scan-shift-bank: $(SCAN_CELLS)
	$(SCAN_ENV) bash tools/scan_shift.sh bank $(SCAN_BUILD)/bank $(SCAN_CELLS) $(SCAN_BANK_NETLIST)

scan-shift-slice: $(SCAN_CELLS)
	$(SCAN_ENV) bash tools/scan_shift.sh slice $(SCAN_BUILD)/slice $(SCAN_CELLS) $(SCAN_SLICE_NETLIST) $(SCAN_BANK_NETLIST)

# the check must fail on a bank netlist with one scan link cut, and on a
# missing netlist
scan-shift-bad: $(SCAN_CELLS) tests/cases/scan_cut_link.sed
	mkdir -p $(SCAN_BUILD)/bad
	sed -f tests/cases/scan_cut_link.sed $(SCAN_BANK_NETLIST) > $(SCAN_BUILD)/bad/frc_bank.v
	if cmp -s $(SCAN_BANK_NETLIST) $(SCAN_BUILD)/bad/frc_bank.v; then echo "the damage changed nothing"; exit 1; fi
	if $(SCAN_ENV) bash tools/scan_shift.sh bank $(SCAN_BUILD)/bad $(SCAN_CELLS) $(SCAN_BUILD)/bad/frc_bank.v \
	    > $(SCAN_BUILD)/bad/run.log 2>&1; then \
	  echo "scan shift passed a damaged netlist"; exit 1; fi
	grep -E 'FAIL' $(SCAN_BUILD)/bad/chains.rpt
	for rule in 'output never matched' 'trace: net' 'SCAN FAIL'; do \
	  grep -q "$$rule" $(SCAN_BUILD)/bad/chains.rpt || { echo "scan shift missed: $$rule"; exit 1; }; done
	if $(SCAN_ENV) bash tools/scan_shift.sh bank $(SCAN_BUILD)/missing $(SCAN_CELLS) $(SCAN_BUILD)/missing/frc_bank.v \
	    > $(SCAN_BUILD)/missing.log 2>&1; then \
	  echo "scan shift passed a missing netlist"; exit 1; fi
	cat $(SCAN_BUILD)/missing.log
