# SLICE FLOW
SLICE_BUILD ?= $(BUILD)/irt_slice
SLICE_VERILOG ?= $(shell python3 -c 'import json; print(*json.load(open("designs/irt_slice.json"))["files"])')
SLICE_SDC ?= flow/constraints/irt_slice.sdc
SLICE_RUNS ?= runs
SLICE_VIEWS_DIR ?= $(SLICE_BUILD)/views

# The platform's list, and DFFHQx4, which has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_SCAN_CHAINS = 4
SLICE_SCAN_LIMIT = 1500

# save_image renders without a display.
SLICE_ENV = SLICE_BUILD=$(SLICE_BUILD) SLICE_SDC=$(SLICE_SDC) SLICE_RUNS=$(SLICE_RUNS) \
  SLICE_DONT_USE="$(SLICE_DONT_USE)" SLICE_SCAN_CHAINS=$(SLICE_SCAN_CHAINS) \
  SLICE_SCAN_LIMIT=$(SLICE_SCAN_LIMIT) QT_QPA_PLATFORM=offscreen
SLICE_OPENROAD = openroad -no_init -threads $(THREADS) -exit
SLICE_ORFS_RESULTS = $(SLICE_BUILD)/orfs/results/asap7/irt_slice/base
SLICE_ORFS_REPORTS = $(SLICE_BUILD)/orfs/reports/asap7/irt_slice/base

# The platform resets DONT_USE_CELLS, so the list is given on the command line.
SLICE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/slice/config.mk \
  WORK_HOME=$(SLICE_BUILD)/orfs NUM_CORES=$(THREADS) \
  SLICE_VERILOG="$(SLICE_VERILOG)" SLICE_SDC=$(SLICE_SDC) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-place slice-early slice-cts slice-grt slice-route \
  slice-final slice-gds slice-views

slice-synth: $(SLICE_BUILD)/1_synth.v

slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb

slice-place: $(SLICE_BUILD)/3_place.odb

slice-early: $(SLICE_BUILD)/3_place.odb
	signoff run signoff/irt_slice.toml --early $< --out $(BUILD)/signoff/slice_early

slice-cts: $(SLICE_BUILD)/4_cts.odb

slice-grt: $(SLICE_BUILD)/5_1_grt.odb

slice-route: $(SLICE_BUILD)/5_2_route.odb

slice-final: $(SLICE_BUILD)/6_final.odb

slice-gds: $(SLICE_BUILD)/6_final.gds

slice-views: $(SLICE_VIEWS_DIR)/irt_slice.lef

# SYNTHESIS
# ORFS keeps no record of its settings, so its synthesis results are cleared first.
$(SLICE_BUILD)/1_synth.v: $(SLICE_VERILOG) flow/slice/config.mk designs/irt_slice.json
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_ORFS) clean_synth > /dev/null
	set -o pipefail; $(SLICE_ORFS) synth > $(SLICE_BUILD)/logs/1_synth.log 2>&1
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(SLICE_ORFS_REPORTS)/synth_stat.txt $(SLICE_BUILD)/1_synth_stat.txt

