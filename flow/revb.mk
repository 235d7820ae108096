# REVISION B
# An ECO on the routed base top: the delivery pins move to the east edge and are buffered
# from the registers at the spine centre. The base database, its slice views and its
# netlist stay as the base flow wrote them.
REVB_BUILD ?= $(BUILD)/irt_hub_revb
REVB_BASE_DB ?= $(BUILD)/irt_hub/6_final.odb
REVB_SDC ?= eco/irt_hub_revb.sdc
REVB_SLICE_VIEWS ?= $(BUILD)/irt_hub/slice
REVB_ENV = REVB_BUILD=$(REVB_BUILD) REVB_BASE_DB=$(REVB_BASE_DB) REVB_SDC=$(REVB_SDC) \
  SLICE_VIEWS=$(REVB_SLICE_VIEWS) QT_QPA_PLATFORM=offscreen
REVB_OPENROAD = openroad -no_init -threads $(THREADS) -exit

.PHONY: revb revb-timing check-revb-count check-revb-pins check-revb-selftest signoff-revb

revb: $(REVB_BUILD)/6_final.gds revb-timing

# ECO
# Pin move, repeaters, placement of the new cells and the incremental global route.
$(REVB_BUILD)/5_eco_grt.odb: $(REVB_BASE_DB) $(REVB_SDC) flow/constraints/irt_hub.sdc eco/revb.tcl \
    eco/revb_ready_layers.tcl flow/hub/liberty.tcl flow/hub/routing_layers.tcl
	mkdir -p $(REVB_BUILD)/logs
	set -o pipefail; $(REVB_ENV) $(REVB_OPENROAD) eco/revb.tcl 2>&1 | tee $(REVB_BUILD)/logs/5_eco.log

# DETAILED ROUTE
# With the base's retry on a pin that loses its access point (flow/hub/eco_route.sh).
$(REVB_BUILD)/5_route.odb: $(REVB_BUILD)/5_eco_grt.odb flow/hub/eco_route.tcl flow/hub/eco_route.sh
	flow/hub/eco_route.sh $< $@ 5 $(THREADS)

# POST-ROUTE REPAIR
# The base's repair rounds (flow/hub/route_eco.tcl) on the routed ECO under revision B's
# constraints: long-wire repeaters, hold on the capture branch, slew and capacitance, then an
# incremental route, each round on its own extraction. In each round eco/revb_repair.tcl first
# takes the base's port cells off the ready inputs' repeated paths. The tree's cells are held.
# From round 2, eco/revb_repair.tcl puts repeater chains on the loads over the slew limit, and
# eco/revb_after_route.tcl does the same for the nets that the round's global route detours
# (eco/revb_detours.tcl). Round 1 on build/revb_fb9 took setup at SS from -104.9 to -8.7 ps
# before the swaps and left 19 pins over the slew limit on detoured nets (runs/revb_eco.rst).
# In every global route of revision B the ready inputs' repeated nets take M4 to M7
# (eco/revb_ready_layers.tcl).
REVB_ROUTE_ECO_ROUNDS ?= 2
# After the setup round, closing rounds of the same repair, numbered on from the repair rounds,
# take each pin that the setup round's detailed route left over the long-wire step's bar, until
# a round finds nothing to repair or REVB_CLOSING_ROUNDS have run.
REVB_CLOSING_ROUNDS ?= 2

