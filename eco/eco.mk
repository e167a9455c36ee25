# ECO revision: halt on error, built from a patched copy of the frozen RTL and bench

ECO_BUILD  ?= build/eco
ECO_CONFIG := eco/dagupan_dir_eco.toml
ECO_FLOW   := $(ECO_BUILD)/flow
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_HASH   := $(ECO_BUILD)/hash

.PHONY: eco-src eco-bench eco-faults eco-xcheck eco-synth eco-base-check eco-layout eco-route eco-final eco-views \
        eco-update-views eco-signoff eco-scan-shift eco-check-final

# Each ECO stage, like the flow's, reruns only when the content of one of its inputs changes.

# the patched copy of the RTL, bench, tests and model
ECO_SRC_INPUTS = design.json $(sort $(shell find rtl tb tests model -type f)) eco/rtl.patch eco/tb.patch eco/apply.sh

$(ECO_HASH)/src.sha: $(ECO_SRC_INPUTS) flow-force
	$(call input_hash,$(ECO_SRC_INPUTS))

$(ECO_BUILD)/design.json: $(ECO_HASH)/src.sha
	bash eco/apply.sh $(ECO_BUILD)

eco-src: $(ECO_BUILD)/design.json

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
ECO_BASE_CHAINS  = $(dir $(ECO_BASE_ODB))reports/scan_chains.txt

# The base: the flow inputs of this tree against release 1.3's list, then the database's base layers against the
# released digest
eco-base-check:
	bash eco/base_inputs.sh check
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_BASE_DIGEST=$(ECO_BASE_DIGEST) \
	  $(FLOW_OPENROAD) eco/base_check.tcl

eco-layout: eco-base-check
	@mkdir -p $(ECO_LAYOUT)
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_OUT_ODB=$(ECO_LAYOUT)/halt_eco.odb ECO_OUT_NETLIST=$(ECO_LAYOUT)/halt_eco.v \
	  ECO_REPORT=$(ECO_LAYOUT)/halt_eco.txt ECO_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
	  ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) \
	  $(FLOW_OPENROAD) eco/halt_eco.tcl > $(ECO_LAYOUT)/halt_eco.log 2>&1 \
	  || { grep -v STA-1212 $(ECO_LAYOUT)/halt_eco.log | tail -n 20; exit 1; }
	@grep '^eco:' $(ECO_LAYOUT)/halt_eco.log

# The ECO's own files lie in $(ECO_FLOW), which the synthesis above runs as the flow's build folder; in that run
# only the flow's rules apply.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))

# ECO stage: the base check, then the change and the route of its nets on release 1.3's final database, written as
# the ECO revision's last routed stage. The release's own final stage then writes its final database, netlist,
# parasitics and DEF into $(ECO_FLOW), and KLayout its GDS.
ECO_ROUTE_INPUTS = $(ECO_BASE_ODB) $(ECO_BASE_DIGEST) $(ECO_BASE_CHAINS) flow/settings.tcl eco/base_inputs.txt \
                   eco/base_inputs.sh eco/base_check.tcl eco/halt_eco.tcl eco/halt_park.py flow/eco_park.py \
                   eco/halt_route_def.tcl eco/halt_neighbours.py eco/halt_route.tcl
ECO_FINAL_INPUTS = $(ECO_FLOW)/5_5_eco_hold.odb $(FLOW_SDC) flow/settings.tcl flow/corners.tcl flow/final.tcl

$(ECO_HASH)/route.sha: $(ECO_ROUTE_INPUTS) flow-force
	$(call input_hash,$(ECO_ROUTE_INPUTS))

$(ECO_FLOW)/5_5_eco_hold.odb: $(ECO_HASH)/route.sha
	@mkdir -p $(ECO_LAYOUT) $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	bash eco/base_inputs.sh check
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_BASE_DIGEST=$(ECO_BASE_DIGEST) \
	  $(FLOW_OPENROAD) eco/base_check.tcl > $(ECO_LAYOUT)/base_check.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/base_check.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT)/base_check.log
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_OUT_ODB=$(ECO_LAYOUT)/halt_eco.odb ECO_OUT_NETLIST=$(ECO_LAYOUT)/halt_eco.v \
	  ECO_REPORT=$(ECO_LAYOUT)/halt_eco.txt ECO_CHAINS=$(ECO_FLOW)/reports/scan_chains.txt \
	  ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) ECO_REPORT_DIR=$(ECO_LAYOUT) \
	  ECO_ROUTED_ODB=$@ \
	  $(FLOW_TIME) -o $(ECO_LAYOUT)/route.time $(FLOW_OPENROAD) eco/halt_route.tcl > $(ECO_LAYOUT)/halt_route.log 2>&1 \
	  || { grep -v STA-1212 $(ECO_LAYOUT)/halt_route.log | tail -n 20; rm -f $(ECO_HASH)/route.sha; exit 1; }
	@grep '^eco' $(ECO_LAYOUT)/halt_route.log
	@cat $(ECO_LAYOUT)/route.time

