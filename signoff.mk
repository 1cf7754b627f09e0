# Sign-off of every level

SIGNOFF_THREADS ?= 6
SIGNOFF_LOGS := build/signoff/logs
# Flags for every run, for example --record after a change that moves the main figures
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-builds signoff-top-tile-eco signoff-tile-1200 signoff-top-1200 signoff-tile-1200-eco \
	signoff-top-1200-eco signoff-tile-eco signoff-top-eco release release-1200 release-1125 flat-timing-eco clock-skew-eco \
	test-timing-checks-eco

# Run every level and the own scripts, then judge them together
# Every part runs even when one before it fails, so that one run shows all that is
# still open. The target fails unless each sign-off run says SIGNOFF PASS and each
# script passes.
define signoff_part
echo "signoff: $(1) starts at $$(date +%H:%M:%S)"; \
if $(MAKE) --no-print-directory TILE_CHECK_STAGE=final TOP_CHECK_STAGE=final $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
  result=PASS; \
else \
  result=FAIL; \
fi; \
echo "signoff: $(1) $$result at $$(date +%H:%M:%S) ($$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log))"; \
[ $$result = PASS ] || failed="$$failed $(1)";
endef

# Each ECO times with the parasitics of its frozen level's run, and the top's levels check
# reads the tile's run of its own grade, so the frozen tile comes first, then the frozen top
# beside the tile's ECO. Every layout that the rest reads is then built in one make, so that
# two lanes can run side by side without building anything twice: the 1.2 GHz post-ECO top
# with the own scripts, which judge the layouts at 833 ps, and the same post-ECO tile and top
# against the 1.125 GHz limits, the tile before its top. The lanes read the same builds and
# write to folders of their own. If any part before them fails, the builds may be
# incomplete, so the lanes then run one after the other, and no two makes ever build the
# same stage.
SIGNOFF_FIRST := signoff-tile-1200 signoff-top-tile-eco signoff-builds
SIGNOFF_BUILDS := tile-vt-eco tile-eco-views top-vt-eco
SIGNOFF_LANE_1200 := signoff-top-1200-eco tile-unit eco-timing test-eco-timing vt-report check-spares test-spares \
	check-scan-tile check-scan-top check-reset-x check-vt-tile check-vt-top floorplan-top floorplan-test test-checks test-vt-eco \
	flat-timing-eco clock-skew-eco test-timing-checks-eco views test-views model-check test-model-check integrator-run test-integrator-run
SIGNOFF_LANE_1125 := signoff-tile-eco signoff-top-eco

# One lane: parts, name. The parts that failed are left in a file named after the lane.
define signoff_lane
( failed=""; $(foreach part,$(1),$(call signoff_part,$(part))) echo "$$failed" > $(SIGNOFF_LOGS)/$(2).open )
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	rm -f $(SIGNOFF_LOGS)/lane_1200.open $(SIGNOFF_LOGS)/lane_1125.open; \
	failed=""; \
	$(foreach part,$(SIGNOFF_FIRST),$(call signoff_part,$(part))) \
	if [ -z "$$failed" ]; then \
	  echo "signoff: both lanes start at $$(date +%H:%M:%S)"; \
	  $(call signoff_lane,$(SIGNOFF_LANE_1200),lane_1200) & \
	  $(call signoff_lane,$(SIGNOFF_LANE_1125),lane_1125) & \
	  wait; \
	else \
	  echo "signoff: a part before the lanes failed, so they run one after the other"; \
	  $(call signoff_lane,$(SIGNOFF_LANE_1200),lane_1200); \
	  $(call signoff_lane,$(SIGNOFF_LANE_1125),lane_1125); \
	fi; \
	for lane in lane_1200 lane_1125; do \
	  if [ -f $(SIGNOFF_LOGS)/$$lane.open ]; then \
	    failed="$$failed $$(cat $(SIGNOFF_LOGS)/$$lane.open)"; \
	  else \
	    failed="$$failed $$lane(ended without a result)"; \
	  fi; \
	done; \
	failed="$$(echo $$failed)"; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off, open: $$failed"; exit 1; fi; \
	echo "signoff: every level signed off"

# Every build that the lanes read
signoff-builds: $(SIGNOFF_BUILDS)
	@echo "signoff: builds up to date"

# The tile's ECO times with the parasitics of the frozen tile's run, so that run comes
# first. The frozen top and the tile's ECO then run side by side.
signoff-top-tile-eco:
	$(MAKE) --no-print-directory -j 2 signoff-top-1200 signoff-tile-1200-eco

