GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
THREADS ?= 8
SDC_READ_DIR ?= /opt/signoff

.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(EQCHECK) laypnr signoff verilator openroad sby yosys; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# The flow's targets on one command line run in order, never side by side,
# even under a parallel make.
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# bank synthesis
$(BANK_NETLIST): $(BANK_RTL) $(BANK_SDC) tools/synth.tcl
	mkdir -p $(BANK_BUILD)/synth
	printf '%s\n' $(BANK_RTL) > $(BANK_BUILD)/synth/files.f
	SYNTH_VT="$(SYNTH_VT)" SYNTH_MACRO_LIBS="$(BANK_MACRO_LIBS)" SDC_READ_DIR=$(SDC_READ_DIR) \
	  $(GATESYN) tools/synth.tcl frc_bank $(BANK_BUILD)/synth/files.f $(BANK_SDC) $(BANK_BUILD)/synth \
	  > $(BANK_BUILD)/synth/synth.log 2>&1 || { tail -20 $(BANK_BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040' $(BANK_BUILD)/synth/synth.log

# Slice synthesis, each bank a black box with the committed slow view of the
# routed bank, which sign-off holds equal to the view just built. A netlist
# made before the bank's views existed had each bank without timing and
# 192 more cells, which changed the layout that followed.
SLICE_BANK_VIEW = views/frc_bank/frc_bank_slow.lib

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(SLICE_BANK_VIEW)
	mkdir -p $(SLICE_BUILD)/synth
	printf '%s\n' $(SLICE_RTL) > $(SLICE_BUILD)/synth/files.f
	SYNTH_VT="$(SYNTH_VT)" SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBS)" SDC_READ_DIR=$(SDC_READ_DIR) \
	  $(GATESYN) tools/synth.tcl frc_slice $(SLICE_BUILD)/synth/files.f $(SLICE_SDC) $(SLICE_BUILD)/synth \
	  frc_bank $(SLICE_BANK_VIEW) > $(SLICE_BUILD)/synth/synth.log 2>&1 || { tail -20 $(SLICE_BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040' $(SLICE_BUILD)/synth/synth.log

# bank layout, one database per stage
BANK_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/frc_bank/config.mk \
  WORK_HOME=$(CURDIR)/$(BANK_BUILD)/flow CONSTRAINTS_SDC=$(CURDIR)/$(BANK_SDC)

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_NETLIST) $(BANK_SDC) flow/frc_bank/config.mk \
    flow/frc_bank/floorplan.tcl flow/keep_observe.tcl flow/frc_bank/macros.tcl \
    flow/frc_bank/tapcell.tcl flow/frc_bank/pdn.tcl flow/frc_bank/pins.tcl flow/scan_swap.tcl
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_ORFS) do-1_synth do-floorplan

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(BANK_ORFS) do-place

$(BANK_RESULTS)/3_6_place_repair_timing.odb: $(BANK_RESULTS)/3_place.odb
	$(BANK_ORFS) do-3_6_place_repair_timing

# eco on the routed database: mend what routing left, check again, stop on any
# marker or open
define route_eco
ECO_ODB=$1/5_route.odb ECO_REPORT=$2/5_4_eco_drc.rpt $(LAYPNR) -threads $(THREADS) -exit tools/route_eco.tcl \
	  > $2/5_4_eco.log 2>&1 || { tail -3 $2/5_4_eco.log; exit 1; }
	grep '^route eco:' $2/5_4_eco.log
endef

# bank clock tree and routing at three corners; -max_skew bounds the tree, or
# timing repair spends its skew on data paths
BANK_LATE_ORFS = $(BANK_ORFS) CORNERS="slow typical fast"

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb flow/post_cts.tcl flow/scan_order.tcl
	$(BANK_LATE_ORFS) CTS_ARGS="-max_skew 50" do-cts

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb
	$(BANK_LATE_ORFS) do-grt

# hold is repaired again on the extracted routes, where the estimates of
# global routing read it up to 17 ps better
$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_1_grt.odb tools/post_route.tcl
	$(BANK_LATE_ORFS) POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/post_route.tcl do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call route_eco,$(BANK_RESULTS),$(BANK_BUILD)/flow/reports/asap7/frc_bank/base)

$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/5_route.odb
	$(BANK_LATE_ORFS) do-finish

$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/6_final.odb
	$(BANK_LATE_ORFS) do-gds

