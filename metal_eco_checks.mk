# Own checks of the metal-ECO top

# Builds that the checks read
# Release 1.3 is the release 1.2 post-ECO tile with the metal-ECO top, so the tile is read
# from its post-ECO build, sign-off run and hand-off views. Each path can be pointed at
# another build, for example release 1.2's post-ECO top before the metal ECO exists. The
# checks read the ECO top from METAL_ECO_JUDGED_BUILD, so that a test can point them at a
# damaged copy while the ECO's own rules keep METAL_ECO_BUILD.
METAL_ECO_JUDGED_BUILD ?= $(METAL_ECO_BUILD)
METAL_ECO_SIGNOFF ?= build/signoff/rosehip_metal_eco
METAL_ECO_TILE_BUILD ?= $(TILE_ECO_BUILD)
METAL_ECO_TILE_SIGNOFF ?= build/signoff/rosehip_tile_eco
METAL_ECO_TILE_VIEWS ?= $(TILE_HANDOFF)
METAL_ECO_HANDOFF ?= $(HANDOFF)/rosehip_metal_eco
METAL_ECO_CHECK_BUILD ?= build/checks/metal_eco
METAL_ECO_INTEGRATOR_BUILD ?= build/integrator/metal_eco
METAL_ECO_TIMING_OUT ?= $(TIMING_BUILD)/report_metal_eco
METAL_ECO_MODEL_OUT ?= $(MODEL_BUILD)/report_metal_eco

# What the fix changes
# The spare SDFHx1 joins the fabric chain (scan_in[35]), which grows from 114 flops to 115,
# and its QN output makes the chain invert. hresp, tied low in release 1.2, is driven from
# hclk registers and must have arcs in every view. The spares in use are those that the
# ECO's choice table names. The fix adds no cell, so the dont_touch listing of release
# 1.2's post-ECO top still holds for the spares left.
METAL_ECO_CHAINS ?= 35=115:inverting
METAL_ECO_SPARE_FLOPS ?= 1
METAL_ECO_TIMED_PORTS ?= hresp
METAL_ECO_SPARE_REPORT ?= $(METAL_ECO_JUDGED_BUILD)/metal_eco.spares.tsv
METAL_ECO_SPARE_LISTING ?= $(TOP_ECO_BUILD)/final.spares

# Threads of every session that these checks start, one each where sessions run side by side
METAL_ECO_CHECK_THREADS ?= 3

.PHONY: metal-eco-checks check-scan-top-metal-eco check-reset-x-metal-eco check-vt-top-metal-eco \
	check-spares-metal-eco flat-timing-metal-eco clock-skew-metal-eco top-handoff-metal-eco \
	model-check-metal-eco integrator-run-metal-eco test-metal-eco-checks

metal-eco-checks: check-scan-top-metal-eco check-reset-x-metal-eco check-vt-top-metal-eco check-spares-metal-eco \
	flat-timing-metal-eco clock-skew-metal-eco top-handoff-metal-eco model-check-metal-eco integrator-run-metal-eco

METAL_ECO_NETLISTS := $(METAL_ECO_JUDGED_BUILD)/final.v $(METAL_ECO_TILE_BUILD)/final.v

# Scan shift
# Every chain is traced and shifted as in check-scan-top, the fabric chain must have its
# new length and inversion, and the used spare flop must be on it.
METAL_ECO_SCAN_FLAGS ?=
check-scan-top-metal-eco check-reset-x-metal-eco: CHECK_SIMULATE_THREADS = $(METAL_ECO_CHECK_THREADS)
check-scan-top-metal-eco: $(METAL_ECO_NETLISTS)
	$(CHECK_SCAN_SHIFT) $(addprefix --netlist ,$(METAL_ECO_NETLISTS)) --top rosehip \
		$(addprefix --liberty ,$(CHECK_SRAM_LIBERTY)) $(addprefix --model ,$(CHECK_SRAM_MODELS)) \
		--chains 36 --clock clk --clock hclk --hold hresetn=1 --off-chain 'DFFASRHQNx1_ASAP7_75t_*=4' \
		$(addprefix --chain ,$(METAL_ECO_CHAINS)) --spares-on-chain $(METAL_ECO_SPARE_FLOPS) \
		--work $(METAL_ECO_CHECK_BUILD)/scan $(METAL_ECO_SCAN_FLAGS)

