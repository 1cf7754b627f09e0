# Tile abstract

source flow/rosehip_tile/setup.tcl

set ::clock_tree_built 1
load_stage final $sdc

# Write the abstract
# Every layer that the tile uses is blocked over its whole area, so the top routes over it
# on M6 and M7 only and reaches the tile at its M4 pins and M5 supply straps.
write_abstract_lef -bloat_occupied_layers $build/$design.lef
