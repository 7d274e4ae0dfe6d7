export PLATFORM = asap7
export DESIGN_NAME = emsplit
export DESIGN_NICKNAME = emsplit

# synthesis
export VERILOG_FILES = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export FLOW_SCAN_FREE = 1
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TOP_TILE = fit_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/$(TOP_TILE).lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/$(TOP_TILE)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/$(TOP_TILE)_fast.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/$(TOP_TILE).gds

# floorplan
export TOP_CHANNEL = 9.72
export TOP_MARGIN = 4
export TOP_COLUMN_MIN = 100
export TOP_RAM_CHANNEL = 12
export TOP_RAM_OFFSET = 12
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/emsplit/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/emsplit/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/emsplit/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(FLOW_DIR)/emsplit/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export MACRO_PLACE_HALO = 2 2
export REMOVE_ABC_BUFFERS = 0

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# spares for metal-only changes on free sites of the legal placement, a spare of each kind within
# 25 um of every logic cell
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_CELLS = SDFHx1_ASAP7_75t_L INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_UNITS = 64
export SPARE_REACH = 25
export SPARE_AREA_SHARE = 2
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/emsplit/repeaters.tcl
# wires between the west-edge ports and the tiles' scan pins, on M6 and M7 over the tiles
export TOP_REPEATER_CELL = BUFx6f_ASAP7_75t_R
export TOP_REPEATER_SPACING = 140

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/emsplit/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/emsplit/post_cts.tcl
# the tree builder makes the branches' trees below the distribution, which it keeps as it is, each
# within 40 ps
export CTS_ARGS = -max_skew 40
# the distribution: BUFx12f stages of at most 150 um on M6 and M7, and BUFx2 pads on the branches,
# whose delay scales from SS to FF as the tile's own tree does
export TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_STAGE = 150
export TOP_PAD_BUFFER = BUFx2_ASAP7_75t_L
# hold is repaired on the ends that miss it, to 15 ps. at 17 and 20 ps the clock-tree step put in
# 2,060 and 4,601 hold buffers against 1,575 (runs top-22c, top-22b and top-22a)
export HOLD_SLACK_MARGIN = 15
export HOLD_MISSED_ONLY = 1
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# routing
export FASTROUTE_TCL = $(FLOW_DIR)/emsplit/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/repair_options.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/emsplit/final_rc.tcl