# Reset from unknown
# The harness of check-reset-x runs on the netlists, with the kit's cell models, so that
# hresp and hreadyout are judged as the patch built them.
check-reset-x-metal-eco: $(METAL_ECO_NETLISTS) checks/reset_unknown.sv
	python3 checks/reset_unknown.py --simulate "$(CHECK_SIMULATE_GATES)" $(addprefix --netlist ,$(METAL_ECO_NETLISTS)) \
		--cell-models $(CHECK_CELL_MODELS) $(addprefix --model ,$(CHECK_SRAM_MODELS)) \
		--harness checks/reset_unknown.sv --timeout 1800 --work $(METAL_ECO_CHECK_BUILD)/reset

# Threshold voltage mix
# The bounds are enforced, and a metal fix must leave the counts and leakage of release
# 1.2's post-ECO top as they are.
METAL_ECO_VT_BASE ?= $(TOP_ECO_BUILD)/final.def
check-vt-top-metal-eco: $(METAL_ECO_JUDGED_BUILD)/final.def $(METAL_ECO_VT_BASE)
	$(CHECK_VT_REPORT) --enforce --def $(METAL_ECO_JUDGED_BUILD)/final.def $(addprefix --macro-liberty ,$(CHECK_SRAM_LIBERTY)) \
		--out $(METAL_ECO_CHECK_BUILD)/vt_rosehip_metal_eco
	$(CHECK_VT_REPORT) --def $(METAL_ECO_VT_BASE) $(addprefix --macro-liberty ,$(CHECK_SRAM_LIBERTY)) \
		--out $(METAL_ECO_CHECK_BUILD)/vt_rosehip_base
	@if cmp -s $(METAL_ECO_CHECK_BUILD)/vt_rosehip_metal_eco.csv $(METAL_ECO_CHECK_BUILD)/vt_rosehip_base.csv; then \
		echo "vt: counts and leakage equal to $(METAL_ECO_VT_BASE)"; \
	else \
		diff $(METAL_ECO_CHECK_BUILD)/vt_rosehip_base.csv $(METAL_ECO_CHECK_BUILD)/vt_rosehip_metal_eco.csv; \
		echo "vt: FAIL the counts or leakage differ from $(METAL_ECO_VT_BASE)"; exit 1; \
	fi

# Spare cells
# The spares in use are listed with their connections, and every spare left must still be
# tied within its cluster.
check-spares-metal-eco: $(METAL_ECO_JUDGED_BUILD)/final.def $(METAL_ECO_SPARE_LISTING) $(METAL_ECO_SPARE_REPORT) \
		$(METAL_ECO_TILE_VIEWS)/rosehip_tile.lef
	$(CHECK_SPARES) --def $(METAL_ECO_JUDGED_BUILD)/final.def --listing $(METAL_ECO_SPARE_LISTING) --reach 40 \
		--lef $(METAL_ECO_TILE_VIEWS)/rosehip_tile.lef $(addprefix --lef ,$(CHECK_SRAM_LEFS)) \
		$(addprefix --used-list ,$(METAL_ECO_SPARE_REPORT))

# Flat timing and clock skew
# Both read the parasitics of the sign-off runs, of the ECO top and the post-ECO tile. The
# sessions run side by side on one thread each.
METAL_ECO_TIMING_FILES = TILE_TIMING_NETLIST=$(METAL_ECO_TILE_BUILD)/final.v TILE_TIMING_DEF=$(METAL_ECO_TILE_BUILD)/final.def \
	TOP_TIMING_NETLIST=$(METAL_ECO_JUDGED_BUILD)/final.v TOP_TIMING_DEF=$(METAL_ECO_JUDGED_BUILD)/final.def \
	TIMING_TILE_LEF=$(METAL_ECO_TILE_VIEWS)/rosehip_tile.lef TIMING_OUT=$(METAL_ECO_TIMING_OUT) \
	TILE_SPEF_SS=$(METAL_ECO_TILE_SIGNOFF)/parasitics/SS.spef TILE_SPEF_FF=$(METAL_ECO_TILE_SIGNOFF)/parasitics/FF.spef \
	TOP_SPEF_SS=$(METAL_ECO_SIGNOFF)/parasitics/SS.spef TOP_SPEF_FF=$(METAL_ECO_SIGNOFF)/parasitics/FF.spef \
	TIMING_JOBS=$(METAL_ECO_CHECK_THREADS) TIMING_THREADS=1 \
	'TIMING_FLAGS=--spare-flops-in-use $(METAL_ECO_SPARE_FLOPS) $(METAL_ECO_TIMING_FLAGS)'
