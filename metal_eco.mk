# Metal-only ECO of the top

# The ECO starts from the post-ECO top as the Vt ECO left it and changes only its metal
# and vias up to M5. The patch is a gate-level netlist of spare cells.
METAL_ECO_PATCH ?= eco/error_response.v
METAL_ECO_START ?= $(TOP_ECO_BUILD)/final.def
METAL_ECO_TEST_BUILD ?= $(METAL_ECO_BUILD)/test

# The ECO's sessions take few threads, since they route a handful of nets.
METAL_ECO_THREADS ?= 4
METAL_ECO_HOOKS := tools/metal_eco_hooks.tcl

.PHONY: metal-eco metal-eco-timing test-metal-eco
metal-eco: $(METAL_ECO_BUILD)/final.def $(METAL_ECO_BUILD)/final.odb $(METAL_ECO_BUILD)/final.gds
metal-eco-timing: $(METAL_ECO_BUILD)/timing_func.tsv $(METAL_ECO_BUILD)/timing_shift.tsv

# Release 1.2 builds that the ECO reads
# In a build tree that other work shares, pass each with make's -o, so that make leaves
# the release 1.2 stages as they are.
METAL_ECO_BASE := $(TOP_ECO_BUILD)/final.odb $(TILE_ECO_BUILD)/final.gds $(TILE_ECO_VIEWS) \
	$(TOP_ECO_BUILD)/liberty_fast.txt
METAL_ECO_INPUTS := $(TOP_ECO_BUILD)/final.odb $(TOP_ECO_SETUP) $(METAL_ECO_HOOKS) flow/metal_eco.tcl \
	flow/metal_eco_def.py

# Timing of a patch at FF: build folder, mode
# OpenROAD times the patched top at FF in one mode on wires that it extracts itself, and
# reports setup and hold through every patch cell, so that the patch's delay cells can
# be sized for hold. A path through the patch that misses fails the session.
METAL_ECO_TIMER = openroad -no_splash -threads $(METAL_ECO_THREADS) -exit
metal_eco_timing = FLOW_BUILD=$(1) PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_HANDOFF) METAL_ECO_MODE=$(2) \
	METAL_ECO_LIBERTY=$(TOP_ECO_BUILD)/liberty_fast.txt $(METAL_ECO_TIMER) flow/metal_eco_timing.tcl 2>&1 \
	| tee $(1)/timing_$(2).log; test $${PIPESTATUS[0]} -eq 0

# Stages of one ECO run: build folder, patch
# The first stage patches, routes and checks, the second writes the database and netlist
# from the spliced DEF and checks the rules around the rerouted nets, and the GDS takes the
# post-ECO tile's as a cell of its own, as the post-ECO top's does.
define metal_eco_stages
$(1)/metal_eco.stamp: $(METAL_ECO_INPUTS) $(2) FORCE
	@$$(call stamp,$$(call layout,flow/metal_eco.tcl,$$(@D),metal_eco,$(call metal_eco_run,$(2)),$$(TOP_LAYOUT_FLAGS)))
$(1)/final.def: $(1)/metal_eco.stamp
	$$(call layout,flow/metal_eco.tcl,$$(@D),metal_eco,$(call metal_eco_run,$(2)),$$(TOP_LAYOUT_FLAGS))
$(1)/final.odb: $(1)/final.def flow/metal_eco_save.tcl $(METAL_ECO_HOOKS)
	$$(call layout,flow/metal_eco_save.tcl,$$(@D),final,TILE_VIEWS=$(TILE_HANDOFF) FLOW_HOOKS=$(METAL_ECO_HOOKS))
$(1)/final.gds: $(1)/final.def $(TILE_ECO_BUILD)/final.gds flow/pin_metal.py
	$$(call stream,$(1)/final.def,rosehip,$$@,$(TILE_HANDOFF)/rosehip_tile.lef $(SRAM_LEFS),$(TILE_ECO_BUILD)/final.gds)
$(1)/timing_%.tsv: $(1)/final.def $(TOP_ECO_BUILD)/liberty_fast.txt $(TOP_ECO_SETUP) flow/metal_eco_timing.tcl flow/top_timing.tcl
	$$(call metal_eco_timing,$(1),$$*)
$(addprefix $(1)/,metal_eco.stamp final.def final.odb): private THREADS = $(METAL_ECO_THREADS)
endef
metal_eco_run = TILE_VIEWS=$(TILE_HANDOFF) FLOW_HOOKS=$(METAL_ECO_HOOKS) METAL_ECO_START=$(METAL_ECO_START) \
	METAL_ECO_PATCH=$(1)
$(eval $(call metal_eco_stages,$(METAL_ECO_BUILD),$(METAL_ECO_PATCH)))
$(eval $(call metal_eco_stages,$(METAL_ECO_TEST_BUILD),tests/metal_eco/test_patch.v))
$(eval $(call metal_eco_stages,$(METAL_ECO_TEST_BUILD)/hold,tests/metal_eco/hold_patch.v))

