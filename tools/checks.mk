# own checks beside sign-off: poppy runs reset from X and the scan shift, laypnr times the block flat
CHECKS_BUILD := build/checks
CHECKS_TIMEOUT ?= 1800
CHECKS_SEED ?= 1
CHECKS_KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
CHECKS_MODELS := $(CHECKS_BUILD)/models/models.f
CHECKS_STAGES := global place cts route final

# the block that the checks judge: the release's by default, the derivative's by these names and the
# paths of its netlists and benches
CHECK_TOP ?= emsplit
CHECK_TILE ?= fit_tile
CHECK_BENCHES ?= tests

# the latest saved stage of a level that has FILE ($(call checks_latest,LEVEL,SUFFIX))
checks_latest = $(lastword $(foreach stage,$(CHECKS_STAGES),$(if $(wildcard $(FLOW_BUILD)/$(1)/$(stage)$(2)),$(stage))))

.PHONY: checks checks-models checks-reset-x checks-scan checks-slvt checks-size checks-flat
checks:
	@passed=0; failed=0; for check in checks-reset-x checks-scan checks-slvt; do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

checks-models:
	@python3 scripts/reset_x_cells.py --kit $(CHECKS_KIT_VERILOG) --out $(CHECKS_BUILD)/models

# $(call checks_sim,NAME,TOP,FILES,PASS): one poppy run; exit 0 and the bench's pass line are both needed
define checks_sim
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@echo "poppy $(2) -> $(CHECKS_BUILD)/$(1)/sim.log"
	@timeout $(CHECKS_TIMEOUT) $(SIM_EXE) sim --top $(2) --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
	  --seed $(CHECKS_SEED) -nospecify $(3) > $(CHECKS_BUILD)/$(1)/sim.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '$(4): PASS' $(CHECKS_BUILD)/$(1)/sim.log; then \
	    grep '$(4): PASS' $(CHECKS_BUILD)/$(1)/sim.log; \
	  else \
	    grep -m 12 -E '^(ERROR|error)|[Ee]rror:' $(CHECKS_BUILD)/$(1)/sim.log; \
	    grep -E '$(4): (PASS|FAIL)' $(CHECKS_BUILD)/$(1)/sim.log; \
	    echo "$(1): FAIL, simulator exit $$status (124 is the time-out), log $(CHECKS_BUILD)/$(1)/sim.log"; exit 1; \
	  fi
endef

# reset from X: RTL and synthesized netlist of each level
CHECKS_RESET := checks-reset-x-rtl-fit_tile checks-reset-x-rtl-emsplit checks-reset-x-synth-fit_tile checks-reset-x-synth-emsplit
.PHONY: $(CHECKS_RESET)
checks-reset-x:
	@failed=0; for run in $(CHECKS_RESET); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$run || failed=$$((failed + 1)); done; \
	echo "reset_x: $$failed of 4 runs failed"; test $$failed -eq 0

checks-reset-x-rtl-fit_tile: checks-models
	$(call checks_sim,reset_x/rtl_fit_tile,reset_x_$(CHECK_TILE)_tb,-f $(CHECKS_MODELS) $(call rtl_files,fit_tile) $(CHECK_BENCHES)/reset_x_$(CHECK_TILE)_tb.sv,reset_x $(CHECK_TILE))
checks-reset-x-rtl-emsplit: checks-models
	$(call checks_sim,reset_x/rtl_emsplit,reset_x_$(CHECK_TOP)_tb,-f $(CHECKS_MODELS) $(call rtl_files,emsplit) $(CHECK_BENCHES)/reset_x_$(CHECK_TOP)_tb.sv,reset_x $(CHECK_TOP))
RESET_TILE_SYNTH ?= $(FLOW_BUILD)/fit_tile/synth.v
checks-reset-x-synth-fit_tile: checks-models
	$(call checks_sim,reset_x/synth_fit_tile,reset_x_$(CHECK_TILE)_tb,-f $(CHECKS_MODELS) $(RESET_TILE_SYNTH) $(CHECK_BENCHES)/reset_x_$(CHECK_TILE)_tb.sv,reset_x $(CHECK_TILE))
RESET_TOP_SYNTH ?= $(FLOW_BUILD)/emsplit/synth.v
checks-reset-x-synth-emsplit: checks-models
	$(call checks_sim,reset_x/synth_emsplit,reset_x_$(CHECK_TOP)_tb,-f $(CHECKS_MODELS) $(RESET_TILE_SYNTH) $(RESET_TOP_SYNTH) $(CHECK_BENCHES)/reset_x_$(CHECK_TOP)_tb.sv,reset_x $(CHECK_TOP))

