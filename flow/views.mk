# HAND-OFF VIEWS
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_OPENROAD = openroad -no_init -threads $(THREADS) -exit

# LEVELS
# Each level names its routed database, GDS, SDC and modes, the functional mode first. A top
# is timed with the slice views that it was built and signed off with.
HANDOFF_SLICE_DB ?= $(BUILD)/irt_slice/6_final.odb
HANDOFF_SLICE_GDS ?= $(BUILD)/irt_slice/6_final.gds
HANDOFF_SLICE_SDC ?= flow/constraints/irt_slice.sdc
HANDOFF_SLICE_MODES ?= func shift

HANDOFF_HUB_DB ?= $(BUILD)/irt_hub/6_final.odb
HANDOFF_HUB_GDS ?= $(BUILD)/irt_hub/6_final.gds
HANDOFF_HUB_SDC ?= flow/constraints/irt_hub.sdc
HANDOFF_HUB_MODES ?= func shift
HANDOFF_HUB_SLICE_VIEWS ?= $(BUILD)/irt_hub/slice

HANDOFF_REVB_DB ?= $(BUILD)/irt_hub_revb/6_final.odb
HANDOFF_REVB_GDS ?= $(BUILD)/irt_hub_revb/6_final.gds
HANDOFF_REVB_SDC ?= eco/irt_hub_revb.sdc
HANDOFF_REVB_MODES ?= func_revb shift
HANDOFF_REVB_SLICE_VIEWS ?= $(HANDOFF_HUB_SLICE_VIEWS)

# RULES OF ONE LEVEL
# $(1) target, $(2) level, $(3) variable stem, $(4) signal layers that the LEF blocks. Each
# session writes a log under logs/ and shows its end when it fails.
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(2)/$(2).gds $(HANDOFF_DIR)/$(2)/$(2).lef $(HANDOFF_DIR)/$(2)/$(2)_pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(2)/$(2)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_$(3)_MODES),$(HANDOFF_DIR)/$(2)/$(2)_$(mode).sdc)

$(HANDOFF_DIR)/$(2)/$(2).gds: $(HANDOFF_$(3)_GDS)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(2)/$(2).lef $(HANDOFF_DIR)/$(2)/6_final.v &: $(HANDOFF_$(3)_DB) flow/handoff/abstract.tcl
	mkdir -p $$(@D)/logs
	HANDOFF_DB=$(HANDOFF_$(3)_DB) HANDOFF_LEVEL=$(2) HANDOFF_OUT=$$(@D) HANDOFF_BLOCKED_LAYERS="$(4)" \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl > $$(@D)/logs/abstract.log 2>&1 \
	  || { tail -n 20 $$(@D)/logs/abstract.log; exit 1; }

$(HANDOFF_DIR)/$(2)/$(2)_pins.csv: $(HANDOFF_$(3)_DB) flow/handoff/pins.tcl
	mkdir -p $$(@D)/logs
	HANDOFF_DB=$(HANDOFF_$(3)_DB) HANDOFF_LEVEL=$(2) HANDOFF_OUT=$$(@D) \
	  $(HANDOFF_OPENROAD) flow/handoff/pins.tcl > $$(@D)/logs/pins.log 2>&1 \
	  || { tail -n 20 $$(@D)/logs/pins.log; exit 1; }
endef

# One session a corner: with several corners loaded, every view would get the slow
# clock-to-output. The Liberty is written in the functional mode, the first of the level's.
# $(1) level, $(2) variable stem, $(3) corner
define handoff_corner
$(HANDOFF_DIR)/$(1)/$(1)_$(3).lib $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef &: $(HANDOFF_$(2)_DB) $(HANDOFF_$(2)_SDC) \
    $(if $(HANDOFF_$(2)_SLICE_VIEWS),$(HANDOFF_$(2)_SLICE_VIEWS)/irt_slice_$(3).lib) flow/handoff/timing.tcl flow/handoff/liberty.tcl
	mkdir -p $$(@D)/logs
	HANDOFF_DB=$(HANDOFF_$(2)_DB) HANDOFF_SDC=$(HANDOFF_$(2)_SDC) HANDOFF_MODE=$(firstword $(HANDOFF_$(2)_MODES)) \
	  HANDOFF_SLICE_VIEWS=$(HANDOFF_$(2)_SLICE_VIEWS) HANDOFF_CORNER=$(3) HANDOFF_LEVEL=$(1) HANDOFF_OUT=$$(@D) \
	  $(HANDOFF_OPENROAD) flow/handoff/timing.tcl > $$(@D)/logs/timing_$(3).log 2>&1 \
	  || { tail -n 20 $$(@D)/logs/timing_$(3).log; exit 1; }
endef

# $(1) level, $(2) variable stem, $(3) mode
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc: $(HANDOFF_$(2)_DB) $(HANDOFF_$(2)_SDC) $(HANDOFF_DIR)/$(1)/$(1)_ss.spef \
    $(if $(HANDOFF_$(2)_SLICE_VIEWS),$(HANDOFF_$(2)_SLICE_VIEWS)/irt_slice_ss.lib) flow/handoff/sdc.tcl flow/handoff/liberty.tcl
	HANDOFF_DB=$(HANDOFF_$(2)_DB) HANDOFF_SDC=$(HANDOFF_$(2)_SDC) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_ss.spef \
	  HANDOFF_MODE=$(3) HANDOFF_SLICE_VIEWS=$(HANDOFF_$(2)_SLICE_VIEWS) HANDOFF_CORNER=ss HANDOFF_LEVEL=$(1) \
	  HANDOFF_OUT=$$(@D) $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl > $$(@D)/logs/sdc_$(3).log 2>&1 \
	  || { tail -n 20 $$(@D)/logs/sdc_$(3).log; exit 1; }
endef

.PHONY: handoff
handoff: handoff-slice handoff-hub handoff-revb

$(eval $(call handoff_level,slice,irt_slice,SLICE,M1 M2 M3 M4 M5))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,irt_slice,SLICE,$(corner))))
$(foreach mode,$(HANDOFF_SLICE_MODES),$(eval $(call handoff_mode,irt_slice,SLICE,$(mode))))

$(eval $(call handoff_level,hub,irt_hub,HUB,M1 M2 M3 M4 M5 M6 M7))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,irt_hub,HUB,$(corner))))
$(foreach mode,$(HANDOFF_HUB_MODES),$(eval $(call handoff_mode,irt_hub,HUB,$(mode))))

$(eval $(call handoff_level,revb,irt_hub_revb,REVB,M1 M2 M3 M4 M5 M6 M7))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,irt_hub_revb,REVB,$(corner))))
$(foreach mode,$(HANDOFF_REVB_MODES),$(eval $(call handoff_mode,irt_hub_revb,REVB,$(mode))))
