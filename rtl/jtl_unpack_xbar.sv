// Unpack window and the sample multiplexer of each output slot.
module jtl_unpack_xbar
  import jtl_pkg::*;
  import jtl_unpack_table_pkg::*;
#(
  parameter int UNPACK_SOURCES = 48
) (
  input  logic [SOUTH_TAPS-1:0]                      clk_south,
  input  logic [255:0]                               frame_word,  // position k holds frame-word octet 4L-1-k
  input  logic [SLOTS*$clog2(UNPACK_SOURCES+1)-1:0]  select,
  input  logic [SOUTH_TAPS*3-1:0]                    lanes_m1,
  input  logic [SOUTH_TAPS-1:0]                      np16,
  output logic [SLOTS*16-1:0]                        slot_data
);

  localparam int SELECT_BITS = $clog2(UNPACK_SOURCES + 1);
  localparam int FRAME_NIBBLES = 64;
  localparam int HISTORY_FIRST = 9;

  // Window position rel (1 = last nibble of the frame word) at [4*rel +: 4].
  logic [4*WINDOW_NIBBLES+3:4] window;

  // Band of window positions kept next to each south tap, slot group 0 at the oldest nibbles.
  function automatic int band(input int position);
    return (WINDOW_NIBBLES - position) * SOUTH_TAPS / (WINDOW_NIBBLES - HISTORY_FIRST + 1);
  endfunction

  // WINDOW AND HISTORY
  // The history holds the older nibbles already moved to their positions for the next frame word,
  // so only the frame word's own span depends on L when the window is read.

  for (genvar position = 1; position <= WINDOW_NIBBLES; position++) begin : g_window
    localparam int OCTET = (position - 1) / 2;
    localparam int HIGH = (position - 1) % 2;
    localparam int LANES_BELOW = (position - 1) / 8;  // in the frame word when L exceeds this

    if (position < HISTORY_FIRST) begin : g_frame
      assign window[4*position +: 4] = frame_word[8*OCTET+4*HIGH +: 4];
    end else begin : g_history
      localparam int TAP = band(position);

      logic [2:0] lanes_m1_local;
      logic [3:0] shifted [LANES];
      logic [3:0] nibble_q;

      assign lanes_m1_local = lanes_m1[3*TAP +: 3];

      if (position <= FRAME_NIBBLES) begin : g_shared
        assign window[4*position +: 4] = 3'(LANES_BELOW) <= lanes_m1_local ? frame_word[8*OCTET+4*HIGH +: 4] : nibble_q;
      end else begin : g_old
        assign window[4*position +: 4] = nibble_q;
      end

      // a shift that would leave the window loads a nibble the next frame word covers anyway
      for (genvar shift = 1; shift <= LANES; shift++) begin : g_shift
        if (8 * shift < position) begin : g_inside
          assign shifted[shift-1] = window[4*(position-8*shift) +: 4];
        end else begin : g_outside
          assign shifted[shift-1] = window[4*(position-8) +: 4];
        end
      end

      always_ff @(posedge clk_south[TAP]) begin
        nibble_q <= shifted[lanes_m1_local];
      end
    end
  end

  // SLOT MULTIPLEXERS

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int TAP = slot / 5;

    logic [15:0] candidate [UNPACK_SOURCES];
    logic [SELECT_BITS-1:0] index;
    logic [15:0] sample;

    for (genvar entry = 0; entry < UNPACK_SOURCES; entry++) begin : g_entry
      localparam int POSITION = int'(CANDIDATE_POSITION[(slot*CANDIDATE_SLOTS+entry)*8 +: 8]);

      for (genvar nibble = 0; nibble < 4; nibble++) begin : g_nibble
        localparam int SOURCE = POSITION - 3 + nibble;

        if (POSITION != 0 && SOURCE >= 1) begin : g_used
          assign candidate[entry][4*nibble +: 4] = window[4*SOURCE +: 4];
        end else begin : g_zero
          assign candidate[entry][4*nibble +: 4] = 4'd0;
        end
      end
    end

    assign index = select[slot*SELECT_BITS +: SELECT_BITS];
    assign sample = index < SELECT_BITS'(UNPACK_SOURCES) ? candidate[index] : 16'd0;

    // a 12-bit sample has zero in its lowest nibble
    assign slot_data[16*slot+4 +: 12] = sample[15:4];
    assign slot_data[16*slot +: 4] = np16[TAP] ? sample[3:0] : 4'd0;
  end

endmodule