# scan shift through every chain of the stitched netlist, the latest saved stage unless given
SCAN_STAGE_fit_tile ?= $(call checks_latest,fit_tile,.v)
SCAN_STAGE_emsplit ?= $(call checks_latest,emsplit,.v)
SCAN_NETLIST_fit_tile = $(FLOW_BUILD)/fit_tile/$(SCAN_STAGE_fit_tile).v
SCAN_NETLIST_emsplit = $(FLOW_BUILD)/emsplit/$(SCAN_STAGE_emsplit).v
SCAN_BLOCKS_fit_tile :=
SCAN_BLOCKS_emsplit = --block $(CHECK_TILE)=$(SCAN_NETLIST_fit_tile)
SCAN_FILES_fit_tile = $(SCAN_NETLIST_fit_tile)
SCAN_FILES_emsplit = $(SCAN_NETLIST_fit_tile) $(SCAN_NETLIST_emsplit)

.PHONY: checks-scan-fit_tile checks-scan-emsplit
checks-scan:
	@failed=0; for level in fit_tile emsplit; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks-scan-$$level || failed=$$((failed + 1)); done; \
	echo "scan shift: $$failed of 2 levels failed"; test $$failed -eq 0

checks-scan-fit_tile checks-scan-emsplit: checks-scan-%: checks-models
	@mkdir -p $(CHECKS_BUILD)/scan/$*
	@rm -f $(CHECKS_BUILD)/scan/$*/scan_tb.sv $(CHECKS_BUILD)/scan/$*/chains.status
	@test -n "$(SCAN_STAGE_$*)" || { echo "scan chains of $*: FAIL, no placed netlist in $(FLOW_BUILD)/$*"; exit 1; }
	@echo "scan chains of $* in $(SCAN_NETLIST_$*)"
	@python3 scripts/scan_chains.py $(SCAN_NETLIST_$*) $(SCAN_BLOCKS_$*) --bench $(CHECKS_BUILD)/scan/$*/scan_tb.sv \
	  --json $(CHECKS_BUILD)/scan/$*/chains.json > $(CHECKS_BUILD)/scan/$*/chains.txt 2>&1; \
	  echo $$? > $(CHECKS_BUILD)/scan/$*/chains.status; grep -E '^scan chains: ' $(CHECKS_BUILD)/scan/$*/chains.txt; \
	  test -s $(CHECKS_BUILD)/scan/$*/scan_tb.sv || { echo "scan chains of $*: FAIL, no bench written"; exit 1; }
	$(call checks_sim,scan/$*,scan_shift_tb,-f $(CHECKS_MODELS) $(SCAN_FILES_$*) $(CHECKS_BUILD)/scan/$*/scan_tb.sv,scan shift)
	@test "$$(cat $(CHECKS_BUILD)/scan/$*/chains.status)" = 0 || { echo "scan chains of $*: FAIL, see $(CHECKS_BUILD)/scan/$*/chains.txt"; exit 1; }

# SLVT share of each level and of the whole block, from the final netlists
SLVT_TILE_NETLIST ?= $(FLOW_BUILD)/fit_tile/final.v
SLVT_TOP_NETLIST ?= $(FLOW_BUILD)/emsplit/final.v

checks-slvt:
	@python3 scripts/slvt_share.py --tile $(SLVT_TILE_NETLIST) --top $(SLVT_TOP_NETLIST)

# placed cells of each level and of the block by kind, from the final layouts
SIZE_TILE_DEF ?= $(FLOW_BUILD)/fit_tile/final.def
SIZE_TOP_DEF ?= $(FLOW_BUILD)/emsplit/final.def
SIZE_TILE_LEF ?= $(TILE_VIEWS)/fit_tile.lef

checks-size:
	@mkdir -p $(CHECKS_BUILD)/size
	@python3 scripts/cell_kinds.py --tile $(SIZE_TILE_DEF) --top $(SIZE_TOP_DEF) --lef $(FLOORPLAN_LEFS) $(SIZE_TILE_LEF) --names $(CHECK_TILE) $(CHECK_TOP) \
	  --json $(CHECKS_BUILD)/size/kinds.json

