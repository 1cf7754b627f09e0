// SRAM read counters

package rosehip_sram_trace;
  int unsigned window_reads;
endpackage
