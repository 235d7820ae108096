# OWN CHECKS
SLICE_BUILD ?= $(BUILD)/irt_slice
HUB_BUILD ?= $(BUILD)/irt_hub
CHECKS_BUILD = $(BUILD)/checks
CHECK_OPENROAD = openroad -no_init -threads $(THREADS) -exit

CHECK_SLICE_DB ?= $(SLICE_BUILD)/2_floorplan.odb
CHECK_HUB_DB ?= $(HUB_BUILD)/2_floorplan.odb
VT_SLICE_DB ?= $(SLICE_BUILD)/3_place.odb
VT_HUB_DB ?= $(HUB_BUILD)/3_place.odb
BENCH_FIGURES ?= $(BUILD)/signoff/function/report.json

.PHONY: check-floorplan check-vt-share check-bench-figures check-reset check-probes check-sram-pads check-selftest

check-floorplan:
	CHECK_SLICE_DB=$(CHECK_SLICE_DB) CHECK_HUB_DB=$(CHECK_HUB_DB) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-vt-share:
	CHECK_SLICE_DB=$(VT_SLICE_DB) CHECK_HUB_DB=$(VT_HUB_DB) $(CHECK_OPENROAD) scripts/check_vt_share.tcl

check-bench-figures:
	python3 scripts/check_bench_figures.py $(BENCH_FIGURES)

check-reset:
	bash scripts/reset_xcheck.sh

check-probes:
	PROBES_BUILD=$(BUILD)/probes bash tb/run_probes.sh

# The top's M4.W.3 markers against the SRAMs' supply pins inside the slices (sign-off's
# drc at the top reads the slices' SRAM footprints, where the kit's SRAMs have no layout).
SRAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
PADS_VIOLATIONS ?= $(BUILD)/signoff/irt_hub/drc/violations.txt
PADS_HUB_DEF ?= $(HUB_BUILD)/6_final.def
PADS_SLICE_DEF ?= $(SLICE_BUILD)/6_final.def

check-sram-pads:
	python3 scripts/check_sram_pads.py $(PADS_VIOLATIONS) $(PADS_HUB_DEF) $(PADS_SLICE_DEF) $(SRAM_LEFS)

# SELF-TEST
# Each check is run on a planted fault and must fail on the fault's own line. The
# faults are made from both floorplans, which must be built beforehand.
EXPECT_FAIL = bash tests/checks/expect_fail.sh

