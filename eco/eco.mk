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
