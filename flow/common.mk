# shared flow rules; a level's own settings are in flow/$(LEVEL)/config.mk

LEVEL ?= hn_bank
NUM_THREADS ?= 8
CTS_FROM ?= 4_1_stitch
FINAL_FROM ?= 5_3_eco
SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= $(or $(PYTHON_EXE),python3)

BUILD := build/$(LEVEL)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

# kit views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(2),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
VT_ALL := RVT LVT SLVT
SS_LIBS := $(call cell_libs,SS,$(VT_ALL))
FF_LIBS := $(call cell_libs,FF,$(VT_ALL))
CELL_LEFS := $(foreach vt,$(VT_ALL),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
# typical-only macro views serve both corners, the fast one under its own library name
MACRO_FF_LIBS := $(foreach macro,$(MACROS),$(BUILD)/views/$(macro)_ff.lib)

# never used: tiny drives and flops without a scan twin; scan flops come in by the swap
# after placement, so synthesis never maps them and repair may then size them
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
SYNTH_ONLY_DONT_USE := SDF*

export FLOW_LEVEL := $(LEVEL)
export FLOW_BUILD := $(BUILD)
export FLOW_REPORTS := $(REPORTS)
export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_LEFS := $(CELL_LEFS) $(MACRO_LEFS)
export FLOW_SS_LIBS := $(SS_LIBS) $(MACRO_LIBS)
export FLOW_FF_LIBS := $(FF_LIBS) $(MACRO_FF_LIBS)
export FLOW_DONT_USE := $(DONT_USE)
export FLOW_SDC := $(FLOW_SDC_FILE)
export FLOW_THREADS := $(NUM_THREADS)

# a stage is keyed by the hash of its inputs' content and settings; the key file
# is rewritten only when the hash changes, so dates never trigger a rerun
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(strip $(2))'; } | sha256sum | cut -c1-16 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

define run_openroad
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { grep -v "STA-1111" $(LOGS)/$(1).log | tail -30; echo "$(1) failed, log in $(LOGS)/$(1).log"; exit 1; }
endef

LEVEL_TCL := $(wildcard $(foreach part,setup floorplan pdn place clock_trunk,flow/$(LEVEL)/$(part).tcl))
SDC_FILES := $(wildcard constraints/$(LEVEL)/*.sdc)

# synthesis
export SYNTH_TOP := $(LEVEL)
export SYNTH_FILES := $(RTL_FILES)
export SYNTH_PACKAGES := $(RTL_PACKAGES)
export SYNTH_BLACKBOXES := $(BLACKBOXES)
export SYNTH_BLACKBOX_FILES := $(BLACKBOX_FILES)
export SYNTH_MAP_LIBS := $(call cell_libs,SS,$(SYNTH_VT))
export SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib
export SYNTH_CELL_LIBS := $(SS_LIBS) $(MACRO_LIBS)
export SYNTH_DONT_USE := $(DONT_USE) $(SYNTH_ONLY_DONT_USE)
export SYNTH_PERIOD_PS := $(CLOCK_PERIOD_PS)
export SYNTH_CLOCK_GATE := $(CLOCK_GATE_CELL)
export SYNTH_CLOCK_GATE_MIN := $(CLOCK_GATE_MIN)
export SYNTH_TIEHI := TIEHIx1_ASAP7_75t_$(call vt_tag,$(firstword $(SYNTH_VT))) H
export SYNTH_TIELO := TIELOx1_ASAP7_75t_$(call vt_tag,$(firstword $(SYNTH_VT))) L
export SYNTH_BUFFER := BUFx2_ASAP7_75t_$(call vt_tag,$(firstword $(SYNTH_VT))) A Y
export SYNTH_NETLIST := $(BUILD)/1_synth.v
export SYNTH_STAT := $(REPORTS)/1_synth.stat

$(BUILD)/1_synth.key: FORCE
	$(call stage_key,$(RTL_PACKAGES) $(RTL_FILES) $(BLACKBOX_FILES) flow/synth/synth.tcl scripts/cell_count.py flow/$(LEVEL)/config.mk,\
	  $(SYNTH_MAP_LIBS) $(SYNTH_FLOP_LIB) $(SYNTH_CELL_LIBS) $(SYNTH_PERIOD_PS) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN) $(SYNTH_BLACKBOXES) $(SYNTH_DONT_USE))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	@mkdir -p $(REPORTS) $(LOGS)
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth/synth.tcl > /dev/null \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@$(PYTHON) scripts/cell_count.py $(REPORTS)/1_synth.stat | tee $(REPORTS)/1_synth.cells

# floorplan, power grid and placement stages, each saved as a database
STAGE_INPUTS := flow/lib/flow.tcl $(LEVEL_TCL) $(SDC_FILES) flow/$(LEVEL)/config.mk

# a level may run a stage by a script of its own, flow/<level>/stage_<script>.tcl, in place of
# the shared one; a level without one keeps the shared script and its key
stage_script = $(firstword $(wildcard flow/$(LEVEL)/stage_$(1).tcl) flow/lib/$(1).tcl)

define stage
$(BUILD)/$(1).key: $(BUILD)/$(2).key FORCE
	$$(call stage_key,$$< $(call stage_script,$(3)) $(4) $(STAGE_INPUTS),$(FLOW_DONT_USE) $(MACROS) $(FLOW_SDC_FILE) $(NUM_THREADS))

$(BUILD)/$(1).odb: export FLOW_PREVIOUS := $(2)
$(BUILD)/$(1).odb: $(BUILD)/$(1).key $(BUILD)/$(2).$(if $(filter 1_synth,$(2)),v,odb) $(MACRO_FF_LIBS)
	$$(call run_openroad,$(1),$(call stage_script,$(3)))
endef

$(BUILD)/views/%_ff.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed 's/^library *( *$*)/library ($*_ff)/' $< > $@

$(eval $(call stage,2_floorplan,1_synth,floorplan))
$(eval $(call stage,3_1_global_place,2_floorplan,global_place))
$(eval $(call stage,3_2_resize,3_1_global_place,resize))
$(eval $(call stage,3_3_detail_place,3_2_resize,detail_place))
$(eval $(call stage,3_4_scan,3_3_detail_place,scan))
$(eval $(call stage,3_place,3_4_scan,repair_timing))
$(eval $(call stage,4_1_stitch,3_place,stitch))
$(eval $(call stage,4_cts,$(CTS_FROM),cts))
$(eval $(call stage,5_1_grt,4_cts,grt))
$(eval $(call stage,5_2_route,5_1_grt,route))
# the routed database's ECO stage; a level with flow/<level>/eco.tcl also gets a timing round there
ECO_INPUTS := flow/lib/eco_timing.tcl $(wildcard flow/$(LEVEL)/eco.tcl)
$(if $(filter 5_3_eco 5_4_nets 5_5_vt 5_6_close,$(FINAL_FROM)),$(eval $(call stage,5_3_eco,5_2_route,eco,$(ECO_INPUTS))))
# the net ECO on the ECO stage's routed database (new cells, only their nets routed again),
# threshold-voltage swaps on its result, and the closing stage's buffers and swaps on theirs, for a
# level whose FINAL_FROM names them
NETS_INPUTS := flow/lib/extract.tcl flow/lib/reroute.tcl $(wildcard flow/$(LEVEL)/nets.tcl)
$(if $(filter 5_4_nets 5_5_vt 5_6_close,$(FINAL_FROM)),$(eval $(call stage,5_4_nets,5_3_eco,net_eco,$(NETS_INPUTS))))
VT_INPUTS := flow/lib/vt_sessions.tcl flow/lib/vt_mode.tcl $(wildcard flow/$(LEVEL)/vt.tcl)
$(if $(filter 5_5_vt 5_6_close,$(FINAL_FROM)),$(eval $(call stage,5_5_vt,5_4_nets,vt_eco,$(VT_INPUTS))))
CLOSE_INPUTS := flow/lib/extract.tcl flow/lib/reroute.tcl $(VT_INPUTS) $(wildcard flow/$(LEVEL)/close.tcl)
$(if $(filter 5_6_close,$(FINAL_FROM)),$(eval $(call stage,5_6_close,5_5_vt,close_eco,$(CLOSE_INPUTS))))
$(eval $(call stage,6_final,$(FINAL_FROM),final))

# GDS: the routed DEF streamed with the cells' and macros' layouts by the platform's merge script
KLAYOUT_LYT := $(BUILD)/klayout.lyt
$(KLAYOUT_LYT): $(BUILD)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(FLOW_LEFS) --reference-dir $(abspath $(BUILD)) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map)

CELL_GDS := $(foreach vt,$(VT_ALL),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
$(BUILD)/6_final.gds: $(KLAYOUT_LYT) $(BUILD)/6_final.odb
	cd $(BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=6_final.def \
	  -rd in_files="$(CELL_GDS) $(LEVEL_GDS)" -rd seal_file="" -rd out_file=6_final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map=$(wildcard $(PLATFORM_DIR)/*map) \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1 || { tail -20 logs/6_gds.log; exit 1; }

cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
nets: $(BUILD)/5_4_nets.odb
vt: $(BUILD)/5_5_vt.odb
close: $(BUILD)/5_6_close.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# congestion on the placed database, and a picture of it
$(REPORTS)/3_groute.rpt: $(BUILD)/3_place.odb flow/lib/global_route.tcl scripts/groute_summary.py
	$(call run_openroad,3_groute,flow/lib/global_route.tcl)
	$(PYTHON) scripts/groute_summary.py $(LOGS)/3_groute.log | tee $(REPORTS)/3_groute.congestion

# nets that the first global route sends over 1.5 times their half-perimeter
$(REPORTS)/5_1_grt_detours.rpt: $(BUILD)/5_1_grt.odb scripts/route_detours.py
	$(PYTHON) scripts/route_detours.py $(REPORTS)/5_1_grt_first.boxes $(BUILD)/5_1_grt_first.guide > $@ \
	  || { rm -f $@; exit 1; }
	@head -4 $@

detours: $(REPORTS)/5_1_grt_detours.rpt

PLACE_IMAGE := runs/$(LEVEL)_place.png
$(PLACE_IMAGE): $(BUILD)/3_place.odb scripts/plot_placement.py
	$(OPENROAD) -python scripts/plot_placement.py $< $@ 2>&1 | grep -v "^\[WARNING ORD-0039\]"; exit $${PIPESTATUS[0]}

# the sign-off tool's early checks on the placed database, in a folder of their own
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
signoff-early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff_early

# the quick gate for every change: through scan swap, with each mode's constraints
CI_STAGE := 3_4_scan
ci-place: $(BUILD)/$(CI_STAGE).odb
	@for mode in $(MODES); do \
	  echo "checks in mode $$mode"; \
	  FLOW_SDC=constraints/$(LEVEL)/$$mode.sdc FLOW_CHECK_STAGE=$(CI_STAGE) \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/lib/ci_checks.tcl > $(LOGS)/ci_$$mode.log 2>&1 \
	    || { grep -v STA-1111 $(LOGS)/ci_$$mode.log | tail -20; exit 1; }; \
	done
	$(OPENROAD) -python scripts/check_floorplan.py $(LEVEL) $(BUILD)/$(CI_STAGE).odb 2>&1 | grep -v "^\[WARNING ORD-0039\]"; \
	  exit $${PIPESTATUS[0]}

# each mode's figures on a saved stage, one session a mode: make modes STAGE=5_1_grt
STAGE ?= 5_1_grt
modes:
	@for mode in $(MODES); do \
	  FLOW_SDC=constraints/$(LEVEL)/$$mode.sdc FLOW_MODE_STAGE=$(STAGE) \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/lib/mode_report.tcl > $(LOGS)/$(STAGE)_$$mode.log 2>&1 \
	    || { grep -v STA-1111 $(LOGS)/$(STAGE)_$$mode.log | tail -20; exit 1; }; \
	  head -5 $(REPORTS)/$(STAGE)_$$mode.rpt; \
	done

.PHONY: modes

ROUTE_IMAGE := runs/$(LEVEL)_route.png
$(ROUTE_IMAGE): $(BUILD)/6_final.odb scripts/plot_placement.py
	$(OPENROAD) -python scripts/plot_placement.py $< $@ 2>&1 | grep -v "^\[WARNING ORD-0039\]"; exit $${PIPESTATUS[0]}

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb
groute: $(REPORTS)/3_groute.rpt
image: $(PLACE_IMAGE)
route_image: $(ROUTE_IMAGE)

clean_level:
	rm -rf $(BUILD)

.PHONY: cts grt route eco nets vt close final gds detours
.PHONY: FORCE ci-place signoff-early synth floorplan global_place place groute image route_image clean_level
.SECONDARY:
.DELETE_ON_ERROR:
FORCE:

# any script in the flow's environment, for a look at a saved stage: make run-tcl TCL=file
run-tcl:
	$(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(TCL)

.PHONY: run-tcl

# scan shift through every chain of the final netlist; the top takes the bank's final netlist
SCAN_SHIFT_BANK := $(if $(filter babax_hn,$(LEVEL)),--bank-netlist build/hn_bank/6_final.v --bank-report build/hn_bank/reports/scan_chains.rpt)
scan-shift: $(BUILD)/6_final.odb
	bash scripts/scan_shift.sh $(LEVEL) $(BUILD)/6_final.v $(REPORTS)/scan_chains.rpt $(SCAN_SHIFT_BANK)

.PHONY: scan-shift

# hand-off views of the final layout: make views LEVEL=...
# every call writes them again from the final database as build/ holds it and never runs the flow,
# so that the views are those of the signed-off layout; a missing or empty input stops it
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := SS TT FF
HANDOFF_CLOCKS := $(firstword $(wildcard constraints/$(LEVEL)/clock.sdc constraints/$(LEVEL)/clocks.sdc))
handoff_libs = $(call cell_libs,$(1),$(VT_ALL)) $(MACRO_LIBS) $(subst %,$(1),$(HANDOFF_BLOCK_LIBS))
HANDOFF_INPUTS = $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(call handoff_libs,$(corner)))
HANDOFF_FILES = $(addprefix $(HANDOFF)/$(LEVEL),.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(MODES),_$(mode).sdc))

define handoff_session
	@echo "views: $(1), log in $(LOGS)/handoff_$(1).log"
	@$(2) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(3) > $(LOGS)/handoff_$(1).log 2>&1 \
	  || { grep -v STA-1111 $(LOGS)/handoff_$(1).log | tail -20; echo "views: $(1) failed, log in $(LOGS)/handoff_$(1).log"; exit 1; }

endef

# the Liberty and the modes' port budgets are timed on the hand-off's own extraction
views: export HANDOFF_DIR := $(HANDOFF)
views: export VIEW_DIR := $(HANDOFF)
views: export VIEW_CELL := $(LEVEL)
views: export VIEW_CLOCKS := $(HANDOFF_CLOCKS)
views: export VIEW_ODB := $(BUILD)/6_final.odb
views: export VIEW_SPEF := $(HANDOFF)/$(LEVEL)_SS.spef
views:
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(LOGS) $(REPORTS)
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	$(call handoff_session,netlist,,flow/lib/handoff.tcl)
	$(foreach corner,$(VIEW_CORNERS),$(call handoff_session,$(corner),VIEW_CORNER=$(corner) VIEW_LIBS="$(call handoff_libs,$(corner))",flow/lib/views.tcl))
	$(foreach mode,$(MODES),$(call handoff_session,$(mode),FLOW_SDC=constraints/$(LEVEL)/$(mode).sdc,flow/lib/handoff_sdc.tcl))
	@for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	$(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl 2>&1 | tee $(REPORTS)/views.rpt; \
	  exit $${PIPESTATUS[0]}

.PHONY: views