# $(call revb_rounds,INPUT,FILE_PREFIX,FIRST,LAST): rounds FIRST to LAST of the repair, written
# as FILE_PREFIX<round>. As the base's rounds (flow/hub.mk), a cut stage resumes from the rounds
# whose files are newer than every prerequisite.
define revb_rounds
	for file in $(REVB_BUILD)/$(2)*; do for prerequisite in $^; do \
	  if [ -e "$$file" ] && [ ! "$$file" -nt "$$prerequisite" ]; then rm -f "$$file"; fi; \
	done; done
	set -o pipefail; input=$(1); \
	for round in $$(seq $(3) $(4)); do \
	  if [ -f $(REVB_BUILD)/$(2)$$round.odb ]; then \
	    echo "route ECO: round $$round kept from an earlier run ($(REVB_BUILD)/$(2)$$round.odb)"; \
	    input=$(REVB_BUILD)/$(2)$$round.odb; continue; \
	  fi; \
	  EXTRACT_DB=$$input EXTRACT_SPEF=$(REVB_BUILD)/$(2)$$round.spef \
	    $(REVB_OPENROAD) flow/hub/extract.tcl 2>&1 | tee $(REVB_BUILD)/logs/$(2)$${round}_extract.log || exit 1; \
	  HUB_BUILD=$(REVB_BUILD) HUB_SDC=$(REVB_SDC) SLICE_VIEWS=$(REVB_SLICE_VIEWS) DONT_USE_CELLS="$(HUB_DONT_USE)" \
	    ECO_EDITS=eco/revb_repair.tcl ECO_AFTER_ROUTE=eco/revb_after_route.tcl ECO_ROUND=$$round ECO_IN=$$input \
	    ECO_SPEF=$(REVB_BUILD)/$(2)$$round.spef ECO_OUT=$(REVB_BUILD)/$(2)$${round}_grt.odb \
	    $(REVB_OPENROAD) flow/hub/route_eco.tcl 2>&1 | tee $(REVB_BUILD)/logs/$(2)$${round}_repair.log || exit 1; \
	  [ -f $(REVB_BUILD)/$(2)$${round}_grt.odb ] || break; \
	  flow/hub/eco_route.sh $(REVB_BUILD)/$(2)$${round}_grt.odb $(REVB_BUILD)/$(2)$$round.odb \
	    $(2)$$round $(THREADS) || exit 1; \
	  input=$(REVB_BUILD)/$(2)$$round.odb; \
	done; cp $$input $@
endef

REVB_ROUND_INPUTS = $(REVB_SDC) flow/hub/route_eco.tcl flow/hub/routing_layers.tcl \
    flow/hub/extract.tcl flow/hub/eco_route.tcl flow/hub/eco_route.sh eco/revb_repair.tcl \
    eco/revb_detours.tcl eco/revb_after_route.tcl eco/revb_ready_layers.tcl

$(REVB_BUILD)/5_3_route_eco.odb: $(REVB_BUILD)/5_route.odb $(REVB_ROUND_INPUTS)
	$(call revb_rounds,$<,5_3_round,1,$(REVB_ROUTE_ECO_ROUNDS))

# SETUP ROUND
# One more round of the base's post-route repair on the repaired ECO, whose own edit
# (eco/revb_setup.tcl) copies the slow gate with several loads on each path still under the
# final stage's 5 ps setup margin at SS, for that path's branch, with the path on the copy's
# faster like pin. As the repair rounds from round 2, it ends with eco/revb_after_route.tcl,
# which puts repeater chains on the nets that its global route left over the slew bar. With
# nothing to repair the round writes no database and the repaired ECO is taken as it is.
$(REVB_BUILD)/5_4_setup.odb: $(REVB_BUILD)/5_3_route_eco.odb $(REVB_SDC) flow/hub/route_eco.tcl \
    flow/hub/routing_layers.tcl flow/hub/extract.tcl flow/hub/eco_route.tcl flow/hub/eco_route.sh eco/revb_setup.tcl \
    eco/revb_after_route.tcl eco/revb_detours.tcl eco/revb_ready_layers.tcl
	rm -f $(REVB_BUILD)/5_4_setup_grt.odb
	set -o pipefail; EXTRACT_DB=$< EXTRACT_SPEF=$(REVB_BUILD)/5_4_setup.spef \
	  $(REVB_OPENROAD) flow/hub/extract.tcl 2>&1 | tee $(REVB_BUILD)/logs/5_4_setup_extract.log
	set -o pipefail; HUB_BUILD=$(REVB_BUILD) HUB_SDC=$(REVB_SDC) SLICE_VIEWS=$(REVB_SLICE_VIEWS) DONT_USE_CELLS="$(HUB_DONT_USE)" \
	  ECO_EDITS=eco/revb_setup.tcl ECO_AFTER_ROUTE=eco/revb_after_route.tcl ECO_ROUND=setup \
	  ECO_IN=$< ECO_SPEF=$(REVB_BUILD)/5_4_setup.spef \
	  ECO_OUT=$(REVB_BUILD)/5_4_setup_grt.odb \
	  $(REVB_OPENROAD) flow/hub/route_eco.tcl 2>&1 | tee $(REVB_BUILD)/logs/5_4_setup_repair.log
	if [ -f $(REVB_BUILD)/5_4_setup_grt.odb ]; then \
	  flow/hub/eco_route.sh $(REVB_BUILD)/5_4_setup_grt.odb $@ 5_4_setup $(THREADS); \
	else cp $< $@; fi

