# Hand-off views

# Levels to hand off
# Each is read from its routed build, the ECO's by default. Views are built into
# build/views and are never committed.
TILE_VIEW_BUILD ?= build/flow/rosehip_tile_eco
TOP_VIEW_BUILD ?= build/flow/rosehip_eco
HANDOFF := build/views
TILE_HANDOFF := $(HANDOFF)/rosehip_tile
TOP_HANDOFF := $(HANDOFF)/rosehip

VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# Run a layout script with the views' own thread count, or the one given last
# A target-specific THREADS would reach the level's own stages through the prerequisites,
# change their stamps and rebuild them, so the count is replaced in the command instead.
VIEW_THREADS ?= 4
view_layout = $(subst -threads $(THREADS) ,-threads $(or $(6),$(VIEW_THREADS)) ,$(call layout,$(1),$(2),$(3),$(4),$(5)))

# The top's func and shift constraints hold scan_en and test_mode by case analysis, which
# stops at the tile's timing view, and the layout tool reports that as an error. These
# sessions only write constraints, so tools/tools.mk lets the report pass in
# VIEW_MODE_LAYOUT_FLAGS.
VIEW_MODE_LAYOUT_FLAGS ?=

VIEW_TILE_SETUP := flow/rosehip_tile/setup.tcl $(FLOW_LIBRARY) constraints/rosehip_tile.sdc $(CONSTRAINT_INPUTS)
VIEW_TOP_SETUP := flow/rosehip/setup.tcl flow/rosehip/clock_report.tcl flow/rosehip/sram_clock.tcl \
	$(FLOW_LIBRARY) constraints/rosehip.sdc $(CONSTRAINT_INPUTS)

.PHONY: views tile-handoff top-handoff test-views views-clean

views: tile-handoff top-handoff

# Sign-off parasitics of the routed builds
# The timing views and the handed-off SPEF come from the post-ECO sign-off runs, which
# must have judged the same DEF. These are the sign-off command's own folders.
TILE_VIEW_PARASITICS ?= build/signoff/rosehip_tile_1200_eco/parasitics
TOP_VIEW_PARASITICS ?= build/signoff/rosehip_1200_eco/parasitics
view_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Views of one level
# Arguments: design, routed build, hand-off folder, setup files, further inputs, further
# variables, further flags, sign-off parasitics folder, and optionally the name of the file
# list (the design's by default) and a thread count. The work folder keeps the logs, the
# driverless constraints of the timing views and the constraints as read back.
define handoff_rules
$(3)/work/constraints.stamp: $(2)/final.odb $(4) flow/views/constraints.tcl FORCE
	@$$(call stamp,$$(call view_layout,flow/views/constraints.tcl,$(3)/work,constraints,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) $(6),$(7),$(10)))
$(3)/$(1)_%.sdc: $(3)/work/constraints.stamp
	$$(call view_layout,flow/views/constraints.tcl,$(3)/work,constraints_$$*,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) \
		VIEW_OUT=$(3) VIEW_MODE=$$* SIGNOFF_MODE=$$* $(6),$(7) $$(VIEW_MODE_LAYOUT_FLAGS),$(10))
$(3)/$(1)_1125_%.sdc: $(3)/work/constraints.stamp
	$$(call view_layout,flow/views/constraints.tcl,$(3)/work,constraints_1125_$$*,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) \
		VIEW_OUT=$(3) VIEW_MODE=$$* VIEW_GRADE=1125 GRADE=1125 SIGNOFF_MODE=$$* $(6),$(7) $$(VIEW_MODE_LAYOUT_FLAGS),$(10))
$(3)/work/$(1)_view.sdc: $(3)/work/constraints.stamp
	$$(call view_layout,flow/views/constraints.tcl,$(3)/work,constraints_view,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) \
		VIEW_OUT=$(3)/work VIEW_MODE=view TIMING_VIEW=1 $(6),$(7),$(10))
$(3)/work/$(1)_shift_view.sdc: $(3)/work/constraints.stamp
	$$(call view_layout,flow/views/constraints.tcl,$(3)/work,constraints_shift_view,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) \
		VIEW_OUT=$(3)/work VIEW_MODE=shift_view SIGNOFF_MODE=shift TIMING_VIEW=1 $(6),$(7) $$(VIEW_MODE_LAYOUT_FLAGS),$(10))

$(3)/work/corner.stamp: $(2)/final.odb $(3)/work/$(1)_view.sdc $(4) $(5) $(addprefix $(8)/,SS.spef TT.spef FF.spef) $(8)/../report.json \
		flow/views/corner.tcl $(VIEW_HOOKS) FORCE
	@$$(call stamp,$$(call view_layout,flow/views/corner.tcl,$(3)/work,corner,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) $(6),$$(VIEW_LAYOUT_FLAGS) $(7),$(10)))
$(3)/$(1)_%.lib $(3)/$(1)_%.spef $(3)/$(1)_%_clock.rpt: $(3)/work/corner.stamp
	$$(call view_layout,flow/views/corner.tcl,$(3)/work,corner_$$*,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_OUT=$(3) \
		VIEW_CORNER=$$* VIEW_MODEL_MODE=func VIEW_HOOKS=$(VIEW_HOOKS) VIEW_SDC=$(3)/work/$(1)_view.sdc VIEW_SPEF=$(8)/$$(call view_tag,$$*).spef \
		$(6),$$(VIEW_LAYOUT_FLAGS) $(7),$(10))

