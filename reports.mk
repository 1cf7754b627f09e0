# Cell class reports

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_BUILD ?= build/flow/rosehip_tile
TOP_BUILD ?= build/flow/rosehip
REPORT_BUILD ?= build/reports

# Stage whose DEF is counted
REPORT_STAGE ?= final

.PHONY: cell-classes-tile cell-classes-top test-cell-classes

REPORT_CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
REPORT_MACRO_LEFS := $(TILE_BUILD)/rosehip_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Count each level's cells by class, beside its synthesized netlist
cell-classes-tile: $(TILE_BUILD)/$(REPORT_STAGE).odb $(TILE_BUILD)/synth.v
	python3 checks/cell_classes.py --def $(TILE_BUILD)/$(REPORT_STAGE).def $(addprefix --lef ,$(REPORT_CELL_LEFS)) \
		--synth $(TILE_BUILD)/synth.v --out $(REPORT_BUILD)/cell_classes_rosehip_tile_$(REPORT_STAGE)

cell-classes-top: $(TOP_BUILD)/$(REPORT_STAGE).odb $(TOP_BUILD)/synth.v $(TILE_BUILD)/rosehip_tile.lef
	python3 checks/cell_classes.py --def $(TOP_BUILD)/$(REPORT_STAGE).def \
		$(addprefix --lef ,$(REPORT_CELL_LEFS) $(REPORT_MACRO_LEFS)) \
		--synth $(TOP_BUILD)/synth.v --out $(REPORT_BUILD)/cell_classes_rosehip_$(REPORT_STAGE)

# Run the report on small made-up layouts, and on damaged ones that it must refuse
test-cell-classes:
	REPORT_BUILD=$(REPORT_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) python3 tests/test_cell_classes.py
