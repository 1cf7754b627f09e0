# Threshold voltage ECO of both levels

# Each level's ECO starts from a copy of its frozen final database and writes its own
# folder, with the file names of the frozen build. The tile's ECO runs first, and the top's
# reads the post-ECO tile views.
TILE_ECO_BUILD ?= $(BUILD)/rosehip_tile_eco
TOP_ECO_BUILD ?= $(BUILD)/rosehip_eco

# Sign-off runs of the frozen levels
# Each level's ECO times with the parasitics of its frozen sign-off run, so that run must
# exist and must have judged the frozen DEF. These are the command's own folders.
TILE_FROZEN_RUN ?= build/signoff/rosehip_tile_1200
TOP_FROZEN_RUN ?= build/signoff/rosehip_1200
frozen_run = $(1)/report.json $(1)/parasitics/SS.spef $(1)/parasitics/FF.spef

.PHONY: tile-vt-eco tile-eco-views top-vt-eco vt-report test-vt-eco

# ECO timing sessions
# The swaps are judged in OpenROAD sessions that load each corner as sign-off does: setup at
# SS while swapping, then setup at SS and hold at FF in each mode on a fresh load of the
# swapped layout. The layout tool then applies them to the frozen database.
ECO_TIMER := openroad -no_splash -threads $(THREADS) -exit
eco_session = FLOW_BUILD=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(4) $(ECO_TIMER) $(1) 2>&1 | tee $(2)/$(3).log; \
	test $${PIPESTATUS[0]} -eq 0

# Liberty list of one corner: corner, list file, macro views
liberty_list = mkdir -p $(@D) && python3 timing/liberty_list.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	--corner $(if $(filter slow,$(1)),SS,FF) --work $(basename $(2)) $(addprefix --macro ,$(3)) --out $(2)

# Tile
# The tile's sessions time on the frozen tile's sign-off run, which must come first.
TILE_ECO_RUN := VT_FROZEN_RUN=$(TILE_FROZEN_RUN) VT_FROZEN_DEF=$(TILE_BUILD)/final.def \
	VT_LIBERTY_SLOW=$(TILE_ECO_BUILD)/liberty_slow.txt VT_LIBERTY_FAST=$(TILE_ECO_BUILD)/liberty_fast.txt

tile-vt-eco: $(TILE_ECO_BUILD)/final.odb $(TILE_ECO_BUILD)/final.gds

$(TILE_ECO_BUILD)/start.odb: $(TILE_BUILD)/final.odb
	mkdir -p $(@D) && cp $< $@

$(TILE_ECO_BUILD)/liberty_%.txt: timing/liberty_list.py timing/run_timing.py
	$(call liberty_list,$*,$@)

TILE_ECO_INPUTS := $(TILE_BUILD)/final.def $(call frozen_run,$(TILE_FROZEN_RUN)) $(TILE_SETUP) flow/vt_eco.tcl \
	$(TILE_ECO_BUILD)/liberty_slow.txt $(TILE_ECO_BUILD)/liberty_fast.txt
$(TILE_ECO_BUILD)/swap.stamp: $(TILE_ECO_INPUTS) flow/rosehip_tile/vt_eco.tcl FORCE
	@$(call stamp,$(call eco_session,flow/rosehip_tile/vt_eco.tcl,$(@D),swap,$(TILE_ECO_RUN)))
$(TILE_ECO_BUILD)/vt_swapped.def: $(TILE_ECO_BUILD)/swap.stamp
	$(call eco_session,flow/rosehip_tile/vt_eco.tcl,$(@D),swap,$(TILE_ECO_RUN))

