FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff
FLOW_BUILD ?= build/flow
LEVELS := fit_tile emsplit

# the functional change made in metal on the released top, its copy of the sources and its layout
ECO_CHANGE := adjacent_split
ECO_COPY := build/eco/$(ECO_CHANGE)
ECO_PATCH := eco/$(ECO_CHANGE)/change.patch
ECO_EDITS := eco/$(ECO_CHANGE)/eco.edits
CHANGED := emsplit_$(ECO_CHANGE)
CHANGE_BUILD := $(FLOW_BUILD)/$(CHANGED)
comma := ,

# derived blocks, each formed from the change's patched sources in a copy whose modules take its
# level names, with its own patches: emsplit16 has sixteen tiles, emsplit_grade26 is the block at
# 26 times the bunch clock. Their levels take the release's layout scripts, and the constraints of
# the release where they have none of their own
DERIVATIVES := emsplit16 emsplit_grade26
tile_of_emsplit16 := fit_tile16
tile_of_emsplit_grade26 := fit_tile_grade26
DERIVED_TILES := $(foreach top,$(DERIVATIVES),$(tile_of_$(top)))
derived_copy = build/derivative/$(1)
derived_patches = $(wildcard derivative/$(1)/rtl.patch derivative/$(1)/bench.patch)
LEVELS += $(foreach top,$(DERIVATIVES),$(tile_of_$(top)) $(top))

# the sixteen-tile derivative, whose bench has the admission fault run, and the grade, whose bench
# has the frame fault run
DERIVED := emsplit16
DERIVED_TILE := fit_tile16
DERIVED_COPY := $(call derived_copy,$(DERIVED))
GRADE := emsplit_grade26
GRADE_TILE := $(tile_of_$(GRADE))
GRADE_COPY := $(call derived_copy,$(GRADE))

