# Match partition flow settings

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = match_partition
export DESIGN_NICKNAME = match_partition
export PLATFORM = sky130hd
export WORK_HOME = $(PROJECT_ROOT)/build/match_partition/orfs
HOOKS = $(PROJECT_ROOT)/flow/match_partition
COMMON = $(PROJECT_ROOT)/flow/common

# Synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/match_partition/match_partition.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/match_partition/flow.sdc

# Corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Floorplan
# The plan's partition slot is 600 um wide and 520 um high. The floorplan hook turns these three settings into
# the die, counting every flip-flop at its scan twin's size.
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 0.867
export CORE_MARGIN = 5
export PRE_FLOORPLAN_TCL = $(HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/post_floorplan.tcl

# Power grid and pins
# The pins are placed once the grid stands, so that they keep off the met4 straps.
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement and scan chains
# The stitcher creates the spare-cell islands first, so that their flip-flops join the chains.
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON)/tie_padding.tcl

# Spare cells
# A lattice pitch of 132 um with a reach of 138 um keeps every row within 138 um of an island, which leaves 12 um
# of the specification's 150 um for the spread of an island's cells. The partition takes exactly 12 islands, which
# keep its starting utilization at 60.6% against the limit of 60.7%, so any island that coverage leaves over goes
# along the accumulators at the south edge, and the lattice leans towards them.
export SPARE_CELLS = flop0:sdfrtp_1 flop1:sdfrtp_1 mux0:mux2_1 mux1:mux2_1 nand0:nand2_1 nand1:nand2_1 \
  nor0:nor2_1 nor1:nor2_1 a21oi:a21oi_1 o21ai:o21ai_1 xor:xor2_1 inv:inv_1 buf0:buf_4 diode:diode_2 tie:conb_1
export SPARE_PITCH = 132
export SPARE_REACH = 138
export SPARE_ISLANDS = 12
export SPARE_EXTRA_UNITS = u_match_accumulator
export SPARE_CLOCK = core_clk

# Wire estimates
# Every stage estimates wires from the extraction rules of sign-off's slow corner, so that the tree and the
# repairs see the loads that the routed layout will have.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/tools/wire_estimates.tcl

# Clock tree
# Timing repair waits for the hook, which reads the constraints again once the port budgets can follow the tree.
# The leaves aim at 160 ps at the slow corner, which leaves the typical corner about a third below its limit.
export PRE_CTS_TCL = $(PROJECT_ROOT)/tools/clock_tree.tcl
export CLOCK_LEAF_SLEW = 0.16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON)/post_cts.tcl
export LAYOUT_SDC_FILE = $(PROJECT_ROOT)/constraints/match_partition/flow.sdc
export HOLD_SLACK_MARGIN = 0.1

# Global routing and antennas
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/post_global_route.tcl
