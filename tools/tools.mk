# gatesyn synthesizes, laypnr places and routes through the ORFS makefile, eqcheck proves, poppy simulates
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
TOOL_THREADS ?= 4

# the router's own settings of a level, kept in the database from the first step on; the tile has
# none and keeps the layout of its release
PNR_SETTINGS_emsplit := tools/layout.tcl
$(foreach top,$(DERIVATIVES),$(eval PNR_SETTINGS_$(top) := tools/layout.tcl))
PNR_REPAIR := tools/repair.tcl
PNR_NET_ROUTING := tools/net_routing.tcl
PNR_ECO_CHECKS := tools/eco_checks.tcl
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call synthesize,LEVEL,MACRO_LIBS,BLACKBOXES)
define synthesize
$(call synthesize_in,$(FLOW_BUILD)/$(1),$(1),$(2),$(3),$(FLOW_BUILD)/$(1)/files.f,$(call sdc_of,$(1),func))
	cp $(FLOW_BUILD)/$(1)/synth/synth.v $(FLOW_BUILD)/$(1)/synth.v
endef

# $(call synthesize_in,FOLDER,TOP,MACRO_LIBS,BLACKBOXES,FILE_LIST,SDC[,CHOICES]): the same script on any file
# list, such as a patched copy of the RTL, into FOLDER/synth; with CHOICES, the operators are built as the
# run that wrote that report built them
define synthesize_in
	rm -rf $(1)/synth && mkdir -p $(1)/synth/stages $(1)/synth/reports
	@echo "gatesyn tools/synth.tcl for $(2) in $(1)"
	@SYNTH_TOP=$(2) SYNTH_LIB_DIR=$(KIT_LIB_DIR) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_MACRO_LIBS="$(3)" \
	SYNTH_BLACKBOXES="$(4)" SYNTH_FILES=$(5) SYNTH_SDC=$(6) \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_STAGES=$(1)/synth/stages \
	SYNTH_REPORT_DIR=$(1)/synth/reports SYNTH_OUT=$(1)/synth/synth.v SYNTH_LIKE=$(7) \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(1)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|^(cells|registers|area|worst slack)' $(1)/synth/synth.log
endef

# $(call orfs,LEVEL,TARGETS,EXTRA_VARIABLES): steps of the ORFS makefile with laypnr in place of openroad
define orfs
	@echo "laypnr via ORFS: $(2)"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs \
	  OPENROAD_EXE=$$(command -v $(PNR_EXE)) NUM_CORES=$(TOOL_THREADS) \
	  FLOW_DIR=$(CURDIR)/flow FLOW_NETLIST=$(CURDIR)/$(FLOW_BUILD)/$(1)/synth.v \
	  FLOW_SDC=$(CURDIR)/$(call sdc_of,$(1),func) TILE_VIEWS=$(CURDIR)/$(call tile_views,$(1)) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" $(if $(PNR_SETTINGS_$(1)),POST_SYNTH_TCL=$(CURDIR)/$(PNR_SETTINGS_$(1))) \
	  REPAIR_TCL=$(CURDIR)/$(PNR_REPAIR) NET_ROUTING_TCL=$(CURDIR)/$(PNR_NET_ROUTING) $(3) $(2) > $(FLOW_BUILD)/$(1)/orfs.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/$(1)/orfs.log; exit 1; }
endef

# $(call pnr_script,SCRIPT,VARIABLES,LOG): one OpenROAD-command script in laypnr
define pnr_script
	@echo "laypnr $(1) -> $(3)"
	@env $(2) $(PNR_EXE) -exit -no_splash $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# $(call equivalence,LEVEL,NETLIST[,FOLDER]): the netlist against the RTL, scan held off, in FOLDER if given
define equivalence
	@echo "gatesyn ref and eqcheck for $(1)"
	@rm -rf $(or $(3),$(FLOW_BUILD)/$(1)/equiv) && mkdir -p $(or $(3),$(FLOW_BUILD)/$(1)/equiv)/in
	@$(SYNTH_EXE) ref --top $(1) $(foreach box,$(EQUIV_BOXES_$(1)),--blackbox $(box)) \
	  $(foreach lib,$(EQUIV_CELL_LIBS) $(EQUIV_LIBS_$(1)),--lib $(lib)) --remove-port scan_out \
	  -o $(or $(3),$(FLOW_BUILD)/$(1)/equiv)/in/ref.v $$(cat $(FLOW_BUILD)/$(1)/files.f) > $(or $(3),$(FLOW_BUILD)/$(1)/equiv)/ref.log 2>&1 \
	  || { tail -20 $(or $(3),$(FLOW_BUILD)/$(1)/equiv)/ref.log; exit 1; }
	@python3 scripts/drop_port.py scan_out $(2) > $(or $(3),$(FLOW_BUILD)/$(1)/equiv)/in/net.v
	@cp -r $(FLOW_BUILD)/$(1)/synth/stages $(or $(3),$(FLOW_BUILD)/$(1)/equiv)/in/stages
	@printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
	  "liberty_files: [$$(echo $(EQUIV_CELL_LIBS) $(EQUIV_LIBS_$(1)) | sed 's/ /, /g')]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk]" \
	  "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 1200" "threads: $(TOOL_THREADS)" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(or $(3),$(FLOW_BUILD)/$(1)/equiv)/job.yaml
	@cd $$(realpath $(or $(3),$(FLOW_BUILD)/$(1)/equiv)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	@grep -i verdict $(or $(3),$(FLOW_BUILD)/$(1)/equiv)/run.log | tail -1
endef

.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE); do \
	  command -v $$tool >/dev/null || { echo "missing: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | grep -v generated-by | head -1)"; \
	done

# $(call spare_map,FOLDER): FOLDER/patch.v mapped onto the spare kinds, those in FOLDER/dont_use.txt left out
SPARE_MAP_LIBS = $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz,$(KIT_LIB_DIR)/asap7sc7p5t_$(group))
define spare_map
SPARE_LIBS="$(SPARE_MAP_LIBS)" SPARE_DONT_USE=$(1)/dont_use.txt SPARE_TOP=patch SPARE_RTL=$(1)/patch.v \
	  SPARE_OUT=$(1)/mapped.v $(SYNTH_EXE) tools/spare_map.tcl > $(1)/map.log 2>&1 || { tail -20 $(1)/map.log; exit 1; }
endef