# clocked stages, one session a corner as sign-off reads them; $1 level
# (BANK or SLICE), $2 stage, $3 corner, $4 its libraries, $5 parasitics,
# $6 mode other than func
define clocked_report
$$($1_BUILD)/report/$2_$3$(if $6,_$6).rpt: $$($1_RESULTS)/$2.odb flow/report_clocked.tcl
	mkdir -p $$(dir $$@)
	$(if $6,SIGNOFF_MODE=$6) REPORT_LIBS="$$($1_$4_LIBS)" REPORT_ODB=$$< REPORT_SDC=$$($1_SDC) REPORT_CORNER=$3 \
	REPORT_PARASITICS=$5 REPORT_GUIDES=$$($1_RESULTS)/route.guide REPORT_FILE=$$@ \
	  $(LAYPNR) -threads $(THREADS) -exit flow/report_clocked.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	head -6 $$@
endef
$(eval $(call clocked_report,BANK,4_cts,slow,SLOW,placement))
$(eval $(call clocked_report,BANK,4_cts,fast,FAST,placement))
$(eval $(call clocked_report,BANK,5_1_grt,slow,SLOW,global_routing))
$(eval $(call clocked_report,BANK,5_1_grt,fast,FAST,global_routing))
$(eval $(call clocked_report,BANK,6_final,slow,SLOW,$(BANK_RESULTS)/6_final.spef))
$(eval $(call clocked_report,BANK,6_final,fast,FAST,$(BANK_RESULTS)/6_final.spef))
$(eval $(call clocked_report,BANK,6_final,typical,TYPICAL,$(BANK_RESULTS)/6_final.spef))
$(eval $(call clocked_report,BANK,6_final,fast,FAST,$(BANK_RESULTS)/6_final.spef,shift))
$(eval $(call clocked_report,BANK,6_final,typical,TYPICAL,$(BANK_RESULTS)/6_final.spef,shift))

# slice layout, with the placed bank's abstract and slow view
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/frc_slice/config.mk \
  WORK_HOME=$(CURDIR)/$(SLICE_BUILD)/flow CONSTRAINTS_SDC=$(CURDIR)/$(SLICE_SDC) BANK_VIEWS=$(CURDIR)/$(BANK_ABSTRACT)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(BANK_ABSTRACT)/frc_bank.lef $(BANK_ABSTRACT)/frc_bank_slow.lib \
    flow/frc_slice/config.mk flow/frc_slice/floorplan.tcl flow/keep_observe.tcl flow/frc_slice/macros.tcl \
    flow/frc_bank/tapcell.tcl flow/frc_slice/pdn.tcl flow/frc_slice/pins.tcl flow/frc_slice/pins_from_lef.tcl \
    views/frc_slice/frc_slice.lef flow/scan_swap.tcl
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan

# the banks' chains take a segment of top flops each, sized by the bank's flops
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/keep_port_buffers.tcl \
    flow/place_port_buffers.tcl $(BANK_RESULTS)/6_final.v
	$(SLICE_ORFS) SCAN_BANK_FLOPS=$$(grep -c '^ *SDFH' $(BANK_RESULTS)/6_final.v) do-place

$(SLICE_RESULTS)/3_6_place_repair_timing.odb: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) do-3_6_place_repair_timing

# slice clock tree and routing at three corners, each with the bank's view of
# that corner
SLICE_LATE_ORFS = $(SLICE_ORFS) CORNERS="slow typical fast"

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb flow/post_cts.tcl flow/scan_order.tcl flow/frc_slice/pre_cts.tcl flow/frc_slice/post_cts.tcl \
    $(BANK_ABSTRACT)/frc_bank_typical.lib $(BANK_ABSTRACT)/frc_bank_fast.lib
	$(SLICE_LATE_ORFS) CTS_ARGS="-max_skew 50" do-cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_LATE_ORFS) do-grt

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb tools/post_route.tcl tools/route_eco.tcl
	$(SLICE_LATE_ORFS) POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/post_route.tcl do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call route_eco,$(SLICE_RESULTS),$(SLICE_BUILD)/flow/reports/asap7/frc_slice/base)

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_LATE_ORFS) do-finish

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.gds
	$(SLICE_LATE_ORFS) ADDITIONAL_GDS=$(CURDIR)/$(BANK_RESULTS)/6_final.gds do-gds

