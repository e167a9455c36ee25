# ECO revision: halt on error, built from a patched copy of the frozen RTL and bench

ECO_BUILD  ?= build/eco
ECO_CONFIG := eco/dagupan_dir_eco.toml

.PHONY: eco-src eco-bench eco-faults eco-xcheck

eco-src:
	bash eco/apply.sh $(ECO_BUILD)

eco-bench: eco-src
	signoff run $(ECO_CONFIG) -D eco=$(ECO_BUILD) --only design,bench --out build/signoff/eco-bench

# the planted faults of the new logic, each caught by the bench
eco-faults: eco-src
	signoff run $(ECO_CONFIG) -D eco=$(ECO_BUILD) --only design,bench,faults --out build/signoff/eco-faults

eco-xcheck: eco-src
	sh $(ECO_BUILD)/src/tests/xcheck.sh