METAL_ECO_TIMING_FLAGS ?=
METAL_ECO_TIMING_INPUTS := $(METAL_ECO_NETLISTS) $(addprefix $(METAL_ECO_SIGNOFF)/parasitics/,SS.spef FF.spef) \
	$(addprefix $(METAL_ECO_TILE_SIGNOFF)/parasitics/,SS.spef FF.spef)

flat-timing-metal-eco: $(METAL_ECO_TIMING_INPUTS)
	$(MAKE) --no-print-directory $(METAL_ECO_TIMING_FILES) flat-timing

clock-skew-metal-eco: $(METAL_ECO_TIMING_INPUTS)
	$(MAKE) --no-print-directory $(METAL_ECO_TIMING_FILES) clock-skew

# Hand-off views
# The ECO top's views go to a folder of their own, from its sign-off parasitics, with the
# post-ECO tile's views inside. The view, model and integrator checks judge that folder,
# unless a test points them at a damaged copy.
METAL_ECO_JUDGED_VIEWS ?= $(METAL_ECO_HANDOFF)
METAL_ECO_TILE_HANDOFF_VIEWS := $(METAL_ECO_TILE_VIEWS)/rosehip_tile.lef \
	$(foreach corner,$(VIEW_CORNERS),$(METAL_ECO_TILE_VIEWS)/rosehip_tile_$(corner).lib \
	$(METAL_ECO_TILE_VIEWS)/rosehip_tile_shift_$(corner).lib)
$(eval $(call handoff_rules,rosehip,$(METAL_ECO_JUDGED_BUILD),$(METAL_ECO_HANDOFF),$(VIEW_TOP_SETUP),$(METAL_ECO_TILE_HANDOFF_VIEWS),\
	TILE_VIEWS=$(METAL_ECO_TILE_VIEWS),$(TOP_LAYOUT_FLAGS),$(METAL_ECO_SIGNOFF)/parasitics,rosehip_metal_eco,\
	$(METAL_ECO_CHECK_THREADS)))

$(METAL_ECO_HANDOFF)/rosehip.gds: $(METAL_ECO_JUDGED_BUILD)/final.def $(METAL_ECO_TILE_VIEWS)/rosehip_tile.gds \
		$(METAL_ECO_TILE_VIEWS)/rosehip_tile.lef flow/pin_metal.py
	mkdir -p $(@D) && $(call stream,$<,rosehip,$@,$(METAL_ECO_TILE_VIEWS)/rosehip_tile.lef $(SRAM_LEFS),\
		$(METAL_ECO_TILE_VIEWS)/rosehip_tile.gds)

top-handoff-metal-eco: $(rosehip_metal_eco_HANDOFF_FILES) checks/views.py
	python3 checks/views.py --design rosehip --views $(METAL_ECO_JUDGED_VIEWS) --def $(METAL_ECO_JUDGED_BUILD)/final.def \
		--liberty-dir $(PLATFORM_DIR)/lib/NLDM --clock clk --clock hclk --empty-cells 'fakeram.*' \
		$(addprefix --macro-liberty ,$(METAL_ECO_TILE_VIEWS)/rosehip_tile_slow.lib $(SRAM_LIBS)) \
		$(addprefix --expect-arc ,$(METAL_ECO_TIMED_PORTS))

