export PLATFORM = asap7
export DESIGN_NAME = frc_slice
export DESIGN_NICKNAME = frc_slice

SLICE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_SCRIPTS := $(abspath $(SLICE_DIR)..)
BANK_VIEWS ?= $(abspath $(SLICE_DIR)../../build/frc_bank/abstract)

# libraries: slow corner, LVT cells, the top's SRAMs and the placed bank
export ASAP7_USE_VT = LVT
# The 1.2 GHz grade adds SLVT cells. LVT stays first, so the tap and tie
# cells that the platform picks by the first flavour stay LVT.
ifeq ($(FRC_GRADE),1200)
export ASAP7_USE_VT = LVT SLVT
endif
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(BANK_VIEWS)/frc_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(BANK_VIEWS)/frc_bank_slow.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/frc_slice/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/frc_slice/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/frc_bank/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/frc_slice/pdn.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/frc_slice/pins.tcl
# The platform's 10 um macro halo took 20 um of the 60.6 um spine beside the
# banks, and the placer packed the top's cells at 0.81 where the spine had
# room for them at 0.6. The halo is the layout check's 2 um keep-out.
export MACRO_PLACE_HALO = 2 2
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
# Both grades take their pins from the committed LEF, so that a new layout
# keeps the footprint that chip integration placed and a chip can take either
# grade on it.
export SLICE_PINS_LEF = $(abspath $(SLICE_DIR)../../views/frc_slice/frc_slice.lef)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_FIRST_CHAIN = 40
export SCAN_CHAINS = 10
export SCAN_OUT_EDGE = bottom
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# slew repair keeps 20% of each limit in hand, as in the bank
export SLEW_MARGIN = 20

# At 1.2 GHz timing-driven placement took out the buffer of rel_ready, and
# sign-off fails a port that meets logic directly, so the ports are buffered
# and their nets kept before placement, and the buffers go to their pins
# after it.
ifeq ($(FRC_GRADE),1200)
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/keep_port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_port_buffers.tcl
endif

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/frc_slice/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/frc_slice/post_cts.tcl

# From the clock tree on, the stages time all three corners, each with the
# bank's view of that corner. The SRAMs have a typical view only, which the
# constraints derate for each corner.
SLICE_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SRAM_LIBS) $(BANK_VIEWS)/frc_bank_slow.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_SRAM_LIBS) $(BANK_VIEWS)/frc_bank_typical.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_SRAM_LIBS) $(BANK_VIEWS)/frc_bank_fast.lib

# Hold is repaired once, on the extracted routes after detailed routing, and
# the earlier stages leave it alone, which a negative margin asks of them.
# Sign-off's extraction read the recovered bank's hold ends up to 4.9 ps
# worse than the flow's, so the repair keeps 5 ps in hand.
export HOLD_SLACK_MARGIN = -1000
export ROUTED_HOLD_MARGIN = 5
# At 1.2 GHz sign-off read the slice's hold ends up to 7.3 ps worse than the
# flow's extraction (grade 1200 run 1).
ifeq ($(FRC_GRADE),1200)
export ROUTED_HOLD_MARGIN = 8
endif
export ROUTED_MODES = func bist shift
export ROUTED_FREE_PORTS = test_mode test_bist_en

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/frc_slice/final_report.tcl

# Setup read up to 80 ps worse on global routes than after the clock tree,
# where the spine is crowded, so the repairs before routing aim 40 ps beyond.
export SETUP_SLACK_MARGIN = 40
