# Metal-only ECO of the top

# The ECO starts from the post-ECO top as the Vt ECO left it and changes only its metal
# and vias up to M5. The patch is a gate-level netlist of spare cells.
METAL_ECO_BUILD ?= $(BUILD)/rosehip_metal_eco
METAL_ECO_PATCH ?= eco/error_response.v
METAL_ECO_START ?= $(TOP_ECO_BUILD)/final.def
METAL_ECO_RUN = TILE_VIEWS=$(TILE_HANDOFF) METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_PATCH=$(METAL_ECO_PATCH)

.PHONY: metal-eco test-metal-eco

# The ECO's layout sessions take few threads, since they route a handful of nets.
METAL_ECO_THREADS ?= 4
$(addprefix $(METAL_ECO_BUILD)/,metal_eco.stamp final.def final.odb): private THREADS = $(METAL_ECO_THREADS)

metal-eco: $(METAL_ECO_BUILD)/final.def $(METAL_ECO_BUILD)/final.odb $(METAL_ECO_BUILD)/final.gds

# Release 1.2 builds that the ECO reads
# In a build tree that other work shares, pass each with make's -o, so that make leaves
# the release 1.2 stages as they are.
METAL_ECO_BASE := $(TOP_ECO_BUILD)/final.odb $(TILE_ECO_BUILD)/final.gds $(TILE_ECO_VIEWS)

# Patch, route and check
METAL_ECO_INPUTS := $(TOP_ECO_BUILD)/final.odb $(METAL_ECO_PATCH) $(TOP_ECO_SETUP) flow/metal_eco.tcl \
	flow/metal_eco_def.py
$(METAL_ECO_BUILD)/metal_eco.stamp: $(METAL_ECO_INPUTS) FORCE
	@$(call stamp,$(call layout,flow/metal_eco.tcl,$(@D),metal_eco,$(METAL_ECO_RUN),$(TOP_LAYOUT_FLAGS)))
$(METAL_ECO_BUILD)/final.def: $(METAL_ECO_BUILD)/metal_eco.stamp
	$(call layout,flow/metal_eco.tcl,$(@D),metal_eco,$(METAL_ECO_RUN),$(TOP_LAYOUT_FLAGS))

# Database and netlist from the spliced DEF
$(METAL_ECO_BUILD)/final.odb: $(METAL_ECO_BUILD)/final.def flow/metal_eco_save.tcl
	$(call layout,flow/metal_eco_save.tcl,$(@D),final,TILE_VIEWS=$(TILE_HANDOFF))

# The GDS takes the post-ECO tile's as a cell of its own, as the post-ECO top's does.
$(METAL_ECO_BUILD)/final.gds: $(METAL_ECO_BUILD)/final.def $(TILE_ECO_BUILD)/final.gds flow/pin_metal.py
	$(call stream,$(METAL_ECO_BUILD)/final.def,rosehip,$@,$(TILE_HANDOFF)/rosehip_tile.lef $(SRAM_LEFS),$(TILE_ECO_BUILD)/final.gds)
