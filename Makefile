# perugia-olt build and test targets

SHELL := /bin/bash
TOP   := olt_top
SEED  ?= 1
SEEDS ?= 1 2 3 4
JOBS  ?= 4

.PHONY: ci lint unit tb synth pack pnr pnr-seeds bitstream model ooc clean
.PHONY: hold-demo coverage netlist-smoke netlist-runs fourstate rates notices shaping-rates release release-plan unit-budget

ci:
	flow/ci.sh

lint:
	flow/lint.sh

unit:
	flow/unit.sh

tb:
	tb/top/run.sh

synth:
	flow/run_stage.py --name synth --inputs $$(flow/rtl_files.sh) flow/synth.sh flow/ecp5_alu.v flow/carry_trim.py \
	  --outputs build/synth/$(TOP).json build/synth/$(TOP).v -- flow/synth.sh $(TOP) build/synth

pack: synth
	flow/pack.sh

pnr: synth
	flow/pnr.sh $(SEED)

pnr-seeds: synth
	flow/pnr_seeds.sh $(SEEDS)

bitstream: pnr
	ecppack --compress build/pnr/seed$(SEED)/$(TOP).config build/pnr/seed$(SEED)/$(TOP).bit

model:
	model/run.sh

hold-demo:
	flow/hold_demo/run.sh

coverage:
	flow/coverage.sh

netlist-smoke: synth
	tb/netlist/smoke.sh

netlist-runs: synth
	TB_JOBS=$${TB_JOBS:-$(JOBS)} TB_BUILD_JOBS=$${TB_BUILD_JOBS:-$(JOBS)} tb/netlist/runs.py

fourstate: synth
	tb/netlist/fourstate.sh

rates:
	flow/rates.sh

notices:
	TB_BUILD=build/notices tb/top/run.sh --long relapse_worst long_resets_1ms

shaping-rates:
	flow/shaping_rates.sh

ooc:
	flow/ooc/run_all.sh

unit-budget:
	flow/unit_budget.sh $(or $(COMMIT),HEAD) build/unit_budget

release:
	JOBS=$(JOBS) flow/release.sh $(RELEASE_FLAGS)

release-plan:
	JOBS=$(JOBS) flow/release.sh --dry-run $(RELEASE_FLAGS)

clean:
	rm -rf build/*
