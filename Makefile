# Rosehip-PROF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

BUILD := build/flow
TILE_BUILD ?= $(BUILD)/rosehip_tile
TOP_BUILD ?= $(BUILD)/rosehip

sources = $(if $(wildcard $(1)),$(shell grep -v -e '^\s*//' -e '^\s*+' -e '^\s*$$' $(1)))
FLOW_LIBRARY := flow/common.tcl flow/scan.tcl tools/layout_hooks.tcl /opt/signoff/sdc.tcl

# Content stamps
# Each stage depends on a stamp that holds one hash over the content of its inputs and the
# text of its command. The stamp is rewritten only when that hash changes, so a file that is
# touched but not edited redoes nothing, and an edit redoes the stages downstream of it alone.
# A missing input fails the stamp, and with it the stage.
.PHONY: FORCE
FORCE:
stamp = mkdir -p $(@D) && { sha256sum $(sort $(filter-out FORCE,$^)) && echo '$(strip $(1))'; } \
	| sha256sum > $@.new && { cmp -s $@.new $@ || mv $@.new $@; }; status=$$?; rm -f $@.new; exit $$status

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-views tile-picture \
	top-synth top-floorplan top-global-place top-place top-picture flow-ci tile-clean top-clean

# Tile
TILE_SDC := constraints/rosehip_tile.sdc
TILE_SETUP := flow/rosehip_tile/setup.tcl $(FLOW_LIBRARY) $(TILE_SDC)
TILE_RTL := rtl/rosehip_tile.f $(call sources,rtl/rosehip_tile.f)

tile-synth: $(TILE_BUILD)/synth.v
$(TILE_BUILD)/synth.stamp: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl /opt/signoff/sdc.tcl FORCE
	@$(call stamp,$(call synthesize,rosehip_tile,rtl/rosehip_tile.f,$(TILE_SDC),$(@D)))
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.stamp
	$(call synthesize,rosehip_tile,rtl/rosehip_tile.f,$(TILE_SDC),$(@D))

tile-floorplan: $(TILE_BUILD)/floorplan.odb
$(TILE_BUILD)/floorplan.stamp: $(TILE_BUILD)/synth.v $(TILE_SETUP) flow/rosehip_tile/floorplan.tcl flow/rosehip_tile/power.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/floorplan.tcl,$(@D),floorplan))
$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.stamp
	$(call layout,flow/rosehip_tile/floorplan.tcl,$(@D),floorplan)

tile-global-place: $(TILE_BUILD)/global_place.odb
$(TILE_BUILD)/global_place.stamp: $(TILE_BUILD)/floorplan.odb $(TILE_SETUP) flow/rosehip_tile/global_place.tcl flow/rosehip_tile/scan.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/global_place.tcl,$(@D),global_place))
$(TILE_BUILD)/global_place.odb: $(TILE_BUILD)/global_place.stamp
	$(call layout,flow/rosehip_tile/global_place.tcl,$(@D),global_place)

tile-place: $(TILE_BUILD)/place.odb
$(TILE_BUILD)/place.stamp: $(TILE_BUILD)/global_place.odb $(TILE_SETUP) flow/rosehip_tile/place.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/place.tcl,$(@D),place))
$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.stamp
	$(call layout,flow/rosehip_tile/place.tcl,$(@D),place)

# Tile views for the top
# Each corner's Liberty view is written in a session of its own, with that corner alone loaded.
TILE_VIEWS := $(TILE_BUILD)/rosehip_tile.lef $(TILE_BUILD)/rosehip_tile_slow.lib $(TILE_BUILD)/rosehip_tile_fast.lib
tile-views: $(TILE_VIEWS)
$(TILE_BUILD)/abstract.stamp: $(TILE_BUILD)/place.odb $(TILE_SETUP) flow/rosehip_tile/abstract.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/abstract.tcl,$(@D),abstract))
$(TILE_BUILD)/rosehip_tile.lef: $(TILE_BUILD)/abstract.stamp
	$(call layout,flow/rosehip_tile/abstract.tcl,$(@D),abstract)
