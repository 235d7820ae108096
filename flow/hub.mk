# HUB FLOW
HUB_BUILD ?= $(BUILD)/irt_hub
# The slice's views are by default those that the slice flow writes from its routed database, one
# corner a session (make slice-views). Views of the slice with its tree but unrouted put its insertion
# delay 15 ps above the routed slice's at SS, and a top balanced to them would clock the slices late.
# SLICE_DB names a slice database to take views from instead (CI: the placed slice).
SLICE_VIEWS_SRC ?= $(BUILD)/irt_slice/views
SLICE_VIEWS ?= $(HUB_BUILD)/slice
HUB_VERILOG ?= rtl/irt_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/hub/*.sv))
HUB_SDC ?= flow/constraints/irt_hub.sdc
SLICE_SDC ?= flow/constraints/irt_slice.sdc

# DFFHQx4 has no scan twin. The platform resets DONT_USE_CELLS, so synthesis gets it on the command line.
HUB_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

HUB_ENV = HUB_BUILD=$(HUB_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) HUB_SDC=$(HUB_SDC) \
  DONT_USE_CELLS="$(HUB_DONT_USE)" QT_QPA_PLATFORM=offscreen
HUB_OPENROAD = openroad -no_init -threads $(THREADS) -exit
HUB_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/hub/config.mk \
  WORK_HOME=$(HUB_BUILD)/orfs NUM_CORES=$(THREADS) \
  HUB_VERILOG="$(HUB_VERILOG)" HUB_SDC=$(HUB_SDC) SLICE_VIEWS=$(SLICE_VIEWS) \
  DONT_USE_CELLS="$(HUB_DONT_USE)"

.PHONY: hub-abstract hub-synth hub-floorplan hub-place

hub-abstract: $(SLICE_VIEWS)/irt_slice.lef

hub-synth: $(HUB_BUILD)/1_synth.v

hub-floorplan: $(HUB_BUILD)/2_floorplan.odb

hub-place: $(HUB_BUILD)/3_place.odb

# SLICE ABSTRACT
# The slice's files are named by their absolute paths, which match no rule of the slice flow, so
# that the hub never reruns the slice flow to bring them up to date.
ifdef SLICE_DB
# One session for each corner: with several loaded, every view would get the slow clock-to-output.
$(SLICE_VIEWS)/irt_slice.lef $(SLICE_VIEWS)/irt_slice_ss.lib $(SLICE_VIEWS)/irt_slice_ff.lib &: \
    $(abspath $(SLICE_DB)) $(SLICE_SDC) flow/hub/abstract.tcl
	mkdir -p $(SLICE_VIEWS) $(HUB_BUILD)/logs
	set -o pipefail; for corner in SS FF TT; do \
	  SLICE_DB=$(SLICE_DB) SLICE_SDC=$(SLICE_SDC) SLICE_VIEWS=$(SLICE_VIEWS) CORNER=$$corner \
	    $(HUB_OPENROAD) flow/hub/abstract.tcl > $(HUB_BUILD)/logs/0_abstract_$$corner.log 2>&1 || exit 1; \
	done
else
$(SLICE_VIEWS)/irt_slice.lef $(SLICE_VIEWS)/irt_slice_ss.lib $(SLICE_VIEWS)/irt_slice_ff.lib &: \
    $(foreach view,irt_slice.lef irt_slice_ss.lib irt_slice_ff.lib irt_slice_tt.lib,$(abspath $(SLICE_VIEWS_SRC)/$(view)))
	mkdir -p $(SLICE_VIEWS)
	cp $^ $(SLICE_VIEWS)/
endif

# SYNTHESIS
# ORFS keeps no record of its settings, so its synthesis results are cleared first.
$(HUB_BUILD)/1_synth.v: $(HUB_VERILOG) $(HUB_SDC) flow/hub/config.mk \
    $(SLICE_VIEWS)/irt_slice.lef $(SLICE_VIEWS)/irt_slice_ss.lib
	mkdir -p $(HUB_BUILD)/logs
	$(HUB_ORFS) clean_synth > /dev/null
	set -o pipefail; $(HUB_ORFS) synth > $(HUB_BUILD)/logs/1_synth.log 2>&1
	cp $(HUB_BUILD)/orfs/results/asap7/irt_hub/base/1_2_yosys.v $@
	cp $(HUB_BUILD)/orfs/reports/asap7/irt_hub/base/synth_stat.txt $(HUB_BUILD)/1_synth_stat.txt

# FLOORPLAN AND PLACEMENT
$(HUB_BUILD)/2_floorplan.odb: $(HUB_BUILD)/1_synth.v $(HUB_SDC) flow/hub/floorplan.tcl flow/hub/pdn.tcl flow/hub/liberty.tcl flow/hub/scan.tcl
	set -o pipefail; $(HUB_ENV) $(HUB_OPENROAD) flow/hub/floorplan.tcl 2>&1 | tee $(HUB_BUILD)/logs/2_floorplan.log

$(HUB_BUILD)/3_place.odb: $(HUB_BUILD)/2_floorplan.odb $(HUB_SDC) flow/hub/place.tcl flow/hub/liberty.tcl flow/hub/scan.tcl
	set -o pipefail; $(HUB_ENV) $(HUB_OPENROAD) flow/hub/place.tcl 2>&1 | tee $(HUB_BUILD)/logs/3_place.log

# CLOCK TREE, ROUTING AND FINISHING
.PHONY: hub-cts hub-global-route hub-route hub-route-eco hub-clock-eco hub-final hub-gds

hub-cts: $(HUB_BUILD)/4_cts.odb

hub-global-route: $(HUB_BUILD)/5_2_grt_repaired.odb

hub-route: $(HUB_BUILD)/5_route.odb

hub-route-eco: $(HUB_BUILD)/5_3_route_eco.odb

hub-clock-eco: $(HUB_BUILD)/5_4_clock_eco.odb

hub-final: $(HUB_BUILD)/6_final.odb

hub-gds: $(HUB_BUILD)/6_final.gds

# The free registers' tree is built in the second session: a second clock_tree_synthesis in one
# session stops in characterization (CTS-0065).
$(HUB_BUILD)/4_1_cts_tree.odb: $(HUB_BUILD)/3_place.odb $(HUB_SDC) flow/hub/cts_tree.tcl flow/hub/liberty.tcl
	set -o pipefail; $(HUB_ENV) $(HUB_OPENROAD) flow/hub/cts_tree.tcl 2>&1 | tee $(HUB_BUILD)/logs/4_1_cts_tree.log

$(HUB_BUILD)/4_cts.odb: $(HUB_BUILD)/4_1_cts_tree.odb $(HUB_SDC) flow/hub/cts.tcl flow/hub/liberty.tcl scripts/clock_report.tcl \
    flow/hub/clock_pads.tcl
	set -o pipefail; $(HUB_ENV) $(HUB_OPENROAD) flow/hub/cts.tcl 2>&1 | tee $(HUB_BUILD)/logs/4_cts.log

$(HUB_BUILD)/5_1_grt.odb: $(HUB_BUILD)/4_cts.odb $(HUB_SDC) flow/hub/global_route.tcl flow/hub/routing_layers.tcl \
    flow/hub/liberty.tcl flow/hub/clock_pads.tcl scripts/clock_report.tcl
	set -o pipefail; $(HUB_ENV) $(HUB_OPENROAD) flow/hub/global_route.tcl 2>&1 | tee $(HUB_BUILD)/logs/5_1_global_route.log

$(HUB_BUILD)/5_2_grt_repaired.odb: $(HUB_BUILD)/5_1_grt.odb $(HUB_SDC) flow/hub/grt_repair.tcl flow/hub/routing_layers.tcl \
    flow/hub/liberty.tcl scripts/clock_report.tcl
	set -o pipefail; $(HUB_ENV) $(HUB_OPENROAD) flow/hub/grt_repair.tcl 2>&1 | tee $(HUB_BUILD)/logs/5_2_grt_repair.log

# DETAILED ROUTE
# M2 to M7, as the global route; the slices block M1 to M5, so the top crosses them on M6 and M7.
# The repair rounds' route (flow/hub/eco_route.sh): at most 20 passes, then the nets of the
# violations left lose their wires and are routed again from their guides, in up to three
# attempts. A few violations that the router cannot clear otherwise hold it to its 64th pass.
$(HUB_BUILD)/5_route.odb: $(HUB_BUILD)/5_2_grt_repaired.odb flow/hub/eco_route.tcl flow/hub/eco_route.sh
	flow/hub/eco_route.sh $< $@ 5_route $(THREADS)

# POST-ROUTE REPAIR
# In rounds on the routed database: hold delay on the capture branches, repeaters on long
# wires, spacing on long port nets, slew and capacitance by buffering and sizing, then an
# incremental route, each round on its own extraction. A new cell changes its neighbours'
# wires, so one round leaves new misses. The rounds end when one finds nothing to repair, or
# after HUB_ROUTE_ECO_ROUNDS. HUB_ROUTE_ECO=0 passes the routed database on unrepaired.
HUB_ROUTE_ECO ?= 1
HUB_ROUTE_ECO_ROUNDS ?= 6

# $(call hub_eco_rounds,INPUT,FILE_PREFIX,ROUNDS,ROUND_PREFIX,EDITS): the rounds of
# flow/hub/route_eco.tcl, with EDITS as its ECO_EDITS script, written as FILE_PREFIX<round>.
# A stage that was cut resumes: a round's files that are newer than every prerequisite are
# kept, and a round whose routed database is kept is not run again. Any other round file is
# removed first. Under a new checkout, `make restamp` gives the prerequisites their commit dates.
define hub_eco_rounds
	for file in $(HUB_BUILD)/$(2)*; do for prerequisite in $^; do \
	  if [ -e "$$file" ] && [ ! "$$file" -nt "$$prerequisite" ]; then rm -f "$$file"; fi; \
	done; done
	set -o pipefail; input=$(1); \
	for round in $$(seq 1 $(3)); do \
	  if [ -f $(HUB_BUILD)/$(2)$$round.odb ]; then \
	    echo "route ECO: round $(4)$$round kept from an earlier run ($(HUB_BUILD)/$(2)$$round.odb)"; \
	    input=$(HUB_BUILD)/$(2)$$round.odb; continue; \
	  fi; \
	  EXTRACT_DB=$$input EXTRACT_SPEF=$(HUB_BUILD)/$(2)$$round.spef \
	    $(HUB_OPENROAD) flow/hub/extract.tcl 2>&1 | tee $(HUB_BUILD)/logs/$(2)$${round}_extract.log || exit 1; \
	  $(HUB_ENV) ECO_ROUND=$(4)$$round ECO_EDITS=$(5) ECO_IN=$$input ECO_SPEF=$(HUB_BUILD)/$(2)$$round.spef \
	    ECO_OUT=$(HUB_BUILD)/$(2)$${round}_grt.odb \
	    $(HUB_OPENROAD) flow/hub/route_eco.tcl 2>&1 | tee $(HUB_BUILD)/logs/$(2)$${round}_repair.log || exit 1; \
	  [ -f $(HUB_BUILD)/$(2)$${round}_grt.odb ] || break; \
	  flow/hub/eco_route.sh $(HUB_BUILD)/$(2)$${round}_grt.odb $(HUB_BUILD)/$(2)$$round.odb \
	    $(2)$$round $(THREADS) || exit 1; \
	  input=$(HUB_BUILD)/$(2)$$round.odb; \
	done; cp $$input $@
endef

ifeq ($(HUB_ROUTE_ECO),0)
$(HUB_BUILD)/5_3_route_eco.odb: $(HUB_BUILD)/5_route.odb
	cp $< $@
else
$(HUB_BUILD)/5_3_route_eco.odb: $(HUB_BUILD)/5_route.odb $(HUB_SDC) flow/hub/route_eco.tcl flow/hub/routing_layers.tcl \
    flow/hub/extract.tcl flow/hub/eco_route.tcl flow/hub/eco_route.sh
	$(call hub_eco_rounds,$<,5_3_round,$(HUB_ROUTE_ECO_ROUNDS),,)
endif

# CLOCK-NET REPAIR
# The data rounds hold the tree. Clock nets over the slew bars are split after them, in rounds of
# their own that also repair hold and slew on each round's extraction as the data rounds do
# (flow/hub/clock_eco.tcl as their edits), until a round finds nothing to repair. The tree is
# final after this stage: revision B freezes it. HUB_CLOCK_ECO=0 passes the database on.
HUB_CLOCK_ECO ?= 1
HUB_CLOCK_ECO_ROUNDS ?= 3

ifeq ($(HUB_CLOCK_ECO),0)
$(HUB_BUILD)/5_4_clock_eco.odb: $(HUB_BUILD)/5_3_route_eco.odb
	cp $< $@
else
$(HUB_BUILD)/5_4_clock_eco.odb: $(HUB_BUILD)/5_3_route_eco.odb $(HUB_SDC) flow/hub/clock_eco.tcl flow/hub/route_eco.tcl \
    flow/hub/routing_layers.tcl flow/hub/extract.tcl flow/hub/eco_route.tcl flow/hub/eco_route.sh
	$(call hub_eco_rounds,$<,5_4_clock,$(HUB_CLOCK_ECO_ROUNDS),clock,flow/hub/clock_eco.tcl)
endif

$(HUB_BUILD)/6_final.odb: $(HUB_BUILD)/5_4_clock_eco.odb $(HUB_SDC) flow/hub/final.tcl flow/hub/liberty.tcl scripts/slew_eco.tcl
	set -o pipefail; $(HUB_ENV) ECO_LIBERTY=flow/hub/liberty.tcl ECO_DB=$(HUB_BUILD)/5_4_clock_eco.odb ECO_SDC=$(HUB_SDC) \
	  ECO_THRESHOLD=195 ECO_SETUP_MARGIN=5 ECO_LIST=$(HUB_BUILD)/5_4_slew_eco.txt ECO_REPORT=$(HUB_BUILD)/reports/5_4_slew_eco.rpt \
	  $(HUB_OPENROAD) scripts/slew_eco.tcl 2>&1 | tee $(HUB_BUILD)/logs/5_4_slew_eco.log
	set -o pipefail; $(HUB_ENV) $(HUB_OPENROAD) flow/hub/final.tcl 2>&1 | tee $(HUB_BUILD)/logs/6_final.log

# CONGESTION DIAGNOSIS
# A global route that keeps its overflow, for judging a floorplan or grid change before the tree.
# CONGESTION_PDN=1 builds the grid again from flow/hub/pdn.tcl on the database read, and
# CONGESTION_TIMING=1 times a database after the tree on the route's parasitics.
CONGESTION_DB ?= $(HUB_BUILD)/3_place.odb
CONGESTION_TAG ?= place
CONGESTION_ITERATIONS ?= 2
CONGESTION_PDN ?= 0
CONGESTION_ADJUST ?=
CONGESTION_TIMING ?= 0

.PHONY: hub-congestion
hub-congestion:
	mkdir -p $(HUB_BUILD)/logs
	set -o pipefail; $(HUB_ENV) CONGESTION_DB=$(CONGESTION_DB) CONGESTION_TAG=$(CONGESTION_TAG) \
	  CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) CONGESTION_PDN=$(CONGESTION_PDN) CONGESTION_ADJUST="$(CONGESTION_ADJUST)" \
	  CONGESTION_TIMING=$(CONGESTION_TIMING) \
	  $(HUB_OPENROAD) flow/hub/congestion.tcl 2>&1 | tee $(HUB_BUILD)/logs/congestion_$(CONGESTION_TAG).log

# SUPPLY FEED POINTS
# The bump plan's feed points on the M9 straps, which sign-off's drop analysis reads. They follow
# from the grid alone, which the floorplan builds. The file is generated and committed.
HUB_BUMPS ?= signoff/irt_hub.bumps.toml

.PHONY: hub-bumps
hub-bumps: $(HUB_BUILD)/2_floorplan.odb scripts/power_sources.tcl
	POWER_DB=$< POWER_OUT=$(HUB_BUMPS) $(HUB_OPENROAD) scripts/power_sources.tcl

# GDS
# The slice's GDS is merged in where the slice flow has written one; until then its cell stays empty.
HUB_PLATFORM = $(FLOW_HOME)/platforms/asap7
SLICE_GDS ?= $(BUILD)/irt_slice/6_final.gds
HUB_GDS_IN = $(HUB_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(HUB_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(wildcard $(SLICE_GDS))

$(HUB_BUILD)/6_final.gds: $(HUB_BUILD)/6_final.odb $(wildcard $(SLICE_GDS))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(HUB_PLATFORM)/KLayout/asap7.lyt \
	  --output $(HUB_BUILD)/klayout.lyt --reference-dir $(HUB_BUILD) \
	  --lef-files $(HUB_PLATFORM)/lef/asap7_tech_1x_201209.lef $(HUB_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(HUB_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SLICE_VIEWS)/irt_slice.lef
	set -o pipefail; GDS_ALLOW_EMPTY="fakeram.*$(if $(wildcard $(SLICE_GDS)),,|irt_slice)" \
	  klayout -zz -rd design_name=irt_hub -rd in_def=$(HUB_BUILD)/6_final.def \
	  -rd in_files="$(HUB_GDS_IN)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(HUB_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(HUB_BUILD)/logs/6_gds.log
