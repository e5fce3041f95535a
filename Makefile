SHELL := /bin/bash
ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PLACED = build/flow/results/asap7/clat/base/3_place.odb

include flow/flow.mk

.PHONY: all ci model model-tests cases-check table-bench reasm-bench xcheck bench activity early floorplan-check signoff gatelevel-selftest handoff

all: ci

# protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	model/murphi/run.sh

# reference model and the generated cases
model-tests:
	python3 -m unittest tests/test_clat_model.py

cases-check:
	rm -rf build/cases
	python3 tests/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# the protocol models' counterexamples on the table alone
table-bench:
	tests/table/run.sh

# the reassembly with 16 contexts, where the block pool can fill
reasm-bench:
	tests/reasm/run.sh

# no control output unknown after reset, in four-state Icarus
xcheck:
	tests/xcheck/run.sh

# lock, design and the testbench through sign-off
bench:
	signoff run signoff/clat.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# macro access rates of the workload run, with a probe on every macro port
ACTIVITY_SOURCES = rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
	$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	tb/clat_tb.sv tb/clat_access_probe.sv
activity:
	mkdir -p build/activity
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module clat_tb -j 3 -Mdir build/activity $(ACTIVITY_SOURCES)
	set -o pipefail; build/activity/Vclat_tb +test=workload +period_ns=1 | tee build/activity/workload.log
	grep -q '^FIGURE bank0_occupancy' build/activity/workload.log

# constraints and taps on the placed database
early: place
	signoff run signoff/clat.toml --early $(PLACED) --out build/signoff/ci-early

floorplan-check: place
	openroad -python scripts/check_floorplan.py $(PLACED) flow/config.mk

# the scan and BIST simulation on bad inputs, each of which must fail
gatelevel-selftest: final
	tests/gatelevel/run.sh --selftest $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.tsv

# the whole flow to GDS, the sign-off command in every mode and the own checks
signoff: final
	scripts/signoff.sh

# hand-off views from the final database and the sign-off's outputs, after
# make signoff; HANDOFF_VIEWS=views also renews the committed views, and
# HANDOFF_PARTS=views builds only the views that need no sign-off output
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_SIGNOFF ?= build/signoff/clat
HANDOFF_OUT ?= build/handoff
HANDOFF_VIEWS ?=
HANDOFF_PARTS ?= all
handoff:
	HANDOFF_PARTS=$(HANDOFF_PARTS) scripts/handoff/run.sh $(HANDOFF_RESULTS) $(HANDOFF_SIGNOFF) $(HANDOFF_OUT) $(HANDOFF_VIEWS)

ci: model-tests cases-check table-bench reasm-bench xcheck bench early floorplan-check
