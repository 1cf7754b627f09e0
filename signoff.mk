# Sign-off of every level

SIGNOFF_THREADS ?= 6
SIGNOFF_LOGS := build/signoff/logs

.PHONY: signoff signoff-tile signoff-top layout-checks

# Run both levels and the own scripts, then judge them together
# Every part runs even when one before it fails, so that one run shows all that is
# still open. The target fails unless each sign-off run says SIGNOFF PASS and each
# script passes.
define signoff_part
echo "signoff: $(1) starts"; \
if $(MAKE) --no-print-directory TILE_CHECK_STAGE=final TOP_CHECK_STAGE=final $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
  result=PASS; \
else \
  result=FAIL; \
fi; \
echo "signoff: $(1) $$result ($$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log))"; \
[ $$result = PASS ] || failed="$$failed $(1)";
endef

SIGNOFF_PARTS := signoff-tile signoff-top check-scan-tile check-scan-top check-reset-x check-vt-tile \
	check-vt-top floorplan-top floorplan-test test-checks flat-timing clock-skew

signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	failed=""; \
	$(foreach part,$(SIGNOFF_PARTS),$(call signoff_part,$(part))) \
	if [ -n "$$failed" ]; then echo "signoff: not signed off, open:$$failed"; exit 1; fi; \
	echo "signoff: every level signed off"

# Judge each level with the sign-off command
# The tile's run goes to the command's default folder, where the top's levels check finds it.
signoff-tile: tile-gds tile-views
	signoff run signoff/rosehip_tile.toml -j $(SIGNOFF_THREADS) 2>&1 | tee $(SIGNOFF_LOGS)/rosehip_tile.txt; \
	tail -n 1 $(SIGNOFF_LOGS)/rosehip_tile.txt | grep -q '^SIGNOFF PASS'

signoff-top: top-gds
	signoff run signoff/rosehip.toml -j $(SIGNOFF_THREADS) 2>&1 | tee $(SIGNOFF_LOGS)/rosehip.txt; \
	tail -n 1 $(SIGNOFF_LOGS)/rosehip.txt | grep -q '^SIGNOFF PASS'
