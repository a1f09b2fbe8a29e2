export PLATFORM = asap7
export DESIGN_NAME = frc_bank
export DESIGN_NICKNAME = frc_bank

BANK_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_SCRIPTS := $(abspath $(BANK_DIR)..)

# libraries: slow corner, LVT cells, and the two SRAMs
export ASAP7_USE_VT = LVT
# The 1.2 GHz grade adds SLVT cells. LVT stays first, so the tap and tie
# cells that the platform picks by the first flavour stay LVT.
ifeq ($(FRC_GRADE),1200)
export ASAP7_USE_VT = LVT SLVT
endif
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/frc_bank/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/frc_bank/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/frc_bank/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/frc_bank/pdn.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/frc_bank/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_FIRST_CHAIN = 0
export SCAN_CHAINS = 10
export SCAN_OUT_EDGE = left
export PLACE_DENSITY = 0.40
export TNS_END_PERCENT = 100

# Slew repair keeps 20% of each limit in hand, because sign-off extracts the
# routed bank afresh and read six pins up to 10% over 320 ps at SS where the
# flow's own extraction read none.
export SLEW_MARGIN = 20

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# From the clock tree on, the stages time all three corners. The SRAMs have a
# typical view only, which the constraints derate for each corner.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold is repaired once, on the extracted routes after detailed routing, and
# the earlier stages leave it alone, which a negative margin asks of them.
# Sign-off's extraction read the hold ends up to 4.9 ps worse than the
# flow's, so the repair keeps 5 ps in hand.
export HOLD_SLACK_MARGIN = -1000
export ROUTED_HOLD_MARGIN = 5
# The bank's BIST mode has the functional constraints, so it needs no round
# of its own.
export ROUTED_MODES = func shift
export ROUTED_FREE_PORTS = test_mode