# Shift-mode timing views
# The shorter stem makes make take this rule for LEVEL_shift_CORNER.lib over the one above.
$(3)/work/shift_corner.stamp: $(2)/final.odb $(3)/work/$(1)_shift_view.sdc $(4) $(5) \
		$(addprefix $(8)/,SS.spef TT.spef FF.spef) $(8)/../report.json flow/views/corner.tcl $(VIEW_HOOKS) FORCE
	@$$(call stamp,$$(call view_layout,flow/views/corner.tcl,$(3)/work,corner_shift,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) $(6),$$(VIEW_LAYOUT_FLAGS) $(7),$(10)))
$(3)/$(1)_shift_%.lib: $(3)/work/shift_corner.stamp
	$$(call view_layout,flow/views/corner.tcl,$(3)/work,corner_shift_$$*,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_OUT=$(3) \
		VIEW_CORNER=$$* VIEW_MODEL_MODE=shift VIEW_HOOKS=$(VIEW_HOOKS) VIEW_SDC=$(3)/work/$(1)_shift_view.sdc \
		VIEW_SPEF=$(8)/$$(call view_tag,$$*).spef $(6),$$(VIEW_LAYOUT_FLAGS) $(7),$(10))

$(3)/work/abstract.stamp: $(2)/final.odb $(4) flow/views/abstract.tcl FORCE
	@$$(call stamp,$$(call view_layout,flow/views/abstract.tcl,$(3)/work,abstract,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) $(6),$(7),$(10)))
$(3)/$(1).lef $(3)/$(1).v &: $(3)/work/abstract.stamp
	$$(call view_layout,flow/views/abstract.tcl,$(3)/work,abstract,VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_OUT=$(3) $(6),$(7),$(10))

.PRECIOUS: $(3)/work/readback_%.stamp
$(3)/work/readback_%.stamp: $(3)/$(1)_%.sdc $(3)/$(1).v $(4) $(5) flow/views/readback.tcl FORCE
	@$$(call stamp,$$(call view_layout,flow/views/readback.tcl,$(3)/work,readback_$$*,VIEW_DESIGN=$(1) VIEW_OUT=$(3) $(6),$(7),$(10)))
$(3)/work/$(1)_%_readback.sdc: $(3)/work/readback_%.stamp
	$$(call view_layout,flow/views/readback.tcl,$(3)/work,readback_$$*,VIEW_DESIGN=$(1) VIEW_OUT=$(3) VIEW_MODE=$$* $(6),$(7),$(10))

$(or $(9),$(1))_HANDOFF_FILES := $(3)/$(1).gds $(3)/$(1).lef $(3)/$(1).v \
	$(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).lib $(3)/$(1)_shift_$(corner).lib $(3)/$(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(3)/$(1)_$(mode).sdc $(3)/$(1)_1125_$(mode).sdc $(3)/work/$(1)_$(mode)_readback.sdc)
endef

# Tile
$(eval $(call handoff_rules,rosehip_tile,$(TILE_VIEW_BUILD),$(TILE_HANDOFF),$(VIEW_TILE_SETUP),,,,$(TILE_VIEW_PARASITICS)))

$(TILE_HANDOFF)/rosehip_tile.gds: $(TILE_VIEW_BUILD)/final.def flow/pin_metal.py
	mkdir -p $(@D) && $(call stream,$<,rosehip_tile,$@)

tile-handoff: $(rosehip_tile_HANDOFF_FILES) checks/views.py
	python3 checks/views.py --design rosehip_tile --views $(TILE_HANDOFF) --def $(TILE_VIEW_BUILD)/final.def \
		--liberty-dir $(PLATFORM_DIR)/lib/NLDM --clock clk

# Top
# The top reads the tile's hand-off views, and its GDS takes the tile's hand-off GDS as a
# cell of its own. The SRAMs have typical views only, and no GDS.
TILE_HANDOFF_VIEWS := $(TILE_HANDOFF)/rosehip_tile.lef \
	$(foreach corner,$(VIEW_CORNERS),$(TILE_HANDOFF)/rosehip_tile_$(corner).lib $(TILE_HANDOFF)/rosehip_tile_shift_$(corner).lib)
# The top's layout flags hold commas, so they are passed by name and expanded in the recipes
# alone: expanded here, each comma would split the rules' inner calls into more arguments.
$(eval $(call handoff_rules,rosehip,$(TOP_VIEW_BUILD),$(TOP_HANDOFF),$(VIEW_TOP_SETUP),$(TILE_HANDOFF_VIEWS),\
	TILE_VIEWS=$(TILE_HANDOFF),$$(TOP_LAYOUT_FLAGS),$(TOP_VIEW_PARASITICS)))

$(TOP_HANDOFF)/rosehip.gds: $(TOP_VIEW_BUILD)/final.def $(TILE_HANDOFF)/rosehip_tile.gds $(TILE_HANDOFF)/rosehip_tile.lef \
		flow/pin_metal.py
	mkdir -p $(@D) && $(call stream,$<,rosehip,$@,$(TILE_HANDOFF)/rosehip_tile.lef $(SRAM_LEFS),$(TILE_HANDOFF)/rosehip_tile.gds)

top-handoff: $(rosehip_HANDOFF_FILES) checks/views.py
	python3 checks/views.py --design rosehip --views $(TOP_HANDOFF) --def $(TOP_VIEW_BUILD)/final.def \
		--liberty-dir $(PLATFORM_DIR)/lib/NLDM --clock clk --clock hclk --empty-cells 'fakeram.*' \
		$(addprefix --macro-liberty ,$(TILE_HANDOFF)/rosehip_tile_slow.lib $(SRAM_LIBS))

# Failing-input demonstrations of the view check
test-views: tile-handoff
	TILE_HANDOFF=$(TILE_HANDOFF) TILE_VIEW_BUILD=$(TILE_VIEW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
		python3 tests/test_views.py

views-clean:
	rm -rf $(HANDOFF)/rosehip_tile $(HANDOFF)/rosehip