# flat timing of the routed block in laypnr: both modes at SS and FF, every tile with its own parasitics
FLAT_STAGE ?= final
FLAT_TOP_NETLIST ?= $(FLOW_BUILD)/emsplit/$(FLAT_STAGE).v
FLAT_TILE_NETLIST ?= $(FLOW_BUILD)/fit_tile/$(FLAT_STAGE).v
FLAT_TOP_SPEF ?= $(FLOW_BUILD)/emsplit/final.spef
FLAT_TILE_SPEF ?= $(FLOW_BUILD)/fit_tile/final.spef
FLAT_SKEW_LIMIT ?= 100
FLAT_SDC_func ?= $(call sdc_of,$(CHECK_TOP),func)
FLAT_SDC_shift ?= $(call sdc_of,$(CHECK_TOP),shift)
CHECKS_FLAT := checks-flat-func-slow checks-flat-func-fast checks-flat-shift-slow checks-flat-shift-fast
flat_libs = $(call kit_libs,$(1)) $(KIT_LIB_DIR)/fakeram_256x64.lib

.PHONY: $(CHECKS_FLAT)
checks-flat:
	@failed=0; for run in $(CHECKS_FLAT); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$run || failed=$$((failed + 1)); done; \
	echo "flat timing: $$failed of 4 runs failed"; test $$failed -eq 0

$(CHECKS_FLAT): checks-flat-%:
	@mkdir -p $(CHECKS_BUILD)/flat
	@echo "laypnr scripts/flat_timing.tcl -> $(CHECKS_BUILD)/flat/$*.log"
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	case $$corner in slow) libs="$(call flat_libs,SS)";; fast) libs="$(call flat_libs,FF)";; esac; \
	env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst -, ,$*))) FLAT_TOP=$(CHECK_TOP) FLAT_TILE=$(CHECK_TILE) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	  FLAT_REPORT=$(CHECKS_BUILD)/flat/$*.txt \
	  timeout $(CHECKS_TIMEOUT) $(PNR_EXE) -threads $(TOOL_THREADS) -exit -no_splash scripts/flat_timing.tcl \
	  > $(CHECKS_BUILD)/flat/$*.log 2>&1; status=$$?; \
	grep -E '^flat ' $(CHECKS_BUILD)/flat/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "^flat $$mode $$corner: pass" $(CHECKS_BUILD)/flat/$*.log; then \
	  grep -m 5 -E '^\[ERROR|^Error' $(CHECKS_BUILD)/flat/$*.log; \
	  echo "flat $*: FAIL, laypnr exit $$status (124 is the time-out), log $(CHECKS_BUILD)/flat/$*.log"; exit 1; \
	fi

# the clock distribution's stage: equal buffer stages on a distributed M6 wire, at SS and FF
LINE_CELLS ?= BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
LINE_LENGTHS ?= 60 120 150 180 240
LINE_OHM_PER_UM ?= 13
LINE_FF_PER_UM ?= 0.15
line_libs = $(foreach vt,L R SL,$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz)

.PHONY: clock-line
clock-line:
	@mkdir -p $(CHECKS_BUILD)/line/SS $(CHECKS_BUILD)/line/FF
	@for corner in SS FF; do \
	  case $$corner in SS) libs="$(call line_libs,SS)";; FF) libs="$(call line_libs,FF)";; esac; \
	  env LINE_CELLS="$(LINE_CELLS)" LINE_LENGTHS="$(LINE_LENGTHS)" LINE_OHM_PER_UM=$(LINE_OHM_PER_UM) \
	    LINE_FF_PER_UM=$(LINE_FF_PER_UM) LINE_DIR=$(CHECKS_BUILD)/line/$$corner LINE_LIBS="$$libs" \
	    $(PNR_EXE) -exit -no_splash scripts/clock_line.tcl > $(CHECKS_BUILD)/line/$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/line/$$corner.log; exit 1; }; \
	  grep '^line ' $(CHECKS_BUILD)/line/$$corner.log | sed "s/^line /$$corner /" \
	    || { echo "clock-line: no result at $$corner"; exit 1; }; \
	done

# clock arrivals of the top at SS and FF: tile pins, tile flip-flops by the views, the branches, the
# port registers and the memories; on estimated parasitics at the clock-tree stage, extracted after
CLOCK_STAGE ?= cts
clock_view_SS := slow
clock_view_FF := fast

