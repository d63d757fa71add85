# Top flow settings

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = lauderet
export DESIGN_NICKNAME = lauderet
export PLATFORM = sky130hd
export WORK_HOME ?= $(PROJECT_ROOT)/build/lauderet/orfs
HOOKS = $(PROJECT_ROOT)/flow/lauderet
COMMON = $(PROJECT_ROOT)/flow/common

# Synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/lauderet/lauderet.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/lauderet/flow.sdc

# Macros
# The SRAMs are read through the run-time views (no pin slew limit, gate areas on the inputs) and the partition
# through its hand-off views, with a run-time LEF that gives every input a gate area.
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_RUN_VIEWS ?= $(PROJECT_ROOT)/build/views
SRAM_LEF ?= $(SRAM_RUN_VIEWS)/$(SRAM).lef
SRAM_LIB ?= $(SRAM_RUN_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/match_partition/abstract
PARTITION_LEF ?= $(SRAM_RUN_VIEWS)/match_partition.lef
PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/match_partition_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/match_partition_fast.lib
PARTITION_GDS ?= $(PARTITION_VIEWS)/6_final.gds
export ADDITIONAL_LEFS = $(SRAM_LEF) $(PARTITION_LEF)
export ADDITIONAL_GDS = $(SRAM_KIT_VIEWS)/gds/$(SRAM).gds $(PARTITION_GDS)

# Corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB) $(PARTITION_FAST_LIB)

# Floorplan
# The core leaves two rows and a few sites of margin for the pins. The macro script places every macro and lays
# its own keep-outs, so the macro placer's halo blockages are turned off.
export DIE_AREA = 0 0 2750 1800
export CORE_AREA = 5.06 5.44 2744.78 1792.48
export PRE_FLOORPLAN_TCL = $(HOOKS)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(HOOKS)/tapcell.tcl

# Power grid, pins and SRAM pin buffers
# The pins and buffers follow the grid, so that they keep off its straps.
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/post_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export MIN_CLK_ROUTING_LAYER = met3

# Placement regions
# The hit input, the register block with the APB bridge and the reset synchronizers, the candidate output, each
# SRAM's port-0 group and each SRAM row's read gather are held where the data flow puts them. Each region is sized
# for this density of its own cells, which leaves room for the repair buffers and spare islands that join it. The
# DEAD_SECTOR copy and the frame counters stand at the partition row's west end (row_end) or the copy with the
# register block (central_gap).
export REGION_DENSITY = 0.4
export DEAD_SECTOR_REGION = row_end

# Placement and scan chains
# A density of 0.45 keeps the spines' cell regions near a third full after repair, well under the 55% that the
# late change needs.
# The chain hook creates the spare-cell islands first, so that their flip-flops join the chains.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/floorplan_report.tcl

# Spare cells
# The lattice covers every row of the top, the edge strips and the gaps between SRAMs included, since repair
# buffers land there after placement. A reach of 132 um, below the partition's, keeps a spare of every type
# within the specification's 150 um of every cell, because an island in an edge strip has only a few rows and
# spreads over up to 20 um. Two buf_8 per island drive the long nets that a fix may need across the die. The six
# units where changes are most likely get one more island each, and the islands beside the APB bridge put their
# flip-flops on its clock, so that they join its own chain.
export SPARE_CELLS = flop0:sdfrtp_1 flop1:sdfrtp_1 mux0:mux2_1 mux1:mux2_1 nand0:nand2_1 nand1:nand2_1 \
  nor0:nor2_1 nor1:nor2_1 a21oi:a21oi_1 o21ai:o21ai_1 xor:xor2_1 inv:inv_1 buf0:buf_8 buf1:buf_8 diode:diode_2 tie:conb_1
export SPARE_PITCH = 132
export SPARE_REACH = 132
export SPARE_EXTRA_UNITS = u_register_block u_apb_bridge u_hit_input u_sequencer u_seam_join u_candidate_output
export SPARE_CLOCK = core_clk
export SPARE_UNIT_CLOCKS = u_apb_bridge apb_clk

# Electrical repair
# Repair keeps half the slew limit in hand. With less, a long net came out of extraction at 0.88 ns against the
# limit of 0.75 ns.
export SLEW_MARGIN = 50

# Wire estimates
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/tools/wire_estimates.tcl

# Clock tree
# The SRAM clock pins leave the tree builder and join the register tree afterwards. A delay trunk at the root
# then brings the insertion through both levels to the chip's figure, and timing repair follows on the finished
# tree with the constraints read again.
export PRE_CTS_TCL = $(HOOKS)/pre_cts.tcl
export CLOCK_TREE_OPTIONS = $(PROJECT_ROOT)/tools/clock_tree.tcl
export CLOCK_LEAF_SLEW = 0.16
export CLOCK_MAX_SKEW = 0.3
# The trunk aims the middle of the spread at placement 0.7 ns below the limit: once routed, with the spares' 288
# flip-flops among the sinks, the spread ran 0.3 to 0.4 ns later than the placed estimate. Aimed at 5.95 ns, the
# latest pin came to 6.598 ns in flat timing against the limit of 6.5 ns.
export CLOCK_INSERTION_TARGET = 5.8
# The SRAM clock pins aim this far ahead of the registers' mean, so that the routed layout can trim each one
# later by the size of its far buffer. At 0.2 ns five pins on the strips' side still came up to 0.27 ns late.
export SRAM_CLOCK_LEAD = 0.3
# The routed trim keeps this much setup slack on each SRAM port's read data. With 1.0 ns, as the plan asks, no
# port-0 clock pin could move: their reads keep 0.63 to 0.96 ns with the pins early, and the skew through both
# levels came to 0.665 ns against 0.5 ns.
export SRAM_TRIM_SLACK = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
export LAYOUT_SDC_FILE = $(PROJECT_ROOT)/constraints/lauderet/flow.sdc
export HOLD_SLACK_MARGIN = 0.1

# Global routing and antennas
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/post_global_route.tcl

# Detailed routing
# Limits and timing are repaired once more on the extracted wires of the slow corner.
export POST_DETAIL_ROUTE_TCL = $(HOOKS)/post_detail_route.tcl
export ROUTED_REPAIR = $(PROJECT_ROOT)/tools/routed_repair.tcl
export ROUTED_REPAIR_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# The steered flip-flops take a later clock through a clkbuf_8, about 0.19 ns at the slow corner and 0.075 ns at the
# fast one, where the paths that they launch keep this much setup slack, and those that they capture this much
# hold slack, in the route's own timing of the routed wires.
export READY_SKEW_CELL = clkbuf_8
export READY_SKEW_SETUP = 0.4
export READY_SKEW_HOLD = 0.12
