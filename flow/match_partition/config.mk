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
export SDC_FILE = $(PROJECT_ROOT)/constraints/match_partition/func.sdc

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
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON)/tie_padding.tcl
