// Octet crossbar of one bit column, bits COLUMN and COLUMN + 4 of every frame-word octet.
module jtl_octet_xbar #(
  parameter int COLUMN = 0
) (
  input  logic [1:0]      clk_octet,    // positions 0-15 and 16-31
  input  logic [32*7-1:0] select,       // position k: {lane, depth, byte}
  input  logic [2:0]      lanes_m1,
  input  logic [127:0]    stage_low,    // bit COLUMN of stage byte {lane, depth, 3 - byte}
  input  logic [127:0]    stage_high,   // bit COLUMN + 4 of the same byte
  input  logic [31:0]     stage_valid,  // [4p+d]
  output logic [31:0]     frame_low,    // position k holds frame-word octet 4L-1-k
  output logic [31:0]     frame_high,
  output logic            word_valid    // positions 8*COLUMN to 8*COLUMN+7 are valid or unused
);

  logic [7:0] position_valid;

  for (genvar position = 0; position < 32; position++) begin : g_position
    logic [4:0] word;
    logic [1:0] byte_index;
    logic [6:0] source;
    logic [1:0] bits_q;

    assign word = select[7*position+2 +: 5];
    assign byte_index = select[7*position +: 2];

    // first octet of a lane word in bits 31:24
    assign source = {word, ~byte_index};

    always_ff @(posedge clk_octet[position / 16]) begin
      bits_q <= {stage_high[source], stage_low[source]};
    end

    assign frame_low[position] = bits_q[0];
    assign frame_high[position] = bits_q[1];

    // VALID PART OF THIS COLUMN
    // positions past 4L are not part of the frame word
    if (position / 8 == COLUMN) begin : g_valid
      if (position < 4) begin : g_always
        assign position_valid[position % 8] = stage_valid[word];
      end else begin : g_by_lanes
        assign position_valid[position % 8] = stage_valid[word] || 3'(position / 4) > lanes_m1;
      end
    end
  end

  assign word_valid = &position_valid;

endmodule