# CLOSING ROUNDS
# Rounds REVB_ROUTE_ECO_ROUNDS + 1 on of the repair, on the setup round's routed database. A
# pin that a global route estimate held under the bar can still come out over the limit once
# routed in detail, and the final stage only swaps cells.
$(REVB_BUILD)/5_5_closing.odb: $(REVB_BUILD)/5_4_setup.odb $(REVB_ROUND_INPUTS)
	$(call revb_rounds,$<,5_5_round,$(shell echo $$(($(REVB_ROUTE_ECO_ROUNDS) + 1))),$(shell echo $$(($(REVB_ROUTE_ECO_ROUNDS) + $(REVB_CLOSING_ROUNDS)))))

# SWAPS AND FILL
# The base's own setup and slew swaps, listed on the closing rounds' extraction under revision
# B's constraints with the base's threshold and margin, then applied with the fill.
$(REVB_BUILD)/6_final.odb $(REVB_BUILD)/6_final.def $(REVB_BUILD)/6_final.v $(REVB_BUILD)/6_final.sdc &: \
    $(REVB_BUILD)/5_5_closing.odb $(REVB_SDC) scripts/slew_eco.tcl eco/revb_final.tcl
	set -o pipefail; $(REVB_ENV) ECO_LIBERTY=flow/hub/liberty.tcl ECO_DB=$(REVB_BUILD)/5_5_closing.odb ECO_SDC=$(REVB_SDC) \
	  ECO_THRESHOLD=195 ECO_SETUP_MARGIN=5 ECO_LIST=$(REVB_BUILD)/5_3_slew_eco.txt \
	  ECO_REPORT=$(REVB_BUILD)/reports/5_3_slew_eco.rpt \
	  $(REVB_OPENROAD) scripts/slew_eco.tcl 2>&1 | tee $(REVB_BUILD)/logs/5_3_slew_eco.log
	set -o pipefail; $(REVB_ENV) $(REVB_OPENROAD) eco/revb_final.tcl 2>&1 | tee $(REVB_BUILD)/logs/6_final.log

# TIMING
# Our own extraction at SS and FF, of the base under revision B's constraints and of the ECO.
revb-timing: $(REVB_BUILD)/reports/timing_base.txt $(REVB_BUILD)/reports/timing_revb.txt
	cat $^

$(REVB_BUILD)/reports/timing_base.txt: $(REVB_BASE_DB) $(REVB_SDC) eco/revb_timing.tcl
	mkdir -p $(REVB_BUILD)/logs
	set -o pipefail; $(REVB_ENV) TIMING_DB=$(REVB_BASE_DB) TIMING_SDC=$(REVB_SDC) TIMING_MODE=func_revb \
	  TIMING_TAG=base TIMING_REPORT=$@ $(REVB_OPENROAD) eco/revb_timing.tcl 2>&1 | tee $(REVB_BUILD)/logs/timing_base.log

$(REVB_BUILD)/reports/timing_revb.txt: $(REVB_BUILD)/6_final.odb $(REVB_SDC) eco/revb_timing.tcl
	mkdir -p $(REVB_BUILD)/logs
	set -o pipefail; $(REVB_ENV) TIMING_DB=$(REVB_BUILD)/6_final.odb TIMING_SDC=$(REVB_SDC) TIMING_MODE=func_revb \
	  TIMING_TAG=revb TIMING_REPORT=$@ $(REVB_OPENROAD) eco/revb_timing.tcl 2>&1 | tee $(REVB_BUILD)/logs/timing_revb.log

