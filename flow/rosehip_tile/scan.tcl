# Tile scan chains

# Stitch four chains by location
# Each chain takes a quarter of the flops, in bands up the tile, and starts and ends at the
# inner edge where the scan pins are.
set chains [order_chains [scan_flops] 4 $pin_edge]
stitch_chains $chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
