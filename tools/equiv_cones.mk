# the registers that the sign-off RTL comparison leaves to random cycles (its rtl/points.txt) go out on a
# port of the reference and of the netlist (scripts/cone_ports.py), so that eqcheck proves each of them
EQUIV_CONES_DIR ?= build/checks/equiv_cones
EQUIV_CONES_BUDGET ?= 1200
EQUIV_CONES_RUNS ?= 2
EQUIV_CONES_LEVELS = fit_tile emsplit $(CHANGED) $(DERIVED_TILES) $(DERIVATIVES)

# levels
cones_top_fit_tile := fit_tile
cones_top_emsplit := emsplit
cones_top_$(CHANGED) := emsplit
$(foreach level,$(DERIVED_TILES) $(DERIVATIVES),$(eval cones_top_$(level) := $(level)))

EQUIV_CONES_NETLIST_fit_tile ?= $(FLOW_BUILD)/fit_tile/final.v
EQUIV_CONES_NETLIST_emsplit ?= $(FLOW_BUILD)/emsplit/final.v
EQUIV_CONES_NETLIST_$(CHANGED) ?= $(CHANGE_BUILD)/final.v
$(foreach level,$(DERIVED_TILES) $(DERIVATIVES),$(eval EQUIV_CONES_NETLIST_$(level) ?= $(FLOW_BUILD)/$(level)/final.v))

EQUIV_CONES_POINTS_fit_tile ?= build/signoff/fit_tile/rtl/points.txt
EQUIV_CONES_POINTS_emsplit ?= build/signoff/emsplit.release/rtl/points.txt
EQUIV_CONES_POINTS_$(CHANGED) ?= build/signoff/$(CHANGED)/rtl/points.txt
$(foreach level,$(DERIVED_TILES) $(DERIVATIVES),$(eval EQUIV_CONES_POINTS_$(level) ?= build/signoff/$(level)/rtl/points.txt))

EQUIV_CONES_UNITS_fit_tile ?= u_moments u_seq.u_rcp u_seq.u_gauss
EQUIV_CONES_UNITS_emsplit ?= u_collect.u_rcp
EQUIV_CONES_UNITS_$(CHANGED) ?= u_collect.u_rcp
$(foreach level,$(DERIVED_TILES),$(eval EQUIV_CONES_UNITS_$(level) ?= $(EQUIV_CONES_UNITS_fit_tile)))
$(foreach level,$(DERIVATIVES),$(eval EQUIV_CONES_UNITS_$(level) ?= $(EQUIV_CONES_UNITS_emsplit)))

cones_files_fit_tile = $(FLOW_BUILD)/fit_tile/files.f
cones_files_emsplit = $(FLOW_BUILD)/emsplit/files.f
cones_files_$(CHANGED) = $(ECO_COPY)/files.f
cones_stages_fit_tile = $(FLOW_BUILD)/fit_tile/synth/stages
cones_stages_emsplit = $(FLOW_BUILD)/emsplit/synth/stages
cones_stages_$(CHANGED) = $(ECO_COPY)/synth/stages
cones_boxes_emsplit = $(EQUIV_BOXES_emsplit)
cones_boxes_$(CHANGED) = $(EQUIV_BOXES_emsplit)
cones_libs_fit_tile = $(EQUIV_CELL_LIBS)
cones_libs_emsplit = $(EQUIV_CELL_LIBS) $(EQUIV_LIBS_emsplit)
cones_libs_$(CHANGED) = $(EQUIV_CELL_LIBS) $(EQUIV_LIBS_emsplit)
$(foreach level,$(DERIVED_TILES) $(DERIVATIVES),$(eval cones_files_$(level) = $(FLOW_BUILD)/$(level)/files.f))
$(foreach level,$(DERIVED_TILES) $(DERIVATIVES),$(eval cones_stages_$(level) = $(FLOW_BUILD)/$(level)/synth/stages))
$(foreach level,$(DERIVATIVES),$(eval cones_boxes_$(level) = $(EQUIV_BOXES_$(level))))
$(foreach level,$(DERIVED_TILES),$(eval cones_libs_$(level) = $(EQUIV_CELL_LIBS)))
$(foreach level,$(DERIVATIVES),$(eval cones_libs_$(level) = $(EQUIV_CELL_LIBS) $(EQUIV_LIBS_$(level))))

