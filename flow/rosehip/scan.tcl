# Top scan chains

set block [ord::get_db_block]

# Stitch the top's own chains by location
# Three chains take the compute flops and one the fabric flops, each starting and ending at
# the west edge with the scan ports.
set compute [scan_flops clk]
set fabric [scan_flops hclk]
set unchained [expr {[llength [scan_flops]] - [llength $compute] - [llength $fabric]}]
if {$unchained} {
  error "scan: $unchained scan flops are on neither clk nor hclk"
}
stitch_chains [order_chains $compute 3 left] {scan_in[32] scan_in[33] scan_in[34]} \
  {scan_out[32] scan_out[33] scan_out[34]}
stitch_chains [order_chains $fabric 1 left] {scan_in[35]} {scan_out[35]}
