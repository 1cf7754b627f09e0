// Original bank

module rosehip_original_bank (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       chip_enable;
  logic       write_select;
  logic [5:0] address;

  // Register the controls at the macro pins
  always_ff @(posedge clk) begin
    chip_enable  <= read_enable | write_enable;
    write_select <= write_enable;
    address      <= write_enable ? write_address : read_address;
  end

  fakeram7_64x256 u_sram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_select),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
