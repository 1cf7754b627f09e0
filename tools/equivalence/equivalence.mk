# Equivalence of the tile's last netlist and its RTL

EQUIVALENCE_BUDGET ?= 900
EQUIVALENCE_BUILD ?= build/ci

.PHONY: tile-equivalence tile-equivalence-test

# Prove the netlist written from the global placement
# The chains are stitched in that database, so scan_en is held at 0 and the scan outputs,
# which the RTL ties off, are taken out of both designs.
tile-equivalence: $(TILE_BUILD)/global_place.odb
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) tools/equivalence/prove.sh \
	  --top rosehip_tile --files rtl/rosehip_tile.f \
	  --netlist $(TILE_BUILD)/global_place.v --stages $(TILE_BUILD)/stages \
	  --out $(EQUIVALENCE_BUILD)/equivalence_tile --clock clk --scan-output scan_out \
	  --budget $(EQUIVALENCE_BUDGET)

# Show that a damaged netlist fails
tile-equivalence-test: $(TILE_BUILD)/global_place.odb
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) tools/equivalence/test_prove.sh \
	  $(TILE_BUILD)/global_place.v $(TILE_BUILD)/stages
