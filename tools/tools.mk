# Tool commands

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

THREADS ?= 8

# Stop a layout run at anything that it drops or guesses, such as a constraint that matches
# nothing. STA-1122 is let pass: the kit's fast RVT SIMPLE library lacks a group on two
# XOR and XNOR arcs that the slow one has, and the tool then keeps the slow library's group.
# STA-1556 is let pass as well: a command that names no corner takes the slow one, which is
# what setup repair and placement need, and every report names its corner.
# DRT-9890 is let pass in routing: the technology LEF gives M5 and the pad layer window
# density limits, which no router step holds and the kit's DRC deck does not check either.
LAYOUT_FLAGS ?= --no-guess --allow STA-1122,STA-1556,DRT-9890
SYNTH_EFFORT ?= medium

# Synthesize: top, file list, constraints, output folder, further variables
synthesize = SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
	$(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(4)/synth.log; test $${PIPESTATUS[0]} -eq 0

# The top lets STA-9716 pass for the tile's cost_value pins 31:24 alone. The cost is 24
# bits zero-extended to 32, so the tile's view has no arc on those tied bits. The text
# after CODE: matches the message as a literal substring, so each bit is named.
TOP_LAYOUT_FLAGS ?= --allow "STA-9716:cost_value[24],STA-9716:cost_value[25],STA-9716:cost_value[26],STA-9716:cost_value[27],STA-9716:cost_value[28],STA-9716:cost_value[29],STA-9716:cost_value[30],STA-9716:cost_value[31]"

# Run a layout script: script, build folder, log name, further variables, further flags
layout = FLOW_BUILD=$(2) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=tools/layout_hooks.tcl $(4) \
	$(LAYOUT) $(LAYOUT_FLAGS) $(5) -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)/$(3).log; test $${PIPESTATUS[0]} -eq 0

# Hooks of the hand-off view sessions alone
# They stay apart from layout_hooks.tcl, which every layout stage's stamp reads.
VIEW_HOOKS := tools/view_hooks.tcl

# Timing views let LPN-0006 pass too. The view leaves out the setup false paths to
# scan_out, and the top cuts the same paths again at its own scan_out ports, so the view is
# only tighter.
VIEW_LAYOUT_FLAGS ?= --allow LPN-0006

# Flat timing across the levels runs in OpenSTA, the sign-off command's timer. laypnr's timer
# takes half a minute a session where sta takes ten, but on the post-ECO top it read one
# path 17 ps slower than sta and sign-off.
TIMER := sta

# The top's func and shift constraints hold scan_en and test_mode by case analysis, which
# stops at the tile's timing view (STA-3793). Those sessions only write constraints.
VIEW_MODE_LAYOUT_FLAGS ?= --allow STA-3793