check-selftest:
	mkdir -p $(CHECKS_BUILD)
	FAULT_INPUT_DB=$(CHECK_SLICE_DB) FAULT_OUTPUT_DB=$(CHECKS_BUILD)/slice_fault.odb \
	  $(CHECK_OPENROAD) tests/checks/floorplan_fault.tcl > $(CHECKS_BUILD)/slice_fault.log 2>&1
	$(EXPECT_FAIL) check_floorplan-slice $(CHECKS_BUILD)/check_floorplan-slice.log \
	  '^slice +signal pins north on M5 .*FAIL$$' '^slice +SRAMs apart .*FAIL$$' -- \
	  env CHECK_SLICE_DB=$(CHECKS_BUILD)/slice_fault.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	FAULT_INPUT_DB=$(CHECK_HUB_DB) FAULT_OUTPUT_DB=$(CHECKS_BUILD)/hub_fault.odb \
	  $(CHECK_OPENROAD) tests/checks/hub_floorplan_fault.tcl > $(CHECKS_BUILD)/hub_fault.log 2>&1
	$(EXPECT_FAIL) check_floorplan-hub $(CHECKS_BUILD)/check_floorplan-hub.log \
	  '^hub +cells in channels +1 .*FAIL$$' '^hub +cells in monitor keep-out +1 .*FAIL$$' -- \
	  env CHECK_HUB_DB=$(CHECKS_BUILD)/hub_fault.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	FAULT_INPUT_DB=$(CHECK_SLICE_DB) FAULT_OUTPUT_DB=$(CHECKS_BUILD)/slice_slvt.odb \
	  $(CHECK_OPENROAD) tests/checks/vt_share_fault.tcl > $(CHECKS_BUILD)/slice_slvt.log 2>&1
	$(EXPECT_FAIL) check_vt_share $(CHECKS_BUILD)/check_vt_share.log '^slice +SLVT .*FAIL$$' -- \
	  env CHECK_SLICE_DB=$(CHECKS_BUILD)/slice_slvt.odb CHECK_HUB_DB=$(CHECK_HUB_DB) \
	  $(CHECK_OPENROAD) scripts/check_vt_share.tcl
	$(EXPECT_FAIL) check_bench_figures $(CHECKS_BUILD)/check_bench_figures.log \
	  '^hit_latency_cycles .*FAIL$$' '^hit_msgs_per_cycle .*FAIL$$' -- \
	  python3 scripts/check_bench_figures.py tests/checks/bench_report_slow.json
	$(EXPECT_FAIL) check_sram_pads $(CHECKS_BUILD)/check_sram_pads.log \
	  '^not on an SRAM supply pin: 280.662 300.446 .*FAIL$$' -- \
	  python3 scripts/check_sram_pads.py tests/checks/sram_pads/violations.txt \
	  tests/checks/sram_pads/hub.def tests/checks/sram_pads/slice.def $(SRAM_LEFS)
	$(EXPECT_FAIL) reset_xcheck $(CHECKS_BUILD)/reset_xcheck.log '^ing0_ready .*FAIL' -- \
	  env XCHECK_BUILD=$(CHECKS_BUILD)/xcheck bash scripts/reset_xcheck.sh -DDROP_RESET=west_reset_n
	python3 tests/checks/rtl_fault.py rtl $(CHECKS_BUILD)/scan_out_open/rtl hub/irt_hub.sv \
	  "assign scan_out[irt_pkg::HUB_SCAN_CHAINS-1:8*SLICE_CHAINS] = '0;"
	$(EXPECT_FAIL) reset_xcheck-scan_out $(CHECKS_BUILD)/reset_xcheck_scan_out.log \
	  '^scan_out\[40:32\] .*FAIL' -- env XCHECK_BUILD=$(CHECKS_BUILD)/xcheck_scan_out \
	  XCHECK_RTL=$(CHECKS_BUILD)/scan_out_open/rtl bash scripts/reset_xcheck.sh
	$(EXPECT_FAIL) lint-scan_out $(CHECKS_BUILD)/lint_scan_out.log \
	  "^%Warning-UNDRIVEN: .*Bits of signal are not driven: 'scan_out'\[40:32\]" -- \
	  $(MAKE) --no-print-directory lint LINT_RTL=$(CHECKS_BUILD)/scan_out_open/rtl
	$(EXPECT_FAIL) probes $(CHECKS_BUILD)/probes.log 'PROBE FAIL u_ring_stop\.rst_n went 0 at ' -- \
	  env PROBES_BUILD=$(CHECKS_BUILD)/probes CCACHE_DIR=$(CURDIR)/$(BUILD)/probes/ccache \
	  bash tb/run_probes.sh --fault ring_reset_unregistered
	$(EXPECT_FAIL) flat_timing-no-reference $(CHECKS_BUILD)/flat_no_reference.log \
	  '^FLAT FAIL: .* names no reference pin for core_clk$$' -- \
	  env FLAT_CORNER=SS FLAT_MODE=func HUB_SDC=flow/constraints/irt_hub.sdc \
	  HUB_RUN_SDC=tests/checks/flat_no_reference.sdc HUB_NETLIST=tests/checks/flat_no_reference.sdc \
	  HUB_SPEF=tests/checks/flat_no_reference.sdc SLICE_NETLIST=tests/checks/flat_no_reference.sdc \
	  SLICE_SPEF=tests/checks/flat_no_reference.sdc FLAT_REPORT=$(CHECKS_BUILD)/flat_no_reference.txt \
	  sta -no_init -exit scripts/flat_timing.tcl
	$(EXPECT_FAIL) flat_timing-two-references $(CHECKS_BUILD)/flat_two_references.log \
	  '^FLAT FAIL: .* names two reference pins for core_clk$$' -- \
	  env FLAT_CORNER=SS FLAT_MODE=func HUB_SDC=flow/constraints/irt_hub.sdc \
	  HUB_RUN_SDC=tests/checks/flat_two_references.sdc HUB_NETLIST=tests/checks/flat_two_references.sdc \
	  HUB_SPEF=tests/checks/flat_two_references.sdc SLICE_NETLIST=tests/checks/flat_two_references.sdc \
	  SLICE_SPEF=tests/checks/flat_two_references.sdc FLAT_REPORT=$(CHECKS_BUILD)/flat_two_references.txt \
	  sta -no_init -exit scripts/flat_timing.tcl
	$(EXPECT_FAIL) ci_global_place $(CHECKS_BUILD)/ci_global_place.log \
	  'CI FAIL: SDC: .*in_msg2' 'CI FAIL: unconstrained endpoint' -- \
	  env CI_LIBERTY=flow/slice/liberty.tcl CI_INPUT_DB=$(CHECK_SLICE_DB) \
	  CI_SDC=tests/checks/irt_slice_unmatched.sdc CI_OUTPUT_DB=$(CHECKS_BUILD)/unplaced.odb \
	  $(CHECK_OPENROAD) scripts/ci_global_place.tcl