# clocked slice stages, with the bank's view of each corner
SLICE_FAST_LIBS = $(FAST_LIBS) $(SLICE_MACRO_LIBS) $(BANK_ABSTRACT)/frc_bank_fast.lib
SLICE_TYPICAL_LIBS = $(TYPICAL_LIBS) $(SLICE_MACRO_LIBS) $(BANK_ABSTRACT)/frc_bank_typical.lib
$(eval $(call clocked_report,SLICE,4_cts,slow,SLOW,placement))
$(eval $(call clocked_report,SLICE,4_cts,fast,FAST,placement))
$(eval $(call clocked_report,SLICE,5_1_grt,slow,SLOW,global_routing))
$(eval $(call clocked_report,SLICE,5_1_grt,fast,FAST,global_routing))
$(eval $(call clocked_report,SLICE,6_final,slow,SLOW,$(SLICE_RESULTS)/6_final.spef))
$(eval $(call clocked_report,SLICE,6_final,fast,FAST,$(SLICE_RESULTS)/6_final.spef))
$(eval $(call clocked_report,SLICE,6_final,slow,SLOW,$(SLICE_RESULTS)/6_final.spef,bist))
$(eval $(call clocked_report,SLICE,6_final,fast,FAST,$(SLICE_RESULTS)/6_final.spef,shift))

# gates on the placed bank
BANK_SLOW_LIBS = $(SLOW_LIBS) $(BANK_MACRO_LIBS)
BANK_FAST_LIBS = $(FAST_LIBS) $(BANK_MACRO_LIBS)
BANK_TYPICAL_LIBS = $(TYPICAL_LIBS) $(BANK_MACRO_LIBS)

$(BANK_BUILD)/check/flow.log: $(BANK_RESULTS)/3_place.odb flow/check_flow.tcl $(BANK_SDC)
	mkdir -p $(dir $@)
	CHECK_ODB=$(BANK_RESULTS)/3_place.odb CHECK_SDC=$(BANK_SDC) CHECK_MODES="func bist shift" \
	CHECK_LIBS="$(BANK_SLOW_LIBS)" $(LAYPNR) -threads $(THREADS) -exit flow/check_flow.tcl > $@.tmp 2>&1 \
	  || { grep -E '^FAIL|ERROR' $@.tmp; exit 1; }
	grep -E '^FAIL|unconstrained|check_flow' $@.tmp
	mv $@.tmp $@

$(BANK_BUILD)/check/layout.log: $(BANK_RESULTS)/3_6_place_repair_timing.odb scripts/check_layout.tcl flow/frc_bank/config.mk
	mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_CONFIG=flow/frc_bank/config.mk \
	  $(LAYPNR) -exit scripts/check_layout.tcl > $@.tmp 2>&1 || { grep -E '^FAIL|ERROR|check_layout' $@.tmp; exit 1; }
	grep -E '^(ok|FAIL)|check_layout' $@.tmp
	mv $@.tmp $@

$(SLICE_BUILD)/check/layout.log: $(SLICE_RESULTS)/3_6_place_repair_timing.odb scripts/check_layout.tcl flow/frc_slice/config.mk
	mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_CONFIG=flow/frc_slice/config.mk \
	  $(LAYPNR) -exit scripts/check_layout.tcl > $@.tmp 2>&1 || { grep -E '^FAIL|ERROR|check_layout' $@.tmp; exit 1; }
	grep -E '^(ok|FAIL)|check_layout' $@.tmp
	mv $@.tmp $@

# the check must fail on a damaged copy of the placed bank
$(BANK_BUILD)/check/layout_bad.log: $(BANK_RESULTS)/3_6_place_repair_timing.odb scripts/check_layout.tcl tests/cases/bank_layout_damage.tcl
	mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_DAMAGED=$(BANK_BUILD)/check/damaged.odb \
	  $(LAYPNR) -exit tests/cases/bank_layout_damage.tcl > $@.tmp 2>&1
	if LAYOUT_ODB=$(BANK_BUILD)/check/damaged.odb LAYOUT_CONFIG=tests/cases/bank_config_damage.mk \
	    $(LAYPNR) -exit scripts/check_layout.tcl >> $@.tmp 2>&1; then \
	  echo "check_layout passed a damaged layout"; exit 1; fi
	grep -E '^FAIL' $@.tmp
	for rule in 'MAX_ROUTING_LAYER is M7' 'orientation R180' 'is not flush' 'within 2.0 um' 'on the right edge' 'FAIL chain'; do \
	  grep -q "$$rule" $@.tmp || { echo "check_layout missed: $$rule"; exit 1; }; done
	mv $@.tmp $@