$(TILE_BUILD)/timing_view.stamp: $(TILE_BUILD)/place.odb $(TILE_SETUP) flow/rosehip_tile/timing_view.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/timing_view.tcl,$(@D),timing_view,TIMING_VIEW=1,$(VIEW_LAYOUT_FLAGS)))
$(TILE_BUILD)/rosehip_tile_%.lib: $(TILE_BUILD)/timing_view.stamp
	$(call layout,flow/rosehip_tile/timing_view.tcl,$(@D),timing_view_$*,VIEW_CORNER=$* TIMING_VIEW=1,$(VIEW_LAYOUT_FLAGS))

tile-clean:
	rm -rf $(TILE_BUILD)

# Top
# The tile stays a black box in synthesis and becomes a hard macro in the layout.
TOP_SDC := constraints/rosehip.sdc
TOP_SETUP := flow/rosehip/setup.tcl $(FLOW_LIBRARY) $(TOP_SDC) $(TILE_VIEWS)
TOP_RTL := rtl/rosehip.f $(call sources,rtl/rosehip.f)
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

top-synth: $(TOP_BUILD)/synth.v
$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl /opt/signoff/sdc.tcl FORCE
	@$(call stamp,$(call synthesize,rosehip,rtl/rosehip.f,$(TOP_SDC),$(@D),SYNTH_BLACKBOXES=rosehip_tile SYNTH_MACRO_LIBS="$(SRAM_LIBS)"))
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call synthesize,rosehip,rtl/rosehip.f,$(TOP_SDC),$(@D),SYNTH_BLACKBOXES=rosehip_tile SYNTH_MACRO_LIBS="$(SRAM_LIBS)")

top-floorplan: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(TOP_SETUP) flow/rosehip/floorplan.tcl flow/rosehip/power.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip/floorplan.tcl,$(@D),floorplan,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS)))
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call layout,flow/rosehip/floorplan.tcl,$(@D),floorplan,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS))

top-global-place: $(TOP_BUILD)/global_place.odb
$(TOP_BUILD)/global_place.stamp: $(TOP_BUILD)/floorplan.odb $(TOP_SETUP) flow/rosehip/global_place.tcl flow/rosehip/scan.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip/global_place.tcl,$(@D),global_place,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS)))
$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/global_place.stamp
	$(call layout,flow/rosehip/global_place.tcl,$(@D),global_place,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS))

top-place: $(TOP_BUILD)/place.odb
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/global_place.odb $(TOP_SETUP) flow/rosehip/place.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip/place.tcl,$(@D),place,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS)))
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	$(call layout,flow/rosehip/place.tcl,$(@D),place,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS))

top-clean:
	rm -rf $(TOP_BUILD)

# Pictures
# OpenROAD draws the saved DEF of a stage, since the layout databases are not its own.
picture = LEF_FILES="$(2)" DEF_FILE=$(1) IMAGE_FILE=$(1:.def=.png) QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(1:.def=_picture.log)

tile-picture: $(TILE_BUILD)/place.png
$(TILE_BUILD)/picture.stamp: $(TILE_BUILD)/place.odb flow/picture.tcl FORCE
	@$(call stamp)
$(TILE_BUILD)/place.png: $(TILE_BUILD)/picture.stamp
	$(call picture,$(TILE_BUILD)/place.def)

top-picture: $(TOP_BUILD)/place.png
$(TOP_BUILD)/picture.stamp: $(TOP_BUILD)/place.odb $(TILE_BUILD)/rosehip_tile.lef flow/picture.tcl FORCE
	@$(call stamp)
$(TOP_BUILD)/place.png: $(TOP_BUILD)/picture.stamp
	$(call picture,$(TOP_BUILD)/place.def,$(TILE_BUILD)/rosehip_tile.lef $(SRAM_LEFS))

# Continuous integration: the tile through global placement
flow-ci: tile-global-place
