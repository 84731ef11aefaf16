# Istres-ALIC flow settings

export PLATFORM = asap7
export DESIGN_NAME = alic
export DESIGN_NICKNAME = alic
export NUM_CORES = 7

ALIC_RTL_DIR ?= rtl
export ALIC_FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
ALIC_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32

# Libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,$(ALIC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(ALIC_MACROS),$(LIB_DIR)/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform assigns this list after this file, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(ALIC_RTL_DIR)/*.sv))
export SDC_FILE = constraints/alic_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
# The stock full-adder map and a second ABC pass inside coarse synthesis both leave slower logic at the slow corner.
# The area script maps for delay too, and gave the most margin after placement.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 1

# Floorplan
-include $(ALIC_FLOORPLAN_DIR)/die.mk
# The die is fixed by the die-area goal. The utilization and aspect are what flow/check_floorplan.py expects of it.
export ALIC_DIE_SIZE = 212.544 106.272
export ALIC_CORE_AREA = 2.160 2.160 210.384 103.680
export ALIC_UTILIZATION = 0.53
export ALIC_ASPECT = 2.0
# Each SRAM keeps a 6.48 um channel on its pin edge, room for about five hold buffers on every input.
export ALIC_MACRO_CHANNEL = 6.48
# The FFT port registers and the logic in front of them (about 41 um2 after synthesis) keep to a region this wide and
# tall at the west edge, under the descriptor SRAM.
export ALIC_FFT_PORT_REGION = 12.96 10.8
export MACRO_PLACEMENT_TCL = $(ALIC_FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(ALIC_FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_FLOORPLAN_TCL = flow/dont_use.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export PDN_TCL = flow/pdn.tcl
# Repair works on estimated parasitics. Extracted hold came out up to 14 ps below the global-route estimate on
# registers, and up to 20.2 ps on SRAM inputs, which get 8 ps more in the global-route repair.
export HOLD_SLACK_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = flow/sram_hold_margin.tcl
# Extracted slew came out up to 8.6% above the global-route estimate on pins near the 320 ps limit.
export SLEW_MARGIN = 10

# Signal layers
# M1 holds only cell pins and rails, so signal routing starts at M2, within the M1 to M7 limit. M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/dont_use.tcl

# Scan stitching and the clock tree
# The tree starts from the stitched database (flow/scan_stitch.tcl). Its repair runs in POST_CTS_TCL, once the
# constraints are read again with the tree built, so that port budgets count from the registers' mean arrival.
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree is built on the trunk's tap net (flow/clock_trunk.tcl), and clock gates drive their registers directly.
export CTS_ARGS = -clk_nets {clk_tap ring_clk} -no_insertion_delay -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40 -buf_list BUFx12_ASAP7_75t_L

# Routed-database ECO
# Each attempt of the ECO's route step starts from its edit step's database and also routes again the nets whose
# wires pass within this many um of a changed cell, one radius an attempt (flow/eco_route.tcl).
export ALIC_ECO_RIP_RADII = 1 3 8
