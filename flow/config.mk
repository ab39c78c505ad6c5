# LLC slice flow settings

export PLATFORM = asap7
export DESIGN_NAME = llc_slice
export DESIGN_NICKNAME = llc_slice

# design sources, passed in by flow.mk
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(FLOW_SDC)

# Vt plan: LVT first, so flops and clock buffers are LVT. RVT and SLVT are open to mapping and
# repair, and RVT also holds the port driver that the constraints name (BUFx2_ASAP7_75t_R).
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# Yosys's own ABC pass runs ahead of the mapping to the kit's cells. Against -noabc it gave
# -132.3 ps in place of -353.5 ps of setup into registers after global placement (run r12s).
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS =
export ADDER_MAP_FILE =
export ABC_AREA = 0

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Layer RC: the platform gives M8 and M9 no resistance
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# floorplan
# The core is 6629 sites by 640 rows (357.966 x 172.8 um). Its rows hold twice the
# standard-cell area of the scan netlist, for 50% starting utilization, and a 13 um
# wire-only channel at the centre of the data row takes the width beyond 2:1 (run r08).
export DIE_AREA = 0 0 360.126 174.96
export CORE_AREA = 1.08 1.08 359.046 173.88
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl

# ORFS skips its own pin placer when FOOTPRINT_TCL is set, so the pins keep the
# coordinates that this script gives them.
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl

# macro placement, taps and power grid
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Density guide over the east strip that the revision gives up, in percent of its sites,
# measured on the rows that tapcell leaves
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/east_strip.tcl
export EAST_STRIP_DENSITY = 20

# placement
export PLACE_DENSITY = 0.60
# One free site each side of every cell in legalization, so that neighbouring cells' pins on
# M1 and M2 are reached without end-of-line and spacing conflicts. Without it, detailed
# routing found 44,045 violations in round 0, two thirds on M2 and M3, and 11 bins of 5 um
# were filled to 90% or more at global routing, among them the row of input buffers along
# the south edge (run r14).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/detail_place.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

export SKIP_CTS_REPAIR_TIMING = 1
# The repairs make no pin swaps and clone no gates. In run r16 the tree stage's repair swapped
# pins on 5 instances and cloned 4, and the logic of 178 registers changed in that stage
# (design review R44); which of its steps made the change is not yet shown.
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1
export CLOCK_TREE_SDC = $(FLOW_SDC)

# routing and final report
# Global routing gets five rip-up rounds, and timing and slew are repaired once more with its
# parasitics. Detailed routing stops when no violation is left or after round 10. In run r11
# rounds 0 to 3 took 2 h 2 min at 12 threads and left 115 violations, from 3,915 after round 2,
# so the rounds after the third work on about a hundred violations each.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0

# The kit has no antenna diode cell, so antenna repair after global routing has nothing to
# insert, and on a route left with overflow it dropped the routes (EST-0005, run r10). After
# detailed routing each repair round would run the detailed router again, so antenna
# violations are left to the reports there too.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 10
# The router's own arguments, with a violation report after every round: by default it writes
# one only after rounds 5 and 10, so the places of the violations that held runs r14 to r16
# were not known after rounds 0 and 1.
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1

# At the end of global routing, each endpoint still short of hold gets a delay cell of its own
# at its pin (flow/hold_pins.tcl): to 2 ps beyond the constraints' hold uncertainty, and only
# while its setup slack at SS stays at the stage's setup margin of 20 ps or more.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/hold_pins.tcl
export HOLD_PIN_MARGIN = 2
export HOLD_PIN_SETUP_FLOOR = 20

# The routed design is extracted at both corners, and the cells of failing setup paths take
# a faster threshold voltage, ahead of the filler cells.
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/post_route.tcl
export POST_ROUTE_VT_ROUNDS = 10
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/timing_report.tcl