# the changed top's final netlist is the released one with the change's spare cells, and the stages of the
# copy's synthesis do not lead to it. with them as hints the RTL against the final netlist ended after 470 s
# with no answer, so each unit is proved in two steps, the RTL against the copy's netlist and that netlist
# against the final one
cones_bridge_$(CHANGED) = $(CHANGE_BUILD)/synth.v

# $(call cones_job,FOLDER,LEVEL,GOLDEN_READ): the job of one proof, golden and candidate in FOLDER/in
cones_job = printf '%s\n' \
  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: $(cones_top_$(2))" "verilog_design2_top: $(cones_top_$(2))" \
  "liberty_files: [$$(echo $(cones_libs_$(2)) | sed 's/ /, /g')]" \
  "mode: replace" "golden_x: free" $(3) "clock: [clk]" "constants: {scan_en: 0}" \
  "budget_wall_s: $(EQUIV_CONES_BUDGET)" "threads: $(TOOL_THREADS)" \
  "report_json: report.json" "log_file: eqcheck.log" > $(1)/job.yaml

# $(call cones_run,FOLDER): the proof under a time limit past its own budget; FOLDER/result gets its lines
cones_run = start=$$(date +%s); \
  ( cd $$(realpath $(1)) && timeout $$(( $(EQUIV_CONES_BUDGET) + 300 )) $(EQUIV_EXE) --config job.yaml > run.log 2>&1 ); code=$$?; \
  echo "$$code $$(( $$(date +%s) - start ))" > $(1)/code; \
  if [ $$code -eq 124 ]; then echo "reason $(notdir $(1)): no answer within $(EQUIV_CONES_BUDGET) s"; \
  else python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("reason", sys.argv[2] + ":", r.get("why") or r.get("verdict")); print("outputs", r.get("counted", {}).get("outputs_compared", "-")); [print("differ", d.get("golden")) for d in r.get("comparison", {}).get("differences", [])]' $(1)/report.json $(notdir $(1)) 2>/dev/null \
    || echo "reason $(notdir $(1)): exit $$code and no report, see $(1)/run.log"; fi > $(1)/result

define cones_level
.PHONY: equiv-cones-$(1) equiv-cones-$(1)-inputs
equiv-cones-$(1):
	@$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory equiv-cones-$(1)-inputs
	@$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory -j $$(EQUIV_CONES_RUNS) \
	  $$(foreach unit,$$(EQUIV_CONES_UNITS_$(1)),equiv-cones-$(1)/$$(unit))
	@python3 scripts/cone_ports.py summary --level $(1) --netlist $$(EQUIV_CONES_NETLIST_$(1)) \
	  --points $$(EQUIV_CONES_POINTS_$(1)) --dir $$(EQUIV_CONES_DIR)/$(1) --units $$(EQUIV_CONES_UNITS_$(1)) \
	  > $$(EQUIV_CONES_DIR)/$(1)/summary.txt; status=$$$$?; cat $$(EQUIV_CONES_DIR)/$(1)/summary.txt; exit $$$$status

