# ECO revision: halt on error, built from a patched copy of the frozen RTL and bench

ECO_BUILD  ?= build/eco
ECO_CONFIG := eco/dagupan_dir_eco.toml

.PHONY: eco-src eco-bench eco-faults eco-xcheck eco-synth eco-base-check eco-layout

eco-src:
	bash eco/apply.sh $(ECO_BUILD)

eco-bench: eco-src
	signoff run $(ECO_CONFIG) -D eco=$(ECO_BUILD) --only design,bench --out build/signoff/eco-bench

# the planted faults of the new logic, each caught by the bench
eco-faults: eco-src
	signoff run $(ECO_CONFIG) -D eco=$(ECO_BUILD) --only design,bench,faults --out build/signoff/eco-faults

eco-xcheck: eco-src
	sh $(ECO_BUILD)/src/tests/xcheck.sh

# Synthesis of the patched copy by the release's own synthesis rule, into $(ECO_BUILD)/flow/1_synth.v. Sign-off's
# equiv check compares the ECO database with it.
ECO_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('$(ECO_BUILD)/design.json'))['files']))")

eco-synth: eco-src
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD)/flow FLOW_RTL="$(ECO_RTL)" \
	  FLOW_INCLUDES=$(ECO_BUILD)/src/rtl $(ECO_BUILD)/flow/1_synth.v

# Metal-only change on the release 1.3 database. The base layers are checked against the released digest first.
# The change leaves the old wires in place, and its report lists the nets that the ECO route must route again.
ECO_BASE_ODB    ?= build/flow/final.odb
ECO_BASE_DIGEST ?= views/base_layers.txt
ECO_LAYOUT      := $(ECO_BUILD)/layout

eco-base-check:
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_BASE_DIGEST=$(ECO_BASE_DIGEST) \
	  $(FLOW_OPENROAD) eco/base_check.tcl

eco-layout: eco-base-check
	@mkdir -p $(ECO_LAYOUT)
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_OUT_ODB=$(ECO_LAYOUT)/halt_eco.odb ECO_OUT_NETLIST=$(ECO_LAYOUT)/halt_eco.v \
	  ECO_REPORT=$(ECO_LAYOUT)/halt_eco.txt ECO_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
	  ECO_BASE_CHAINS=$(dir $(ECO_BASE_ODB))reports/scan_chains.txt \
	  $(FLOW_OPENROAD) eco/halt_eco.tcl > $(ECO_LAYOUT)/halt_eco.log 2>&1 \
	  || { grep -v STA-1212 $(ECO_LAYOUT)/halt_eco.log | tail -n 20; exit 1; }
	@grep '^eco:' $(ECO_LAYOUT)/halt_eco.log

# ECO stage: the change and the route of its nets on release 1.3's final database, then the final database, netlist,
# parasitics and GDS of the ECO revision, written by the release's own final stage into $(ECO_FLOW)
ECO_FLOW := $(ECO_BUILD)/flow

eco-route: eco-base-check
	@mkdir -p $(ECO_LAYOUT) $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_OUT_ODB=$(ECO_LAYOUT)/halt_eco.odb ECO_OUT_NETLIST=$(ECO_LAYOUT)/halt_eco.v \
	  ECO_REPORT=$(ECO_LAYOUT)/halt_eco.txt ECO_CHAINS=$(ECO_FLOW)/reports/scan_chains.txt \
	  ECO_BASE_CHAINS=$(dir $(ECO_BASE_ODB))reports/scan_chains.txt ECO_REPORT_DIR=$(ECO_LAYOUT) \
	  ECO_ROUTED_ODB=$(ECO_FLOW)/5_5_eco_hold.odb ECO_LOG=$(ECO_LAYOUT)/halt_route.log \
	  $(FLOW_TIME) -o $(ECO_LAYOUT)/route.time $(FLOW_OPENROAD) eco/halt_route.tcl > $(ECO_LAYOUT)/halt_route.log 2>&1 \
	  || { grep -v STA-1212 $(ECO_LAYOUT)/halt_route.log | tail -n 20; exit 1; }
	@grep '^eco' $(ECO_LAYOUT)/halt_route.log
	@cat $(ECO_LAYOUT)/route.time

# KLayout finds the LEFs from the DEF's folder, so the ECO's DEF gets a technology file of its own.
$(ECO_FLOW)/klayout.lyt: flow/Makefile.inc
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(ECO_FLOW))

eco-final: eco-route $(ECO_FLOW)/klayout.lyt
	FLOW_BUILD=$(ECO_FLOW) $(FLOW_OPENROAD) flow/final.tcl > $(ECO_FLOW)/logs/final.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/logs/final.log; exit 1; }
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=dagupan_dir -rd in_def=$(ECO_FLOW)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$(ECO_FLOW)/final.gds -rd tech_file=$(ECO_FLOW)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/logs/gds.log 2>&1
	@grep -c ERROR $(ECO_FLOW)/logs/gds.log | grep -qx 0 || { grep ERROR $(ECO_FLOW)/logs/gds.log; exit 1; }

# the ECO revision's views, committed in eco/views
ECO_VIEWS := $(ECO_BUILD)/views

eco-views:
	@mkdir -p $(ECO_VIEWS)
	for view in abstract func shift SS TT FF; do \
	  FLOW_BUILD=$(ECO_FLOW) FLOW_VIEW=$$view VIEWS_DIR=$(ECO_VIEWS) $(FLOW_OPENROAD) flow/views.tcl \
	    > $(ECO_FLOW)/logs/views_$$view.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/views_$$view.log; exit 1; }; \
	done
	FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) $(FLOW_OPENROAD) scripts/pin_order.tcl \
	  > $(ECO_FLOW)/logs/views_pin_order.log 2>&1
	FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) $(FLOW_OPENROAD) scripts/base_layers.tcl \
	  > $(ECO_FLOW)/logs/views_base_layers.log 2>&1

eco-update-views: eco-views
	mkdir -p eco/views/pin_order
	cp $(ECO_VIEWS)/dagupan_dir.lef $(ECO_VIEWS)/dagupan_dir_*.lib $(ECO_VIEWS)/base_layers.txt \
	  $(ECO_VIEWS)/spare_cells.txt eco/views/
	cp $(ECO_VIEWS)/pin_order/*.txt eco/views/pin_order/

eco-signoff:
	signoff run $(ECO_CONFIG) -D eco=$(ECO_BUILD) --out build/signoff/eco
