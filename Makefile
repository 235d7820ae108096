# Merced-IRT build: RTL checks, models, both levels' flows and sign-off.
SHELL := /bin/bash

# A failed recipe leaves no half-written result that a later run would take as up to date.
.DELETE_ON_ERROR:
export TMPDIR := /tmp

BUILD ?= build
THREADS ?= 4

.PHONY: all bench model model-python lint signoff-function signoff flat-timing clean restamp

all: slice-gds slice-views hub-gds

# RTL AND BENCH
# LINT_RTL names another RTL folder, for the self-test.
LINT_RTL ?= rtl

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  $(LINT_RTL)/irt_pkg.sv $(LINT_RTL)/common/*.sv $(LINT_RTL)/slice/*.sv $(LINT_RTL)/hub/*.sv \
	  sim/fakeram_256x64.v sim/fakeram7_128x64.v \
	  sim/ICGx1_ASAP7_75t_L.v sim/lint.vlt \
	  --top-module irt_hub

bench:
	bash tb/run_bench.sh

signoff-function:
	signoff run signoff/irt_hub.toml --only lock,design,bench --out $(BUILD)/signoff/function

# SIGN-OFF
# Every level from a clean checkout to GDS, then the command on each level, the slice
# first because the top's levels check reads its run, then the project's own checks.
# Revision B follows on the base's final database, with its own sign-off, checks and flat
# timing, and last the hand-off views of every level. The floorplan targets are held on the
# placed databases, since the slice's 54% is a floorplan figure (the routed slice, with its
# tree and repair buffers, holds 62.9%).
# The recipe calls $(MAKE), so `make -n signoff` runs it, sign-off runs included: list the
# build's steps with `make -n hub-gds` and the like instead.
signoff: slice-gds slice-views hub-gds
	status=0; \
	signoff run signoff/irt_slice.toml -j $(THREADS) --out $(BUILD)/signoff/irt_slice || status=1; \
	signoff run signoff/irt_hub.toml -j $(THREADS) --out $(BUILD)/signoff/irt_hub || status=1; \
	$(MAKE) -k flat-timing check-floorplan check-vt-share check-reset check-probes scan-shift-slice scan-shift-hub \
	  check-bench-figures check-sram-pads BENCH_FIGURES=$(BUILD)/signoff/irt_hub/report.json \
	  SCAN_SLICE_DB=$(BUILD)/irt_slice/6_final.odb SCAN_HUB_DB=$(BUILD)/irt_hub/6_final.odb \
	  SCAN_HUB_SLICE_DB=$(BUILD)/irt_slice/6_final.odb \
	  CHECK_SLICE_DB=$(BUILD)/irt_slice/3_place.odb CHECK_HUB_DB=$(BUILD)/irt_hub/3_place.odb \
	  VT_SLICE_DB=$(BUILD)/irt_slice/6_final.odb VT_HUB_DB=$(BUILD)/irt_hub/6_final.odb || status=1; \
	$(MAKE) revb signoff-revb || status=1; \
	$(MAKE) -k check-revb-count check-revb-pins check-revb-selftest || status=1; \
	SCAN_BUILD=$(BUILD)/scan/hub_revb $(MAKE) scan-shift-hub SCAN_HUB_DB=$(BUILD)/irt_hub_revb/6_final.odb \
	  SCAN_HUB_SLICE_DB=$(BUILD)/irt_slice/6_final.odb || status=1; \
	$(MAKE) flat-timing FLAT_HUB=$(BUILD)/signoff/irt_hub_revb FLAT_SDC=eco/irt_hub_revb.sdc \
	  FLAT_MODES="func_revb shift" FLAT_OUT=$(BUILD)/flat_revb || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# FLAT TIMING
# Both netlists and each slice copy's parasitics, as sign-off wrote them, one corner and
# one mode a session.
FLAT_SLICE ?= $(BUILD)/signoff/irt_slice
FLAT_HUB ?= $(BUILD)/signoff/irt_hub
FLAT_SDC ?= flow/constraints/irt_hub.sdc
FLAT_MODES ?= func shift
FLAT_OUT ?= $(BUILD)/flat

flat-timing:
	mkdir -p $(FLAT_OUT)
	set -o pipefail; status=0; for mode in $(FLAT_MODES); do for corner in SS FF; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner HUB_SDC=$(FLAT_SDC) \
	  HUB_NETLIST=$(FLAT_HUB)/layout/final.v HUB_SPEF=$(FLAT_HUB)/parasitics/$$corner.spef \
	  HUB_RUN_SDC=$(FLAT_HUB)/timing/$$mode/$$corner/effective.sdc \
	  SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v SLICE_SPEF=$(FLAT_SLICE)/parasitics/$$corner.spef \
	  FLAT_REPORT=$(FLAT_OUT)/$${mode}_$$corner.txt \
	  sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl | tail -n 1 || status=1; \
	done; done; exit $$status

# MODELS
model-python:
	python3 model/irt_model.py --self-test
	python3 model/gen_cases.py --check

model: model-python
	bash model/murphi/run_models.sh

# A kept build folder under a new checkout: date each committed file by its last commit, so
# that make redoes only the stages whose inputs changed since they ran.
restamp:
	python3 scripts/restamp.py

clean:
	rm -rf $(BUILD)/irt_slice $(BUILD)/irt_hub $(BUILD)/bench $(BUILD)/model

-include flow/slice.mk
-include flow/hub.mk
-include flow/ci.mk
-include flow/scan.mk
-include flow/views.mk
-include flow/revb.mk