.PRECIOUS: $(TILE_ECO_BUILD)/liberty_%.txt $(TILE_ECO_BUILD)/check_%.stamp $(TILE_ECO_BUILD)/check_%.log
$(TILE_ECO_BUILD)/check_%.stamp: $(TILE_ECO_BUILD)/vt_swapped.def $(TILE_ECO_INPUTS) flow/vt_eco_check.tcl FORCE
	@$(call stamp,$(call eco_session,flow/vt_eco_check.tcl,$(@D),check_$*,$(TILE_ECO_RUN) VT_DESIGN=rosehip_tile VT_CHECK=$*))
$(TILE_ECO_BUILD)/check_%.log: $(TILE_ECO_BUILD)/check_%.stamp
	$(call eco_session,flow/vt_eco_check.tcl,$(@D),check_$*,$(TILE_ECO_RUN) VT_DESIGN=rosehip_tile VT_CHECK=$*)

TILE_ECO_CHECKS := $(foreach check,func_slow func_fast shift_slow shift_fast,$(TILE_ECO_BUILD)/check_$(check).log)
$(TILE_ECO_BUILD)/final.stamp: $(TILE_ECO_BUILD)/start.odb $(TILE_ECO_BUILD)/vt_swapped.def $(TILE_ECO_CHECKS) \
		$(TILE_ECO_INPUTS) flow/rosehip_tile/vt_eco_apply.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip_tile/vt_eco_apply.tcl,$(@D),final,$(TILE_ECO_RUN)))
$(TILE_ECO_BUILD)/final.odb: $(TILE_ECO_BUILD)/final.stamp
	$(call layout,flow/rosehip_tile/vt_eco_apply.tcl,$(@D),final,$(TILE_ECO_RUN))

$(TILE_ECO_BUILD)/final.gds: $(TILE_ECO_BUILD)/final.odb flow/pin_metal.py
	$(call stream,$(TILE_ECO_BUILD)/final.def,rosehip_tile,$@)

# Post-ECO tile views
# The top's ECO and its sign-off read the tile's hand-off views, which are timed on the
# post-ECO tile's sign-off parasitics, so that the top times every tile boundary through
# the same model that the SoC receives. The tile's sign-off run must come first.
TILE_ECO_VIEWS := $(TILE_HANDOFF)/rosehip_tile.lef $(TILE_HANDOFF)/rosehip_tile_slow.lib \
	$(TILE_HANDOFF)/rosehip_tile_fast.lib
tile-eco-views: tile-handoff

# Top
TOP_ECO_SETUP := flow/rosehip/setup.tcl flow/rosehip/clock_report.tcl flow/rosehip/sram_clock.tcl $(FLOW_LIBRARY) \
	$(TOP_SDC) $(CONSTRAINT_INPUTS) $(TILE_ECO_VIEWS)

top-vt-eco: $(TOP_ECO_BUILD)/final.odb $(TOP_ECO_BUILD)/final.gds

$(TOP_ECO_BUILD)/start.odb: $(TOP_BUILD)/final.odb
	mkdir -p $(@D) && cp $< $@

TOP_ECO_RUN := TILE_VIEWS=$(TILE_HANDOFF) VT_FROZEN_RUN=$(TOP_FROZEN_RUN) VT_FROZEN_DEF=$(TOP_BUILD)/final.def \
	VT_LIBERTY_SLOW=$(TOP_ECO_BUILD)/liberty_slow.txt VT_LIBERTY_FAST=$(TOP_ECO_BUILD)/liberty_fast.txt
eco_timing = $(call eco_session,$(1),$(2),$(3),$(TOP_ECO_RUN) $(4))

$(TOP_ECO_BUILD)/liberty_%.txt: timing/liberty_list.py timing/run_timing.py $(TILE_HANDOFF)/rosehip_tile_%.lib
	$(call liberty_list,$*,$@,$(TILE_HANDOFF)/rosehip_tile_$*.lib)

TOP_ECO_INPUTS := $(TOP_BUILD)/final.def $(call frozen_run,$(TOP_FROZEN_RUN)) $(TOP_ECO_SETUP) flow/vt_eco.tcl \
	$(TOP_ECO_BUILD)/liberty_slow.txt $(TOP_ECO_BUILD)/liberty_fast.txt
