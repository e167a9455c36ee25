# Dagupan-DIR build, test and sign-off

SHELL       := /bin/bash
TOP         := dagupan_dir
CONFIG      := signoff/$(TOP).toml
NUM_CORES   ?= 8
export TMPDIR ?= /tmp

RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all lint bench mutants model xcheck ci early check-floorplan clean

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

model:
	bash model/run.sh

xcheck:
	bash tests/xcheck.sh

include flow/Makefile.inc

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: $(PLACED_ODB)
	$(CHECK_FLOORPLAN) $(PLACED_ODB)

# continuous integration: the README's test command
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*