# CI
# Placement here is global placement and legalization only, and the hub is built on
# the slice as placed here, with its own abstract.
CI_SLICE_DB = $(SLICE_BUILD)/ci_global_place.odb
CI_HUB_DB = $(HUB_BUILD)/ci_global_place.odb
CI_SIGNOFF = signoff run -j $(THREADS)

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# Each step prints its time, whether it passes or not.
define ci_step
@start=$$(date +%s); echo "CI STEP $@ started $$(date -u +%T)"; \
( set -e; $(1) ); status=$$?; \
echo "CI STEP $@ $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; \
exit $$status
endef

.PHONY: ci ci-lint ci-function ci-bench-figures ci-slice ci-slice-early ci-hub ci-hub-early \
  ci-floorplan ci-floorplan-placed ci-vt-share ci-reset ci-probes ci-selftest

ci: ci-lint ci-function ci-bench-figures ci-slice ci-slice-early ci-hub ci-hub-early \
  ci-floorplan ci-floorplan-placed ci-vt-share ci-reset ci-probes ci-selftest

# Verilator's lint with every warning, which fails on an undriven or unused bit.
ci-lint:
	$(call ci_step, $(MAKE) --no-print-directory lint)

ci-function:
	$(call ci_step, $(CI_SIGNOFF) signoff/irt_hub.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_function)

# The figures are judged even when a later check of the sign-off run fails.
ci-bench-figures:
	$(call ci_step, $(MAKE) --no-print-directory check-bench-figures BENCH_FIGURES=$(BUILD)/signoff/ci_function/report.json)

ci-slice:
	$(call ci_step, $(MAKE) --no-print-directory $(CI_SLICE_DB))

ci-slice-early: ci-slice
	$(call ci_step, $(CI_SIGNOFF) signoff/irt_slice.toml --early $(CI_SLICE_DB) --out $(BUILD)/signoff/ci_slice_early)

ci-hub: ci-slice
	$(call ci_step, $(MAKE) --no-print-directory $(CI_HUB_DB) SLICE_DB=$(CI_SLICE_DB))

ci-hub-early: ci-hub
	$(call ci_step, $(CI_SIGNOFF) signoff/irt_hub.toml --early $(CI_HUB_DB) --out $(BUILD)/signoff/ci_hub_early)

ci-floorplan: ci-slice ci-hub
	$(call ci_step, $(MAKE) --no-print-directory check-floorplan)

# Again on the placed blocks, where the channels and the keep-out can hold placed cells.
ci-floorplan-placed: ci-slice ci-hub
	$(call ci_step, $(MAKE) --no-print-directory check-floorplan CHECK_SLICE_DB=$(CI_SLICE_DB) CHECK_HUB_DB=$(CI_HUB_DB))

ci-vt-share: ci-slice ci-hub
	$(call ci_step, $(MAKE) --no-print-directory check-vt-share VT_SLICE_DB=$(CI_SLICE_DB) VT_HUB_DB=$(CI_HUB_DB))

ci-reset:
	$(call ci_step, $(MAKE) --no-print-directory check-reset)

ci-probes:
	$(call ci_step, $(MAKE) --no-print-directory check-probes)

ci-selftest: ci-slice ci-hub
	$(call ci_step, $(MAKE) --no-print-directory check-selftest)

$(CI_SLICE_DB): $(SLICE_BUILD)/2_floorplan.odb $(SLICE_SDC) scripts/ci_global_place.tcl
	set -o pipefail; CI_LIBERTY=flow/slice/liberty.tcl CI_INPUT_DB=$< CI_SDC=$(SLICE_SDC) CI_OUTPUT_DB=$@ \
	  $(CHECK_OPENROAD) scripts/ci_global_place.tcl 2>&1 | tee $(SLICE_BUILD)/logs/ci_global_place.log

$(CI_HUB_DB): $(HUB_BUILD)/2_floorplan.odb $(HUB_SDC) scripts/ci_global_place.tcl
	set -o pipefail; SLICE_VIEWS=$(SLICE_VIEWS) CI_LIBERTY=flow/hub/liberty.tcl CI_INPUT_DB=$< CI_SDC=$(HUB_SDC) \
	  CI_OUTPUT_DB=$@ $(CHECK_OPENROAD) scripts/ci_global_place.tcl 2>&1 | tee $(HUB_BUILD)/logs/ci_global_place.log
