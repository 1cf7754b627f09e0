# Release 1.3 sources and synthesis

# Patched sources
# The frozen RTL, testbench and simulation models are copied to build/release_1_3 and the
# ECO's patches are applied to the copy, so that rtl/ and tb/ still build release 1.2. Both
# patches are written against exactly these files, so a hunk that needs an offset or fuzz
# fails the stage like one that is rejected.
RELEASE_1_3 := build/release_1_3
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/testbench.patch
FROZEN_SOURCES := $(shell find rtl tb sim -type f -not -path '*/__pycache__/*' -not -name '*.pyc')

.PHONY: release-1-3-sources top-metal-eco-synth

apply_patches = rm -rf $(addprefix $(RELEASE_1_3)/,rosehip.f rtl tb sim) && mkdir -p $(RELEASE_1_3) \
	&& cp -r rtl tb sim $(RELEASE_1_3)/ && : > $(RELEASE_1_3)/patch.log \
	&& for patch_file in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH); do \
	  echo "release 1.3: applying $$patch_file" | tee -a $(RELEASE_1_3)/patch.log; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(RELEASE_1_3) \
	    -i "$$(realpath $$patch_file)" 2>&1 | tee -a $(RELEASE_1_3)/patch.log || exit 1; \
	done \
	&& if grep -E "\(offset -?[0-9]+ lines?\)|with fuzz|FAILED|Reversed|ignored" $(RELEASE_1_3)/patch.log; then \
	  echo "release 1.3: a patch does not apply cleanly"; exit 1; fi \
	&& sed -E "/^[[:space:]]*(\/\/|\$$)/!s|^(\+incdir\+)?|&$(RELEASE_1_3)/|" $(RELEASE_1_3)/rtl/rosehip.f \
	  > $(RELEASE_1_3)/rosehip.f

release-1-3-sources: $(RELEASE_1_3)/rosehip.f
$(RELEASE_1_3)/sources.stamp: $(FROZEN_SOURCES) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) FORCE
	@$(call stamp,$(apply_patches))
$(RELEASE_1_3)/rosehip.f: $(RELEASE_1_3)/sources.stamp
	$(apply_patches)

# Synthesis of the patched top
# The script and settings are the frozen top's. The file list names the patched copy, and
# the sign-off command's equivalence proves the metal-ECO netlist against this netlist.
METAL_ECO_SYNTH = $(call synthesize,rosehip,$(RELEASE_1_3)/rosehip.f,$(TOP_SDC),$(METAL_ECO_BUILD), \
	SYNTH_BLACKBOXES=rosehip_tile SYNTH_MACRO_LIBS="$(SRAM_LIBS)")

top-metal-eco-synth: $(METAL_ECO_BUILD)/synth.v
$(METAL_ECO_BUILD)/synth.stamp: $(RELEASE_1_3)/rosehip.f $(RELEASE_1_3)/sources.stamp $(TOP_SDC) tools/synth.tcl \
		/opt/signoff/sdc.tcl FORCE
	@$(call stamp,$(METAL_ECO_SYNTH))
$(METAL_ECO_BUILD)/synth.v: $(METAL_ECO_BUILD)/synth.stamp
	$(METAL_ECO_SYNTH)
