# ECO 1 stage: the routed release 1.1 slice takes on the cones of the
# resynthesized netlist, in the flow's environment of the slice, in a
# folder of its own
ifneq ($(SLICE_BUILD),$(ECO1_BUILD))
ECO1_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/frc_slice/config.mk WORK_HOME=$(CURDIR)/$(ECO1_BUILD)/flow \
  CONSTRAINTS_SDC=$(CURDIR)/$(SLICE_SDC) BANK_VIEWS=$(CURDIR)/$(BANK_ABSTRACT) CORNERS="slow typical fast"
ECO1_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(foreach ram,fakeram_256x128 fakeram7_256x32 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef) \
  $(BANK_ABSTRACT)/frc_bank.lef
ECO1_REGISTERS = u_miss_handler.u_filters.dns_d1$$*
ECO1_SEQUENTIAL = ^(DFF|SDF|DHL|DLL|ICG|fakeram)
ECO1_LOGS = $(ECO1_BUILD)/flow/logs/asap7/frc_slice/base

$(ECO1_BUILD)/cone/cone.txt: $(ECO1_NETLIST) flow/eco_cone.tcl $(BANK_ABSTRACT)/frc_bank.lef
	mkdir -p $(dir $@)
	ECO_LEFS="$(ECO1_LEFS)" ECO_NETLIST=$(ECO1_NETLIST) ECO_TOP=frc_slice ECO_REGISTERS='$(ECO1_REGISTERS)' \
	ECO_DATA_PIN=D ECO_SEQUENTIAL='$(ECO1_SEQUENTIAL)' ECO_CONE=$@.tmp \
	  $(LAYPNR) -threads $(THREADS) -exit flow/eco_cone.tcl > $(dir $@)cone.log 2>&1 || { tail -5 $(dir $@)cone.log; exit 1; }
	grep 'eco cone:' $(dir $@)cone.log
	mv $@.tmp $@

# the run target of the flow drops the tool's exit status, so the result
# is judged by its database and its closing line
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_START)/6_final.odb $(ECO1_BUILD)/cone/cone.txt flow/eco_apply.tcl tools/eco_wiring.tcl $(ECO1_START_SUMS)
	sha256sum --check --strict $(ECO1_START_SUMS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	rm -f $@ $(ECO1_RESULTS)/6_final.*
	cp $(ECO1_START)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc
	cp $(ECO1_START)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	ECO_START=6_0_start.odb ECO_START_SDC=6_0_start.sdc ECO_CONE=$(CURDIR)/$(ECO1_BUILD)/cone/cone.txt \
	ECO_PREFIX=eco1_ ECO_SEQUENTIAL='$(ECO1_SEQUENTIAL)' ECO_BUFFERS='BUFx*' ECO_FILL='FILLER_*' ECO_WINDOW=4 \
	ECO_ROUTE_ARGS="-droute_end_iter 64 -verbose 1" ECO_REPORT=$(CURDIR)/$(ECO1_BUILD)/cone/changes.txt \
	  $(ECO1_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco run > /dev/null
	grep -q '^eco apply: .* nets rerouted' $(ECO1_LOGS)/6_0_eco.log || { tail -20 $(ECO1_LOGS)/6_0_eco.log; exit 1; }
	grep '^eco apply:' $(ECO1_LOGS)/6_0_eco.log
	test -s $@
	ECO_ODB=$@ $(LAYPNR) -exit tools/eco_wiring.tcl > $(ECO1_LOGS)/6_0_wiring.log 2>&1 || { tail -3 $(ECO1_LOGS)/6_0_wiring.log; exit 1; }
	grep '^eco wiring:' $(ECO1_LOGS)/6_0_wiring.log
	cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_ORFS) do-6_final.sdc do-6_report

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.gds
	$(ECO1_ORFS) ADDITIONAL_GDS=$(CURDIR)/$(BANK_RESULTS)/6_final.gds do-gds

# Setup and hold through the changed nets, before and after. The stage
# fails where the ECO made a setup miss, or a hold slack under the routed
# repair's margin that the start did not have; no repair is run otherwise.
ECO1_HOLD_MARGIN = 5
$(ECO1_BUILD)/cone/timing.txt: $(ECO1_RESULTS)/6_final.odb flow/eco_timing.tcl
	for state in start eco; do \
	  if [ $$state = start ]; then odb=6_0_start.odb; sdc=6_0_start.sdc; spef=$(CURDIR)/$(ECO1_START)/6_final.spef; \
	  else odb=6_final.odb; sdc=6_final.sdc; spef=$(CURDIR)/$(ECO1_RESULTS)/6_final.spef; fi; \
	  rm -f $(ECO1_BUILD)/cone/timing_$$state.txt; \
	  ECO_TIMED=$$odb ECO_TIMED_SDC=$$sdc ECO_TIMED_SPEF=$$spef ECO_CHANGES=$(CURDIR)/$(ECO1_BUILD)/cone/changes.txt \
	  ECO_TIMING_REPORT=$(CURDIR)/$(ECO1_BUILD)/cone/timing_$$state.txt \
	    $(ECO1_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_timing_$$state run > /dev/null; \
	  test -s $(ECO1_BUILD)/cone/timing_$$state.txt || { tail -20 $(ECO1_LOGS)/6_0_timing_$$state.log; exit 1; }; \
	done
	paste -d ' ' $(ECO1_BUILD)/cone/timing_start.txt $(ECO1_BUILD)/cone/timing_eco.txt | awk -v margin=$(ECO1_HOLD_MARGIN) ' \
	  { printf "%s: setup %s -> %s ps, hold %s -> %s ps\n", $$1, $$5, $$14, $$8, $$17; \
	    if ($$14 < 0 || ($$17 < margin && $$17 < $$8)) { bad = 1; print "  miss made by the ECO in " $$1 } } \
	  END { exit bad }' > $@.tmp; status=$$?; cat $@.tmp; [ $$status -eq 0 ]
	mv $@.tmp $@

eco1-slice: $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/cone/timing.txt
endif