$(TOP_ECO_BUILD)/swap.stamp: $(TOP_ECO_INPUTS) flow/rosehip/vt_eco.tcl FORCE
	@$(call stamp,$(call eco_timing,flow/rosehip/vt_eco.tcl,$(@D),swap))
$(TOP_ECO_BUILD)/vt_swapped.def: $(TOP_ECO_BUILD)/swap.stamp
	$(call eco_timing,flow/rosehip/vt_eco.tcl,$(@D),swap)

.PRECIOUS: $(TOP_ECO_BUILD)/liberty_%.txt $(TOP_ECO_BUILD)/check_%.stamp $(TOP_ECO_BUILD)/check_%.log
$(TOP_ECO_BUILD)/check_%.stamp: $(TOP_ECO_BUILD)/vt_swapped.def $(TOP_ECO_INPUTS) flow/vt_eco_check.tcl FORCE
	@$(call stamp,$(call eco_timing,flow/vt_eco_check.tcl,$(@D),check_$*,VT_DESIGN=rosehip VT_CHECK=$*))
$(TOP_ECO_BUILD)/check_%.log: $(TOP_ECO_BUILD)/check_%.stamp
	$(call eco_timing,flow/vt_eco_check.tcl,$(@D),check_$*,VT_DESIGN=rosehip VT_CHECK=$*)

TOP_ECO_CHECKS := $(foreach check,func_slow func_fast shift_fast,$(TOP_ECO_BUILD)/check_$(check).log)
$(TOP_ECO_BUILD)/final.stamp: $(TOP_ECO_BUILD)/start.odb $(TOP_ECO_BUILD)/vt_swapped.def $(TOP_ECO_CHECKS) \
		$(TOP_ECO_INPUTS) flow/rosehip/vt_eco_apply.tcl FORCE
	@$(call stamp,$(call layout,flow/rosehip/vt_eco_apply.tcl,$(@D),final,$(TOP_ECO_RUN),$(TOP_LAYOUT_FLAGS)))
$(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_BUILD)/final.stamp
	$(call layout,flow/rosehip/vt_eco_apply.tcl,$(@D),final,$(TOP_ECO_RUN),$(TOP_LAYOUT_FLAGS))

# The post-ECO top's GDS takes the post-ECO tile's as a cell of its own.
$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/final.odb $(TILE_ECO_BUILD)/final.gds flow/pin_metal.py
	$(call stream,$(TOP_ECO_BUILD)/final.def,rosehip,$@,$(TILE_HANDOFF)/rosehip_tile.lef $(SRAM_LEFS),$(TILE_ECO_BUILD)/final.gds)

# Vt report, before and after the ECO
# Each level's table takes the cell counts from the frozen and the post-ECO DEF, leakage at
# SS from the ECO's own power analysis, and timing, leakage and power at TT from the
# sign-off runs of the frozen and the post-ECO configurations. Those runs are not started
# here, and by default are the sign-off command's own folders.
VT_BUILD ?= build/vt
VT_TILE_BEFORE_RUN ?= $(TILE_FROZEN_RUN)/report.json
VT_TILE_AFTER_RUN ?= build/signoff/rosehip_tile_1200_eco/report.json
VT_TOP_BEFORE_RUN ?= $(TOP_FROZEN_RUN)/report.json
VT_TOP_AFTER_RUN ?= build/signoff/rosehip_1200_eco/report.json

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
# damage the frozen tile in a session loaded as the ECO loads it and expect the ECO's
# margin check to fail.
test-vt-eco: $(TILE_ECO_BUILD)/final.odb $(TILE_ECO_BUILD)/liberty_slow.txt
	TILE_BUILD=$(TILE_BUILD) TILE_ECO_BUILD=$(TILE_ECO_BUILD) VT_TILE_BEFORE_RUN=$(VT_TILE_BEFORE_RUN) \
		VT_TILE_AFTER_RUN=$(VT_TILE_AFTER_RUN) PLATFORM_DIR=$(PLATFORM_DIR) TILE_FROZEN_RUN=$(TILE_FROZEN_RUN) \
		VT_LIBERTY_SLOW=$(TILE_ECO_BUILD)/liberty_slow.txt ECO_TIMER="$(ECO_TIMER)" python3 tests/test_vt_eco.py

