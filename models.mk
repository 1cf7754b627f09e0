# Timing views against flat timing

# Views, netlists and the constraints that the views were built from
MODEL_BUILD ?= build/models
MODEL_OUT ?= $(MODEL_BUILD)/report
MODEL_TILE_VIEWS ?= $(TILE_HANDOFF)
MODEL_TOP_VIEWS ?= $(TOP_HANDOFF)
MODEL_TILE_NETLIST ?= $(TILE_HANDOFF)/rosehip_tile.v
MODEL_TOP_NETLIST ?= $(TOP_HANDOFF)/rosehip.v
MODEL_TILE_SDC ?= $(TILE_HANDOFF)/work/rosehip_tile_view.sdc
MODEL_TOP_SDC ?= $(TOP_HANDOFF)/work/rosehip_view.sdc
MODEL_TILE_SHIFT_SDC ?= $(TILE_HANDOFF)/work/rosehip_tile_shift_view.sdc
MODEL_TOP_SHIFT_SDC ?= $(TOP_HANDOFF)/work/rosehip_shift_view.sdc

# Sign-off parasitics of the post-ECO levels
# These are the sign-off command's own folders, which make signoff fills before this check.
MODEL_TILE_SIGNOFF ?= build/signoff/rosehip_tile_1200_eco
MODEL_TOP_SIGNOFF ?= build/signoff/rosehip_1200_eco
MODEL_TILE_PARASITICS ?= $(MODEL_TILE_SIGNOFF)/parasitics
MODEL_TOP_PARASITICS ?= $(MODEL_TOP_SIGNOFF)/parasitics
model_spef = $(foreach corner,slow typical fast,--$(1)-spef $(corner)=$(2)/$(call model_tag,$(corner)).spef)
model_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# Sessions
# The twelve sessions of both levels, modes and three corners run four at a time with one
# thread each.
MODEL_LEVELS ?= tile top
MODEL_MODES ?= func shift
MODEL_CORNERS ?= slow typical fast
MODEL_JOBS ?= 4
MODEL_TIMER ?= $(TIMER)

# Further options of the check, such as ports that every view must time
MODEL_FLAGS ?=

MODEL_ARGUMENTS = --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	--tile-views $(MODEL_TILE_VIEWS) --top-views $(MODEL_TOP_VIEWS) \
	--tile-sdc $(MODEL_TILE_SDC) --top-sdc $(MODEL_TOP_SDC) \
	--tile-shift-sdc $(MODEL_TILE_SHIFT_SDC) --top-shift-sdc $(MODEL_TOP_SHIFT_SDC) \
	--tile-signoff $(MODEL_TILE_SIGNOFF) --top-signoff $(MODEL_TOP_SIGNOFF)

.PHONY: model-check test-model-check

model-check: timing/model_check.tcl checks/model_compare.py checks/timing_view.py
	python3 checks/model_compare.py $(MODEL_ARGUMENTS) --levels $(MODEL_LEVELS) --modes $(MODEL_MODES) \
		--corners $(MODEL_CORNERS) \
		--tile-netlist $(MODEL_TILE_NETLIST) --top-netlist $(MODEL_TOP_NETLIST) \
		$(call model_spef,tile,$(MODEL_TILE_PARASITICS)) $(call model_spef,top,$(MODEL_TOP_PARASITICS)) \
		--jobs $(MODEL_JOBS) --timer "$(MODEL_TIMER)" --out $(MODEL_OUT) $(MODEL_FLAGS)

# Failing-input demonstrations
# The tests judge copies of the tile's slow figures of both modes from the last model-check
# run against damaged copies of its views, so model-check must have run first.
test-model-check: checks/model_compare.py checks/timing_view.py tests/test_model_check.py
	MODEL_TILE_VIEWS=$(MODEL_TILE_VIEWS) MODEL_TOP_VIEWS=$(MODEL_TOP_VIEWS) MODEL_TILE_SDC=$(MODEL_TILE_SDC) \
		MODEL_TOP_SDC=$(MODEL_TOP_SDC) MODEL_TILE_SHIFT_SDC=$(MODEL_TILE_SHIFT_SDC) \
		MODEL_TOP_SHIFT_SDC=$(MODEL_TOP_SHIFT_SDC) MODEL_TILE_SIGNOFF=$(MODEL_TILE_SIGNOFF) \
		MODEL_TOP_SIGNOFF=$(MODEL_TOP_SIGNOFF) MODEL_OUT=$(MODEL_OUT) MODEL_BUILD=$(MODEL_BUILD) \
		PLATFORM_DIR=$(PLATFORM_DIR) python3 tests/test_model_check.py

