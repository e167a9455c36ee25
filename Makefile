# Dagupan-DIR build, test and sign-off

SHELL       := /bin/bash
TOP         := dagupan_dir
CONFIG      := signoff/$(TOP).toml
NUM_CORES   ?= 8
export TMPDIR ?= /tmp

RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all lint bench bench-fast mutants model xcheck ci early check-floorplan clean bumps views signoff \
        signoff-release scan-shift check-final

all: place

# RTL checks
# the macro and cell models only resolve the instances, so their own warnings are off
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Irtl --top-module $(TOP) \
	  tests/lint.vlt tb/dir_tb_pkg.sv tb/models/*.v $(RTL)

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# 1.1 GHz speed grade: the bench on its own design description, generated from design.json
FAST_CONFIG := signoff/$(TOP)_fast.toml
FAST_DESIGN := build/design_fast.json

$(FAST_DESIGN): design.json scripts/fast_design.py
	@mkdir -p $(@D)
	python3 scripts/fast_design.py design.json $@

bench-fast: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) --only lock,design,bench --out build/signoff/bench-fast

model:
	bash model/run.sh

xcheck:
	bash tests/xcheck.sh

include flow/Makefile.inc

# bump feed points for the IR check, from the grid
bumps: signoff/bumps.toml
signoff/bumps.toml: $(FLOW_BUILD)/2_4_pdn.odb flow/settings.tcl scripts/bumps.tcl
	openroad -no_init -no_splash -threads 1 -exit scripts/bumps.tcl > $(FLOW_BUILD)/logs/bumps.log 2>&1
	@tail -n 3 $(FLOW_BUILD)/logs/bumps.log

# hand-off views: GDS, netlist, SPEF and timing model by corner, SDC by mode, the abstract, and the pin order of the
# edges that face a neighbour. Each OpenROAD session loads one corner or one mode.
VIEWS_DIR    := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
PIN_EDGES    := west east north south
VIEW_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_PINS    := $(foreach edge,$(PIN_EDGES),$(VIEWS_DIR)/pin_order/$(edge).txt)
VIEW_BASE    := $(VIEWS_DIR)/base_layers.txt $(VIEWS_DIR)/spare_cells.txt
VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .gds) $(VIEW_MODELS) $(VIEW_PINS) $(VIEW_BASE) \
         $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc $(VIEWS_DIR)/$(TOP)_fast_$(mode).sdc) \
         $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_LOG = $(FLOW_BUILD)/logs/views_$(1).log
VIEWS_FAIL = || { rm -f $@; tail -n 20 $(call VIEWS_LOG,$(1)); exit 1; }

.PHONY: pin-order model-check update-views
views: $(VIEWS)
pin-order: $(VIEW_PINS)

# The whole sign-off run compares the committed views with these.
signoff: views

$(VIEWS_DIR)/$(TOP).lef: $(FLOW_BUILD)/final.odb flow/settings.tcl flow/views.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	FLOW_VIEW=abstract VIEWS_DIR=$(VIEWS_DIR) $(FLOW_OPENROAD) flow/views.tcl > $(call VIEWS_LOG,abstract) 2>&1 \
	  $(call VIEWS_FAIL,abstract)
	@tail -n 1 $(call VIEWS_LOG,abstract)

# SDC by mode for each grade: the 1.0 GHz design, and the 1.1 GHz speed grade (_fast)
$(VIEWS_DIR)/$(TOP)_fast_%.sdc: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef constraints/%.sdc flow/settings.tcl \
    flow/views.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	FLOW_VIEW=$* VIEWS_SDC=$@ CORE_PERIOD_PS=909 MAX_DELAY_PS=909 $(FLOW_OPENROAD) flow/views.tcl \
	  > $(call VIEWS_LOG,fast_$*) 2>&1 $(call VIEWS_FAIL,fast_$*)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef constraints/%.sdc flow/settings.tcl \
    flow/views.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	FLOW_VIEW=$* VIEWS_SDC=$@ CORE_PERIOD_PS=1000 MAX_DELAY_PS=1000 $(FLOW_OPENROAD) flow/views.tcl \
	  > $(call VIEWS_LOG,$*) 2>&1 $(call VIEWS_FAIL,$*)

$(VIEWS_DIR)/$(TOP)_%.lib: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_SDC) flow/settings.tcl flow/views.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	FLOW_VIEW=$* VIEWS_DIR=$(VIEWS_DIR) $(FLOW_OPENROAD) flow/views.tcl > $(call VIEWS_LOG,$*) 2>&1 $(call VIEWS_FAIL,$*)

$(VIEW_PINS) &: $(FLOW_BUILD)/final.odb flow/settings.tcl scripts/pin_order.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	VIEWS_DIR=$(VIEWS_DIR) $(FLOW_OPENROAD) scripts/pin_order.tcl > $(call VIEWS_LOG,pin_order) 2>&1 \
	  $(call VIEWS_FAIL,pin_order)
	@grep '^pin order' $(call VIEWS_LOG,pin_order)

# base-layer digest and spare-cell list
$(VIEW_BASE) &: $(FLOW_BUILD)/final.odb flow/settings.tcl scripts/base_layers.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	VIEWS_DIR=$(VIEWS_DIR) $(FLOW_OPENROAD) scripts/base_layers.tcl > $(call VIEWS_LOG,base_layers) 2>&1 \
	  $(call VIEWS_FAIL,base_layers)
	@tail -n 1 $(call VIEWS_LOG,base_layers)

# ASAP7 has one set of extraction rules, so the three corners get the same parasitics.
$(VIEWS_DIR)/$(TOP)_%.spef: $(FLOW_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the committed abstract, timing models, pin order, base-layer digest and spare-cell list, from the final database
update-views: $(VIEWS_DIR)/$(TOP).lef $(VIEW_MODELS) $(VIEW_PINS) $(VIEW_BASE)
	mkdir -p views/pin_order
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEW_MODELS) $(VIEW_BASE) views/
	cp $(VIEW_PINS) views/pin_order/

# SS timing model against the flat block, two sta sessions on the same parasitics
model-check: $(VIEWS_DIR)/$(TOP)_SS.lib $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef constraints/func.sdc \
    flow/settings.tcl scripts/model_check.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	MODEL_SIDE=flat VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -threads $(OPENROAD_THREADS) -exit \
	  scripts/model_check.tcl > $(call VIEWS_LOG,model_check_flat) 2>&1 \
	  || { tail -n 20 $(call VIEWS_LOG,model_check_flat); exit 1; }
	MODEL_SIDE=model VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -threads $(OPENROAD_THREADS) -exit \
	  scripts/model_check.tcl > $(call VIEWS_LOG,model_check) 2>&1 \
	  || { tail -n 20 $(call VIEWS_LOG,model_check); exit 1; }
	@sed -n '/^interface/,$$p' $(call VIEWS_LOG,model_check)

# scan shift simulation through every chain
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAINS  := $(FLOW_BUILD)/reports/scan_chains.txt
$(FLOW_BUILD)/final.v: $(FINAL_ODB) ;
$(FLOW_BUILD)/4_5_stitch.v $(SCAN_CHAINS): $(FLOW_BUILD)/4_5_stitch.odb ;
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	bash tests/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# full sign-off from the routed design: the signoff command under both grades' configurations, and the project's
# own scripts. Each configuration gets a record run, a plain run or the release bars, as scripts/signoff.sh says,
# and the last lines say which.
signoff: $(FINAL_GDS) signoff/bumps.toml
	bash scripts/signoff.sh

# the release bars alone on the build as it is: nothing is built or rebuilt, and the recorded figures must be
# committed
signoff-release:
	bash scripts/signoff.sh --release-only

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: $(PLACED_ODB)
	$(CHECK_FLOORPLAN) $(PLACED_ODB)

# the targets that the signoff command does not measure, on the routed database
check-final: $(FINAL_ODB)
	CHECK_ODB=$(FINAL_ODB) openroad -no_init -no_splash -threads 4 -exit scripts/check_final.tcl

# continuous integration: the README's test command
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*
