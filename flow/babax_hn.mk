# top level babax_hn: bank views, bump map, congestion and a snapshot; make <target> LEVEL=babax_hn

TOP_BUILD := build/babax_hn
MODES ?= func fold shift
TOP_SCRATCH := build/work/flow_top
BANK_VIEWS := build/hn_bank/views
BANK_PLACED := $(lastword $(wildcard build/hn_bank/3_place.odb build/hn_bank/4_cts.odb build/hn_bank/6_final.odb))
BANK_SPEF := $(if $(filter %6_final.odb,$(BANK_PLACED)),build/hn_bank/6_final.spef)

# the bank's views once it is placed, else a stand-in outline without timing; the outline stays out
# of the top's own folder, since the GDS merge reads every LEF beside the DEF
BANK_STUB_LEF := $(TOP_BUILD)/stub/hn_bank_stub.lef
ifeq ($(LEVEL),babax_hn)
ifneq ($(wildcard $(BANK_VIEWS)/hn_bank.lef),)
FLOW_LEFS += $(BANK_VIEWS)/hn_bank.lef
FLOW_SS_LIBS += $(BANK_VIEWS)/hn_bank_SS.lib
FLOW_FF_LIBS += $(BANK_VIEWS)/hn_bank_FF.lib
else
FLOW_LEFS += $(BANK_STUB_LEF)
endif
$(TOP_BUILD)/1_synth.key: $(BANK_STUB_LEF)

# the GDS merge takes the banks' layout from the routed bank
LEVEL_GDS := $(abspath build/hn_bank/6_final.gds)
$(TOP_BUILD)/6_final.gds: $(LEVEL_GDS)

# the views are hashed into the synthesis key, and so into every later stage's, so new views rerun
# the top; synthesis itself still reads the stub, whose file list was exported before this line
BLACKBOX_FILES += $(wildcard $(BANK_VIEWS)/hn_bank.lef $(BANK_VIEWS)/hn_bank_SS.lib $(BANK_VIEWS)/hn_bank_FF.lib)

# the hand-off views time the banks by their own views, one corner a session
HANDOFF_BLOCK_LIBS := $(BANK_VIEWS)/hn_bank_%.lib
endif

$(BANK_STUB_LEF): scripts/top_bank_stub.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/top_bank_stub.py --verilog $(TOP_BUILD)/hn_bank_stub.sv $@

# bank views, one corner a session
VIEW_LIBS_SS := $(call cell_libs,SS,$(VT_ALL)) $(LIB_DIR)/fakeram_256x64.lib
VIEW_LIBS_FF := $(call cell_libs,FF,$(VT_ALL)) $(LIB_DIR)/fakeram_256x64.lib
VIEW_LIBS_TT := $(call cell_libs,TT,$(VT_ALL)) $(LIB_DIR)/fakeram_256x64.lib

BANK_VIEW_ENV = VIEW_DIR=$(BANK_VIEWS) VIEW_CELL=hn_bank VIEW_CLOCKS=constraints/hn_bank/clock.sdc \
  VIEW_ODB=$(BANK_PLACED) VIEW_SPEF=$(BANK_SPEF)

$(BANK_VIEWS)/hn_bank.lef: $(BANK_PLACED) flow/lib/views.tcl constraints/hn_bank/clock.sdc
	@test -n "$(BANK_PLACED)" || { echo "no placed bank in build/hn_bank"; exit 1; }
	@mkdir -p $(@D) $(TOP_SCRATCH)
	VIEW_CORNER=SS VIEW_LIBS="$(VIEW_LIBS_SS)" $(BANK_VIEW_ENV) \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit -log $(TOP_SCRATCH)/views_SS.log flow/lib/views.tcl > /dev/null
	VIEW_CORNER=FF VIEW_LIBS="$(VIEW_LIBS_FF)" $(BANK_VIEW_ENV) \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit -log $(TOP_SCRATCH)/views_FF.log flow/lib/views.tcl > /dev/null
	VIEW_CORNER=TT VIEW_LIBS="$(VIEW_LIBS_TT)" $(BANK_VIEW_ENV) \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit -log $(TOP_SCRATCH)/views_TT.log flow/lib/views.tcl > /dev/null

top_views: $(BANK_VIEWS)/hn_bank.lef

# bump map for sign-off's power sources
flow/babax_hn/bumps.toml: $(TOP_BUILD)/2_floorplan.odb scripts/top_bumps.py
	$(OPENROAD) -python -no_splash -exit scripts/top_bumps.py $< $@

top_bumps: flow/babax_hn/bumps.toml

# global route of the placed top, then overflow by layer and by part of the floorplan
TOP_GROUTE := $(REPORTS)/3_top_groute
$(TOP_GROUTE).congestion: export FLOW_GROUTE_OUT := $(TOP_GROUTE)
$(TOP_GROUTE).congestion: $(TOP_BUILD)/3_place.odb flow/babax_hn/global_route.tcl scripts/top_congestion.py
	$(call run_openroad,3_top_groute,flow/babax_hn/global_route.tcl)
	$(OPENROAD) -python -no_splash -exit scripts/top_congestion.py $(TOP_BUILD)/3_place.odb \
	  $(LOGS)/3_top_groute.log $(TOP_GROUTE)_congestion.rpt > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

top_congestion: $(TOP_GROUTE).congestion

# M6 and M7 usage of the routed top by part of the floorplan and by bus, from the route guides
$(REPORTS)/5_1_grt_route_usage.rpt: $(TOP_BUILD)/5_1_grt.odb scripts/top_route_usage.py
	$(OPENROAD) -python -no_splash -exit scripts/top_route_usage.py $< > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	grep -v "^\[WARNING ORD-0039\]\|memory leak" $@.new > $@
	rm -f $@.new
	cat $@

top_route_usage: $(REPORTS)/5_1_grt_route_usage.rpt

# placed top as a small picture, drawn like the bank's
top_snapshot: $(TOP_BUILD)/3_place.odb scripts/plot_placement.py
	$(OPENROAD) -python scripts/plot_placement.py $< runs/babax_hn_place.png 2>&1 | grep -v "^\[WARNING ORD-0039\]"; exit $${PIPESTATUS[0]}


.PHONY: top_views top_bumps top_congestion top_route_usage top_snapshot