# The two paths behind release 1.1's slow misses of the top, in both timers
# OpenSTA times flat and signs off; the layout tool's timer writes the models, and runs here
# once as it times by default and once with the view sessions' hooks. All read the model
# check's own inputs of the top at SS, so model-check must have run first.
TIMER_PATHS_OUT ?= $(MODEL_BUILD)/timer_paths
.PHONY: timer-paths
timer-paths: timing/timer_paths.py timing/timer_paths.tcl $(VIEW_HOOKS)
	python3 timing/timer_paths.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
		--tile-view $(MODEL_TILE_VIEWS)/rosehip_tile_slow.lib --netlist $(MODEL_TOP_NETLIST) \
		--spef $(MODEL_TOP_PARASITICS)/SS.spef --sdc $(MODEL_OUT)/rosehip_slow/flat.sdc \
		--timer opensta=$(TIMER) --timer layout=$(LAYOUT) --timer views=$(LAYOUT) --hooks views=$(VIEW_HOOKS) \
		--out $(TIMER_PATHS_OUT)

# fetch_ready's setup path in both timers, against the same register's clock
# OpenSTA chooses the register nearest the mean clock arrival as the top's constraints do;
# the layout tool then times the same path against that register. Reads the model check's
# own inputs of the top at SS, so model-check must have run first.
TIMER_PORTS_OUT ?= $(MODEL_BUILD)/timer_ports
.PHONY: timer-ports
timer-ports: timing/timer_ports.py timing/timer_ports.tcl
	python3 timing/timer_ports.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
		--tile-view $(MODEL_TILE_VIEWS)/rosehip_tile_slow.lib --netlist $(MODEL_TOP_NETLIST) \
		--spef $(MODEL_TOP_PARASITICS)/SS.spef --sdc $(MODEL_OUT)/rosehip_slow/flat.sdc \
		--helper /opt/signoff/sdc.tcl --timer opensta=$(TIMER) --timer layout=$(LAYOUT) --out $(TIMER_PORTS_OUT)

# The layout tool's setup on the post-ECO levels beside sign-off's
# Reports the worst setup path of each post-ECO level in the layout tool's session with the
# post-ECO sign-off parasitics, once as it times by default and once with the view sessions'
# hook; at the top also the fetch_ready output path. The figures are read beside the sign-off
# runs' own (runs/17_clean_release_2_0.rst). This is a probe, not a check: the layout tool's own verdict
# at the end of the session is printed and not judged, and the probe fails only where a session
# stops before its last report.
GAP_OUT ?= build/models/stage_gap
gap_session = mkdir -p $(GAP_OUT)/$(1) && FLOW_BUILD=$(GAP_OUT)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_HOOKS=tools/layout_hooks.tcl VIEW_HOOKS=$(VIEW_HOOKS) $(2) $(LAYOUT) $(LAYOUT_FLAGS) $(3) -no_splash \
	-threads $(THREADS) -exit timing/stage_gap.tcl > $(GAP_OUT)/$(1)/stage_gap.log 2>&1; \
	grep -h '^gap:' $(GAP_OUT)/$(1)/stage_gap.log; tail -1 $(GAP_OUT)/$(1)/stage_gap.log; \
	grep -qx 'gap: end' $(GAP_OUT)/$(1)/stage_gap.log
.PHONY: stage-gap
stage-gap: timing/stage_gap.tcl $(VIEW_HOOKS)
	@$(call gap_session,tile,GAP_LEVEL=rosehip_tile GAP_DB=$(TILE_ECO_BUILD)/final.odb \
		GAP_PARASITICS=$(MODEL_TILE_PARASITICS))
	@$(call gap_session,top,GAP_LEVEL=rosehip GAP_PORT=fetch_ready TILE_VIEWS=$(TILE_HANDOFF) \
		GAP_DB=$(TOP_ECO_BUILD)/final.odb GAP_PARASITICS=$(MODEL_TOP_PARASITICS),$(TOP_LAYOUT_FLAGS))