# GDS
# Merged as the base's, with the technology file beside this DEF.
REVB_PLATFORM = $(FLOW_HOME)/platforms/asap7
REVB_SLICE_GDS ?= $(BUILD)/irt_slice/6_final.gds
REVB_GDS_IN = $(REVB_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(REVB_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(wildcard $(REVB_SLICE_GDS))

$(REVB_BUILD)/6_final.gds: $(REVB_BUILD)/6_final.odb $(REVB_BUILD)/6_final.def $(wildcard $(REVB_SLICE_GDS))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(REVB_PLATFORM)/KLayout/asap7.lyt \
	  --output $(REVB_BUILD)/klayout.lyt --reference-dir $(REVB_BUILD) \
	  --lef-files $(REVB_PLATFORM)/lef/asap7_tech_1x_201209.lef $(REVB_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(REVB_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(REVB_SLICE_VIEWS)/irt_slice.lef
	set -o pipefail; GDS_ALLOW_EMPTY="fakeram.*$(if $(wildcard $(REVB_SLICE_GDS)),,|irt_slice)" \
	  klayout -zz -rd design_name=irt_hub -rd in_def=$(REVB_BUILD)/6_final.def \
	  -rd in_files="$(REVB_GDS_IN)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(REVB_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(REVB_BUILD)/logs/6_gds.log

# OWN CHECKS
# Instances added, removed, resized or moved against the base (at most 1,500), and the pin
# sides: delivery on the east edge, every other pin as in the base.
REVB_DB ?= $(REVB_BUILD)/6_final.odb
REVB_CHECKS = $(REVB_BUILD)/checks
REVB_EXPECT_FAIL = bash tests/checks/expect_fail.sh

check-revb-count:
	REVB_BASE_DB=$(REVB_BASE_DB) REVB_DB=$(REVB_DB) $(REVB_OPENROAD) eco/revb_count.tcl

check-revb-pins:
	REVB_BASE_DB=$(REVB_BASE_DB) REVB_DB=$(REVB_DB) $(REVB_OPENROAD) eco/check_revb_pins.tcl

# SELF-TEST
# Both faults are planted in copies of the base database, which must be built beforehand.
check-revb-selftest:
	mkdir -p $(REVB_CHECKS)
	FAULT_INPUT_DB=$(REVB_BASE_DB) FAULT_OUTPUT_DB=$(REVB_CHECKS)/count_fault.odb \
	  $(REVB_OPENROAD) tests/checks/revb_count_fault.tcl > $(REVB_CHECKS)/count_fault.log 2>&1
	$(REVB_EXPECT_FAIL) revb_count $(REVB_CHECKS)/revb_count.log \
	  '^resized +1501 ' '^instances changed +1501 .*FAIL$$' -- \
	  env REVB_BASE_DB=$(REVB_BASE_DB) REVB_DB=$(REVB_CHECKS)/count_fault.odb \
	  $(REVB_OPENROAD) eco/revb_count.tcl
	FAULT_INPUT_DB=$(REVB_BASE_DB) FAULT_OUTPUT_DB=$(REVB_CHECKS)/pins_fault.odb \
	  $(REVB_OPENROAD) tests/checks/revb_pins_fault.tcl > $(REVB_CHECKS)/pins_fault.log 2>&1
	$(REVB_EXPECT_FAIL) check_revb_pins $(REVB_CHECKS)/check_revb_pins.log \
	  '^revb +delivery pins east.* 132 of 132 off .*FAIL$$' '^revb +other pins as in the base +1 moved.*FAIL$$' -- \
	  env REVB_BASE_DB=$(REVB_BASE_DB) REVB_DB=$(REVB_CHECKS)/pins_fault.odb \
	  $(REVB_OPENROAD) eco/check_revb_pins.tcl

# SIGN-OFF
signoff-revb: $(REVB_BUILD)/6_final.odb $(REVB_BUILD)/6_final.gds
	signoff run signoff/irt_hub_revb.toml -j $(THREADS) --out $(BUILD)/signoff/irt_hub_revb

# PICTURE
# runs/irt_hub_revb_route.png, generated from the routed revision B and committed with this rule.
.PHONY: revb-picture
revb-picture: $(REVB_DB) eco/revb_picture.tcl
	REVB_DB=$(REVB_DB) REVB_PICTURE=runs/irt_hub_revb_route.png QT_QPA_PLATFORM=offscreen \
	  $(REVB_OPENROAD) eco/revb_picture.tcl
