# Threshold voltage ECO of both levels

# Each level's ECO starts from a copy of its frozen final database and writes its own
# folder, with the file names of the frozen build. The tile's ECO runs first, and the top's
# reads the post-ECO tile views.
TILE_ECO_BUILD ?= $(BUILD)/rosehip_tile_eco
TOP_ECO_BUILD ?= $(BUILD)/rosehip_eco

# Sign-off runs of the frozen levels
# The top's ECO times with the parasitics of the frozen top's sign-off run, so that run
# must exist and must have judged the frozen DEF. These are the command's own folders.
TILE_FROZEN_RUN ?= build/signoff/rosehip_tile
TOP_FROZEN_RUN ?= build/signoff/rosehip
frozen_run = $(1)/report.json $(1)/parasitics/SS.spef $(1)/parasitics/FF.spef

.PHONY: tile-vt-eco tile-eco-views top-vt-eco vt-report test-vt-eco

# Tile
tile-vt-eco: $(TILE_ECO_BUILD)/final.odb $(TILE_ECO_BUILD)/final.gds

$(TILE_ECO_BUILD)/start.odb: $(TILE_BUILD)/final.odb
	mkdir -p $(@D) && cp $< $@

$(TILE_ECO_BUILD)/final.stamp: $(TILE_ECO_BUILD)/start.odb $(TILE_SETUP) flow/vt_eco.tcl flow/rosehip_tile/vt_eco.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/vt_eco.tcl,$(@D),final))
$(TILE_ECO_BUILD)/final.odb: $(TILE_ECO_BUILD)/final.stamp
	$(call layout,flow/rosehip_tile/vt_eco.tcl,$(@D),final)

$(TILE_ECO_BUILD)/final.gds: $(TILE_ECO_BUILD)/final.odb flow/pin_metal.py
	$(call stream,$(TILE_ECO_BUILD)/final.def,rosehip_tile,$@)

# Post-ECO tile views
# The tile's own abstract and timing view scripts run on the post-ECO database, each
# corner's Liberty view in a session of its own.
TILE_ECO_VIEWS := $(TILE_ECO_BUILD)/rosehip_tile.lef $(TILE_ECO_BUILD)/rosehip_tile_slow.lib \
	$(TILE_ECO_BUILD)/rosehip_tile_fast.lib
tile-eco-views: $(TILE_ECO_VIEWS) $(TILE_ECO_BUILD)/rosehip_tile_typical.lib

$(TILE_ECO_BUILD)/abstract.stamp: $(TILE_ECO_BUILD)/final.odb $(TILE_SETUP) flow/rosehip_tile/abstract.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/abstract.tcl,$(@D),abstract))
$(TILE_ECO_BUILD)/rosehip_tile.lef: $(TILE_ECO_BUILD)/abstract.stamp
	$(call layout,flow/rosehip_tile/abstract.tcl,$(@D),abstract)

$(TILE_ECO_BUILD)/timing_view.stamp: $(TILE_ECO_BUILD)/final.odb $(TILE_SETUP) flow/rosehip_tile/timing_view.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/timing_view.tcl,$(@D),timing_view,TIMING_VIEW=1,$(VIEW_LAYOUT_FLAGS)))
$(TILE_ECO_BUILD)/rosehip_tile_%.lib: $(TILE_ECO_BUILD)/timing_view.stamp
	$(call layout,flow/rosehip_tile/timing_view.tcl,$(@D),timing_view_$*,VIEW_CORNER=$* TIMING_VIEW=1,$(VIEW_LAYOUT_FLAGS))

# Top
TOP_ECO_SETUP := flow/rosehip/setup.tcl flow/rosehip/clock_report.tcl flow/rosehip/sram_clock.tcl $(FLOW_LIBRARY) \
	$(TOP_SDC) $(TILE_ECO_VIEWS)

top-vt-eco: $(TOP_ECO_BUILD)/final.odb $(TOP_ECO_BUILD)/final.gds

$(TOP_ECO_BUILD)/start.odb: $(TOP_BUILD)/final.odb
	mkdir -p $(@D) && cp $< $@