# Timing views against flat timing
# The top's views are judged on the ECO top's sign-off parasitics. The tile's views are
# release 1.2's, which model-check judges.
METAL_ECO_MODEL_FILES = MODEL_LEVELS=top MODEL_TOP_VIEWS=$(METAL_ECO_JUDGED_VIEWS) \
	MODEL_TOP_NETLIST=$(METAL_ECO_JUDGED_VIEWS)/rosehip.v MODEL_TOP_SDC=$(METAL_ECO_JUDGED_VIEWS)/work/rosehip_view.sdc \
	MODEL_TOP_SHIFT_SDC=$(METAL_ECO_JUDGED_VIEWS)/work/rosehip_shift_view.sdc MODEL_TOP_SIGNOFF=$(METAL_ECO_SIGNOFF) \
	MODEL_TILE_VIEWS=$(METAL_ECO_TILE_VIEWS) MODEL_TILE_NETLIST=$(METAL_ECO_TILE_VIEWS)/rosehip_tile.v \
	MODEL_TILE_SDC=$(METAL_ECO_TILE_VIEWS)/work/rosehip_tile_view.sdc \
	MODEL_TILE_SHIFT_SDC=$(METAL_ECO_TILE_VIEWS)/work/rosehip_tile_shift_view.sdc \
	MODEL_TILE_SIGNOFF=$(METAL_ECO_TILE_SIGNOFF) MODEL_OUT=$(METAL_ECO_MODEL_OUT) \
	MODEL_JOBS=$(METAL_ECO_CHECK_THREADS) 'MODEL_FLAGS=$(addprefix --expect-arc ,$(METAL_ECO_TIMED_PORTS)) $(METAL_ECO_MODEL_FLAGS)'
METAL_ECO_MODEL_FLAGS ?=

model-check-metal-eco: $(rosehip_metal_eco_HANDOFF_FILES)
	$(MAKE) --no-print-directory $(METAL_ECO_MODEL_FILES) model-check

# Integrator's run
integrator-run-metal-eco: $(rosehip_metal_eco_HANDOFF_FILES)
	$(MAKE) --no-print-directory INTEGRATOR_VIEWS=$(METAL_ECO_JUDGED_VIEWS) INTEGRATOR_BUILD=$(METAL_ECO_INTEGRATOR_BUILD) \
		INTEGRATOR_JOBS=$(METAL_ECO_CHECK_THREADS) 'INTEGRATOR_FLAGS=$(addprefix --expect-arc ,$(METAL_ECO_TIMED_PORTS))' \
		integrator-run

# Failing-input demonstrations
# The tests damage copies of the ECO top's netlist, DEF and choice table, and judge the last
# outputs of the view, model and timing checks again with a damaged expectation, so those
# checks must have run first.
test-metal-eco-checks: $(METAL_ECO_NETLISTS) $(METAL_ECO_JUDGED_BUILD)/final.def tests/test_metal_eco_checks.py
	METAL_ECO_JUDGED_BUILD=$(METAL_ECO_JUDGED_BUILD) METAL_ECO_SIGNOFF=$(METAL_ECO_SIGNOFF) METAL_ECO_TILE_BUILD=$(METAL_ECO_TILE_BUILD) \
		METAL_ECO_TILE_SIGNOFF=$(METAL_ECO_TILE_SIGNOFF) METAL_ECO_TILE_VIEWS=$(METAL_ECO_TILE_VIEWS) \
		METAL_ECO_HANDOFF=$(METAL_ECO_HANDOFF) METAL_ECO_SPARE_REPORT=$(METAL_ECO_SPARE_REPORT) \
		METAL_ECO_CHECK_BUILD=$(METAL_ECO_CHECK_BUILD) METAL_ECO_TIMING_OUT=$(METAL_ECO_TIMING_OUT) \
		METAL_ECO_SPARE_FLOPS=$(METAL_ECO_SPARE_FLOPS) METAL_ECO_CHAINS='$(METAL_ECO_CHAINS)' \
		METAL_ECO_TIMED_PORTS='$(METAL_ECO_TIMED_PORTS)' python3 tests/test_metal_eco_checks.py

# Sign-off
# The ECO top's checks run in release 1.3's lane of make signoff, after its sign-off runs.
SIGNOFF_LANE_1_3 += check-scan-top-metal-eco check-reset-x-metal-eco check-vt-top-metal-eco check-spares-metal-eco \
	flat-timing-metal-eco clock-skew-metal-eco top-handoff-metal-eco model-check-metal-eco integrator-run-metal-eco \
	test-metal-eco-checks
