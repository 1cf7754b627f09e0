# Rosehip-PROF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
include tools/tools.mk
include checks.mk

# Speed grade of the layout flow, which constraints/grade.tcl turns into the period
GRADE ?= 1200
export GRADE

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

BUILD := build/flow
TILE_BUILD ?= $(BUILD)/rosehip_tile
TOP_BUILD ?= $(BUILD)/rosehip

sources = $(if $(wildcard $(1)),$(shell grep -v -e '^\s*//' -e '^\s*+' -e '^\s*$$' $(1)))
FLOW_LIBRARY := flow/common.tcl flow/scan.tcl flow/spares.tcl tools/layout_hooks.tcl /opt/signoff/sdc.tcl

# Content stamps
# Each stage depends on a stamp that holds one hash over the content of its inputs and the
# text of its command. The stamp is rewritten only when that hash changes, so a file that is
# touched but not edited redoes nothing, and an edit redoes the stages downstream of it alone.
# A missing input fails the stamp, and with it the stage.
.PHONY: FORCE
FORCE:
stamp = mkdir -p $(@D) && { sha256sum $(sort $(filter-out FORCE,$^)) && echo '$(strip $(1))'; } \
	| sha256sum > $@.new.$$$$ && { cmp -s $@.new.$$$$ $@ || mv $@.new.$$$$ $@; }; status=$$?; rm -f $@.new.$$$$; exit $$status

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-route tile-eco tile-gds \
	tile-views tile-picture \
	top-synth top-floorplan top-global-place top-place top-cts top-route top-eco top-gds top-picture \
	flow-ci tile-clean top-clean

# GDS
# KLayout streams a level's DEF with the kit's layer map, and merges the cells' GDS and any
# macro's as instances. The fakeram macros ship no GDS and stay empty cells. Fences and
# placement blockages are left out of the stream, because no deck knows their layers.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Stream: DEF, design, GDS, further LEFs, further GDS
stream = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(3:.gds=.lyt) --lef-files $(TECH_LEF) $(CELL_LEFS) $(4) --reference-dir $(dir $(1)) \
	&& sed -i -e 's|<produce-regions>true|<produce-regions>false|' \
	-e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' $(3:.gds=.lyt) \
	&& GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1) -rd in_files="$(CELL_GDS) $(5)" \
	-rd seal_file= -rd out_file=$(3) -rd tech_file=$(3:.gds=.lyt) -rd layer_map= \
	-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(3:.gds=_stream.log) \
	&& klayout -zz -rd gds=$(3) -r flow/pin_metal.py 2>&1 | tee -a $(3:.gds=_stream.log)

# Speed grade as a stage input
# The file holds GRADE and is rewritten only when GRADE changes, so that every stage that
# reads the constraints is redone at another grade.
GRADE_FILE := $(BUILD)/grade
$(GRADE_FILE): FORCE
	@mkdir -p $(@D) && echo $(GRADE) > $@.new.$$$$ && { cmp -s $@.new.$$$$ $@ || mv $@.new.$$$$ $@; }; rm -f $@.new.$$$$
CONSTRAINT_INPUTS := constraints/grade.tcl $(GRADE_FILE)

# Tile
TILE_SDC := constraints/rosehip_tile.sdc
TILE_SETUP := flow/rosehip_tile/setup.tcl $(FLOW_LIBRARY) $(TILE_SDC) $(CONSTRAINT_INPUTS)
TILE_RTL := rtl/rosehip_tile.f $(call sources,rtl/rosehip_tile.f)

tile-synth: $(TILE_BUILD)/synth.v
$(TILE_BUILD)/synth.stamp: $(TILE_RTL) $(TILE_SDC) $(CONSTRAINT_INPUTS) tools/synth.tcl /opt/signoff/sdc.tcl FORCE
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

tile-cts: $(TILE_BUILD)/cts.odb
$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/place.odb $(TILE_SETUP) flow/rosehip_tile/cts.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/cts.tcl,$(@D),cts))
$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.stamp
	$(call layout,flow/rosehip_tile/cts.tcl,$(@D),cts)

tile-route: $(TILE_BUILD)/route.odb
$(TILE_BUILD)/route.stamp: $(TILE_BUILD)/cts.odb $(TILE_SETUP) flow/rosehip_tile/route.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/route.tcl,$(@D),route))
$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.stamp
	$(call layout,flow/rosehip_tile/route.tcl,$(@D),route)

tile-eco: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds
$(TILE_BUILD)/final.stamp: $(TILE_BUILD)/route.odb $(TILE_SETUP) flow/eco.tcl flow/rosehip_tile/eco.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/eco.tcl,$(@D),final))
$(TILE_BUILD)/final.odb: $(TILE_BUILD)/final.stamp
	$(call layout,flow/rosehip_tile/eco.tcl,$(@D),final)

tile-gds: $(TILE_BUILD)/final.gds
$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.odb flow/pin_metal.py
	$(call stream,$(TILE_BUILD)/final.def,rosehip_tile,$@)

