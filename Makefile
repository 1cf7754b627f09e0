# Rosehip-PROF build

SHELL := /bin/bash
include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

BUILD := build/flow
TILE_BUILD ?= $(BUILD)/rosehip_tile
TOP_BUILD ?= $(BUILD)/rosehip

sources = $(if $(wildcard $(1)),$(shell grep -v -e '^\s*//' -e '^\s*+' -e '^\s*$$' $(1)))
FLOW_LIBRARY := flow/common.tcl flow/scan.tcl tools/layout_hooks.tcl

.PHONY: tile-synth tile-floorplan tile-global-place tile-place top-synth flow-ci tile-clean top-clean

# Tile
TILE_SDC := constraints/rosehip_tile.sdc
TILE_SETUP := flow/rosehip_tile/setup.tcl $(FLOW_LIBRARY) $(TILE_SDC)

tile-synth: $(TILE_BUILD)/synth.v
$(TILE_BUILD)/synth.v: rtl/rosehip_tile.f $(call sources,rtl/rosehip_tile.f) $(TILE_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(call synthesize,rosehip_tile,rtl/rosehip_tile.f,$(TILE_SDC),$(@D))

tile-floorplan: $(TILE_BUILD)/floorplan.odb
$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/synth.v $(TILE_SETUP) flow/rosehip_tile/floorplan.tcl flow/rosehip_tile/power.tcl
	$(call layout,flow/rosehip_tile/floorplan.tcl,$(@D),floorplan)

tile-global-place: $(TILE_BUILD)/global_place.odb
$(TILE_BUILD)/global_place.odb: $(TILE_BUILD)/floorplan.odb $(TILE_SETUP) flow/rosehip_tile/global_place.tcl flow/rosehip_tile/scan.tcl
	$(call layout,flow/rosehip_tile/global_place.tcl,$(@D),global_place)

tile-place: $(TILE_BUILD)/place.odb
$(TILE_BUILD)/place.odb: $(TILE_BUILD)/global_place.odb $(TILE_SETUP) flow/rosehip_tile/place.tcl
	$(call layout,flow/rosehip_tile/place.tcl,$(@D),place)

tile-clean:
	rm -rf $(TILE_BUILD)

# Top
# The tile stays a black box in synthesis and becomes a hard macro in the layout.
TOP_SDC := constraints/rosehip.sdc
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

top-synth: $(TOP_BUILD)/synth.v
$(TOP_BUILD)/synth.v: rtl/rosehip.f $(call sources,rtl/rosehip.f) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(call synthesize,rosehip,rtl/rosehip.f,$(TOP_SDC),$(@D),SYNTH_BLACKBOXES=rosehip_tile SYNTH_MACRO_LIBS="$(SRAM_LIBS)")

top-clean:
	rm -rf $(TOP_BUILD)

# Continuous integration: the tile through global placement
flow-ci: tile-global-place
