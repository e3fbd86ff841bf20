// One bit column of the read path, from two bits of every stage byte to one bit of every sample nibble.
module jtl_xbar_column
  import jtl_pkg::*;
#(
  parameter int UNPACK_SOURCES = 48,
  parameter int COLUMN = 0
) (
  input  logic                                      clk,            // south gate of this column
  input  logic [1:0]                                clk_octet,      // frame word halves
  input  logic [32*7-1:0]                           octet_select,   // position k: {lane, depth, byte}
  input  logic [2:0]                                lanes_m1,
  input  logic                                      np16,
  input  logic [SLOTS*$clog2(UNPACK_SOURCES+1)-1:0] unpack_select,
  input  logic [127:0]                              stage_low,      // bit COLUMN of stage byte {lane, depth, 3 - byte}
  input  logic [127:0]                              stage_high,     // bit COLUMN + 4
  input  logic [31:0]                               stage_valid,    // [4p+d]
  output logic [SLOTS*4-1:0]                        slot_bits,      // slot s, nibble n at [4s+n]
  output logic                                      word_valid      // this column's share of the frame word check
);

  localparam int SELECT_BITS = $clog2(UNPACK_SOURCES + 1);

  // SELECT COPIES
  // Every column registers its own copy, so that only binary selects cross between columns and the
  // decoders stay next to the multiplexers that they drive.

  logic [32*7-1:0]              octet_select_q;
  logic [SLOTS*SELECT_BITS-1:0] unpack_select_q;
  logic [2:0]                   lanes_m1_q;
  logic                         np16_q;

  always_ff @(posedge clk) begin
    octet_select_q <= octet_select;
    unpack_select_q <= unpack_select;
    lanes_m1_q <= lanes_m1;
    np16_q <= np16;
  end

  // OCTET CROSSBAR

  logic [31:0] frame_low;
  logic [31:0] frame_high;

  jtl_octet_xbar #(
    .COLUMN (COLUMN)
  ) u_octet_xbar (
    .clk_octet   (clk_octet),
    .select      (octet_select_q),
    .lanes_m1    (lanes_m1),
    .stage_low   (stage_low),
    .stage_high  (stage_high),
    .stage_valid (stage_valid),
    .frame_low   (frame_low),
    .frame_high  (frame_high),
    .word_valid  (word_valid)
  );

  // UNPACK CROSSBAR

  jtl_unpack_xbar #(
    .UNPACK_SOURCES (UNPACK_SOURCES)
  ) u_unpack_xbar (
    .clk        (clk),
    .frame_low  (frame_low),
    .frame_high (frame_high),
    .select     (unpack_select_q),
    .lanes_m1   (lanes_m1_q),
    .np16       (np16_q),
    .slot_bits  (slot_bits)
  );

endmodule