# the top's stages instantiate the tile without defining it, and eqcheck then drops every stage from the
# hints, so each copy of a stage gets the reference's box modules appended
equiv-cones-$(1)-inputs:
	@for input in $$(EQUIV_CONES_NETLIST_$(1)) $$(EQUIV_CONES_POINTS_$(1)) $$(cones_files_$(1)) $$(cones_stages_$(1)) $$(cones_bridge_$(1)); do \
	  test -e $$$$input || { echo "equiv-cones-$(1): $$$$input is missing"; exit 1; }; done
	@rm -rf $$(EQUIV_CONES_DIR)/$(1) && mkdir -p $$(EQUIV_CONES_DIR)/$(1)/level
	@echo "gatesyn ref for $(1) -> $$(EQUIV_CONES_DIR)/$(1)/level"
	@$$(SYNTH_EXE) ref --top $$(cones_top_$(1)) $$(foreach box,$$(cones_boxes_$(1)),--blackbox $$(box)) \
	  $$(foreach lib,$$(cones_libs_$(1)),--lib $$(lib)) --remove-port scan_out --findings $$(EQUIV_CONES_DIR)/$(1)/level/findings.txt \
	  -o $$(EQUIV_CONES_DIR)/$(1)/level/ref.v $$$$(cat $$(cones_files_$(1))) > $$(EQUIV_CONES_DIR)/$(1)/level/ref.log 2>&1 \
	  || { tail -20 $$(EQUIV_CONES_DIR)/$(1)/level/ref.log; exit 1; }
	@python3 scripts/drop_port.py scan_out $$(EQUIV_CONES_NETLIST_$(1)) > $$(EQUIV_CONES_DIR)/$(1)/level/net.v
	$$(if $$(cones_bridge_$(1)),@python3 scripts/drop_port.py scan_out $$(cones_bridge_$(1)) > $$(EQUIV_CONES_DIR)/$(1)/level/bridge.v)
	@cp -r $$(cones_stages_$(1)) $$(EQUIV_CONES_DIR)/$(1)/level/stages
	@for stage in $$(EQUIV_CONES_DIR)/$(1)/level/stages/*.v; do cat $$(EQUIV_CONES_DIR)/$(1)/level/ref.v.boxes >> $$$$stage; done
endef

# one unit: the RTL against the final netlist (rtl), or against the bridge netlist (rtl) and that against
# the final one (gates). a step that passes its budget counts as undecided, and any step that differs fails
define cones_unit
.PHONY: equiv-cones-$(1)/$(2)
equiv-cones-$(1)/$(2):
	@unit=$$(EQUIV_CONES_DIR)/$(1)/$(2); level=$$(EQUIV_CONES_DIR)/$(1)/level; rm -rf $$$$unit; \
	mkdir -p $$$$unit/rtl/in $$(if $$(cones_bridge_$(1)),$$$$unit/gates/in); \
	if ! python3 scripts/cone_ports.py ports --points $$(EQUIV_CONES_POINTS_$(1)) --unit $(2) --map $$$$unit/points.map \
	  --golden $$$$level/ref.v $$$$unit/rtl/in/ref.v \
	  $$(if $$(cones_bridge_$(1)),--netlist $$$$level/bridge.v $$$$unit/rtl/in/net.v --netlist $$$$level/net.v $$$$unit/gates/in/net.v,--netlist $$$$level/net.v $$$$unit/rtl/in/net.v) \
	  > $$$$unit/ports.log 2>&1; then \
	  printf 'status failed\nreason %s\n' "$$$$(tail -1 $$$$unit/ports.log)" > $$$$unit/result.txt; \
	  echo "$(1) $(2): failed, $$$$(tail -1 $$$$unit/ports.log)"; exit 0; fi; \
	cp $$$$level/ref.v.boxes $$$$unit/rtl/in/ && cp -r $$$$level/stages $$$$unit/rtl/in/stages; \
	$$(call cones_job,$$$$unit/rtl,$(1),"coarse_cells: true" "hints: ['in/stages']"); \
	echo "eqcheck $(1) $(2): $$$$(grep -c . $$$$unit/points.map) points"; \
	$$(call cones_run,$$$$unit/rtl); \
	$$(if $$(cones_bridge_$(1)),cp $$$$level/ref.v.boxes $$$$unit/gates/in/ && cp $$$$unit/rtl/in/net.v $$$$unit/gates/in/ref.v; \
	  $$(call cones_job,$$$$unit/gates,$(1),"coarse_cells: false"); $$(call cones_run,$$$$unit/gates);) \
	codes=$$$$(cat $$$$unit/*/code | cut -d' ' -f1 | tr '\n' ' '); seconds=$$$$(cat $$$$unit/*/code | awk '{ total += $$$$2 } END { print total }'); \
	case " $$$$codes" in *" 1 "*) status=failed;; " 0 0 "|" 0 ") status=proved;; *" 2 "*|*" 124 "*) status=undecided;; *) status=failed;; esac; \
	{ echo "status $$$$status"; echo "seconds $$$$seconds"; echo "codes $$$$codes"; \
	  $$(if $$(cones_bridge_$(1)),echo "through $$(cones_bridge_$(1))";) cat $$$$unit/*/result; } > $$$$unit/result.txt; \
	echo "$(1) $(2): $$$$status in $$$$seconds s (exit $$$${codes% })"
endef

$(foreach level,$(EQUIV_CONES_LEVELS),$(eval $(call cones_level,$(level))) \
  $(foreach unit,$(EQUIV_CONES_UNITS_$(level)),$(eval $(call cones_unit,$(level),$(unit)))))

.PHONY: equiv-cones
equiv-cones:
	@failed=0; for level in $(EQUIV_CONES_LEVELS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-cones-$$level || failed=$$((failed + 1)); done; \
	echo "cones: $$failed of $(words $(EQUIV_CONES_LEVELS)) levels not proved"; test $$failed -eq 0
