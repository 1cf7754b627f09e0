# Integrator's timing run on the hand-off views

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
INTEGRATOR_VIEWS ?= $(TOP_HANDOFF)
INTEGRATOR_BUILD ?= build/integrator
INTEGRATOR_OUT ?= $(INTEGRATOR_BUILD)/report
INTEGRATOR_NETLIST := $(INTEGRATOR_BUILD)/soc.v

# Neighbour clock arrival
# notes takes the clock table of the integration notes, views the clock reports of the views.
INTEGRATOR_ARRIVALS ?= notes

# Sessions
# One session a mode and corner, three side by side on one thread each. Each mode is timed
# with its own models and judged: setup at SS and hold at FF, and the minimum period.
INTEGRATOR_MODES ?= func shift
INTEGRATOR_CORNERS ?= slow typical fast
INTEGRATOR_JOBS ?= 3
INTEGRATOR_THREADS ?= 1
INTEGRATOR_TIMER ?= $(TIMER)

# Further options of the run, such as ports that every model must time
INTEGRATOR_FLAGS ?=

INTEGRATOR_MODELS := $(foreach corner,$(INTEGRATOR_CORNERS),$(INTEGRATOR_VIEWS)/rosehip_$(corner).lib \
	$(INTEGRATOR_VIEWS)/rosehip_shift_$(corner).lib $(INTEGRATOR_VIEWS)/rosehip_$(corner)_clock.rpt)
INTEGRATOR_SDCS := $(foreach mode,$(INTEGRATOR_MODES),$(INTEGRATOR_VIEWS)/rosehip_$(mode).sdc)

.PHONY: integrator-run test-integrator-run

# SoC netlist
$(INTEGRATOR_NETLIST): $(INTEGRATOR_VIEWS)/rosehip.v $(INTEGRATOR_VIEWS)/rosehip_func.sdc timing/integrator_netlist.py
	python3 timing/integrator_netlist.py --netlist $(INTEGRATOR_VIEWS)/rosehip.v \
		--sdc $(INTEGRATOR_VIEWS)/rosehip_func.sdc --out $@

INTEGRATOR_RUN = python3 timing/run_integrator.py --views $(INTEGRATOR_VIEWS) --netlist $(INTEGRATOR_NETLIST) \
	--liberty-dir $(PLATFORM_DIR)/lib/NLDM --arrivals $(INTEGRATOR_ARRIVALS) --notes doc/integration.rst \
	--modes $(INTEGRATOR_MODES) --corners $(INTEGRATOR_CORNERS) --jobs $(INTEGRATOR_JOBS) \
	--threads $(INTEGRATOR_THREADS) --timer "$(INTEGRATOR_TIMER)" $(INTEGRATOR_FLAGS)

integrator-run: $(INTEGRATOR_NETLIST) $(INTEGRATOR_MODELS) $(INTEGRATOR_SDCS) doc/integration.rst
	$(INTEGRATOR_RUN) --out $(INTEGRATOR_OUT)

# Failing-input demonstrations
test-integrator-run: $(INTEGRATOR_NETLIST) $(INTEGRATOR_MODELS) $(INTEGRATOR_SDCS)
	INTEGRATOR_VIEWS=$(INTEGRATOR_VIEWS) INTEGRATOR_NETLIST=$(INTEGRATOR_NETLIST) \
		INTEGRATOR_BUILD=$(INTEGRATOR_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
		INTEGRATOR_TIMER="$(INTEGRATOR_TIMER)" python3 tests/test_integrator_run.py
