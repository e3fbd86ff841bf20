// Read-side data path from the staged lane words to the sample port.
module jtl_frame_path
  import jtl_pkg::*;
#(
  parameter int UNPACK_SOURCES = 48
) (
  input  logic          clk,          // free-running dclk
  input  logic          rst_n,
  input  logic [4:0]    clk_south,    // select and unpack window regions, one per south tap
  input  logic [1:0]    clk_octet,    // frame word halves, octets 0-15 and 16-31
  input  logic [4:0]    gclk,         // gap gate outputs, one per south tap
  input  read_t         read,         // schedule as presented to the read address registers
  input  logic [1023:0] stage_data,   // physical lane p, depth d at [(4p+d)*32 +: 32]
  input  logic [31:0]   stage_valid,  // [4p+d]
  output logic          gap_enable,   // registered, drives the gap gates and smp_gclk_en
  output logic [383:0]  smp_data,
  output logic          smp_fstart,
  output logic          unpack_miss   // event pulse
);

  localparam int SELECT_BITS = $clog2(UNPACK_SOURCES + 1);

  logic [32*7-1:0]            octet_select;
  logic [2:0]                 octet_lanes_m1;
  logic                       row_complete;
  logic                       row_miss;
  logic [SLOTS*SELECT_BITS-1:0] unpack_select;
  logic [SOUTH_TAPS*3-1:0]    unpack_lanes_m1;
  logic [SOUTH_TAPS-1:0]      unpack_np16;
  logic                       row_first;
  logic [255:0]               frame_word;
  logic                       word_valid;
  logic [SLOTS*16-1:0]        slot_data;

  jtl_select_gen #(
    .UNPACK_SOURCES(UNPACK_SOURCES)
  ) u_select_gen (
    .clk_south       (clk_south),
    .read            (read),
    .octet_select    (octet_select),
    .octet_lanes_m1  (octet_lanes_m1),
    .row_complete    (row_complete),
    .row_miss        (row_miss),
    .unpack_select   (unpack_select),
    .unpack_lanes_m1 (unpack_lanes_m1),
    .unpack_np16     (unpack_np16),
    .row_first       (row_first)
  );

  jtl_octet_xbar u_octet_xbar (
    .clk_octet   (clk_octet),
    .select      (octet_select),
    .lanes_m1    (octet_lanes_m1),
    .stage_data  (stage_data),
    .stage_valid (stage_valid),
    .frame_word  (frame_word),
    .word_valid  (word_valid)
  );

  jtl_gap_gen u_gap_gen (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_run      (read.run),
    .read_index    (read.index),
    .row_complete  (row_complete),
    .row_miss      (row_miss),
    .word_valid    (word_valid),
    .gap_enable    (gap_enable),
    .unpack_miss   (unpack_miss)
  );

  jtl_unpack_xbar #(
    .UNPACK_SOURCES(UNPACK_SOURCES)
  ) u_unpack_xbar (
    .clk_south  (clk_south),
    .frame_word (frame_word),
    .select     (unpack_select),
    .lanes_m1   (unpack_lanes_m1),
    .np16       (unpack_np16),
    .slot_data  (slot_data)
  );

  jtl_sample_out u_sample_out (
    .gclk       (gclk),
    .rst_n      (rst_n),
    .slot_data  (slot_data),
    .row_first  (row_first),
    .smp_data   (smp_data),
    .smp_fstart (smp_fstart)
  );

endmodule
