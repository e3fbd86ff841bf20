// Read-side data path from the staged lane words to the sample port.
module jtl_frame_path
  import jtl_pkg::*;
#(
  parameter int UNPACK_SOURCES = 48
) (
  input  logic          clk,          // free-running dclk
  input  logic          rst_n,
  input  logic [4:0]    clk_south,    // gates 0, 1, 3 and 4 for the bit columns, 2 for the select generator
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
  localparam int COLUMNS = 4;

  logic [32*7-1:0]              octet_select;
  logic [2:0]                   lanes_m1;
  logic                         np16;
  logic                         row_complete;
  logic                         row_miss;
  logic [SLOTS*SELECT_BITS-1:0] unpack_select;
  logic                         row_first;
  logic                         word_valid;
  logic [SLOTS*16-1:0]          slot_data;

  jtl_select_gen #(
    .UNPACK_SOURCES(UNPACK_SOURCES)
  ) u_select_gen (
    .clk             (clk_south[2]),
    .read            (read),
    .octet_select    (octet_select),
    .octet_lanes_m1  (lanes_m1),
    .np16            (np16),
    .row_complete    (row_complete),
    .row_miss        (row_miss),
    .unpack_select   (unpack_select),
    .row_first       (row_first)
  );

  // BIT COLUMNS
  // Column k takes bits k and k + 4 of every stage byte and gives bit k of every sample nibble. Each
  // column has a south gate of its own, which follows the column's registers to the nearest tap.

  logic [127:0]      stage_low [COLUMNS];
  logic [127:0]      stage_high [COLUMNS];
  logic [SLOTS*4-1:0] slot_bits [COLUMNS];
  logic [COLUMNS-1:0] column_valid;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_bits
    for (genvar octet = 0; octet < 128; octet++) begin : g_stage
      assign stage_low[column][octet] = stage_data[8*octet+column];
      assign stage_high[column][octet] = stage_data[8*octet+column+4];
    end

    for (genvar nibble = 0; nibble < 4 * SLOTS; nibble++) begin : g_slot
      assign slot_data[4*nibble+column] = slot_bits[column][nibble];
    end
  end

  jtl_xbar_column #(
    .UNPACK_SOURCES (UNPACK_SOURCES),
    .COLUMN         (0)
  ) u_column_0 (
    .clk           (clk_south[0]),
    .clk_octet     (clk_octet),
    .octet_select  (octet_select),
    .lanes_m1      (lanes_m1),
    .np16          (np16),
    .unpack_select (unpack_select),
    .stage_low     (stage_low[0]),
    .stage_high    (stage_high[0]),
    .stage_valid   (stage_valid),
    .slot_bits     (slot_bits[0]),
    .word_valid    (column_valid[0])
  );

  jtl_xbar_column #(
    .UNPACK_SOURCES (UNPACK_SOURCES),
    .COLUMN         (1)
  ) u_column_1 (
    .clk           (clk_south[1]),
    .clk_octet     (clk_octet),
    .octet_select  (octet_select),
    .lanes_m1      (lanes_m1),
    .np16          (np16),
    .unpack_select (unpack_select),
    .stage_low     (stage_low[1]),
    .stage_high    (stage_high[1]),
    .stage_valid   (stage_valid),
    .slot_bits     (slot_bits[1]),
    .word_valid    (column_valid[1])
  );

  jtl_xbar_column #(
    .UNPACK_SOURCES (UNPACK_SOURCES),
    .COLUMN         (2)
  ) u_column_2 (
    .clk           (clk_south[3]),
    .clk_octet     (clk_octet),
    .octet_select  (octet_select),
    .lanes_m1      (lanes_m1),
    .np16          (np16),
    .unpack_select (unpack_select),
    .stage_low     (stage_low[2]),
    .stage_high    (stage_high[2]),
    .stage_valid   (stage_valid),
    .slot_bits     (slot_bits[2]),
    .word_valid    (column_valid[2])
  );

  jtl_xbar_column #(
    .UNPACK_SOURCES (UNPACK_SOURCES),
    .COLUMN         (3)
  ) u_column_3 (
    .clk           (clk_south[4]),
    .clk_octet     (clk_octet),
    .octet_select  (octet_select),
    .lanes_m1      (lanes_m1),
    .np16          (np16),
    .unpack_select (unpack_select),
    .stage_low     (stage_low[3]),
    .stage_high    (stage_high[3]),
    .stage_valid   (stage_valid),
    .slot_bits     (slot_bits[3]),
    .word_valid    (column_valid[3])
  );

  assign word_valid = &column_valid;

  // ROW DELIVERY AND OUTPUT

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

  jtl_sample_out u_sample_out (
    .gclk       (gclk),
    .rst_n      (rst_n),
    .slot_data  (slot_data),
    .row_first  (row_first),
    .smp_data   (smp_data),
    .smp_fstart (smp_fstart)
  );

endmodule
