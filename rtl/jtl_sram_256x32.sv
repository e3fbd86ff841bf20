// Lane buffer memory, one 256 x 32 macro with a write port and a read port.
module jtl_sram_256x32 (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        test_mode
);

  // CHIP SELECTS
  // Both ports are deselected in test mode, so that scan shifting never
  // writes or reads the macro.
  logic write_select_n;
  logic read_select_n;

  assign write_select_n = !write_enable || test_mode;
  assign read_select_n = !read_enable || test_mode;

  // MACRO
  // Port 0 only writes, so its read data is left open.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk_write),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk_read),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