.PHONY: clock-report
CLOCK_TOP ?= $(FLOW_BUILD)/emsplit
clock-report:
	@mkdir -p $(CHECKS_BUILD)/clock
	@for corner in SS FF; do \
	  case $$corner in SS) libs="$(call view_libs,$(CHECK_TOP),SS)"; view=slow;; FF) libs="$(call view_libs,$(CHECK_TOP),FF)"; view=fast;; esac; \
	  env CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_DB=$(CLOCK_TOP)/$(CLOCK_STAGE).odb \
	    CLOCK_SDC=$(call sdc_of,$(CHECK_TOP),func) CLOCK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    CLOCK_SPEF=$(if $(filter final,$(CLOCK_STAGE)),$(CLOCK_TOP)/final.spef) \
	    CLOCK_TILE_VIEW=$(call tile_views,$(CHECK_TOP))/$(CHECK_TILE)_$$view.lib CLOCK_TILE=$(CHECK_TILE) \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -exit -no_splash scripts/clock_report.tcl > $(CHECKS_BUILD)/clock/$(CLOCK_STAGE)-$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/clock/$(CLOCK_STAGE)-$$corner.log; exit 1; }; \
	  grep '^clock ' $(CHECKS_BUILD)/clock/$(CLOCK_STAGE)-$$corner.log || { echo "clock-report: nothing at $$corner"; exit 1; }; \
	done

# setup slack at the registers' data inputs of a level's final layout at SS, in bins
.PHONY: $(foreach level,$(LEVELS),slack-census-$(level))
$(foreach level,$(LEVELS),slack-census-$(level)): slack-census-%:
	@mkdir -p $(CHECKS_BUILD)/census
	@env CENSUS_LIBS="$(call view_libs,$*,SS)" CENSUS_DB=$(FLOW_BUILD)/$*/final.odb CENSUS_SDC=$(call sdc_of,$*,func) \
	  CENSUS_SPEF=$(FLOW_BUILD)/$*/final.spef $(PNR_EXE) -threads $(TOOL_THREADS) -exit -no_splash scripts/slack_census.tcl \
	  > $(CHECKS_BUILD)/census/$*.log 2>&1 || { tail -20 $(CHECKS_BUILD)/census/$*.log; exit 1; }
	@grep '^census' $(CHECKS_BUILD)/census/$*.log

# the ECO stage's stop on routing violations: the same edit list on the routed tile, where the stage
# must pass, and on a copy with an M2 blockage over the connected pin, where it must stop
STOP_HOME := tests/eco_stop
STOP_DIR ?= $(CHECKS_BUILD)/eco_stop
STOP_DB ?= $(FLOW_BUILD)/fit_tile/routed.odb
STOP_EDITS ?= $(STOP_HOME)/stop.edits
STOP_TIMEOUT ?= 600
STOP_ERROR := eco: the routing left violations

# $(call stop_eco,CASE,DB): the stage as the Makefile runs it, into STOP_DIR/CASE
stop_eco = timeout $(STOP_TIMEOUT) env $(call edit_eco,$(STOP_DIR)/$(1),$(STOP_EDITS),fit_tile) ECO_DB=$(2) \
  $(PNR_EXE) -exit -no_splash flow/eco.tcl > $(STOP_DIR)/$(1)/eco.log 2>&1

.PHONY: eco-stop
eco-stop:
	@rm -rf $(STOP_DIR)/clean $(STOP_DIR)/fault && mkdir -p $(STOP_DIR)/clean $(STOP_DIR)/fault
	@derived=$$(sed -n 's/^# routed layout //p' $(STOP_EDITS)); actual=$$(sha256sum $(STOP_DB:.odb=.def) | cut -d' ' -f1); \
	  if [ "$$derived" != "$$actual" ]; then \
	    echo "eco stop: $(STOP_EDITS) was derived from a routed layout $$derived, and this one is $$actual"; exit 1; fi
	@env FAULT_DB=$(STOP_DB) FAULT_EDITS=$(STOP_EDITS) FAULT_OUT=$(STOP_DIR)/fault/fault.odb \
	  $(PNR_EXE) -exit -no_splash $(STOP_HOME)/plant_fault.tcl > $(STOP_DIR)/fault/plant.log 2>&1 \
	  || { tail -20 $(STOP_DIR)/fault/plant.log; exit 1; }
	@grep '^fault:' $(STOP_DIR)/fault/plant.log || { echo "eco stop: $(STOP_EDITS) connects no pin, so no fault was planted"; exit 1; }
	@passed=0; failed=0; \
	start=$$(date +%s); $(call stop_eco,clean,$(STOP_DB)); status=$$?; \
	echo "clean: exit $$status in $$(( $$(date +%s) - start )) s"; grep -E '^eco: routing violations' $(STOP_DIR)/clean/eco.log; \
	if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); tail -5 $(STOP_DIR)/clean/eco.log; fi; \
	start=$$(date +%s); $(call stop_eco,fault,$(STOP_DIR)/fault/fault.odb); status=$$?; \
	echo "fault: exit $$status in $$(( $$(date +%s) - start )) s"; grep -E '^eco: routing violations|$(STOP_ERROR)' $(STOP_DIR)/fault/eco.log; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '$(STOP_ERROR)' $(STOP_DIR)/fault/eco.log; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); tail -5 $(STOP_DIR)/fault/eco.log; fi; \
	echo "eco stop: $$passed passed, $$failed failed"; test $$failed -eq 0