# tops and their tiles
TOPS := emsplit $(DERIVATIVES)
tile_of_emsplit := fit_tile
$(foreach top,$(DERIVATIVES),$(eval base_of_$(top) := emsplit)$(eval base_of_$(tile_of_$(top)) := fit_tile))
base_of = $(or $(base_of_$(1)),$(1))
sdc_of = $(firstword $(wildcard constraints/$(1)_$(2).sdc) constraints/$(call base_of,$(1))_$(2).sdc)
tile_views = $(FLOW_BUILD)/$(or $(tile_of_$(1)),$(1))/views
shared_scripts = $(if $(base_of_$(1)),$(wildcard flow/$(base_of_$(1))/*.tcl) flow/$(base_of_$(1))/config.mk)
# a top's layout reads its tile's abstract and timing views, so it is redone when they change
tile_view_files = $(if $(tile_of_$(1)),$(foreach view,.lef _slow.lib _fast.lib,$(call tile_views,$(1))/$(tile_of_$(1))$(view)))

# cells without a scan twin, latches, and the platform's own bars
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

include tools/tools.mk

design_json_fit_tile ?= designs/fit_tile.json
design_json_emsplit ?= design.json
$(foreach top,$(DERIVATIVES),$(eval design_json_$(top) := $(call derived_copy,$(top))/$(top).json))
$(foreach top,$(DERIVATIVES),$(eval design_json_$(tile_of_$(top)) := $(call derived_copy,$(top))/$(tile_of_$(top)).json))
rtl_files = $(shell test -f $(design_json_$(1)) && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(design_json_$(1)))

TILE_VIEWS := $(FLOW_BUILD)/fit_tile/views
TILE_VIEW_STAGE ?= final
SYNTH_LIBS_fit_tile :=
SYNTH_LIBS_emsplit := $(KIT_LIB_DIR)/fakeram_256x64.lib $(wildcard $(TILE_VIEWS)/fit_tile_slow.lib)
SYNTH_BOXES_fit_tile :=
SYNTH_BOXES_emsplit := fit_tile
define derived_synthesis
SYNTH_LIBS_$(tile_of_$(1)) :=
SYNTH_LIBS_$(1) := $(KIT_LIB_DIR)/fakeram_256x64.lib $(wildcard $(call tile_views,$(1))/$(tile_of_$(1))_slow.lib)
SYNTH_BOXES_$(tile_of_$(1)) :=
SYNTH_BOXES_$(1) := $(tile_of_$(1))
SYNTH_INPUTS_$(tile_of_$(1)) := $(FLOW_BUILD)/$(1)/stamps/copy.out
SYNTH_INPUTS_$(1) := $(FLOW_BUILD)/$(1)/stamps/copy.out
EQUIV_BOXES_$(1) := $(tile_of_$(1)) fakeram_256x64
EQUIV_LIBS_$(1) := $(KIT_LIB_DIR)/fakeram_256x64.lib
view_mode_$(tile_of_$(1)) := func
view_mode_$(1) := shift
endef
$(foreach top,$(DERIVATIVES),$(eval $(call derived_synthesis,$(top))))
EQUIV_CELL_LIBS = $(foreach vt,L R SL,$(foreach group,SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)))
EQUIV_BOXES_emsplit := fit_tile fakeram_256x64
EQUIV_LIBS_emsplit := $(KIT_LIB_DIR)/fakeram_256x64.lib

.PHONY: all ci synth floorplan global place cts route final views equiv early lock-design FORCE
all: place

# content stamps: a stage runs again only when the hash of its inputs changes; its inputs are
# its own files and the hash of the previous stage's result
# $(call stamped,LEVEL,STAGE,PREVIOUS,FILES,RESULT)
define stamped
$(FLOW_BUILD)/$(1)/stamps/$(2).in: FORCE $(if $(3),$(FLOW_BUILD)/$(1)/stamps/$(3).done)
	@mkdir -p $$(@D)
	@{ $(if $(3),cat $(FLOW_BUILD)/$(1)/stamps/$(3).out;) sha256sum $(4) /dev/null; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(FLOW_BUILD)/$(1)/stamps/$(2).done: $(FLOW_BUILD)/$(1)/stamps/$(2).in
	@echo "== $(1) $(2)"
	@start=$$$$(date +%s); $$(MAKE) --no-print-directory $(1)-$(2)-run && echo "$(1) $(2): $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/runtimes.txt
	@sha256sum $(5) | cut -d' ' -f1 > $$(@D)/$(2).out.new
	@if cmp -s $$(@D)/$(2).out.new $$(@D)/$(2).out; then rm $$(@D)/$(2).out.new; else mv $$(@D)/$(2).out.new $$(@D)/$(2).out; fi
	@touch $$@

.PHONY: $(1)-$(2) $(1)-$(2)-run
$(1)-$(2): $(FLOW_BUILD)/$(1)/stamps/$(2).done
endef

ORFS_RESULTS = $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base

# $(call save,LEVEL,ODB,NAME): the stage's database and constraints, with a DEF and a netlist of it
define save
	cp $(call ORFS_RESULTS,$(1))/$(2).odb $(FLOW_BUILD)/$(1)/$(3).odb
	if [ -f $(call ORFS_RESULTS,$(1))/$(2).sdc ]; then cp $(call ORFS_RESULTS,$(1))/$(2).sdc $(FLOW_BUILD)/$(1)/$(3).sdc; fi
	$(call pnr_script,flow/write_def.tcl,FLOW_DB=$(FLOW_BUILD)/$(1)/$(3).odb FLOW_DEF=$(FLOW_BUILD)/$(1)/$(3).def FLOW_VERILOG=$(FLOW_BUILD)/$(1)/$(3).v,$(FLOW_BUILD)/$(1)/$(3).save.log)
endef

# $(call restore,LEVEL,ODB,NAME): a redone floorplan empties the flow's folder, and a later stage whose
# inputs did not change is not redone, so the next stage takes that stage's result from its saved copy
define restore
	mkdir -p $(call ORFS_RESULTS,$(1))
	test -f $(call ORFS_RESULTS,$(1))/$(2).odb || cp $(FLOW_BUILD)/$(1)/$(3).odb $(call ORFS_RESULTS,$(1))/$(2).odb
	test -f $(call ORFS_RESULTS,$(1))/$(2).sdc || cp $(if $(wildcard $(FLOW_BUILD)/$(1)/$(3).sdc),$(FLOW_BUILD)/$(1)/$(3).sdc,$(call ORFS_RESULTS,$(1))/2_floorplan.sdc) $(call ORFS_RESULTS,$(1))/$(2).sdc
endef

# $(call checks,LEVEL,NAME): constraints, supplies and macros of a saved stage, with its timing at SS
define checks
	$(call pnr_script,flow/checks.tcl,FLOW_TREE=$(if $(filter global place,$(2)),0,1) FLOW_DB=$(FLOW_BUILD)/$(1)/$(2).odb FLOW_SDC=$(call sdc_of,$(1),func) FLOW_LIBS="$(call corner_libs,$(1))" FLOW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl FLOW_REPORT=$(FLOW_BUILD)/$(1)/$(2).timing.txt,$(FLOW_BUILD)/$(1)/$(2).checks.log)
	@grep -E '^(checks|timing):' $(FLOW_BUILD)/$(1)/$(2).checks.log
endef

kit_libs = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)))
corner_libs = $(call kit_libs,SS) $(if $(filter $(TOPS),$(1)),$(KIT_LIB_DIR)/fakeram_256x64.lib $(call tile_views,$(1))/$(tile_of_$(1))_slow.lib)

# one corner a session, from the constraints without drivers, on the routed parasitics once there are any
view_corner_SS := slow
view_corner_FF := fast
view_corner_TT := typical

# the top's functional constraints take the setup of the scan ports out, so its views come from the
# shift constraints, which give every port its arcs and the functional ports the same ones
view_mode_fit_tile := func
view_mode_emsplit := shift

# the top's views are committed, and the copies name no tool, so the writer's stamp line is left out
views_unstamped := emsplit $(DERIVATIVES)
view_libs = $(call kit_libs,$(2)) $(if $(filter $(TOPS),$(1)),$(KIT_LIB_DIR)/fakeram_256x64.lib $(call tile_views,$(1))/$(tile_of_$(1))_$(view_corner_$(2)).lib)
view_settings = SDC_NO_DRIVERS=1 FLOW_SCAN_FREE=1 FLOW_TREE=$(if $(filter place global,$(TILE_VIEW_STAGE)),0,1) FLOW_LIBS="$(call view_libs,$(1),$(2))" \
  FLOW_DB=$(FLOW_BUILD)/$(1)/$(TILE_VIEW_STAGE).odb FLOW_SDC=$(call sdc_of,$(1),$(view_mode_$(1))) FLOW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  $(if $(filter final,$(TILE_VIEW_STAGE)),FLOW_SPEF=$(FLOW_BUILD)/$(1)/final.spef)

# the ECO stage: flow/LEVEL/eco.edits applied to the routed layout, whose report and figures come again
# from the flow's last steps; without an edit list the routed layout is the final one
config_value = $(shell cat flow/$(call base_of,$(1))/config.mk flow/$(1)/config.mk | sed -n 's/^export $(2) *= *//p' | tail -1)
ECO_CUT_OHMS := V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
eco_settings = ECO_THREADS=$(TOOL_THREADS) ECO_LIBS_SLOW="$(call view_libs,$(1),SS)" ECO_LIBS_FAST="$(call view_libs,$(1),FF)" \
  ECO_DB=$(FLOW_BUILD)/$(1)/routed.odb ECO_SDC=$(call sdc_of,$(1),func) ECO_EDITS=flow/$(1)/eco.edits \
  ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_CUT_OHMS="$(ECO_CUT_OHMS)" \
  ECO_FASTROUTE=flow/$(call base_of,$(1))/fastroute.tcl ECO_DIR=$(FLOW_BUILD)/$(1)/eco ECO_REPORT=$(FLOW_BUILD)/$(1)/eco/changes.txt \
  ECO_OUT=$(FLOW_BUILD)/$(1)/eco/eco.odb MIN_ROUTING_LAYER=$(call config_value,$(1),MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call config_value,$(1),MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(call config_value,$(1),MIN_CLK_ROUTING_LAYER) \
  NET_ROUTING_TCL=$(PNR_NET_ROUTING) ECO_CHECKS_TCL=$(PNR_ECO_CHECKS)

# an edit list that names the routed layout it was derived from is applied to that layout only
define eco_apply
	rm -rf $(FLOW_BUILD)/$(1)/eco && mkdir -p $(FLOW_BUILD)/$(1)/eco
	@derived=$$(sed -n 's/^# routed layout //p' flow/$(1)/eco.edits); actual=$$(sha256sum $(FLOW_BUILD)/$(1)/routed.def | cut -d' ' -f1); \
	  if [ -n "$$derived" ] && [ "$$derived" != "$$actual" ]; then \
	    echo "eco: flow/$(1)/eco.edits was derived from a routed layout $$derived, and this one is $$actual"; exit 1; fi
	$(call pnr_script,flow/eco.tcl,$(call eco_settings,$(1)),$(FLOW_BUILD)/$(1)/eco/eco.log)
	$(call restore,$(1),5_route,route)
	cp $(FLOW_BUILD)/$(1)/eco/eco.odb $(call ORFS_RESULTS,$(1))/6_1_fill.odb
	cp $(FLOW_BUILD)/$(1)/routed.sdc $(call ORFS_RESULTS,$(1))/6_1_fill.sdc
	$(call orfs,$(1),do-6_final.sdc do-6_report do-gds)
	python3 scripts/gds_dates.py $(call ORFS_RESULTS,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/final.gds
	cp $(call ORFS_RESULTS,$(1))/6_final.spef $(FLOW_BUILD)/$(1)/final.spef
	$(call save,$(1),6_final,final)
	@grep -E '^(before|after|cells added)' $(FLOW_BUILD)/$(1)/eco/changes.txt
endef

define eco_none
	rm -rf $(FLOW_BUILD)/$(1)/eco && mkdir -p $(FLOW_BUILD)/$(1)/eco
	echo "no edit list in flow/$(1), so the routed layout is the final one" > $(FLOW_BUILD)/$(1)/eco/changes.txt
	for kind in odb sdc def v gds spef; do cp $(FLOW_BUILD)/$(1)/routed.$$kind $(FLOW_BUILD)/$(1)/final.$$kind; done
endef

define level
$(FLOW_BUILD)/$(1)/files.f: FORCE
	@mkdir -p $$(@D)
	@python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(design_json_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call stamped,$(1),synth,,$(FLOW_BUILD)/$(1)/files.f $(call rtl_files,$(1)) tools/synth.tcl $(call sdc_of,$(1),func) $(SYNTH_LIBS_$(1)) $(SYNTH_INPUTS_$(1)),$(FLOW_BUILD)/$(1)/synth.v)
$(FLOW_BUILD)/$(1)/stamps/synth.in: $(FLOW_BUILD)/$(1)/files.f
$(1)-synth-run:
	$$(call synthesize,$(1),$(SYNTH_LIBS_$(1)),$(SYNTH_BOXES_$(1)))

$(call stamped,$(1),floorplan,synth,flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) $(call shared_scripts,$(1)) flow/scan_swap.tcl $(call sdc_of,$(1),func) $(PNR_SETTINGS_$(1)) $(call tile_view_files,$(1)),$(FLOW_BUILD)/$(1)/floorplan.def)
$(1)-floorplan-run:
	rm -rf $(FLOW_BUILD)/$(1)/orfs && mkdir -p $(call ORFS_RESULTS,$(1))
	cp $(FLOW_BUILD)/$(1)/synth.v $(call ORFS_RESULTS,$(1))/1_2_yosys.v
	cp $(call sdc_of,$(1),func) $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1),do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	$$(call save,$(1),2_floorplan,floorplan)

$(call stamped,$(1),global,floorplan,flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) $(call shared_scripts,$(1)) flow/scan_stitch.tcl $(call tile_view_files,$(1)),$(FLOW_BUILD)/$(1)/global.def)
$(1)-global-run:
	$$(call orfs,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$$(call save,$(1),3_3_place_gp,global)

$(call stamped,$(1),place,global,flow/$(1)/config.mk $(call shared_scripts,$(1)) flow/spares.tcl $(call tile_view_files,$(1)),$(FLOW_BUILD)/$(1)/place.def)
$(1)-place-run:
	$$(call restore,$(1),3_3_place_gp,global)
	$$(call orfs,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$$(call save,$(1),3_place,place)

$(call stamped,$(1),cts,place,flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) $(call shared_scripts,$(1)) flow/post_cts.tcl flow/scan_restitch.tcl $(call sdc_of,$(1),func) $(PNR_REPAIR) $(PNR_NET_ROUTING) $(call tile_view_files,$(1)),$(FLOW_BUILD)/$(1)/cts.def)
$(1)-cts-run:
	$$(call restore,$(1),3_place,place)
	$$(call orfs,$(1),do-4_1_cts do-4_cts)
	$$(call save,$(1),4_cts,cts)

$(call stamped,$(1),route,cts,flow/$(1)/config.mk $(call shared_scripts,$(1)) flow/repair_options.tcl $(PNR_REPAIR) $(call tile_view_files,$(1)),$(FLOW_BUILD)/$(1)/route.def)
$(1)-route-run:
	$$(call restore,$(1),4_cts,cts)
	$$(call orfs,$(1),do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$$(call save,$(1),5_route,route)

$(call stamped,$(1),routed,route,flow/$(1)/config.mk $(call shared_scripts,$(1)) scripts/gds_dates.py,$(FLOW_BUILD)/$(1)/routed.def)
$(1)-routed-run:
	$$(call restore,$(1),5_route,route)
	$$(call orfs,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	python3 scripts/gds_dates.py $(call ORFS_RESULTS,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/routed.gds
	cp $(call ORFS_RESULTS,$(1))/6_final.spef $(FLOW_BUILD)/$(1)/routed.spef
	$$(call save,$(1),6_final,routed)

$(call stamped,$(1),final,routed,flow/eco.tcl flow/extract.tcl scripts/gds_dates.py $(wildcard flow/$(1)/eco.edits) flow/$(call base_of,$(1))/fastroute.tcl $(PNR_NET_ROUTING) $(PNR_ECO_CHECKS),$(FLOW_BUILD)/$(1)/final.def)
$(1)-final-run:
	$$(if $$(wildcard flow/$(1)/eco.edits),$$(call eco_apply,$(1)),$$(call eco_none,$(1)))

$(call stamped,$(1),views,$(TILE_VIEW_STAGE),flow/write_views.tcl $(call sdc_of,$(1),$(view_mode_$(1))),$(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1)_slow.lib $(FLOW_BUILD)/$(1)/views/$(1)_fast.lib $(FLOW_BUILD)/$(1)/views/$(1)_typical.lib)
$(1)-views-run:
	mkdir -p $(FLOW_BUILD)/$(1)/views
	$$(call pnr_script,flow/write_views.tcl,$(call view_settings,$(1),SS) FLOW_LIBRARY=$(1)_slow FLOW_LIB=$(FLOW_BUILD)/$(1)/views/$(1)_slow.lib FLOW_LEF=$(FLOW_BUILD)/$(1)/views/$(1).lef,$(FLOW_BUILD)/$(1)/views/slow.log)
	$$(call pnr_script,flow/write_views.tcl,$(call view_settings,$(1),FF) FLOW_LIBRARY=$(1)_fast FLOW_LIB=$(FLOW_BUILD)/$(1)/views/$(1)_fast.lib,$(FLOW_BUILD)/$(1)/views/fast.log)
	$$(call pnr_script,flow/write_views.tcl,$(call view_settings,$(1),TT) FLOW_LIBRARY=$(1)_typical FLOW_LIB=$(FLOW_BUILD)/$(1)/views/$(1)_typical.lib,$(FLOW_BUILD)/$(1)/views/typical.log)
	$(if $(filter $(views_unstamped),$(1)),sed -i '/generated-by: /d' $(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1)_*.lib)
	$(if $(filter final,$(TILE_VIEW_STAGE)),cp $(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/views/$(1).gds)

.PHONY: $(1)-checks-global $(1)-checks-place $(1)-checks-cts
$(1)-checks-global: $(FLOW_BUILD)/$(1)/stamps/global.done
	$$(call checks,$(1),global)
$(1)-checks-place: $(FLOW_BUILD)/$(1)/stamps/place.done
	$$(call checks,$(1),place)
$(1)-checks-cts: $(FLOW_BUILD)/$(1)/stamps/cts.done
	$$(call checks,$(1),cts)

.PHONY: $(1)-equiv
$(1)-equiv: $(FLOW_BUILD)/$(1)/stamps/global.done
	$$(call equivalence,$(1),$(FLOW_BUILD)/$(1)/global.v)
endef
$(foreach name,$(LEVELS),$(eval $(call level,$(name))))

KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_LEFS := $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF_DIR)/fakeram_256x64.lef

.PHONY: check-floorplan-%
check-floorplan-%: $(FLOW_BUILD)/%/stamps/place.done
	python3 scripts/check_floorplan.py --level $* --base $(call base_of,$*) --tile $(or $(tile_of_$*),fit_tile) \
	  --def $(FLOW_BUILD)/$*/place.def --config flow/$*/config.mk \
	  --lef $(FLOORPLAN_LEFS) $(wildcard $(call tile_views,$*)/$(or $(tile_of_$*),$*).lef)

# the test command: sign-off's quick groups on every level, the tile through global placement with
# its checks and equivalence, early sign-off of every level (the derived blocks' on their
# synthesized netlists), the floorplan check, the derivative's admission fault and the grade's frame
# faults; a step that fails counts as pending only where signoff/pending lists its key (ci_STEP)
# with the reason. the function checks run beside the flow steps, each in its own sign-off folder,
# once the copies are made
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_BACKGROUND = \
  function-tile:"signoff run signoff/fit_tile.toml --only $(CI_FUNCTION) --out build/signoff/fit_tile.ci" \
  function-top:"signoff run signoff/emsplit.toml --only $(CI_FUNCTION) --out build/signoff/emsplit.ci" \
  function-change:"signoff run signoff/$(CHANGED).toml --only lock,design,bench --out build/signoff/$(CHANGED).ci" \
  function-derived:"signoff run signoff/$(DERIVED_TILE).toml --only lock,design,bench --out build/signoff/$(DERIVED_TILE).ci && signoff run signoff/$(DERIVED).toml --only lock,design,bench --out build/signoff/$(DERIVED).ci" \
  function-grade:"signoff run signoff/$(GRADE_TILE).toml --only lock,design,bench --out build/signoff/$(GRADE_TILE).ci && signoff run signoff/$(GRADE).toml --only lock,design,bench --out build/signoff/$(GRADE).ci"

CI_STEPS := \
  tools:"$(MAKE) --no-print-directory tools-present" \
  model:"$(MAKE) --no-print-directory check-model" \
  units:"bash tests/unit/run_arith.sh verilator && bash tests/unit/run_tile.sh verilator && bash tests/unit/run_collect.sh verilator" \
  tile-global:"$(MAKE) --no-print-directory fit_tile-checks-global" \
  tile-equiv:"$(MAKE) --no-print-directory fit_tile-equiv" \
  tile-floorplan:"$(MAKE) --no-print-directory check-floorplan-fit_tile" \
  floorplan-faults:"python3 tests/floorplan_faults.py --def $(FLOW_BUILD)/fit_tile/global.def --config flow/fit_tile/config.mk --lef $(FLOORPLAN_LEFS)" \
  spare-faults:"python3 tests/spare_faults.py --level fit_tile --def $(FLOW_BUILD)/fit_tile/place.def --config flow/fit_tile/config.mk --lef $(FLOORPLAN_LEFS)" \
  spare-patch-faults:"python3 tests/spare_patch_faults.py --liberty $(call kit_libs,SS)" \
  early-tile:"signoff run signoff/fit_tile.toml --early $(FLOW_BUILD)/fit_tile/global.def" \
  top-synth:"$(MAKE) --no-print-directory emsplit-synth" \
  early-top:"signoff run signoff/emsplit.toml --early $(FLOW_BUILD)/emsplit/synth.v" \
  admission-fault:"$(MAKE) --no-print-directory check-admission-fault" \
  early-tile16:"$(MAKE) --no-print-directory $(DERIVED_TILE)-synth && signoff run signoff/$(DERIVED_TILE).toml --early $(FLOW_BUILD)/$(DERIVED_TILE)/synth.v" \
  early-top16:"$(MAKE) --no-print-directory $(DERIVED)-synth && signoff run signoff/$(DERIVED).toml --early $(FLOW_BUILD)/$(DERIVED)/synth.v" \
  frame-fault:"$(MAKE) --no-print-directory check-frame-fault" \
  early-tile-grade:"$(MAKE) --no-print-directory $(GRADE_TILE)-synth && signoff run signoff/$(GRADE_TILE).toml --early $(FLOW_BUILD)/$(GRADE_TILE)/synth.v" \
  early-top-grade:"$(MAKE) --no-print-directory $(GRADE)-synth && signoff run signoff/$(GRADE).toml --early $(FLOW_BUILD)/$(GRADE)/synth.v"

.PHONY: check-model
check-model:
	python3 model/fp32.py
	python3 model/gen_tables.py --check
	python3 model/gen_fp_vectors.py --check
	python3 model/fitasm.py --compare rtl/fit_rom.v
	python3 model/fitasm.py --self-test
	python3 model/tile.py
	python3 model/fma_search.py --vectors $(filter-out %/cancel.hex,$(wildcard tests/cases/fit_tile/*.hex))
	out=$$(python3 model/fma_search.py --vectors tests/cases/fit_tile/cancel.hex); status=$$?; echo "$$out"; \
	  test $$status -eq 1 && echo "$$out" | grep -q "^99: .*; [1-9][0-9]* meet the condition$$"

ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory $(CHANGED)-copy $(foreach top,$(DERIVATIVES),$(top)-copy) > build/ci/copies.log 2>&1 || { tail -20 build/ci/copies.log; exit 1; }
	@for entry in $(CI_BACKGROUND); do \
	  key=$${entry%%:*}; step=$${entry#*:}; \
	  ( start=$$(date +%s); if sh -c "$$step" > build/ci/$$key.log 2>&1; then echo pass; else echo FAIL; fi > build/ci/$$key.result; \
	    echo "$$(( $$(date +%s) - start ))" > build/ci/$$key.seconds ) & \
	done; \
	passed=0; failed=0; pending=0; \
	for entry in $(CI_STEPS); do \
	  key=$${entry%%:*}; step=$${entry#*:}; \
	  echo "== $$key: $$step"; start=$$(date +%s); \
	  if sh -c "$$step"; then passed=$$((passed + 1)); result=pass; \
	  elif grep -q "^ci_$$key[[:space:]]" signoff/pending 2>/dev/null; then pending=$$((pending + 1)); result="FAIL (pending: $$(grep "^ci_$$key[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//'))"; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  echo "== $$key: $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	wait; \
	for entry in $(CI_BACKGROUND); do \
	  key=$${entry%%:*}; step=$${entry#*:}; \
	  echo "== $$key: $$step"; tail -n 12 build/ci/$$key.log; \
	  if [ "$$(cat build/ci/$$key.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); result=pass; \
	  elif grep -q "^ci_$$key[[:space:]]" signoff/pending 2>/dev/null; then pending=$$((pending + 1)); result="FAIL (pending)"; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  echo "== $$key: $$result in $$(cat build/ci/$$key.seconds 2>/dev/null) s"; \
	done; \
	echo "ci: $$pending failing steps listed as pending in signoff/pending"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every block from the checkout to GDS, the sign-off command on each configuration, then the
# project's own checks. a top-level sign-off takes up to about half of the machine's memory, and two
# side by side once left the kernel to kill one, so the tops are signed off one at a time. the
# blocks' layouts run side by side first, and the tile sign-offs run in a second lane beside the
# tops. a top starts once its tile's sign-off has ended, since its levels check reads that run's
# verdict. make signoff-BLOCK does the same for one block. each configuration's log and exit status
# are kept in SIGNOFF_LOGS, and the summary gives every configuration its verdict line, or "no
# verdict" with the exit status. SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_BLOCKS := release $(DERIVATIVES)
SIGNOFF_LOGS ?= build/signoff-logs
block_tiles_release := fit_tile
block_tops_release := emsplit $(CHANGED)
block_checks_release := check-floorplan-fit_tile check-floorplan-emsplit check-spares checks checks-flat checks-changed eco-stop
$(foreach top,$(DERIVATIVES),$(eval block_tiles_$(top) := $(tile_of_$(top)))$(eval block_tops_$(top) := $(top)))
$(foreach top,$(DERIVATIVES),$(eval block_checks_$(top) := $(top)-tile-equal checks-$(top)))

# a block's layouts: within it, a top is made in a second make call so that it reads the views that
# the first one wrote, and the changed top in a third, from the released top's final layout
.PHONY: $(foreach block,$(SIGNOFF_BLOCKS),layout-$(block))
layout-release:
	$(MAKE) --no-print-directory $(CHANGED)-copy
	$(MAKE) --no-print-directory fit_tile-views
	$(MAKE) --no-print-directory emsplit-views
	$(MAKE) --no-print-directory $(CHANGED)-views

$(foreach top,$(DERIVATIVES),layout-$(top)): layout-%:
	$(MAKE) --no-print-directory $*-copy
	$(MAKE) --no-print-directory $(tile_of_$*)-views
	$(MAKE) --no-print-directory $*-views

# $(call signoff_blocks,BLOCKS)
define signoff_blocks
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.status
	@start=$$(date +%s); \
	( while true; do free -m | awk '/^Mem:/ { print $$3, $$2 }'; sleep 10; done ) > $(SIGNOFF_LOGS)/memory.txt & sampler=$$!; \
	layouts=; for block in $(1); do \
	  ( $(MAKE) --no-print-directory layout-$$block > $(SIGNOFF_LOGS)/layout-$$block.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/layout-$$block.status ) & layouts="$$layouts $$!"; \
	done; wait $$layouts; \
	echo "layouts: $$(( $$(date +%s) - start )) s"; \
	( $(foreach block,$(1),$(foreach config,$(block_tiles_$(block)),\
	    if [ "$$(cat $(SIGNOFF_LOGS)/layout-$(block).status)" = 0 ]; then \
	      signoff run signoff/$(config).toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(config).log 2>&1; \
	      echo $$? > $(SIGNOFF_LOGS)/$(config).status; fi;)) true ) & tiles=$$!; \
	$(foreach block,$(1),\
	  if [ "$$(cat $(SIGNOFF_LOGS)/layout-$(block).status)" = 0 ]; then \
	    until [ -f $(SIGNOFF_LOGS)/$(block_tiles_$(block)).status ] || ! kill -0 $$tiles 2>/dev/null; do sleep 20; done; \
	    $(foreach config,$(block_tops_$(block)),\
	      signoff run signoff/$(config).toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(config).log 2>&1; \
	      echo $$? > $(SIGNOFF_LOGS)/$(config).status;) \
	    failed=0; for check in $(block_checks_$(block)); do \
	      $(MAKE) --no-print-directory $$check >> $(SIGNOFF_LOGS)/checks-$(block).log 2>&1 || failed=$$((failed + 1)); done; \
	    echo $$failed > $(SIGNOFF_LOGS)/checks-$(block).status; \
	  fi;) \
	wait $$tiles; \
	failed=0; configs=0; failed_sets=0; \
	for block in $(1); do \
	  echo "== $$block (layout: exit $$(cat $(SIGNOFF_LOGS)/layout-$$block.status), $(SIGNOFF_LOGS)/layout-$$block.log)"; \
	  grep -E '^(== |make.*Error)' $(SIGNOFF_LOGS)/layout-$$block.log | grep -v '^== .* (synth|floorplan|global|place|cts|route|routed|final|views|copy)$$'; \
	done; \
	for config in $(foreach block,$(1),$(block_tiles_$(block)) $(block_tops_$(block))); do \
	  configs=$$((configs + 1)); status=$$(cat $(SIGNOFF_LOGS)/$$config.status 2>/dev/null || echo "none, not run"); \
	  verdict=$$(grep -E '^SIGNOFF (PASS|FAIL)' $(SIGNOFF_LOGS)/$$config.log 2>/dev/null | tail -1); \
	  if [ -n "$$verdict" ]; then echo "$$config: $$verdict (exit $$status)"; else echo "$$config: no verdict, exit $$status"; fi; \
	  case "$$status:$$verdict" in "0:SIGNOFF PASS"*) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	sets=0; for block in $(1); do \
	  sets=$$((sets + 1)); status=$$(cat $(SIGNOFF_LOGS)/checks-$$block.status 2>/dev/null || echo "none, not run"); \
	  echo "== checks of $$block ($(SIGNOFF_LOGS)/checks-$$block.log)"; \
	  grep -E '^(checks of |reset_x: |scan shift: |flat timing: |floorplan: [a-z_0-9]+ (passes|fails)|spares [a-z_0-9]+: |eco stop: |admission run|frame run|release bench: |slvt|make.*Error)' $(SIGNOFF_LOGS)/checks-$$block.log 2>/dev/null; \
	  echo "checks of $$block: $$status failed"; \
	  [ "$$status" = 0 ] || failed_sets=$$((failed_sets + 1)); \
	done; \
	kill $$sampler; \
	echo "make signoff: memory in use at most $$(sort -n $(SIGNOFF_LOGS)/memory.txt | tail -1 | awk '{ print $$1 " of " $$2 }') MB (sampled every 10 s)"; \
	echo "make signoff: $$(( $$(date +%s) - start )) s after the copies, $$failed of $$configs configurations and $$failed_sets of $$sets check sets failed"; \
	test $$failed -eq 0 && test $$failed_sets -eq 0
endef

.PHONY: signoff $(foreach block,$(SIGNOFF_BLOCKS),signoff-$(block))
signoff:
	$(MAKE) --no-print-directory $(CHANGED)-copy $(foreach top,$(DERIVATIVES),$(top)-copy)
	$(call signoff_blocks,$(SIGNOFF_BLOCKS))

$(foreach block,$(SIGNOFF_BLOCKS),signoff-$(block)): signoff-%:
	$(MAKE) --no-print-directory $(CHANGED)-copy $(if $(filter $*,$(DERIVATIVES)),$*-copy)
	$(call signoff_blocks,$*)

# the hand-off views of the block: GDS, LEF, Liberty at each corner, netlists, parasitics, constraints
HANDOFF ?= build/handoff
handoff_sdc = FLOW_CORNERS="slow typical fast" FLOW_LIBS_SLOW="$(call view_libs,emsplit,SS)" FLOW_LIBS_TYPICAL="$(call view_libs,emsplit,TT)" \
  FLOW_LIBS_FAST="$(call view_libs,emsplit,FF)" FLOW_DB=$(CHANGE_BUILD)/final.odb FLOW_SPEF=$(CHANGE_BUILD)/final.spef \
  FLOW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl FLOW_SDC=constraints/emsplit_$(1).sdc FLOW_OUT=$(HANDOFF)/emsplit_$(1).sdc

.PHONY: views-handoff views-commit
views:
	$(MAKE) --no-print-directory fit_tile-views
	$(MAKE) --no-print-directory emsplit-views
	$(MAKE) --no-print-directory $(CHANGED)-views
	$(MAKE) --no-print-directory views-handoff

views-handoff:
	rm -rf $(HANDOFF) $(HANDOFF).logs && mkdir -p $(HANDOFF) $(HANDOFF).logs
	cp $(CHANGE_BUILD)/final.gds $(HANDOFF)/emsplit.gds
	cp $(CHANGE_BUILD)/views/emsplit.lef $(CHANGE_BUILD)/views/emsplit_*.lib $(HANDOFF)/
	cp $(CHANGE_BUILD)/final.v $(HANDOFF)/emsplit.v
	cp $(FLOW_BUILD)/fit_tile/final.v $(HANDOFF)/fit_tile.v
	cp $(CHANGE_BUILD)/final.spef $(HANDOFF)/emsplit.spef
	cp $(FLOW_BUILD)/fit_tile/final.spef $(HANDOFF)/fit_tile.spef
	$(call pnr_script,flow/write_sdc.tcl,$(call handoff_sdc,func),$(HANDOFF).logs/sdc_func.log)
	$(call pnr_script,flow/write_sdc.tcl,$(call handoff_sdc,shift),$(HANDOFF).logs/sdc_shift.log)
	$(call pnr_script,flow/write_sdc.tcl,$(call handoff_sdc,func) FLOW_READ_BACK=1,$(HANDOFF).logs/sdc_func.back.log)
	$(call pnr_script,flow/write_sdc.tcl,$(call handoff_sdc,shift) FLOW_READ_BACK=1,$(HANDOFF).logs/sdc_shift.back.log)
	@for mode in func shift; do \
	  grep '^slack' $(HANDOFF).logs/sdc_$$mode.log > $(HANDOFF).logs/sdc_$$mode.slack || { echo "views: no slack in sdc_$$mode.log"; exit 1; }; \
	  grep '^slack' $(HANDOFF).logs/sdc_$$mode.back.log | diff $(HANDOFF).logs/sdc_$$mode.slack - \
	    || { echo "views: the written $$mode constraints time the layout otherwise than the committed ones"; exit 1; }; \
	  sed "s/^/$$mode /" $(HANDOFF).logs/sdc_$$mode.slack; \
	done
	python3 scripts/check_views.py --dir $(HANDOFF) --top emsplit --sdc emsplit_func.sdc emsplit_shift.sdc \
	  --gds --tile fit_tile --tile-gds $(FLOW_BUILD)/fit_tile/final.gds --allow-empty 'fakeram_.*'
	ls -l $(HANDOFF)

# power of a tile and of the top's own cells at TT and SS, with the workload's switching activity
# from the sign-off run of each level; the tiles and memories count at the top by their Liberty only
SIGNOFF_RUN_emsplit ?= build/signoff/$(CHANGED)
SIGNOFF_RUN_fit_tile ?= build/signoff/fit_tile
power_settings = POWER_LIBS="$(call view_libs,$(1),$(2))" POWER_NETLIST=$(SIGNOFF_RUN_$(1))/layout/final.v POWER_TOP=$(1) \
  POWER_CORNER=$(2) POWER_SPEF=$(SIGNOFF_RUN_$(1))/parasitics/$(2).spef POWER_SDC=constraints/$(1)_func.sdc \
  POWER_ACTIVITY=$(SIGNOFF_RUN_$(1))/activity/activity.tcl

.PHONY: views-power
views-power:
	mkdir -p $(HANDOFF).logs
	$(call pnr_script,scripts/power_corner.tcl,$(call power_settings,fit_tile,TT),$(HANDOFF).logs/power_fit_tile_TT.log)
	$(call pnr_script,scripts/power_corner.tcl,$(call power_settings,fit_tile,SS),$(HANDOFF).logs/power_fit_tile_SS.log)
	$(call pnr_script,scripts/power_corner.tcl,$(call power_settings,emsplit,TT),$(HANDOFF).logs/power_emsplit_TT.log)
	$(call pnr_script,scripts/power_corner.tcl,$(call power_settings,emsplit,SS),$(HANDOFF).logs/power_emsplit_SS.log)
	@grep -h '^power ' $(HANDOFF).logs/power_*.log

# the committed abstract and timing views, refreshed from the layout in the flow's build; sign-off's
# rebuilt check then holds them to what that layout gives
views-commit:
	$(MAKE) --no-print-directory $(CHANGED)-views
	python3 scripts/check_views.py --dir $(CHANGE_BUILD)/views --top emsplit
	cp $(CHANGE_BUILD)/views/emsplit.lef $(CHANGE_BUILD)/views/emsplit_slow.lib \
	  $(CHANGE_BUILD)/views/emsplit_typical.lib $(CHANGE_BUILD)/views/emsplit_fast.lib views/

# spare cells of each level on its final layout, against the plan's figures in its flow settings
SPARE_DEF_fit_tile ?= $(FLOW_BUILD)/fit_tile/final.def
SPARE_DEF_emsplit ?= $(FLOW_BUILD)/emsplit/final.def

.PHONY: check-spares check-spares-fit_tile check-spares-emsplit
check-spares:
	@failed=0; for level in fit_tile emsplit; do \
	  $(MAKE) --no-print-directory check-spares-$$level || failed=$$((failed + 1)); done; \
	echo "spares: $$failed of 2 levels failed"; test $$failed -eq 0

check-spares-fit_tile check-spares-emsplit: check-spares-%:
	python3 scripts/spare_report.py --level $* --def $(SPARE_DEF_$*) --config flow/$*/config.mk \
	  --lef $(FLOORPLAN_LEFS) $(if $(filter emsplit,$*),$(TILE_VIEWS)/fit_tile.lef) --json $(FLOW_BUILD)/$*/spares.json

# the edit list of the top's ECO stage, from its routed layout on parasitics extracted as sign-off does:
# a delay buffer on each leaf of the clock distribution (and a pad on the centre branch) picked from
# probe layouts and checked on the trimmed layout, threshold swaps to the setup margin at SS, then
# hold buffers on the ends under the hold target at FF once the swaps are in, and a second round of
# them on the layout with the first, since a buffer moves its net's other loads, and a buffer behind
# each driver whose slew at SS is over its limit. the list is committed as flow/TOP/eco.edits, with
# the checksum of the routed DEF that it was derived from
EDIT_TOP ?= emsplit
EDIT_DIR = $(FLOW_BUILD)/$(EDIT_TOP)/edits
EDIT_SETUP_MARGIN ?= 55
EDIT_HOLD_TARGET ?= 8
EDIT_HOLD_CELL ?= BUFx2_ASAP7_75t_R
EDIT_SLEW_CELL ?= BUFx6f_ASAP7_75t_R
TRIM_CELLS_MIXED := BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
TRIM_CELLS_STRONG := BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx10_ASAP7_75t_L
TRIM_PAD := clknet_branch_centre $(call config_value,emsplit,TOP_PAD_BUFFER)
TRIM_LIMITS_emsplit := --skew 75 --spread 10 --latest 548 --slew 58 --port-skew 46
# the derivative's list was trimmed to 533 ps, 15 ps under the others, for the late derate that the
# tile views leave out of their clock paths. the estimate now carries that derate, and the same trim
# at 548 ps picks no buffer, as the list that it has
TRIM_LIMITS_$(DERIVED) := $(TRIM_LIMITS_emsplit)
# the grade's port registers may lie 5% of 959 ps from their mean (47.95 ps), and the trim's
# prediction is held within 2 ps, so its trim keeps them within 44 ps
TRIM_LIMITS_$(GRADE) := --skew 75 --spread 10 --latest 548 --slew 58 --port-skew 44
edit_eco = $(call eco_settings,$(if $(3),$(3),$(EDIT_TOP))) ECO_EDITS=$(2) ECO_DIR=$(1) ECO_REPORT=$(1)/changes.txt ECO_OUT=$(1)/eco.odb

# $(call clock_tables,DB,SPEF,PREFIX): arrivals at SS and FF as rows for the trim
define clock_tables
	$(call pnr_script,scripts/clock_report.tcl,CLOCK_CORNER=SS CLOCK_LIBS="$(call view_libs,$(EDIT_TOP),SS)" CLOCK_DB=$(1) \
	  CLOCK_SDC=$(call sdc_of,$(EDIT_TOP),func) CLOCK_SPEF=$(2) CLOCK_TILE_VIEW=$(call tile_views,$(EDIT_TOP))/$(tile_of_$(EDIT_TOP))_slow.lib CLOCK_TILE=$(tile_of_$(EDIT_TOP)) \
	  CLOCK_TABLE=$(3)-SS.table,$(3)-SS.log)
	$(call pnr_script,scripts/clock_report.tcl,CLOCK_CORNER=FF CLOCK_LIBS="$(call view_libs,$(EDIT_TOP),FF)" CLOCK_DB=$(1) \
	  CLOCK_SDC=$(call sdc_of,$(EDIT_TOP),func) CLOCK_SPEF=$(2) CLOCK_TILE_VIEW=$(call tile_views,$(EDIT_TOP))/$(tile_of_$(EDIT_TOP))_fast.lib CLOCK_TILE=$(tile_of_$(EDIT_TOP)) \
	  CLOCK_TABLE=$(3)-FF.table,$(3)-FF.log)
endef

.PHONY: eco-edits eco-edits-fit_tile eco-edits-emsplit $(foreach top,$(DERIVATIVES),eco-edits-$(top) eco-edits-$(tile_of_$(top)))
eco-edits:
	$(MAKE) --no-print-directory eco-edits-fit_tile
	$(MAKE) --no-print-directory fit_tile-views
	$(MAKE) --no-print-directory eco-edits-emsplit

$(foreach top,$(DERIVATIVES),$(eval eco-edits-$(top): EDIT_TOP := $(top)))
eco-edits-emsplit $(foreach top,$(DERIVATIVES),eco-edits-$(top)): eco-edits-%: $(FLOW_BUILD)/%/stamps/routed.done
	rm -rf $(EDIT_DIR) && mkdir -p $(EDIT_DIR)/trim
	$(call pnr_script,scripts/extract_routed.tcl,ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_CUT_OHMS="$(ECO_CUT_OHMS)" \
	  EXTRACT_DB=$(FLOW_BUILD)/$*/routed.odb EXTRACT_SPEF=$(EDIT_DIR)/routed.spef,$(EDIT_DIR)/extract.log)
	$(call clock_tables,$(FLOW_BUILD)/$*/routed.odb,$(EDIT_DIR)/routed.spef,$(EDIT_DIR)/base)
	python3 scripts/clock_trim.py --base $(EDIT_DIR)/base-SS.table $(EDIT_DIR)/base-FF.table --write-probes $(EDIT_DIR) \
	  --cells $(TRIM_CELLS_MIXED) --cells $(TRIM_CELLS_STRONG) --pad $(TRIM_PAD) > $(EDIT_DIR)/probes.txt
	for probe in $$(cat $(EDIT_DIR)/probes.txt); do \
	  name=$$(basename $$probe .edits); mkdir -p $(EDIT_DIR)/$$name; \
	  $(MAKE) --no-print-directory eco-probe EDIT_TOP=$* PROBE_EDITS=$$probe PROBE_DIR=$(EDIT_DIR)/$$name || exit 1; \
	done
	python3 scripts/clock_trim.py --base $(EDIT_DIR)/base-SS.table $(EDIT_DIR)/base-FF.table \
	  $$(for probe in $$(cat $(EDIT_DIR)/probes.txt); do name=$$(basename $$probe .edits); \
	    echo "--probe $$probe $(EDIT_DIR)/$$name/clock-SS.table $(EDIT_DIR)/$$name/clock-FF.table"; done) \
	  --pad $(TRIM_PAD) $(TRIM_LIMITS_$*) --out $(EDIT_DIR)/trim.edits > $(EDIT_DIR)/trim.log
	$(call pnr_script,flow/eco.tcl,$(call edit_eco,$(EDIT_DIR)/trim,$(EDIT_DIR)/trim.edits),$(EDIT_DIR)/trim/eco.log)
	$(call clock_tables,$(EDIT_DIR)/trim/eco.odb,$(EDIT_DIR)/trim/eco.spef,$(EDIT_DIR)/trim/clock)
	python3 scripts/clock_trim.py --base $(EDIT_DIR)/base-SS.table $(EDIT_DIR)/base-FF.table \
	  --verify $(EDIT_DIR)/trim.edits.json $(EDIT_DIR)/trim/clock-SS.table $(EDIT_DIR)/trim/clock-FF.table | tee $(EDIT_DIR)/verify.log
	$(call pnr_script,scripts/setup_edits.tcl,EDIT_LIBS="$(call view_libs,$*,SS)" EDIT_DB=$(EDIT_DIR)/trim/eco.odb \
	  EDIT_SDC=$(call sdc_of,$*,func) EDIT_SPEF=$(EDIT_DIR)/trim/eco.spef EDIT_MARGIN=$(EDIT_SETUP_MARGIN) \
	  EDIT_OUT=$(EDIT_DIR)/setup.edits,$(EDIT_DIR)/setup.log)
	mkdir -p $(EDIT_DIR)/swap && cat $(EDIT_DIR)/trim.edits $(EDIT_DIR)/setup.edits > $(EDIT_DIR)/swap.edits
	$(call pnr_script,flow/eco.tcl,$(call edit_eco,$(EDIT_DIR)/swap,$(EDIT_DIR)/swap.edits),$(EDIT_DIR)/swap/eco.log)
	$(call pnr_script,flow/write_def.tcl,FLOW_DB=$(EDIT_DIR)/swap/eco.odb FLOW_DEF=$(EDIT_DIR)/swap/eco.def FLOW_VERILOG=$(EDIT_DIR)/swap/eco.v,$(EDIT_DIR)/swap/save.log)
	for mode in shift func; do \
	  $(MAKE) --no-print-directory eco-hold EDIT_TOP=$* EDIT_MODE=$$mode EDIT_ROUND=swap || exit 1; \
	done
	cat $(EDIT_DIR)/hold-shift.edits $(EDIT_DIR)/hold-func.edits | awk '/^#/ { note = note $$0 "\n"; next } !seen[$$0]++ { printf "%s", note; print } { note = "" }' \
	  > $(EDIT_DIR)/hold.edits
	mkdir -p $(EDIT_DIR)/hold && cat $(EDIT_DIR)/swap.edits $(EDIT_DIR)/hold.edits > $(EDIT_DIR)/hold-round.edits
	$(call pnr_script,flow/eco.tcl,$(call edit_eco,$(EDIT_DIR)/hold,$(EDIT_DIR)/hold-round.edits),$(EDIT_DIR)/hold/eco.log)
	$(call pnr_script,flow/write_def.tcl,FLOW_DB=$(EDIT_DIR)/hold/eco.odb FLOW_DEF=$(EDIT_DIR)/hold/eco.def FLOW_VERILOG=$(EDIT_DIR)/hold/eco.v,$(EDIT_DIR)/hold/save.log)
	for mode in shift func; do \
	  $(MAKE) --no-print-directory eco-hold EDIT_TOP=$* EDIT_MODE=$$mode EDIT_ROUND=hold EDIT_SUFFIX=-again || exit 1; \
	done
	$(call pnr_script,scripts/slew_edits.tcl,EDIT_LIBS="$(call view_libs,$*,SS)" EDIT_DB=$(EDIT_DIR)/hold/eco.odb \
	  EDIT_SDC=$(call sdc_of,$*,func) EDIT_SPEF=$(EDIT_DIR)/hold/eco.spef EDIT_CELL=$(EDIT_SLEW_CELL) \
	  EDIT_OUT=$(EDIT_DIR)/slew.edits,$(EDIT_DIR)/slew.log)
	@grep -h -E '^(clock trim [SF]|setup edits|hold edits|slew edits)' $(EDIT_DIR)/trim.log $(EDIT_DIR)/setup.log $(EDIT_DIR)/hold-*.log $(EDIT_DIR)/slew.log
	{ echo "# generated by make eco-edits from the routed top"; \
	  echo "# routed layout $$(sha256sum $(FLOW_BUILD)/$*/routed.def | cut -d' ' -f1)"; \
	  cat $(EDIT_DIR)/trim.edits $(EDIT_DIR)/setup.edits $(EDIT_DIR)/hold.edits; \
	  cat $(EDIT_DIR)/hold-shift-again.edits $(EDIT_DIR)/hold-func-again.edits | awk '/^#/ { note = note $$0 "\n"; next } !seen[$$0]++ { printf "%s", note; print } { note = "" }'; \
	  if grep -q '^buffer' $(EDIT_DIR)/slew.edits; then cat $(EDIT_DIR)/slew.edits; fi; \
	  } > flow/$*/eco.edits

# the tile's list: threshold swaps to its setup margin at SS, then hold buffers on the ends under the
# hold target at FF in the tile's own timing
TILE_EDIT_DIR = $(FLOW_BUILD)/$(EDIT_TILE)/edits
EDIT_TILE ?= fit_tile
TILE_SETUP_MARGIN ?= 36

$(foreach tile,$(DERIVED_TILES),$(eval eco-edits-$(tile): EDIT_TILE := $(tile)))
eco-edits-fit_tile $(foreach tile,$(DERIVED_TILES),eco-edits-$(tile)): eco-edits-%: $(FLOW_BUILD)/%/stamps/routed.done
	rm -rf $(TILE_EDIT_DIR) && mkdir -p $(TILE_EDIT_DIR)/swap
	$(call pnr_script,scripts/extract_routed.tcl,ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_CUT_OHMS="$(ECO_CUT_OHMS)" \
	  EXTRACT_DB=$(FLOW_BUILD)/$*/routed.odb EXTRACT_SPEF=$(TILE_EDIT_DIR)/routed.spef,$(TILE_EDIT_DIR)/extract.log)
	$(call pnr_script,scripts/setup_edits.tcl,EDIT_LIBS="$(call kit_libs,SS)" EDIT_DB=$(FLOW_BUILD)/$*/routed.odb \
	  EDIT_SDC=$(call sdc_of,$*,func) EDIT_SPEF=$(TILE_EDIT_DIR)/routed.spef EDIT_MARGIN=$(TILE_SETUP_MARGIN) \
	  EDIT_OUT=$(TILE_EDIT_DIR)/setup.edits,$(TILE_EDIT_DIR)/setup.log)
	$(call pnr_script,flow/eco.tcl,$(call edit_eco,$(TILE_EDIT_DIR)/swap,$(TILE_EDIT_DIR)/setup.edits,$*),$(TILE_EDIT_DIR)/swap/eco.log)
	for mode in func shift; do \
	  $(MAKE) --no-print-directory eco-hold-fit_tile EDIT_TILE=$* EDIT_MODE=$$mode || exit 1; \
	done
	@grep -h -E '^(setup edits|hold edits)' $(TILE_EDIT_DIR)/setup.log $(TILE_EDIT_DIR)/hold-*.log
	{ echo "# generated by make eco-edits from the routed tile"; \
	  echo "# routed layout $$(sha256sum $(FLOW_BUILD)/$*/routed.def | cut -d' ' -f1)"; \
	  cat $(TILE_EDIT_DIR)/setup.edits; \
	  cat $(TILE_EDIT_DIR)/hold-func.edits $(TILE_EDIT_DIR)/hold-shift.edits | awk '/^#/ { note = note $$0 "\n"; next } !seen[$$0]++ { printf "%s", note; print } { note = "" }'; \
	  } > flow/$*/eco.edits

.PHONY: eco-hold-fit_tile
eco-hold-fit_tile:
	$(call pnr_script,scripts/hold_edits.tcl,FLAT_LIBS="$(call kit_libs,FF)" FLAT_CORNER=fast FLAT_MODE=$(EDIT_MODE) \
	  FLAT_SDC=$(call sdc_of,$(EDIT_TILE),$(EDIT_MODE)) EDIT_DB=$(TILE_EDIT_DIR)/swap/eco.odb FLAT_TOP_SPEF=$(TILE_EDIT_DIR)/swap/eco.spef \
	  EDIT_TARGET=$(EDIT_HOLD_TARGET) EDIT_CELL=$(EDIT_HOLD_CELL) EDIT_OUT=$(TILE_EDIT_DIR)/hold-$(EDIT_MODE).edits,$(TILE_EDIT_DIR)/hold-$(EDIT_MODE).log)

.PHONY: eco-probe eco-hold
eco-probe:
	$(call pnr_script,flow/eco.tcl,$(call edit_eco,$(PROBE_DIR),$(PROBE_EDITS)),$(PROBE_DIR)/eco.log)
	$(call clock_tables,$(PROBE_DIR)/eco.odb,$(PROBE_DIR)/eco.spef,$(PROBE_DIR)/clock)

eco-hold:
	$(call pnr_script,scripts/hold_edits.tcl,FLAT_LIBS="$(call flat_libs,FF)" FLAT_CORNER=fast FLAT_MODE=$(EDIT_MODE) \
	  FLAT_SDC=$(call sdc_of,$(EDIT_TOP),$(EDIT_MODE)) FLAT_TOP_NETLIST=$(EDIT_DIR)/$(EDIT_ROUND)/eco.v \
	  FLAT_TOP=$(EDIT_TOP) FLAT_TILE=$(tile_of_$(EDIT_TOP)) \
	  FLAT_TILE_NETLIST=$(FLOW_BUILD)/$(tile_of_$(EDIT_TOP))/final.v FLAT_TOP_SPEF=$(EDIT_DIR)/$(EDIT_ROUND)/eco.spef \
	  FLAT_TILE_SPEF=$(FLOW_BUILD)/$(tile_of_$(EDIT_TOP))/final.spef EDIT_TARGET=$(EDIT_HOLD_TARGET) EDIT_CELL=$(EDIT_HOLD_CELL) \
	  EDIT_OUT=$(EDIT_DIR)/hold-$(EDIT_MODE)$(EDIT_SUFFIX).edits,$(EDIT_DIR)/hold-$(EDIT_MODE)$(EDIT_SUFFIX).log)

# a functional change after release, made in metal on the final top: eco/CHANGE/change.patch on a
# copy of the sources in build/eco/CHANGE, the copy's vectors and netlist, and the edit list that
# scripts/spare_patch.py derives from the two netlists, applied by the ECO stage in a second round

$(eval $(call stamped,$(CHANGED),copy,,$(ECO_PATCH) design.json $(call rtl_files,emsplit) $(wildcard model/*.py model/*.txt) tests/gen_emsplit.py tests/emsplit_tb.sv scripts/eco_copy.py,$(ECO_COPY)/design.json $(ECO_COPY)/files.f))
$(CHANGED)-copy-run:
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	cp -r rtl model tests design.json $(ECO_COPY)/
	patch -p1 -s -d $(ECO_COPY) < $(ECO_PATCH)
	python3 $(ECO_COPY)/tests/gen_emsplit.py
	for name in beats packets expected sections; do \
	  cmp tests/cases/emsplit/$$name.hex $(ECO_COPY)/tests/cases/emsplit/$$name.hex || exit 1; done
	python3 $(ECO_COPY)/tests/gen_emsplit.py --check-release tests/cases/emsplit
	python3 scripts/eco_copy.py --copy $(ECO_COPY) --out $(ECO_COPY)/design.json.out
	mv $(ECO_COPY)/design.json.out $(ECO_COPY)/design.json
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_COPY)/design.json > $(ECO_COPY)/files.f

# the copy is synthesized by the same script, with its operators built as in the released netlist
$(eval $(call stamped,$(CHANGED),synth,copy,tools/synth.tcl constraints/emsplit_func.sdc $(SYNTH_LIBS_emsplit) $(FLOW_BUILD)/emsplit/synth/reports/choices.txt,$(CHANGE_BUILD)/synth.v))
$(FLOW_BUILD)/$(CHANGED)/stamps/synth.in: $(FLOW_BUILD)/emsplit/stamps/synth.done
$(CHANGED)-synth-run:
	$(call synthesize_in,$(ECO_COPY),emsplit,$(SYNTH_LIBS_emsplit),$(SYNTH_BOXES_emsplit),$(ECO_COPY)/files.f,constraints/emsplit_func.sdc,$(FLOW_BUILD)/emsplit/synth/reports/choices.txt)
	mkdir -p $(CHANGE_BUILD) && cp $(ECO_COPY)/synth/synth.v $(CHANGE_BUILD)/synth.v

# the change's edit list, from the released top's netlist and final layout and the copy's netlist:
# the logic that differs, mapped onto the spare kinds, again without a kind of which too few spares
# lie within reach of the changed registers, and placed on free spares
PATCH_DIR := $(CHANGE_BUILD)/patch
patch_layout = --layout $(FLOW_BUILD)/emsplit/final.v --def $(FLOW_BUILD)/emsplit/final.def --config flow/emsplit/config.mk \
  --lef $(FLOORPLAN_LEFS) $(TILE_VIEWS)/fit_tile.lef --liberty $(call view_libs,emsplit,SS) --work $(PATCH_DIR)

.PHONY: eco-patch
eco-patch: $(FLOW_BUILD)/$(CHANGED)/stamps/synth.done $(FLOW_BUILD)/emsplit/stamps/final.done
	rm -rf $(PATCH_DIR) && mkdir -p $(PATCH_DIR)
	python3 scripts/spare_patch.py cone --old $(FLOW_BUILD)/emsplit/synth.v --new $(CHANGE_BUILD)/synth.v \
	  --liberty $(call view_libs,emsplit,SS) --work $(PATCH_DIR) --spare-cells $(call config_value,emsplit,SPARE_CELLS) \
	  | tee $(PATCH_DIR)/cone.log
	for round in 1 2 3 4 5 6; do \
	  $(call spare_map,$(PATCH_DIR)); \
	  python3 scripts/spare_patch.py budget --old $(FLOW_BUILD)/emsplit/synth.v --mapped $(PATCH_DIR)/mapped.v $(patch_layout) \
	    > $(PATCH_DIR)/short.txt; status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -eq 6 ]; then echo "eco-patch: no mapping fits the spares"; exit 1; fi; \
	  echo "eco-patch: mapped again without $$(cat $(PATCH_DIR)/short.txt)"; cat $(PATCH_DIR)/short.txt >> $(PATCH_DIR)/dont_use.txt; \
	done
	python3 scripts/spare_patch.py place --old $(FLOW_BUILD)/emsplit/synth.v --mapped $(PATCH_DIR)/mapped.v $(patch_layout) \
	  --change $(ECO_CHANGE) --out $(ECO_EDITS) | tee $(PATCH_DIR)/place.log

# the second round of the ECO stage: the change's list on the final top, with its closure edits
$(eval $(call stamped,$(CHANGED),final,synth,$(ECO_EDITS) $(FLOW_BUILD)/emsplit/final.def flow/eco.tcl flow/extract.tcl scripts/gds_dates.py flow/emsplit/fastroute.tcl $(PNR_NET_ROUTING) $(PNR_ECO_CHECKS),$(CHANGE_BUILD)/final.def))
$(FLOW_BUILD)/$(CHANGED)/stamps/final.in: $(FLOW_BUILD)/emsplit/stamps/final.done
$(CHANGED)-final-run:
	rm -rf $(CHANGE_BUILD)/eco && mkdir -p $(CHANGE_BUILD)/eco
	@derived=$$(sed -n 's/^# final layout //p' $(ECO_EDITS)); actual=$$(sha256sum $(FLOW_BUILD)/emsplit/final.def | cut -d' ' -f1); \
	  if [ "$$derived" != "$$actual" ]; then \
	    echo "eco: $(ECO_EDITS) was derived from a final layout $$derived, and this one is $$actual"; exit 1; fi
	$(call pnr_script,flow/eco.tcl,$(call eco_settings,emsplit) ECO_DB=$(FLOW_BUILD)/emsplit/final.odb ECO_EDITS=$(ECO_EDITS) \
	  ECO_DIR=$(CHANGE_BUILD)/eco ECO_REPORT=$(CHANGE_BUILD)/eco/changes.txt ECO_OUT=$(CHANGE_BUILD)/eco/eco.odb,$(CHANGE_BUILD)/eco/eco.log)
	rm -rf $(CHANGE_BUILD)/orfs && mkdir -p $(call CHANGE_RESULTS)
	cp $(FLOW_BUILD)/emsplit/route.odb $(call CHANGE_RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/emsplit/route.sdc $(call CHANGE_RESULTS)/5_route.sdc
	cp $(CHANGE_BUILD)/eco/eco.odb $(call CHANGE_RESULTS)/6_1_fill.odb
	cp $(FLOW_BUILD)/emsplit/final.sdc $(call CHANGE_RESULTS)/6_1_fill.sdc
	$(call orfs,emsplit,do-6_final.sdc do-6_report do-gds,WORK_HOME=$(CURDIR)/$(CHANGE_BUILD)/orfs)
	python3 scripts/gds_dates.py $(call CHANGE_RESULTS)/6_final.gds $(CHANGE_BUILD)/final.gds
	cp $(call CHANGE_RESULTS)/6_final.spef $(CHANGE_BUILD)/final.spef
	cp $(call CHANGE_RESULTS)/6_final.odb $(CHANGE_BUILD)/final.odb
	cp $(call CHANGE_RESULTS)/6_final.sdc $(CHANGE_BUILD)/final.sdc
	$(call pnr_script,flow/write_def.tcl,FLOW_DB=$(CHANGE_BUILD)/final.odb FLOW_DEF=$(CHANGE_BUILD)/final.def FLOW_VERILOG=$(CHANGE_BUILD)/final.v,$(CHANGE_BUILD)/final.save.log)
	@grep -E '^(before|after|cells added)' $(CHANGE_BUILD)/eco/changes.txt

CHANGE_RESULTS = $(CHANGE_BUILD)/orfs/results/asap7/emsplit/base

# the changed top's abstract and timing views, one corner a session as for the released top
change_views = $(call view_settings,emsplit,$(1)) FLOW_DB=$(CHANGE_BUILD)/final.odb FLOW_SPEF=$(CHANGE_BUILD)/final.spef
$(eval $(call stamped,$(CHANGED),views,final,flow/write_views.tcl constraints/emsplit_$(view_mode_emsplit).sdc,$(CHANGE_BUILD)/views/emsplit.lef $(CHANGE_BUILD)/views/emsplit_slow.lib $(CHANGE_BUILD)/views/emsplit_fast.lib $(CHANGE_BUILD)/views/emsplit_typical.lib))
$(FLOW_BUILD)/$(CHANGED)/stamps/views.in: $(FLOW_BUILD)/fit_tile/stamps/views.done
$(CHANGED)-views-run:
	mkdir -p $(CHANGE_BUILD)/views
	$(call pnr_script,flow/write_views.tcl,$(call change_views,SS) FLOW_LIBRARY=emsplit_slow FLOW_LIB=$(CHANGE_BUILD)/views/emsplit_slow.lib FLOW_LEF=$(CHANGE_BUILD)/views/emsplit.lef,$(CHANGE_BUILD)/views/slow.log)
	$(call pnr_script,flow/write_views.tcl,$(call change_views,FF) FLOW_LIBRARY=emsplit_fast FLOW_LIB=$(CHANGE_BUILD)/views/emsplit_fast.lib,$(CHANGE_BUILD)/views/fast.log)
	$(call pnr_script,flow/write_views.tcl,$(call change_views,TT) FLOW_LIBRARY=emsplit_typical FLOW_LIB=$(CHANGE_BUILD)/views/emsplit_typical.lib,$(CHANGE_BUILD)/views/typical.log)
	sed -i '/generated-by: /d' $(CHANGE_BUILD)/views/emsplit.lef $(CHANGE_BUILD)/views/emsplit_*.lib
	cp $(CHANGE_BUILD)/final.gds $(CHANGE_BUILD)/views/emsplit.gds

# setup at SS and hold at FF of the paths that the change rewires, on the released top and on the
# changed one (the extraction of each one's ECO round): the next state of the split bit, the new
# flip-flop's data and scan input, and the scan input behind it
CHANGE_PINS := u_collect.res_data[7]$$_DFF_P_/D spare_0_0/D spare_0_0/SI u_config.threshold_value[5]$$_DFF_P_/SI
change_paths = PATHS_LIBS_SLOW="$(call view_libs,emsplit,SS)" PATHS_LIBS_FAST="$(call view_libs,emsplit,FF)" \
  PATHS_SDC=constraints/emsplit_func.sdc PATHS_PINS='$(CHANGE_PINS)'

.PHONY: change-paths
change-paths: $(FLOW_BUILD)/$(CHANGED)/stamps/final.done
	$(call pnr_script,scripts/change_paths.tcl,$(change_paths) PATHS_DB=$(FLOW_BUILD)/emsplit/final.odb \
	  PATHS_SPEF=$(FLOW_BUILD)/emsplit/eco/eco.spef PATHS_REPORT=$(CHANGE_BUILD)/paths-released.txt,$(CHANGE_BUILD)/paths-released.log)
	$(call pnr_script,scripts/change_paths.tcl,$(change_paths) PATHS_DB=$(CHANGE_BUILD)/final.odb \
	  PATHS_SPEF=$(CHANGE_BUILD)/eco/eco.spef PATHS_REPORT=$(CHANGE_BUILD)/paths-changed.txt,$(CHANGE_BUILD)/paths-changed.log)
	@sed 's/^/released /' $(CHANGE_BUILD)/paths-released.txt; sed 's/^/changed /' $(CHANGE_BUILD)/paths-changed.txt

# the project's checks on the changed top: reset from X on the copy's RTL and netlist, scan shift
# through its chains, SLVT share, flat timing, release 1.3's bench on the changed RTL and netlist, its
# floorplan and its spares with the used ones apart
CHANGE_CHECKS_BUILD := build/checks/$(CHANGED)
change_checks = CHECKS_BUILD=$(CHANGE_CHECKS_BUILD) design_json_emsplit=$(ECO_COPY)/design.json RESET_TOP_SYNTH=$(CHANGE_BUILD)/synth.v \
  SCAN_NETLIST_emsplit=$(CHANGE_BUILD)/final.v SCAN_STAGE_emsplit=final SLVT_TOP_NETLIST=$(CHANGE_BUILD)/final.v \
  FLAT_TOP_NETLIST=$(CHANGE_BUILD)/final.v FLAT_TOP_SPEF=$(CHANGE_BUILD)/final.spef

.PHONY: checks-changed check-floorplan-changed check-spares-changed
checks-changed:
	@failed=0; for check in checks-reset-x-rtl-emsplit checks-reset-x-synth-emsplit checks-scan-emsplit checks-slvt checks-flat checks-release-bench; do \
	  $(MAKE) --no-print-directory $(change_checks) $$check || failed=$$((failed + 1)); done; \
	$(MAKE) --no-print-directory check-floorplan-changed check-spares-changed || failed=$$((failed + 1)); \
	echo "checks of $(CHANGED): $$failed failed"; test $$failed -eq 0

check-floorplan-changed: $(FLOW_BUILD)/$(CHANGED)/stamps/final.done
	python3 scripts/check_floorplan.py --level emsplit --def $(CHANGE_BUILD)/final.def --config flow/emsplit/config.mk \
	  --lef $(FLOORPLAN_LEFS) $(TILE_VIEWS)/fit_tile.lef

check-spares-changed: $(FLOW_BUILD)/$(CHANGED)/stamps/final.done
	python3 scripts/spare_report.py --level emsplit --def $(CHANGE_BUILD)/final.def --config flow/emsplit/config.mk \
	  --lef $(FLOORPLAN_LEFS) $(TILE_VIEWS)/fit_tile.lef --used $(ECO_EDITS) --json $(CHANGE_BUILD)/spares.json

# a derived block's sources: the change's patched copy, its modules renamed to the block's levels,
# then the block's own patches; the vectors are the change's where the patches leave them
define derived_copy_rules
$(call stamped,$(1),copy,,$(call derived_patches,$(1)) scripts/derive_copy.py designs/fit_tile.json $(ECO_PATCH) design.json $(call rtl_files,emsplit) $(wildcard model/*.py model/*.txt) tests/gen_emsplit.py tests/emsplit_tb.sv tests/fit_tile_tb.sv tests/reset_x_emsplit_tb.sv tests/reset_x_fit_tile_tb.sv,$(call derived_copy,$(1))/*.json $(call derived_copy,$(1))/rtl/*.v $(call derived_copy,$(1))/tests/*.sv)
$(FLOW_BUILD)/$(1)/stamps/copy.in: $(FLOW_BUILD)/$(CHANGED)/stamps/copy.done
$(1)-copy-run:
	rm -rf $(call derived_copy,$(1)) && mkdir -p build/derivative
	python3 scripts/derive_copy.py --source $(ECO_COPY) --out $(call derived_copy,$(1)) --rename fit_tile=$(tile_of_$(1)) emsplit=$(1) \
	  --design $(ECO_COPY)/design.json=$(1) designs/fit_tile.json=$(tile_of_$(1)) \
	  --flow $(1)=flow/$(1)/config.mk $(tile_of_$(1))=flow/$(tile_of_$(1))/config.mk
	for patch in $(call derived_patches,$(1)); do patch -p1 -s -d $(call derived_copy,$(1)) < $$$$patch || exit 1; done

$(FLOW_BUILD)/$(tile_of_$(1))/files.f $(FLOW_BUILD)/$(1)/files.f: $(FLOW_BUILD)/$(1)/stamps/copy.done
endef
$(foreach top,$(DERIVATIVES),$(eval $(call derived_copy_rules,$(top))))

# fit_tile16 is fit_tile's logic: its synthesized netlist with the release's name is the release's
# netlist, and its final netlist so renamed is proved against the release's RTL
TILE_EQUAL_DIR := $(FLOW_BUILD)/$(DERIVED_TILE)/equal
.PHONY: $(DERIVED)-tile-equal
$(DERIVED)-tile-equal: $(FLOW_BUILD)/fit_tile/stamps/synth.done $(FLOW_BUILD)/$(DERIVED_TILE)/stamps/final.done
	@mkdir -p $(TILE_EQUAL_DIR)
	@sed 's/\b$(DERIVED_TILE)\b/fit_tile/g' $(FLOW_BUILD)/$(DERIVED_TILE)/synth.v | cmp - $(FLOW_BUILD)/fit_tile/synth.v \
	  && echo "$(DERIVED_TILE) synthesized netlist: fit_tile's, but for the module name"
	@sed 's/\b$(DERIVED_TILE)\b/fit_tile/g' $(FLOW_BUILD)/$(DERIVED_TILE)/final.v > $(TILE_EQUAL_DIR)/final.v
	$(call equivalence,fit_tile,$(TILE_EQUAL_DIR)/final.v,$(TILE_EQUAL_DIR)/proof)

# fit_tile_grade26 is synthesized for its own clock, so its logic is shown on the sources: every
# file of its copy, with the release's module names put back, is the release's file, and its final
# netlist is proved against that copy. Against the release's RTL with the release's synthesis as
# hints, the proof found no relation between the registers in 20 minutes
GRADE_EQUAL_DIR := $(FLOW_BUILD)/$(GRADE_TILE)/equal
.PHONY: $(GRADE)-tile-equal
$(GRADE)-tile-equal: $(FLOW_BUILD)/$(GRADE)/stamps/copy.done $(FLOW_BUILD)/$(GRADE_TILE)/stamps/final.done
	@mkdir -p $(GRADE_EQUAL_DIR)
	@for file in $$(cat $(FLOW_BUILD)/fit_tile/files.f); do \
	  copy=$(call derived_copy,$(GRADE))/rtl/$$(basename $$file | sed 's/^fit_tile\.v$$/$(GRADE_TILE).v/'); \
	  sed 's/\b$(GRADE_TILE)\b/fit_tile/g' $$copy | cmp -s - $$file || { echo "$(GRADE_TILE): $$copy is not $$file"; exit 1; }; \
	done; echo "$(GRADE_TILE) sources: fit_tile's $$(wc -l < $(FLOW_BUILD)/fit_tile/files.f) files, but for the module name"
	$(call equivalence,$(GRADE_TILE),$(FLOW_BUILD)/$(GRADE_TILE)/final.v,$(GRADE_EQUAL_DIR)/proof)

# the project's checks on a derived block: reset from X on its RTL and netlists, scan shift through
# every chain of both levels, SLVT share, flat timing, cell kinds, the floorplan and spares of both
# levels; the sixteen-tile block adds the admission run on a copy without the pending limit
derived_checks = CHECKS_BUILD=build/checks/$(1) CHECK_TOP=$(1) CHECK_TILE=$(tile_of_$(1)) CHECK_BENCHES=$(call derived_copy,$(1))/tests \
  design_json_emsplit=$(design_json_$(1)) design_json_fit_tile=$(design_json_$(tile_of_$(1))) \
  RESET_TILE_SYNTH=$(FLOW_BUILD)/$(tile_of_$(1))/synth.v RESET_TOP_SYNTH=$(FLOW_BUILD)/$(1)/synth.v \
  SCAN_NETLIST_fit_tile=$(FLOW_BUILD)/$(tile_of_$(1))/final.v SCAN_NETLIST_emsplit=$(FLOW_BUILD)/$(1)/final.v \
  SCAN_STAGE_fit_tile=final SCAN_STAGE_emsplit=final \
  SLVT_TILE_NETLIST=$(FLOW_BUILD)/$(tile_of_$(1))/final.v SLVT_TOP_NETLIST=$(FLOW_BUILD)/$(1)/final.v \
  FLAT_TOP_NETLIST=$(FLOW_BUILD)/$(1)/final.v FLAT_TILE_NETLIST=$(FLOW_BUILD)/$(tile_of_$(1))/final.v \
  FLAT_TOP_SPEF=$(FLOW_BUILD)/$(1)/final.spef FLAT_TILE_SPEF=$(FLOW_BUILD)/$(tile_of_$(1))/final.spef \
  FLAT_SDC_func=$(call sdc_of,$(1),func) FLAT_SDC_shift=$(call sdc_of,$(1),shift) \
  SIZE_TILE_DEF=$(FLOW_BUILD)/$(tile_of_$(1))/final.def SIZE_TOP_DEF=$(FLOW_BUILD)/$(1)/final.def \
  SIZE_TILE_LEF=$(call tile_views,$(1))/$(tile_of_$(1)).lef
derived_own_checks_emsplit16 := check-admission-fault
derived_own_checks_emsplit_grade26 := check-frame-fault

# the block's hand-off set in its own folder
handoff_derived_sdc = FLOW_CORNERS="slow typical fast" FLOW_LIBS_SLOW="$(call view_libs,$(1),SS)" FLOW_LIBS_TYPICAL="$(call view_libs,$(1),TT)" \
  FLOW_LIBS_FAST="$(call view_libs,$(1),FF)" FLOW_DB=$(FLOW_BUILD)/$(1)/final.odb FLOW_SPEF=$(FLOW_BUILD)/$(1)/final.spef \
  FLOW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl FLOW_SDC=$(call sdc_of,$(1),$(2)) FLOW_OUT=build/handoff/$(1)/$(1)_$(2).sdc

define derived_rules
.PHONY: checks-$(1) check-spares-$(1) handoff-$(1) views-commit-$(1)
checks-$(1):
	@failed=0; for check in checks-reset-x checks-scan checks-slvt checks-flat checks-size; do \
	  $$(MAKE) --no-print-directory $(call derived_checks,$(1)) $$$$check || failed=$$$$((failed + 1)); done; \
	for check in $(derived_own_checks_$(1)); do \
	  $$(MAKE) --no-print-directory CHECKS_BUILD=build/checks/$(1) $$$$check || failed=$$$$((failed + 1)); done; \
	for check in check-floorplan-$(tile_of_$(1)) check-floorplan-$(1) check-spares-$(1); do \
	  $$(MAKE) --no-print-directory $$$$check || failed=$$$$((failed + 1)); done; \
	echo "checks of $(1): $$$$failed failed"; test $$$$failed -eq 0

check-spares-$(1): $(FLOW_BUILD)/$(1)/stamps/final.done $(FLOW_BUILD)/$(tile_of_$(1))/stamps/final.done
	@failed=0; \
	python3 scripts/spare_report.py --level $(tile_of_$(1)) --def $(FLOW_BUILD)/$(tile_of_$(1))/final.def --config flow/$(tile_of_$(1))/config.mk \
	  --lef $(FLOORPLAN_LEFS) --json $(FLOW_BUILD)/$(tile_of_$(1))/spares.json || failed=1; \
	python3 scripts/spare_report.py --level $(1) --def $(FLOW_BUILD)/$(1)/final.def --config flow/$(1)/config.mk \
	  --lef $(FLOORPLAN_LEFS) $(call tile_views,$(1))/$(tile_of_$(1)).lef --json $(FLOW_BUILD)/$(1)/spares.json || failed=1; \
	test $$$$failed -eq 0

handoff-$(1):
	$$(MAKE) --no-print-directory $(1)-copy
	$$(MAKE) --no-print-directory $(tile_of_$(1))-views
	$$(MAKE) --no-print-directory $(1)-views
	rm -rf build/handoff/$(1) build/handoff/$(1).logs && mkdir -p build/handoff/$(1) build/handoff/$(1).logs
	cp $(FLOW_BUILD)/$(1)/final.gds build/handoff/$(1)/$(1).gds
	cp $(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1)_*.lib build/handoff/$(1)/
	cp $(FLOW_BUILD)/$(1)/final.v build/handoff/$(1)/$(1).v
	cp $(FLOW_BUILD)/$(tile_of_$(1))/final.v build/handoff/$(1)/$(tile_of_$(1)).v
	cp $(FLOW_BUILD)/$(1)/final.spef build/handoff/$(1)/$(1).spef
	cp $(FLOW_BUILD)/$(tile_of_$(1))/final.spef build/handoff/$(1)/$(tile_of_$(1)).spef
	$(call pnr_script,flow/write_sdc.tcl,$(call handoff_derived_sdc,$(1),func),build/handoff/$(1).logs/sdc_func.log)
	$(call pnr_script,flow/write_sdc.tcl,$(call handoff_derived_sdc,$(1),shift),build/handoff/$(1).logs/sdc_shift.log)
	python3 scripts/check_views.py --dir build/handoff/$(1) --top $(1) --sdc $(1)_func.sdc $(1)_shift.sdc \
	  --gds --tile $(tile_of_$(1)) --tile-gds $(FLOW_BUILD)/$(tile_of_$(1))/final.gds --allow-empty 'fakeram_.*'
	ls -l build/handoff/$(1)

views-commit-$(1):
	$$(MAKE) --no-print-directory $(1)-views
	python3 scripts/check_views.py --dir $(FLOW_BUILD)/$(1)/views --top $(1)
	mkdir -p views/$(1)
	cp $(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1)_slow.lib \
	  $(FLOW_BUILD)/$(1)/views/$(1)_typical.lib $(FLOW_BUILD)/$(1)/views/$(1)_fast.lib views/$(1)/
endef
$(foreach top,$(DERIVATIVES),$(eval $(call derived_rules,$(top))))

# the hand-off sets of the derived blocks
.PHONY: views-derived
views-derived: $(foreach top,$(DERIVATIVES),handoff-$(top))

# the project's own checks beside sign-off, and the proofs of the cones that sign-off's rtl check
# leaves to random cycles (make equiv-cones-LEVEL, outside CI)
include tools/checks.mk
include tools/equiv_cones.mk

# synthesized cells and area of a level by unit (make units-fit_tile_grade26)
units-%: $(FLOW_BUILD)/%/stamps/synth.done
	@python3 scripts/unit_cells.py $(FLOW_BUILD)/$*/synth.v --lef $(FLOORPLAN_LEFS)
