# Design-for-test and implementation checks

include tools/sim_commands.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_BUILD ?= build/flow/rosehip_tile
TOP_BUILD ?= build/flow/rosehip
CHECK_BUILD := build/checks

# Stage whose netlist and DEF the checks read
TILE_CHECK_STAGE ?= place
TOP_CHECK_STAGE ?= place

.PHONY: checks check-scan-tile check-scan-top check-reset-x check-vt-tile check-vt-top test-checks

checks: check-scan-tile check-scan-top check-reset-x check-vt-tile check-vt-top

# Kit views
# The releases are those that the layout flow reads. Every file is named, so that a missing
# one fails the check instead of dropping out of a wildcard.
CHECK_LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
check_liberty = $(foreach vt,RVT LVT SLVT,$(CHECK_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(CHECK_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(CHECK_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
CHECK_SRAM_LIBERTY := $(CHECK_LIBERTY_DIR)/fakeram_256x128.lib $(CHECK_LIBERTY_DIR)/fakeram7_64x256.lib
CHECK_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CHECK_SRAM_MODELS := sim/rosehip_sram_trace_pkg.sv sim/fakeram_256x128.sv sim/fakeram7_64x256.sv

# Scan shift
# Shift runs with scan_en and test_mode high and both resets released. Only the four reset
# synchronizer flops of the top and the spare flops of both levels may be off the chains.
# The spare flops' clock, scan input and scan enable are tied off, so that a later metal
# fix can join one to a chain. The shift
# constraints give scan_en and test_mode a multicycle, so the harness sets them a whole
# shift period before the first edge and fails any edge that comes sooner. SCAN_SETTLE_NS
# shortens that time for the check's own test.
SCAN_SETTLE_NS ?=
CHECK_SCAN_SHIFT = python3 checks/scan_shift.py --simulate "$(CHECK_SIMULATE_GATES)" \
	$(addprefix --liberty ,$(call check_liberty,TT)) --cell-models $(CHECK_CELL_MODELS) \
	--hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --period-ns 5 \
	--stable scan_en --stable test_mode $(if $(SCAN_SETTLE_NS),--settle-ns $(SCAN_SETTLE_NS)) --spare '*spare_c*_flop_*'

check-scan-tile: $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb
	$(CHECK_SCAN_SHIFT) --netlist $(TILE_BUILD)/$(TILE_CHECK_STAGE).v --top rosehip_tile \
		--chains 4 --clock clk --work $(CHECK_BUILD)/scan_rosehip_tile

check-scan-top: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb
	$(CHECK_SCAN_SHIFT) --netlist $(TOP_BUILD)/$(TOP_CHECK_STAGE).v --netlist $(TILE_BUILD)/$(TILE_CHECK_STAGE).v \
		--top rosehip $(addprefix --liberty ,$(CHECK_SRAM_LIBERTY)) $(addprefix --model ,$(CHECK_SRAM_MODELS)) \
		--chains 36 --clock clk --clock hclk --hold hresetn=1 \
		--off-chain 'DFFASRHQNx1_ASAP7_75t_*=4' --work $(CHECK_BUILD)/scan_rosehip

# Reset from unknown
# The top's RTL runs in four states with the project's cell and SRAM models.
CHECK_RESET_FILE_LIST ?= rtl/rosehip.f
CHECK_RESET_MODELS := sim/rosehip_sram_trace_pkg.sv $(filter-out sim/rosehip_sram_trace_pkg.sv,$(sort $(wildcard sim/*.sv)))

check-reset-x:
	python3 checks/reset_unknown.py --simulate "$(CHECK_SIMULATE)" --file-list $(CHECK_RESET_FILE_LIST) \
		$(addprefix --model ,$(CHECK_RESET_MODELS)) --harness checks/reset_unknown.sv --work $(CHECK_BUILD)/reset

# Threshold voltage mix
# The specification's bounds hold for the cells of each level, taps, fill and macros aside.
# They are enforced only with VT_ENFORCE=1, for the ECO's result.
VT_SLVT_MAX := 25
VT_RVT_MIN := 30
CHECK_VT_REPORT = python3 checks/vt_report.py $(addprefix --typical ,$(call check_liberty,TT)) \
	$(addprefix --slow ,$(call check_liberty,SS)) --slvt-max $(VT_SLVT_MAX) --rvt-min $(VT_RVT_MIN) \
	$(if $(VT_ENFORCE),--enforce)

check-vt-tile: $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb
	$(CHECK_VT_REPORT) --def $(TILE_BUILD)/$(TILE_CHECK_STAGE).def --out $(CHECK_BUILD)/vt_rosehip_tile_$(TILE_CHECK_STAGE)

check-vt-top: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb
	$(CHECK_VT_REPORT) --def $(TOP_BUILD)/$(TOP_CHECK_STAGE).def $(addprefix --macro-liberty ,$(CHECK_SRAM_LIBERTY)) \
		--out $(CHECK_BUILD)/vt_rosehip_$(TOP_CHECK_STAGE)

# Spare cells
# The specification's spare plan: every cluster holds this mix, the spares take 0.5 to
# 1% of the standard-cell area, and every register lies within 20 um of a complete
# cluster in the tile and 40 um at the top. Each level's frozen and post-ECO layouts are
# judged, with the dont_touch listing that the layout session wrote beside the DEF.
SPARE_MIX := INVx1=4 BUFx2=1 NAND2xp5=3 NOR2xp33=2 AOI22xp5=2 OAI22xp5=1 XNOR2xp5=1 SDFHx1=1 TIELOx1=1 TIEHIx1=1
CHECK_CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TILE_SPARE_LAYOUTS ?= $(TILE_BUILD)/$(TILE_CHECK_STAGE) build/flow/rosehip_tile_eco/final
TOP_SPARE_LAYOUTS ?= $(TOP_BUILD)/$(TOP_CHECK_STAGE) build/flow/rosehip_eco/final
CHECK_SPARES = python3 checks/spare_check.py $(addprefix --liberty ,$(call check_liberty,TT)) \
	$(addprefix --lef ,$(CHECK_CELL_LEFS)) $(addprefix --mix ,$(SPARE_MIX))

.PHONY: check-spares check-spares-tile check-spares-top test-spares
check-spares: check-spares-tile check-spares-top

check-spares-tile: $(addsuffix .def,$(TILE_SPARE_LAYOUTS))
	$(foreach layout,$(TILE_SPARE_LAYOUTS),$(CHECK_SPARES) --def $(layout).def --listing $(layout).spares --reach 20 && ) true

check-spares-top: $(addsuffix .def,$(TOP_SPARE_LAYOUTS))
	$(foreach layout,$(TOP_SPARE_LAYOUTS),$(CHECK_SPARES) --def $(layout).def --listing $(layout).spares --reach 40 \
		--lef $(TILE_BUILD)/rosehip_tile.lef $(addprefix --lef ,$(CHECK_SRAM_LEFS)) && ) true

# The test judges copies of the tile's frozen layout with one cluster removed and with one
# spare input left floating.
test-spares: $(TILE_BUILD)/$(TILE_CHECK_STAGE).def
	TILE_BUILD=$(TILE_BUILD) TILE_CHECK_STAGE=$(TILE_CHECK_STAGE) python3 tests/test_spare_check.py

# The placement stage's spare cover on the placed top: it adds nothing at the flow's reach
# and stops the stage at a reach that no bin can serve. Run by hand, outside sign-off.
.PHONY: test-spare-cover
test-spare-cover: $(TOP_BUILD)/place.odb
	$(call layout,tests/spare_cover_probe.tcl,$(TOP_BUILD),spare_cover_probe,TILE_VIEWS=$(TILE_BUILD),$(TOP_LAYOUT_FLAGS))

# Failing-input demonstrations of the checks above
# The tests damage copies of the netlists, the tile's DEF and the RTL, and run these targets on them.
test-checks: $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb
	TILE_BUILD=$(TILE_BUILD) TILE_CHECK_STAGE=$(TILE_CHECK_STAGE) TOP_BUILD=$(TOP_BUILD) \
		TOP_CHECK_STAGE=$(TOP_CHECK_STAGE) python3 tests/test_checks.py

# Run the testbench in four states
bench-four-state:
	tb/run_bench.sh --simulator

# Tile unit bench
# Vectors from the reference model drive one tile alone, with three and with two lanes, and
# every cost and the tile's latency share are checked.
.PHONY: tile-unit
tile-unit:
	python3 tb/unit/rosehip_tile_unit.py