# FLOORPLAN AND PLACEMENT
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/1_synth.v \
    flow/slice/liberty.tcl flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/slice/scan.tcl
	set -o pipefail; $(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/logs/2_floorplan.log

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_SDC) flow/slice/place.tcl flow/slice/scan.tcl
	mkdir -p $(SLICE_RUNS)
	set -o pipefail; $(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/place.tcl 2>&1 | tee $(SLICE_BUILD)/logs/3_place.log

# CLOCK TREE
$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/3_place.odb $(SLICE_SDC) flow/slice/cts.tcl
	set -o pipefail; $(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/cts.tcl 2>&1 | tee $(SLICE_BUILD)/logs/4_cts.log

# ROUTING
$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/4_cts.odb $(SLICE_SDC) flow/slice/grt.tcl
	set -o pipefail; $(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/grt.tcl 2>&1 | tee $(SLICE_BUILD)/logs/5_1_grt.log

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/5_1_grt.odb flow/slice/route.tcl
	set -o pipefail; $(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/route.tcl 2>&1 | tee $(SLICE_BUILD)/logs/5_2_route.log

# ROUTE ECO
# Slew and hold repaired on the routed database's extracted parasitics, then the changed nets
# routed again by the top's ECO route, which takes up a pin that loses its access point
# (DRT-1231) in a second attempt. A run with nothing to repair writes the database unchanged
# and routes nothing.
$(SLICE_BUILD)/5_3_route_eco.odb: $(SLICE_BUILD)/5_2_route.odb $(SLICE_SDC) flow/slice/route_eco.tcl \
    flow/hub/extract.tcl flow/hub/eco_route.sh flow/hub/eco_route.tcl
	rm -f $(SLICE_BUILD)/5_3_route_eco_grt.odb
	set -o pipefail; EXTRACT_DB=$< EXTRACT_SPEF=$(SLICE_BUILD)/5_3_route_eco_before.spef \
	  $(SLICE_OPENROAD) flow/hub/extract.tcl 2>&1 | tee $(SLICE_BUILD)/logs/5_3_extract.log
	set -o pipefail; $(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/route_eco.tcl 2>&1 | tee $(SLICE_BUILD)/logs/5_3_route_eco.log
	if [ -f $(SLICE_BUILD)/5_3_route_eco_grt.odb ]; then \
	  ROUTE_LAYERS=M2-M5 flow/hub/eco_route.sh $(SLICE_BUILD)/5_3_route_eco_grt.odb $@ 5_3_eco $(THREADS); \
	fi

# FILL AND FINAL REPORTS
$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v &: \
    $(SLICE_BUILD)/5_3_route_eco.odb $(SLICE_SDC) flow/slice/final.tcl scripts/slew_eco.tcl
	set -o pipefail; ECO_LIBERTY=flow/slice/liberty.tcl ECO_DB=$(SLICE_BUILD)/5_3_route_eco.odb ECO_SDC=$(SLICE_SDC) \
	  ECO_THRESHOLD=195 ECO_SETUP_MARGIN=5 ECO_LIST=$(SLICE_BUILD)/5_3_slew_eco.txt ECO_REPORT=$(SLICE_BUILD)/reports/5_3_slew_eco.rpt \
	  $(SLICE_OPENROAD) scripts/slew_eco.tcl 2>&1 | tee $(SLICE_BUILD)/logs/5_3_slew_eco.log
	set -o pipefail; $(SLICE_ENV) $(SLICE_OPENROAD) flow/slice/final.tcl 2>&1 | tee $(SLICE_BUILD)/logs/6_final.log

# GDS
# KLayout finds the LEFs of its technology file relative to the DEF's folder, so the
# technology file is written for the build folder.
SLICE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
SLICE_GDS_CELLS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

# The kit has no layout for its fakerams, so they stay empty cells in the GDS.
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(SLICE_BUILD)/klayout.lyt --lef-files $(SLICE_LEFS) \
	  --reference-dir $(SLICE_BUILD) \
	  --map-files $(wildcard $(FLOW_HOME)/platforms/asap7/*map)
	set -o pipefail; GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=irt_slice -rd in_def=$< \
	  -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_BUILD)/logs/6_gds.log

# VIEWS FOR THE HUB
# One session for each corner: with several loaded, every view would get the slow
# clock-to-output.
$(SLICE_VIEWS_DIR)/irt_slice.lef: $(SLICE_BUILD)/6_final.odb $(SLICE_SDC) flow/slice/views.tcl
	mkdir -p $(SLICE_VIEWS_DIR)
	cp $(SLICE_BUILD)/6_final.v $(SLICE_VIEWS_DIR)/irt_slice.v
	set -o pipefail; for corner in SS FF TT; do \
	  $(SLICE_ENV) SLICE_VIEWS=$(SLICE_VIEWS_DIR) CORNER=$$corner \
	    $(SLICE_OPENROAD) flow/slice/views.tcl > $(SLICE_BUILD)/logs/7_views_$$corner.log 2>&1 || exit 1; \
	done