TOP_ECO_RUN := TILE_VIEWS=$(TILE_ECO_BUILD) VT_FROZEN_RUN=$(TOP_FROZEN_RUN) VT_FROZEN_DEF=$(TOP_BUILD)/final.def
$(TOP_ECO_BUILD)/final.stamp: $(TOP_ECO_BUILD)/start.odb $(call frozen_run,$(TOP_FROZEN_RUN)) \
		$(TOP_ECO_SETUP) flow/vt_eco.tcl flow/rosehip/vt_eco.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip/vt_eco.tcl,$(@D),final,$(TOP_ECO_RUN),$(TOP_LAYOUT_FLAGS)))
$(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_BUILD)/final.stamp
	$(call layout,flow/rosehip/vt_eco.tcl,$(@D),final,$(TOP_ECO_RUN),$(TOP_LAYOUT_FLAGS))

# The post-ECO top's GDS takes the post-ECO tile's as a cell of its own.
$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/final.odb $(TILE_ECO_BUILD)/final.gds flow/pin_metal.py
	$(call stream,$(TOP_ECO_BUILD)/final.def,rosehip,$@,$(TILE_ECO_BUILD)/rosehip_tile.lef $(SRAM_LEFS),$(TILE_ECO_BUILD)/final.gds)

# Vt report, before and after the ECO
# Each level's table takes the cell counts from the frozen and the post-ECO DEF, leakage at
# SS from the ECO's own power analysis, and timing, leakage and power at TT from the
# sign-off runs of the frozen and the post-ECO configurations. Those runs are not started
# here, and by default are the sign-off command's own folders.
VT_BUILD ?= build/vt
VT_TILE_BEFORE_RUN ?= $(TILE_FROZEN_RUN)/report.json
VT_TILE_AFTER_RUN ?= build/signoff/rosehip_tile_eco/report.json
VT_TOP_BEFORE_RUN ?= $(TOP_FROZEN_RUN)/report.json
VT_TOP_AFTER_RUN ?= build/signoff/rosehip_eco/report.json

VT_COMPARE = python3 checks/vt_report.py $(addprefix --typical ,$(call check_liberty,TT)) \
	$(addprefix --slow ,$(call check_liberty,SS)) --slvt-max $(VT_SLVT_MAX) --rvt-min $(VT_RVT_MIN) --enforce

vt-report: $(TILE_ECO_BUILD)/final.odb $(TOP_ECO_BUILD)/final.odb
	$(VT_COMPARE) --def $(TILE_BUILD)/final.def --after-def $(TILE_ECO_BUILD)/final.def \
		--eco-summary $(TILE_ECO_BUILD)/vt_eco.summary --before-run $(VT_TILE_BEFORE_RUN) \
		--after-run $(VT_TILE_AFTER_RUN) --out $(VT_BUILD)/vt_rosehip_tile
	$(VT_COMPARE) --def $(TOP_BUILD)/final.def --after-def $(TOP_ECO_BUILD)/final.def \
		$(addprefix --macro-liberty ,$(CHECK_SRAM_LIBERTY)) \
		--eco-summary $(TOP_ECO_BUILD)/vt_eco.summary --before-run $(VT_TOP_BEFORE_RUN) \
		--after-run $(VT_TOP_AFTER_RUN) --out $(VT_BUILD)/vt_rosehip

# Failing-input demonstrations
# The tests damage copies of the tile's report inputs and expect the report to fail, and
# damage the loaded tile in a layout session and expect the ECO's margin check to fail.
test-vt-eco: $(TILE_ECO_BUILD)/final.odb
	TILE_BUILD=$(TILE_BUILD) TILE_ECO_BUILD=$(TILE_ECO_BUILD) VT_TILE_BEFORE_RUN=$(VT_TILE_BEFORE_RUN) \
		VT_TILE_AFTER_RUN=$(VT_TILE_AFTER_RUN) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
		python3 tests/test_vt_eco.py

# Pictures of the post-ECO levels
.PHONY: tile-eco-picture top-eco-picture
tile-eco-picture: $(TILE_ECO_BUILD)/final.odb
	$(call picture,$(TILE_ECO_BUILD)/final.def)

top-eco-picture: $(TOP_ECO_BUILD)/final.odb $(TILE_ECO_BUILD)/rosehip_tile.lef
	$(call picture,$(TOP_ECO_BUILD)/final.def,$(TILE_ECO_BUILD)/rosehip_tile.lef $(SRAM_LEFS))