# Failing-input demonstrations
# The test patch is run through the ECO first. Its checks must then fail on damaged copies
# of its results, its save stage on a DEF where a rerouted net shorts to a held one, and
# the timing on a patch whose flop misses hold.
test-metal-eco: private THREADS = $(METAL_ECO_THREADS)
test-metal-eco: $(METAL_ECO_TEST_BUILD)/final.odb $(METAL_ECO_TEST_BUILD)/hold/final.def tests/metal_eco/test_metal_eco.py
	python3 tests/metal_eco/test_metal_eco.py --run $(METAL_ECO_TEST_BUILD) --start $(METAL_ECO_START) \
		--patch tests/metal_eco/test_patch.v --lef $(TECH_LEF) --out $(METAL_ECO_TEST_BUILD)/damaged
	! ( $(call layout,flow/metal_eco_save.tcl,$(METAL_ECO_TEST_BUILD)/damaged/short,final,TILE_VIEWS=$(TILE_HANDOFF) FLOW_HOOKS=$(METAL_ECO_HOOKS)) )
	grep 'violations around the rerouted nets' $(METAL_ECO_TEST_BUILD)/damaged/short/final.log
	! ( $(call metal_eco_timing,$(METAL_ECO_TEST_BUILD)/hold,func) )
	grep 'miss at FF in func mode' $(METAL_ECO_TEST_BUILD)/hold/timing_func.log
	@echo 'test metal eco: every check failed on its damaged input'

# Fabric clock before and after the metal-only ECO
# Each top build is timed on the parasitics of its own sign-off run, one session for each
# corner and mode, and the table gives the worst setup and hold of hclk's path group and,
# after the ECO, the clock arrival at the new register and the AHB-Lite phase registers.
HCLK_TIMING_OUT ?= $(METAL_ECO_BUILD)/hclk
HCLK_BEFORE_RUN ?= build/signoff/rosehip_eco
HCLK_AFTER_RUN ?= build/signoff/rosehip_metal_eco
HCLK_REGISTERS ?= spare_c10_flop_1 u_register_file.phase_active* u_register_file.phase_write* \
	u_register_file.phase_select*
# The AHB-Lite output whose setup moved most in the integrator run, traced in both builds
HCLK_PORTS ?= hrdata[2]
hclk_session = mkdir -p $(HCLK_TIMING_OUT) && FLOW_BUILD=$(HCLK_TIMING_OUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	TILE_VIEWS=$(TILE_HANDOFF) HCLK_LABEL=$(1) HCLK_DEF=$(2) HCLK_SPEF=$(3)/parasitics/$(if $(filter slow,$(4)),SS,FF).spef \
	HCLK_CORNER=$(4) HCLK_MODE=$(5) HCLK_LIBERTY=$(TOP_ECO_BUILD)/liberty_$(4).txt \
	HCLK_OUT=$(HCLK_TIMING_OUT)/$(1)_$(5)_$(4).tsv HCLK_REGISTERS='$(6)' HCLK_PORTS='$(HCLK_PORTS)' \
	$(METAL_ECO_TIMER) flow/hclk_timing.tcl \
	> $(HCLK_TIMING_OUT)/$(1)_$(5)_$(4).log 2>&1 || { tail -5 $(HCLK_TIMING_OUT)/$(1)_$(5)_$(4).log; exit 1; }

.PHONY: metal-eco-hclk
metal-eco-hclk: $(TOP_ECO_BUILD)/final.def $(METAL_ECO_BUILD)/final.def flow/hclk_timing.tcl flow/top_timing.tcl \
		$(TOP_ECO_BUILD)/liberty_slow.txt $(TOP_ECO_BUILD)/liberty_fast.txt
	$(foreach corner,slow fast,$(foreach mode,func shift, \
		$(call hclk_session,release_1_2,$(TOP_ECO_BUILD)/final.def,$(HCLK_BEFORE_RUN),$(corner),$(mode)) && \
		$(call hclk_session,release_1_3,$(METAL_ECO_BUILD)/final.def,$(HCLK_AFTER_RUN),$(corner),$(mode),$(HCLK_REGISTERS)) &&)) true
	cat $(HCLK_TIMING_OUT)/release_1_2_*.tsv $(HCLK_TIMING_OUT)/release_1_3_*.tsv > $(HCLK_TIMING_OUT)/hclk.tsv
	cat $(HCLK_TIMING_OUT)/release_1_3_*.arrival > $(HCLK_TIMING_OUT)/arrival.tsv
	@echo "hclk timing: $(HCLK_TIMING_OUT)/hclk.tsv"; column -t -s "$$(printf '\t')" $(HCLK_TIMING_OUT)/hclk.tsv $(HCLK_TIMING_OUT)/arrival.tsv

# Picture of the ECO: the west end of the top, with the rerouted wires, the used spares and
# the spares left, beside tile 0
.PHONY: metal-eco-picture
metal-eco-picture: $(METAL_ECO_BUILD)/metal_eco.png
$(METAL_ECO_BUILD)/metal_eco.png: $(METAL_ECO_BUILD)/final.gds $(METAL_ECO_BUILD)/final.def flow/metal_eco_picture.py flow/spare_picture.py
	python3 flow/metal_eco_picture.py $(METAL_ECO_BUILD)/final.gds $(METAL_ECO_BUILD)/final.def \
		$(METAL_ECO_BUILD)/metal_eco.nets $(METAL_ECO_BUILD)/metal_eco.spares.tsv $@ 0,60,85,131.2 \
		$(SPARE_PICTURE_LEFS)