# the slice's check must fail on a copy with a segment cut from its bank
$(SLICE_BUILD)/check/layout_bad.log: $(SLICE_RESULTS)/3_6_place_repair_timing.odb scripts/check_layout.tcl tests/cases/slice_layout_damage.tcl
	mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_DAMAGED=$(SLICE_BUILD)/check/damaged.odb \
	  $(LAYPNR) -exit tests/cases/slice_layout_damage.tcl > $@.tmp 2>&1
	if LAYOUT_ODB=$(SLICE_BUILD)/check/damaged.odb LAYOUT_CONFIG=flow/frc_slice/config.mk \
	    $(LAYPNR) -exit scripts/check_layout.tcl >> $@.tmp 2>&1; then \
	  echo "check_layout passed a damaged slice"; exit 1; fi
	grep -E '^FAIL' $@.tmp
	for rule in 'FAIL segment 0 does not reach u_bank0/test_scan_in\[0\]' 'scan flops are on a chain'; do \
	  grep -q "$$rule" $@.tmp || { echo "check_layout missed: $$rule"; exit 1; }; done
	mv $@.tmp $@

# equivalence of the placed netlist with the RTL; eqcheck takes no path
# through a link and no input in its own folder
$(BANK_EQ)/run.log: $(BANK_RESULTS)/3_place.odb $(BANK_NETLIST) flow/write_netlist.tcl
	rm -rf $(BANK_EQ) && mkdir -p $(BANK_EQ)/in
	NETLIST_ODB=$(BANK_RESULTS)/3_place.odb NETLIST_VERILOG=$(BANK_EQ)/in/netlist.v NETLIST_REMOVE_CELLS="TAPCELL*" \
	  $(LAYPNR) -exit flow/write_netlist.tcl > $(BANK_EQ)/netlist.log 2>&1
	$(GATESYN) ref --top frc_bank $(addprefix --lib ,$(BANK_SLOW_LIBS)) --remove-port test_scan_out \
	  -o $(BANK_EQ)/in/reference.v --findings $(BANK_EQ)/in/findings.txt $(BANK_RTL) > $(BANK_EQ)/reference.log 2>&1
	cp -r $(BANK_BUILD)/synth/stages $(BANK_EQ)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'frc_bank'"; \
	  echo "verilog_design2_top: 'frc_bank'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(BANK_SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {test_scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; } > $(BANK_EQ)/job.yaml
	cd $$(realpath $(BANK_EQ)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -o 'Verdict: [A-Z]*' $@

# views of the routed bank for the top: one session a corner, and no driving
# cell on any input, whose delay would otherwise be counted into every arc
BANK_VIEW_SDC = $(BANK_ABSTRACT)/frc_bank_views.sdc

$(BANK_VIEW_SDC): $(BANK_SDC)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

# $1 level, $2 corner, $3 libraries, $4 results, $5 views folder, $6 LEF or
# nothing, $7 constraints; the router's stamp on the first line gives way to
# the project's own
define level_view
$5/$1_$2.lib $6 &: $4/6_final.odb $4/6_final.gds $7 flow/abstract.tcl
	mkdir -p $5
	ABSTRACT_LIBS="$3" ABSTRACT_ODB=$4/6_final.odb ABSTRACT_SPEF=$4/6_final.spef \
	ABSTRACT_SDC=$7 ABSTRACT_NAME=$1_$2 ABSTRACT_LIB=$5/$1_$2.lib \
	$(if $6,ABSTRACT_LEF=$6) $(LAYPNR) -exit flow/abstract.tcl > $5/$2.log 2>&1 || { tail -5 $5/$2.log; exit 1; }
	sed -i '1s|^/\* generated-by: .*|/* generated by make from the routed $1 at corner $2; do not edit */|' $5/$1_$2.lib
	$(if $6,sed -i '1s|^# generated-by: .*|# generated by make from the routed $1; do not edit|' $6)
endef
$(eval $(call level_view,frc_bank,slow,$(BANK_SLOW_LIBS),$(BANK_RESULTS),$(BANK_ABSTRACT),$(BANK_ABSTRACT)/frc_bank.lef,$(BANK_VIEW_SDC)))
$(eval $(call level_view,frc_bank,typical,$(BANK_TYPICAL_LIBS),$(BANK_RESULTS),$(BANK_ABSTRACT),,$(BANK_VIEW_SDC)))
$(eval $(call level_view,frc_bank,fast,$(BANK_FAST_LIBS),$(BANK_RESULTS),$(BANK_ABSTRACT),,$(BANK_VIEW_SDC)))

# views of the routed slice, with the bank's view of each corner
SLICE_VIEW_SDC = $(SLICE_ABSTRACT)/frc_slice_views.sdc

$(SLICE_VIEW_SDC): $(SLICE_SDC)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(eval $(call level_view,frc_slice,slow,$(SLOW_LIBS) $(SLICE_MACRO_LIBS) $(BANK_ABSTRACT)/frc_bank_slow.lib,$(SLICE_RESULTS),$(SLICE_ABSTRACT),$(SLICE_ABSTRACT)/frc_slice.lef,$(SLICE_VIEW_SDC)))
$(eval $(call level_view,frc_slice,typical,$(TYPICAL_LIBS) $(SLICE_MACRO_LIBS) $(BANK_ABSTRACT)/frc_bank_typical.lib,$(SLICE_RESULTS),$(SLICE_ABSTRACT),,$(SLICE_VIEW_SDC)))
$(eval $(call level_view,frc_slice,fast,$(FAST_LIBS) $(SLICE_MACRO_LIBS) $(BANK_ABSTRACT)/frc_bank_fast.lib,$(SLICE_RESULTS),$(SLICE_ABSTRACT),,$(SLICE_VIEW_SDC)))

# placed reports and pictures
$(BANK_BUILD)/report/slack.rpt: $(BANK_RESULTS)/3_6_place_repair_timing.odb flow/report_placed.tcl
	mkdir -p $(dir $@)
	REPORT_LIBS="$(BANK_SLOW_LIBS)" REPORT_ODB=$< REPORT_SDC=$(BANK_SDC) REPORT_DIR=$(dir $@) REPORT_LAYERS=M2-M6 \
	  $(LAYPNR) -threads $(THREADS) -exit flow/report_placed.tcl > $(dir $@)report.log 2>&1 || { tail -5 $(dir $@)report.log; exit 1; }
	cat $@

SLICE_SLOW_LIBS = $(SLOW_LIBS) $(SLICE_MACRO_LIBS) $(BANK_ABSTRACT)/frc_bank_slow.lib

$(SLICE_BUILD)/report/slack.rpt: $(SLICE_RESULTS)/3_6_place_repair_timing.odb flow/report_placed.tcl
	mkdir -p $(dir $@)
	REPORT_LIBS="$(SLICE_SLOW_LIBS)" REPORT_ODB=$< REPORT_SDC=$(SLICE_SDC) REPORT_DIR=$(dir $@) REPORT_LAYERS=M2-M7 \
	  $(LAYPNR) -threads $(THREADS) -exit flow/report_placed.tcl > $(dir $@)report.log 2>&1 || { tail -5 $(dir $@)report.log; exit 1; }
	cat $@

# the design review's paths at placement
$(BANK_BUILD)/report/review_paths.rpt: $(BANK_RESULTS)/3_6_place_repair_timing.odb flow/report_review.tcl
	mkdir -p $(dir $@)
	REPORT_LIBS="$(BANK_SLOW_LIBS)" REPORT_ODB=$< REPORT_SDC=$(BANK_SDC) REPORT_DIR=$(dir $@) \
	  $(LAYPNR) -threads $(THREADS) -exit flow/report_review.tcl > $(dir $@)review.log 2>&1 || { tail -5 $(dir $@)review.log; exit 1; }
	cat $@

$(SLICE_BUILD)/report/review_paths.rpt: $(SLICE_RESULTS)/3_6_place_repair_timing.odb flow/report_review.tcl
	mkdir -p $(dir $@)
	REPORT_LIBS="$(SLICE_SLOW_LIBS)" REPORT_ODB=$< REPORT_SDC=$(SLICE_SDC) REPORT_DIR=$(dir $@) \
	  $(LAYPNR) -threads $(THREADS) -exit flow/report_review.tcl > $(dir $@)review.log 2>&1 || { tail -5 $(dir $@)review.log; exit 1; }
	cat $@

%.def: %.odb flow/write_def.tcl
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1