# release 1.3's testbench and vectors as they stand, every run of it, on the changed top's patched RTL
# and on its final netlist; then the change's own run on the released netlist, where it must fail
RELEASE_BENCH_RUNS := workload config backpressure frame reset degenerate admission random1 random2 random3 order
RELEASE_BENCH_BUILD := $(CHECKS_BUILD)/release_bench
release_bench_files_rtl = -f $(CHECKS_MODELS) $$(cat $(ECO_COPY)/files.f)
release_bench_files_netlist = -f $(CHECKS_MODELS) $(FLOW_BUILD)/fit_tile/final.v $(CHANGE_BUILD)/final.v

# $(call bench_sim,LOG,FILES,ARGUMENTS): one run; exit 0 and BENCH PASS are both needed
bench_sim = timeout $(CHECKS_TIMEOUT) $(SIM_EXE) sim --top $(or $(4),emsplit_tb) --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
  --seed $(CHECKS_SEED) -nospecify $(2) $(3) > $(1) 2>&1 && grep -q '^BENCH PASS' $(1)

.PHONY: checks-release-bench
checks-release-bench: checks-models
	@mkdir -p $(RELEASE_BENCH_BUILD)
	@failed=0; for form in rtl netlist; do for run in $(RELEASE_BENCH_RUNS); do \
	  arguments=$$(python3 -c 'import json,sys; print(json.load(open("design.json"))["bench"]["plusargs"][sys.argv[1]])' $$run); \
	  files="$$(if [ $$form = rtl ]; then echo $(release_bench_files_rtl); else echo $(release_bench_files_netlist); fi)"; \
	  log=$(RELEASE_BENCH_BUILD)/$$form-$$run.log; \
	  if $(call bench_sim,$$log,$$files tests/emsplit_tb.sv,$$arguments); then echo "release bench $$form $$run: pass"; \
	  else echo "release bench $$form $$run: FAIL, log $$log"; failed=$$((failed + 1)); fi; \
	done; done; \
	log=$(RELEASE_BENCH_BUILD)/released-split.log; \
	if $(call bench_sim,$$log,-f $(CHECKS_MODELS) $(FLOW_BUILD)/fit_tile/final.v $(FLOW_BUILD)/emsplit/final.v $(ECO_COPY)/tests/emsplit_tb.sv,+test=split +split_vectors=$(ECO_COPY)/tests/cases/emsplit_split); then \
	  echo "change's split run on the released netlist: passed, so it cannot tell the rules apart"; failed=$$((failed + 1)); \
	elif grep -q 'BENCH FAIL' $$log; then echo "change's split run on the released netlist: fails, as it must ($$(grep -c -i error $$log) error lines)"; \
	else echo "change's split run on the released netlist: ended without a verdict, log $$log"; failed=$$((failed + 1)); fi; \
	echo "release bench: $$failed failed"; test $$failed -eq 0

# the derivative's admission run on its own copy, where it must pass, and on a copy whose admission
# rule leaves the pending limit P out, where it must fail
FAULT_DIR := $(CHECKS_BUILD)/admission_fault
design_list = python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]) if sys.argv[2] == "files" else d["bench"]["plusargs"][sys.argv[2]])'

