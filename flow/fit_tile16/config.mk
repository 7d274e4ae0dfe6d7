export PLATFORM = asap7
export DESIGN_NAME = fit_tile16
export DESIGN_NICKNAME = fit_tile16

# synthesis
export VERILOG_FILES = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export FLOW_SCAN_FREE = 1
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export TILE_UTILIZATION = 57
export TILE_ASPECT = 0.92
export TILE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/fit_tile/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/fit_tile/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(FLOW_DIR)/fit_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export REMOVE_ABC_BUFFERS = 0

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# spares for metal-only changes on free sites of the legal placement, a spare of each kind within
# 20 um of every logic cell
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_CELLS = SDFHx1_ASAP7_75t_L INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_UNITS = 40
export SPARE_REACH = 20
export SPARE_AREA_SHARE = 2
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_ARGS = -max_skew 60
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# routing
export FASTROUTE_TCL = $(FLOW_DIR)/fit_tile/fastroute.tcl
