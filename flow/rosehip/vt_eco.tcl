# Top threshold voltage ECO

source flow/rosehip/setup.tcl
source flow/vt_eco.tcl

# Load the frozen routed top with the tile views of the tile's ECO
# start.odb is a copy of the frozen final database, which the ECO never writes. The top is
# timed on the parasitics of its frozen sign-off run, because the layout tool's own
# extraction read 25 ps more setup slack than sign-off on a broadcast path into a tile.
# TILE_VIEWS names the post-ECO tile's folder, so that the tiles are timed as they now are.
set ::clock_tree_built 1
load_stage start $sdc $macros
vt_read_parasitics $::env(VT_FROZEN_RUN) $::env(VT_FROZEN_DEF)

# Margins
# Setup keeps the flow's setup margin, and hold the flow's hold margin.
set vt_setup_margin $setup_margin
set vt_hold_margin $hold_margin
file delete $build/vt_eco.summary
vt_check_margins start $vt_setup_margin $vt_hold_margin
vt_report start

# Swap to higher thresholds
vt_swap $vt_setup_margin $vt_hold_margin 0
vt_check_margins final $vt_setup_margin $vt_hold_margin
vt_report final

save_stage final
check_design final
report_stage final
report_clock_tree final {clk hclk}
report_top_clocks final