# Pictures of the post-ECO levels
.PHONY: tile-eco-picture top-eco-picture
tile-eco-picture: $(TILE_ECO_BUILD)/final.odb
	$(call picture,$(TILE_ECO_BUILD)/final.def)

top-eco-picture: $(TOP_ECO_BUILD)/final.odb $(TILE_HANDOFF)/rosehip_tile.lef
	$(call picture,$(TOP_ECO_BUILD)/final.def,$(TILE_HANDOFF)/rosehip_tile.lef $(SRAM_LEFS))

# ECO timing against sign-off
# The ECO's own sessions time each post-ECO level in each mode at SS and FF, and every
# path group's worst slack must lie within 1 ps of that level's post-ECO sign-off run,
# which must have judged the same DEF. Both levels are compared before the target fails.
ECO_TIMING_RUN ?= build/signoff/rosehip_1200_eco
TILE_ECO_TIMING_RUN ?= build/signoff/rosehip_tile_1200_eco
ECO_TIMING_OUT ?= $(VT_BUILD)/eco_timing
ECO_TIMING_JOBS ?= 4
ECO_TIMING = python3 checks/eco_timing.py --platform $(PLATFORM_DIR) --jobs $(ECO_TIMING_JOBS) \
	--timer "openroad -no_splash -threads 2 -exit"

.PHONY: eco-timing test-eco-timing
eco-timing: $(TILE_ECO_BUILD)/final.odb $(TILE_ECO_BUILD)/liberty_slow.txt $(TILE_ECO_BUILD)/liberty_fast.txt \
		$(TOP_ECO_BUILD)/final.odb $(TOP_ECO_BUILD)/liberty_slow.txt $(TOP_ECO_BUILD)/liberty_fast.txt \
		checks/eco_timing.py flow/vt_eco_timing.tcl flow/vt_eco.tcl
	status=0; \
	$(ECO_TIMING) --design rosehip_tile --def $(TILE_ECO_BUILD)/final.def --run $(TILE_ECO_TIMING_RUN) \
		--out $(ECO_TIMING_OUT)/rosehip_tile --liberty-slow $(TILE_ECO_BUILD)/liberty_slow.txt \
		--liberty-fast $(TILE_ECO_BUILD)/liberty_fast.txt || status=1; \
	$(ECO_TIMING) --design rosehip --def $(TOP_ECO_BUILD)/final.def --run $(ECO_TIMING_RUN) \
		--out $(ECO_TIMING_OUT)/rosehip --tile-views $(TILE_HANDOFF) --liberty-slow $(TOP_ECO_BUILD)/liberty_slow.txt \
		--liberty-fast $(TOP_ECO_BUILD)/liberty_fast.txt || status=1; \
	exit $$status

# The test judges copies of the last eco-timing tables of both levels with one slack
# moved, so eco-timing must have run first.
test-eco-timing: checks/eco_timing.py tests/test_eco_timing.py
	ECO_TIMING_DEF=$(TOP_ECO_BUILD)/final.def ECO_TIMING_RUN=$(ECO_TIMING_RUN) \
		TILE_ECO_TIMING_DEF=$(TILE_ECO_BUILD)/final.def TILE_ECO_TIMING_RUN=$(TILE_ECO_TIMING_RUN) \
		TILE_FROZEN_DEF=$(TILE_BUILD)/final.def ECO_TIMING_OUT=$(ECO_TIMING_OUT) python3 tests/test_eco_timing.py
