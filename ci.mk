# Continuous integration

include tools/equivalence/equivalence.mk

CI_BUILD := build/ci
SIGNOFF_CONFIGURATIONS := rosehip_tile_1200 rosehip_1200 rosehip_tile_1200_eco rosehip_1200_eco rosehip_tile_eco rosehip_eco

# Sign-off checks on the sources
BENCH_CHECKS := lock,design,bench,coverage,mutants

# Steps in order, each with the steps whose output it reads
CI_STEPS := model cases designs configurations cell-classes tile-unit bench-tile bench-top \
	flow equivalence equivalence-test early-tile early-top floorplan-tile
ci_needs_equivalence := flow
ci_needs_equivalence-test := flow
ci_needs_early-tile := flow
ci_needs_floorplan-tile := flow

TOP_LEFS := $(TILE_BUILD)/rosehip_tile.lef $(SRAM_LEFS)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Run every step and count the results
# A step runs even after another has failed, unless it reads that step's output, and it
# then counts as failed. Each step's output also goes to build/ci/logs.
define ci_step
echo "ci: $(1) starts"; \
start=$$(date +%s); \
blocked=""; \
for need in $(ci_needs_$(1)); do \
  case " $$failures " in *" $$need "*) blocked="$$blocked $$need";; esac; \
done; \
if [ -n "$$blocked" ]; then \
  result="FAIL, not run because$$blocked failed"; \
elif $(MAKE) --no-print-directory ci-$(1) 2>&1 | tee $(CI_BUILD)/logs/$(1).log; then \
  result=PASS; \
else \
  result=FAIL; \
fi; \
seconds=$$(( $$(date +%s) - start )); \
echo "ci: $(1) $$result in $$seconds s"; \
summary="$$summary$$(printf '%-22s %-5s %5d s' $(1) $${result%%,*} $$seconds)\n"; \
if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $(1)"; fi;
endef

ci:
	@mkdir -p $(CI_BUILD)/logs; \
	passed=0; failed=0; failures=""; summary=""; \
	$(foreach step,$(CI_STEPS),$(call ci_step,$(step))) \
	printf "\nci: results\n$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run sign-off into its own folder and accept only the verdicts given
# Arguments: configuration, output folder, options, accepted verdicts as an extended regex
define signoff_check
mkdir -p $(CI_BUILD)
signoff run $(1) -j $(THREADS) --out $(2) $(3) 2>&1 | tee $(2).log; \
status=$${PIPESTATUS[0]}; \
verdict=$$(tail -n 1 $(2).log); \
echo "ci: $(1) $(3): '$$verdict', exit $$status"; \
[ $$status -eq 0 ] && echo "$$verdict" | grep -qE '^SIGNOFF ($(4))( |$$)'
endef

# Model and generated files
ci-model:
	python3 -m unittest discover -s model

ci-cases:
	python3 model/make_cases.py --check

ci-designs:
	python3 designs/make_designs.py --check

# Sign-off configurations of both levels and their ECOs, at both grades
ci-configurations:
	for configuration in $(SIGNOFF_CONFIGURATIONS); do \
	  signoff validate signoff/$$configuration.toml || exit 1; \
	done

# Cell class report on made-up layouts
ci-cell-classes: test-cell-classes

# Tile unit bench
ci-tile-unit: tile-unit

# Testbench and sources under sign-off
# The 1.2 GHz configurations run the bench with clk at 833 ps. Each post-ECO configuration
# names the same design description and bench as its frozen one.
ci-bench-tile:
	$(call signoff_check,signoff/rosehip_tile_1200.toml,$(CI_BUILD)/signoff_tile_bench,--only $(BENCH_CHECKS),PARTIAL|PASS)

ci-bench-top:
	$(call signoff_check,signoff/rosehip_1200.toml,$(CI_BUILD)/signoff_top_bench,--only $(BENCH_CHECKS),PARTIAL|PASS)

# Tile through global placement
ci-flow: flow-ci

ci-equivalence: tile-equivalence

ci-equivalence-test: tile-equivalence-test

# Constraints and taps of each level
ci-early-tile: $(TILE_BUILD)/global_place.odb
	$(call signoff_check,signoff/rosehip_tile_1200.toml,$(CI_BUILD)/early_tile,--early $(TILE_BUILD)/global_place.def,PARTIAL)

ci-early-top: $(TOP_BUILD)/synth.v
	$(call signoff_check,signoff/rosehip_1200.toml,$(CI_BUILD)/early_top,--early $(TOP_BUILD)/synth.v,PARTIAL)

# Floorplan and scan targets
# The top is placed on the routed tile's views, so its check and the damaged-input tests
# need the whole tile flow and run with the other layout checks, outside CI. The top is
# judged after detailed placement, because cells that global placement adds still sit over
# the macros until they are legalized.

ci-floorplan-tile: $(TILE_BUILD)/global_place.odb
	python3 scripts/check_floorplan.py rosehip_tile --def $(TILE_BUILD)/global_place.def

floorplan-top: $(TOP_BUILD)/place.odb
	python3 scripts/check_floorplan.py rosehip --def $(TOP_BUILD)/place.def $(addprefix --lef ,$(TOP_LEFS))

floorplan-test: $(TILE_BUILD)/global_place.odb $(TOP_BUILD)/place.odb
	python3 tests/test_check_floorplan.py