.PHONY: check-admission-fault
check-admission-fault: checks-models $(FLOW_BUILD)/$(DERIVED)/stamps/copy.done
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@cp -r $(DERIVED_COPY)/rtl $(FAULT_DIR)/rtl
	@patch -s -p1 -d $(FAULT_DIR) < tests/cases/$(DERIVED)/admission_without_p.patch
	@files=$$($(design_list) $(design_json_$(DERIVED)) files); arguments=$$($(design_list) $(design_json_$(DERIVED)) admission); \
	faulty=$$(echo $$files | sed 's|$(DERIVED_COPY)/rtl/|$(FAULT_DIR)/rtl/|g'); bench=$(DERIVED_COPY)/tests/$(DERIVED)_tb.sv; failed=0; \
	if $(call bench_sim,$(FAULT_DIR)/correct.log,-f $(CHECKS_MODELS) $$files $$bench,$$arguments,$(DERIVED)_tb); then \
	  echo "admission run on the derivative: pass"; \
	else echo "admission run on the derivative: FAIL, log $(FAULT_DIR)/correct.log"; failed=1; fi; \
	if $(call bench_sim,$(FAULT_DIR)/faulty.log,-f $(CHECKS_MODELS) $$faulty $$bench,$$arguments,$(DERIVED)_tb); then \
	  echo "admission run without P: passed, so the bench cannot see P"; failed=1; \
	elif grep -q '^BENCH FAIL' $(FAULT_DIR)/faulty.log; then \
	  echo "admission run without P: fails, as it must"; grep -E 'admitted although|too soon for the count' $(FAULT_DIR)/faulty.log | head -3; \
	else echo "admission run without P: ended without a verdict, log $(FAULT_DIR)/faulty.log"; failed=1; fi; \
	test $$failed -eq 0

# the grade's frame run on its own copy, where it must pass, and on two faulty copies, where it must
# fail: one whose frame timer still counts release 1.4's 1,536 cycles, which the run's first
# markers catch, and one whose timer takes a marker 1,536 cycles after the last as in time too,
# which only the run's closing sequence of markers catches
FRAME_FAULT_DIR := $(CHECKS_BUILD)/frame_fault
FRAME_FAULT_RUN ?= frame
FRAME_FAULTS := frame_1536 frame_either

.PHONY: check-frame-fault
check-frame-fault: checks-models $(FLOW_BUILD)/$(GRADE)/stamps/copy.done
	@rm -rf $(FRAME_FAULT_DIR) && mkdir -p $(FRAME_FAULT_DIR)
	@for fault in $(FRAME_FAULTS); do \
	  cp -r $(GRADE_COPY)/rtl $(FRAME_FAULT_DIR)/$$fault && mkdir -p $(FRAME_FAULT_DIR)/$$fault.root && mv $(FRAME_FAULT_DIR)/$$fault $(FRAME_FAULT_DIR)/$$fault.root/rtl \
	    && patch -s -p1 -d $(FRAME_FAULT_DIR)/$$fault.root < tests/cases/$(GRADE)/$$fault.patch || exit 1; \
	done
	@files=$$($(design_list) $(design_json_$(GRADE)) files); arguments=$$($(design_list) $(design_json_$(GRADE)) $(FRAME_FAULT_RUN)); \
	bench=$(GRADE_COPY)/tests/$(GRADE)_tb.sv; failed=0; \
	if $(call bench_sim,$(FRAME_FAULT_DIR)/correct.log,-f $(CHECKS_MODELS) $$files $$bench,$$arguments,$(GRADE)_tb); then \
	  echo "frame run on the grade: pass"; \
	else echo "frame run on the grade: FAIL, log $(FRAME_FAULT_DIR)/correct.log"; failed=1; fi; \
	for fault in $(FRAME_FAULTS); do \
	  faulty=$$(echo $$files | sed "s|$(GRADE_COPY)/rtl/|$(FRAME_FAULT_DIR)/$$fault.root/rtl/|g"); \
	  if $(call bench_sim,$(FRAME_FAULT_DIR)/$$fault.log,-f $(CHECKS_MODELS) $$faulty $$bench,$$arguments,$(GRADE)_tb); then \
	    echo "frame run with $$fault: passed, so the bench cannot see that timer"; failed=1; \
	  elif grep -q '^BENCH FAIL' $(FRAME_FAULT_DIR)/$$fault.log; then \
	    echo "frame run with $$fault: fails, as it must"; grep -m 2 -E 'frame_error' $(FRAME_FAULT_DIR)/$$fault.log; \
	  else echo "frame run with $$fault: ended without a verdict, log $(FRAME_FAULT_DIR)/$$fault.log"; failed=1; fi; \
	done; \
	test $$failed -eq 0