# Tile views for the top
# Each corner's Liberty view is written in a session of its own, with that corner alone loaded.
TILE_VIEWS := $(TILE_BUILD)/rosehip_tile.lef $(TILE_BUILD)/rosehip_tile_slow.lib $(TILE_BUILD)/rosehip_tile_fast.lib
tile-views: $(TILE_VIEWS) $(TILE_BUILD)/rosehip_tile_typical.lib
$(TILE_BUILD)/abstract.stamp: $(TILE_BUILD)/final.odb $(TILE_SETUP) flow/rosehip_tile/abstract.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/abstract.tcl,$(@D),abstract))
$(TILE_BUILD)/rosehip_tile.lef: $(TILE_BUILD)/abstract.stamp
	$(call layout,flow/rosehip_tile/abstract.tcl,$(@D),abstract)
$(TILE_BUILD)/timing_view.stamp: $(TILE_BUILD)/final.odb $(TILE_SETUP) flow/rosehip_tile/timing_view.tcl $(VIEW_HOOKS) FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/timing_view.tcl,$(@D),timing_view,TIMING_VIEW=1 VIEW_HOOKS=$(VIEW_HOOKS),$(VIEW_LAYOUT_FLAGS)))
$(TILE_BUILD)/rosehip_tile_%.lib: $(TILE_BUILD)/timing_view.stamp
	$(call layout,flow/rosehip_tile/timing_view.tcl,$(@D),timing_view_$*,VIEW_CORNER=$* TIMING_VIEW=1 VIEW_HOOKS=$(VIEW_HOOKS),$(VIEW_LAYOUT_FLAGS))

tile-clean:
	rm -rf $(TILE_BUILD)

# Top
# The tile stays a black box in synthesis and becomes a hard macro in the layout.
TOP_SDC := constraints/rosehip.sdc
TOP_SETUP := flow/rosehip/setup.tcl flow/rosehip/clock_report.tcl flow/rosehip/sram_clock.tcl $(FLOW_LIBRARY) $(TOP_SDC) \
	$(CONSTRAINT_INPUTS) $(TILE_VIEWS)
TOP_RTL := rtl/rosehip.f $(call sources,rtl/rosehip.f)
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

top-synth: $(TOP_BUILD)/synth.v
$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(CONSTRAINT_INPUTS) tools/synth.tcl /opt/signoff/sdc.tcl FORCE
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

top-cts: $(TOP_BUILD)/cts.odb
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb $(TOP_SETUP) flow/rosehip/cts.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip/cts.tcl,$(@D),cts,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS)))
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(call layout,flow/rosehip/cts.tcl,$(@D),cts,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS))

top-route: $(TOP_BUILD)/route.odb
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/cts.odb $(TOP_SETUP) flow/rosehip/route.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip/route.tcl,$(@D),route,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS)))
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	$(call layout,flow/rosehip/route.tcl,$(@D),route,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS))

top-eco: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/route.odb $(TOP_SETUP) flow/eco.tcl flow/rosehip/eco.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip/eco.tcl,$(@D),final,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS)))
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	$(call layout,flow/rosehip/eco.tcl,$(@D),final,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS))

# The top's GDS takes the tile's as a cell of its own.
top-gds: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TILE_BUILD)/final.gds flow/pin_metal.py
	$(call stream,$(TOP_BUILD)/final.def,rosehip,$@,$(TILE_BUILD)/rosehip_tile.lef $(SRAM_LEFS),$(TILE_BUILD)/final.gds)

top-clean:
	rm -rf $(TOP_BUILD)

# Pictures
# OpenROAD draws the final DEF of a level, routing included, since the layout databases
# are not its own.
picture = LEF_FILES="$(2)" DEF_FILE=$(1) IMAGE_FILE=$(1:.def=.png) QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(1:.def=_picture.log)

tile-picture: $(TILE_BUILD)/final.png
$(TILE_BUILD)/picture.stamp: $(TILE_BUILD)/final.odb flow/picture.tcl FORCE
	@$(call stamp)
$(TILE_BUILD)/final.png: $(TILE_BUILD)/picture.stamp
	$(call picture,$(TILE_BUILD)/final.def)

top-picture: $(TOP_BUILD)/final.png
$(TOP_BUILD)/picture.stamp: $(TOP_BUILD)/final.odb $(TILE_BUILD)/rosehip_tile.lef flow/picture.tcl FORCE
	@$(call stamp)
$(TOP_BUILD)/final.png: $(TOP_BUILD)/picture.stamp
	$(call picture,$(TOP_BUILD)/final.def,$(TILE_BUILD)/rosehip_tile.lef $(SRAM_LEFS))

# Continuous integration: the tile through global placement
flow-ci: tile-global-place
include ci.mk
include signoff.mk
include timing.mk
include reports.mk
include views.mk
include eco.mk
include models.mk
include integrator.mk

# Pictures with the spare clusters marked
# KLayout draws each post-ECO level's GDS with a box around every cluster that its DEF places.
SPARE_PICTURE_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
.PHONY: spare-pictures
spare-pictures: $(TILE_ECO_BUILD)/final_spares.png $(TOP_ECO_BUILD)/final_spares.png
%/final_spares.png: %/final.gds flow/spare_picture.py
	python3 flow/spare_picture.py $*/final.gds $*/final.def $@ $(if $(findstring tile,$*),500,1600) $(SPARE_PICTURE_LEFS)

