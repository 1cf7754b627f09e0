// Window bank

module rosehip_window_bank (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       chip_enable;
  logic       write_select;
  logic [7:0] address;

  // Register the controls at the macro pins
  always_ff @(posedge clk) begin
    chip_enable  <= read_enable | write_enable;
    write_select <= write_enable;
    address      <= write_enable ? write_address : read_address;
  end

  fakeram_256x128 u_sram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_select),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