eco-route: $(ECO_FLOW)/5_5_eco_hold.odb

$(ECO_HASH)/final.sha: $(ECO_FINAL_INPUTS) flow-force
	$(call input_hash,$(ECO_FINAL_INPUTS))

$(ECO_FLOW)/final.odb: $(ECO_HASH)/final.sha
	FLOW_BUILD=$(ECO_FLOW) $(FLOW_TIME) -o $(ECO_FLOW)/logs/final.time $(FLOW_OPENROAD) flow/final.tcl \
	  > $(ECO_FLOW)/logs/final.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/final.log; exit 1; }
	@cat $(ECO_FLOW)/logs/final.time
$(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef $(ECO_FLOW)/final.def: $(ECO_FLOW)/final.odb ;

# KLayout finds the LEFs from the DEF's folder, so the ECO's DEF gets a technology file of its own.
$(ECO_FLOW)/klayout.lyt: flow/Makefile.inc
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(ECO_FLOW))

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb $(ECO_FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=dagupan_dir -rd in_def=$(ECO_FLOW)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_FLOW)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/logs/gds.log 2>&1
	@grep -c ERROR $(ECO_FLOW)/logs/gds.log | grep -qx 0 || { grep ERROR $(ECO_FLOW)/logs/gds.log; exit 1; }

eco-final: $(ECO_FLOW)/final.gds

# the ECO revision's views, committed in eco/views, each OpenROAD session on one corner or one mode
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(ECO_VIEWS)/dagupan_dir.lef $(foreach corner,SS TT FF,$(ECO_VIEWS)/dagupan_dir_$(corner).lib) \
                  $(foreach mode,func shift,$(ECO_VIEWS)/dagupan_dir_$(mode).sdc) $(ECO_VIEWS)/base_layers.txt
ECO_VIEW_INPUTS := $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.spef $(wildcard constraints/*.sdc) flow/settings.tcl \
                   flow/views.tcl scripts/pin_order.tcl scripts/base_layers.tcl

$(ECO_VIEW_FILES) &: $(ECO_VIEW_INPUTS)
	@mkdir -p $(ECO_VIEWS) $(ECO_FLOW)/logs
	for view in abstract func shift SS TT FF; do \
	  FLOW_BUILD=$(ECO_FLOW) FLOW_VIEW=$$view VIEWS_DIR=$(ECO_VIEWS) $(FLOW_OPENROAD) flow/views.tcl \
	    > $(ECO_FLOW)/logs/views_$$view.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/views_$$view.log; exit 1; }; \
	done
	FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) $(FLOW_OPENROAD) scripts/pin_order.tcl \
	  > $(ECO_FLOW)/logs/views_pin_order.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/views_pin_order.log; exit 1; }
	FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) $(FLOW_OPENROAD) scripts/base_layers.tcl \
	  > $(ECO_FLOW)/logs/views_base_layers.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/views_base_layers.log; exit 1; }

eco-views: $(ECO_VIEW_FILES)

endif

eco-update-views: eco-views
	mkdir -p eco/views/pin_order
	cp $(ECO_VIEWS)/dagupan_dir.lef $(ECO_VIEWS)/dagupan_dir_*.lib $(ECO_VIEWS)/base_layers.txt \
	  $(ECO_VIEWS)/spare_cells.txt eco/views/
	cp $(ECO_VIEWS)/pin_order/*.txt eco/views/pin_order/

eco-signoff: eco-src eco-synth eco-final eco-views
	signoff run $(ECO_CONFIG) -D eco=$(ECO_BUILD) --out build/signoff/eco

# the project's own scan shift run and final checks on the ECO database, with the ECO's chain list
eco-scan-shift: eco-final
	bash tests/scan_shift.sh $(ECO_FLOW)/final.v $(ECO_FLOW)/reports/scan_chains.txt

eco-check-final: eco-final
	FLOW_BUILD=$(ECO_FLOW) CHECK_ODB=$(ECO_FLOW)/final.odb openroad -no_init -no_splash -threads 4 -exit \
	  scripts/check_final.tcl
