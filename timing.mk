# Flat timing and clock skew across the levels

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_BUILD ?= build/flow/rosehip_tile
TOP_BUILD ?= build/flow/rosehip
TIMING_BUILD ?= build/timing

# Stage of each level that the flat run reads
TILE_TIMING_STAGE ?= final
TOP_TIMING_STAGE ?= final

TILE_TIMING_NETLIST ?= $(TILE_BUILD)/$(TILE_TIMING_STAGE).v
TILE_TIMING_DEF ?= $(TILE_BUILD)/$(TILE_TIMING_STAGE).def
TOP_TIMING_NETLIST ?= $(TOP_BUILD)/$(TOP_TIMING_STAGE).v
TOP_TIMING_DEF ?= $(TOP_BUILD)/$(TOP_TIMING_STAGE).def
TIMING_TILE_LEF ?= $(TILE_BUILD)/rosehip_tile.lef
TIMING_SDC ?= constraints/rosehip.sdc

TIMING_OUT ?= $(TIMING_BUILD)/report

# Sessions
# Every mode and corner is a session of its own, and all four run side by side with two
# threads each, so that a target takes eight threads at most.
TIMING_MODES ?= func shift
TIMING_CORNERS ?= SS FF
TIMING_JOBS ?= 4
TIMING_THREADS ?= 2
TIMING_TIMER ?= $(TIMER)
CLOCK_SKEW_LIMIT := 100

# Further options of the runner, such as the spare flops that a metal fix has clocked
TIMING_FLAGS ?=

.PHONY: flat-timing clock-skew test-timing-checks

# Parasitics
# Each level's DEF is extracted once, under a name taken from its path, so that a DEF from
# another folder never reuses an older SPEF. Set TILE_SPEF_SS and the others to read the
# SPEF files of a sign-off run instead.
timing_spef = $(TIMING_BUILD)/parasitics/$(subst /,_,$(patsubst %.def,%,$(1))).spef
TILE_SPEF_SS ?= $(call timing_spef,$(TILE_TIMING_DEF))
TILE_SPEF_FF ?= $(call timing_spef,$(TILE_TIMING_DEF))
TOP_SPEF_SS ?= $(call timing_spef,$(TOP_TIMING_DEF))
TOP_SPEF_FF ?= $(call timing_spef,$(TOP_TIMING_DEF))

extract_parasitics = mkdir -p $(dir $(3)) && PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(1) EXTRACT_MACRO_LEFS="$(2)" \
	EXTRACT_SPEF=$(3) openroad -no_splash -threads 4 -exit timing/extract.tcl > $(3:.spef=.log) 2>&1 \
	|| { tail -20 $(3:.spef=.log); exit 1; }

$(call timing_spef,$(TILE_TIMING_DEF)): $(TILE_TIMING_DEF) timing/extract.tcl
	$(call extract_parasitics,$<,,$@)

TIMING_MACRO_LEFS := $(TIMING_TILE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
$(call timing_spef,$(TOP_TIMING_DEF)): $(TOP_TIMING_DEF) $(TIMING_MACRO_LEFS) timing/extract.tcl
	$(call extract_parasitics,$<,$(TIMING_MACRO_LEFS),$@)

# Flat runs
TIMING_INPUTS := $(TILE_TIMING_NETLIST) $(TOP_TIMING_NETLIST) $(TIMING_SDC) \
	$(sort $(TILE_SPEF_SS) $(TILE_SPEF_FF) $(TOP_SPEF_SS) $(TOP_SPEF_FF))
TIMING_RUN = python3 timing/run_timing.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	--tile-netlist $(TILE_TIMING_NETLIST) --top-netlist $(TOP_TIMING_NETLIST) \
	--tile-spef SS=$(TILE_SPEF_SS) --tile-spef FF=$(TILE_SPEF_FF) \
	--top-spef SS=$(TOP_SPEF_SS) --top-spef FF=$(TOP_SPEF_FF) --sdc $(TIMING_SDC) \
	--modes $(TIMING_MODES) --corners $(TIMING_CORNERS) --jobs $(TIMING_JOBS) --threads $(TIMING_THREADS) \
	--out $(TIMING_OUT) --timer "$(TIMING_TIMER)" $(TIMING_FLAGS)

flat-timing: $(TIMING_INPUTS)
	$(TIMING_RUN) flat

clock-skew: $(TIMING_INPUTS)
	$(TIMING_RUN) skew --skew-limit $(CLOCK_SKEW_LIMIT) --srams 10

# Failing-input demonstrations
# The tests damage copies of the inputs that flat-timing and clock-skew read, and expect
# both to fail. They read the same variables.
test-timing-checks: $(TIMING_INPUTS)
	TILE_TIMING_NETLIST=$(TILE_TIMING_NETLIST) TOP_TIMING_NETLIST=$(TOP_TIMING_NETLIST) \
		TILE_SPEF=$(TILE_SPEF_SS) TOP_SPEF=$(TOP_SPEF_SS) TIMING_SDC=$(TIMING_SDC) \
		TIMING_REPORT=$(TIMING_OUT) TIMING_BUILD=$(TIMING_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
		TIMING_TIMER="$(TIMING_TIMER)" TIMING_THREADS=$(TIMING_THREADS) python3 tests/test_timing_checks.py