# Judge each level with the sign-off command
# Each run goes to the command's default folder, where the next level's levels check
# finds it.
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(2) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).txt; \
	tail -n 1 $(SIGNOFF_LOGS)/$(1).txt | grep -q '^SIGNOFF PASS'

signoff-tile-1200: tile-gds tile-views
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_run,rosehip_tile_1200,$(SIGNOFF_FLAGS))

signoff-top-1200: top-gds
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_run,rosehip_1200,$(SIGNOFF_FLAGS))

signoff-tile-1200-eco: tile-vt-eco
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_run,rosehip_tile_1200_eco,$(SIGNOFF_FLAGS))

signoff-top-1200-eco: top-vt-eco tile-eco-views
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_run,rosehip_1200_eco,$(SIGNOFF_FLAGS))

# The same post-ECO levels against the 1.125 GHz limits
signoff-tile-eco: tile-vt-eco
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_run,rosehip_tile_eco,$(SIGNOFF_FLAGS))

signoff-top-eco: top-vt-eco tile-eco-views
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_run,rosehip_eco,$(SIGNOFF_FLAGS))

# Release
# The post-ECO levels are released at both grades with the command's release bars, which
# compare the figures with runs/signoff.csv and allow nothing open. The runs go to folders
# of their own, so that they leave the sign-off runs that the own scripts read in place.
# Each tile goes before its top, because the top's levels check reads the tile's run.
RELEASE_OUT := build/signoff/release

# Release run of a tile and then its top: tile configuration, top configuration
define release_pair
signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) --release --out $(RELEASE_OUT)/$(1) \
	2>&1 | tee $(SIGNOFF_LOGS)/release_$(1).txt; \
tail -n 1 $(SIGNOFF_LOGS)/release_$(1).txt | grep -q '^SIGNOFF PASS'
signoff run signoff/$(2).toml -j $(SIGNOFF_THREADS) --release -D tile_run=$(RELEASE_OUT)/$(1) \
	--out $(RELEASE_OUT)/$(2) 2>&1 | tee $(SIGNOFF_LOGS)/release_$(2).txt; \
tail -n 1 $(SIGNOFF_LOGS)/release_$(2).txt | grep -q '^SIGNOFF PASS'
endef

release: $(SIGNOFF_BUILDS)
	@mkdir -p $(SIGNOFF_LOGS) $(RELEASE_OUT)
	$(MAKE) --no-print-directory -j 2 release-1200 release-1125

# The two grades read the builds that release has made, and run side by side; each alone
# expects those builds to exist
release-1200:
	$(call release_pair,rosehip_tile_1200_eco,rosehip_1200_eco)

release-1125:
	$(call release_pair,rosehip_tile_eco,rosehip_eco)

# Flat timing and skew of the post-ECO levels, which are the ones handed off
# Both read the parasitics of the levels' sign-off runs, so that flat timing and sign-off
# time the same wires.
ECO_TIMING_FILES = TILE_TIMING_NETLIST=$(TILE_ECO_BUILD)/final.v TILE_TIMING_DEF=$(TILE_ECO_BUILD)/final.def \
	TOP_TIMING_NETLIST=$(TOP_ECO_BUILD)/final.v TOP_TIMING_DEF=$(TOP_ECO_BUILD)/final.def \
	TIMING_TILE_LEF=$(TILE_HANDOFF)/rosehip_tile.lef TIMING_OUT=$(TIMING_BUILD)/report_eco \
	TILE_SPEF_SS=build/signoff/rosehip_tile_1200_eco/parasitics/SS.spef \
	TILE_SPEF_FF=build/signoff/rosehip_tile_1200_eco/parasitics/FF.spef \
	TOP_SPEF_SS=build/signoff/rosehip_1200_eco/parasitics/SS.spef TOP_SPEF_FF=build/signoff/rosehip_1200_eco/parasitics/FF.spef

flat-timing-eco: tile-vt-eco tile-eco-views top-vt-eco
	$(MAKE) --no-print-directory $(ECO_TIMING_FILES) flat-timing

clock-skew-eco: tile-vt-eco tile-eco-views top-vt-eco
	$(MAKE) --no-print-directory $(ECO_TIMING_FILES) clock-skew

# Failing inputs of both, on copies of the post-ECO levels' files; the tests that judge a
# summary read the reports that flat-timing-eco and clock-skew-eco wrote.
test-timing-checks-eco: tile-vt-eco tile-eco-views top-vt-eco
	$(MAKE) --no-print-directory $(ECO_TIMING_FILES) test-timing-checks
