// Octet crossbar from the staged lane words into the frame word register.
module jtl_octet_xbar (
  input  logic [1:0]      clk_octet,    // positions 0-15 and 16-31
  input  logic [32*7-1:0] select,       // position k: {lane, depth, byte}
  input  logic [2:0]      lanes_m1,
  input  logic [1023:0]   stage_data,   // physical lane p, depth d at [(4p+d)*32 +: 32]
  input  logic [31:0]     stage_valid,  // [4p+d]
  output logic [255:0]    frame_word,   // position k holds frame-word octet 4L-1-k
  output logic            word_valid    // every staged word that the frame word uses is valid
);

  logic [31:0] position_valid;

  for (genvar position = 0; position < 32; position++) begin : g_position
    logic [4:0] word;
    logic [1:0] byte_index;
    logic [7:0] octet;
    logic [7:0] octet_q;

    assign word = select[7*position+2 +: 5];
    assign byte_index = select[7*position +: 2];

    // first octet of a lane word in bits 31:24
    assign octet = stage_data[8*{word, ~byte_index} +: 8];

    // positions past 4L are not part of the frame word
    if (position < 4) begin : g_always
      assign position_valid[position] = stage_valid[word];
    end else begin : g_by_lanes
      assign position_valid[position] = stage_valid[word] || 3'(position / 4) > lanes_m1;
    end

    always_ff @(posedge clk_octet[position / 16]) begin
      octet_q <= octet;
    end

    assign frame_word[8*position +: 8] = octet_q;
  end

  assign word_valid = &position_valid;

endmodule
