// Unpack window and slot multiplexers of one bit column, the same bit of every nibble.
module jtl_unpack_xbar
  import jtl_pkg::*;
  import jtl_unpack_table_pkg::*;
#(
  parameter int UNPACK_SOURCES = 48
) (
  input  logic                                      clk,
  input  logic [31:0]                               frame_low,   // position k holds frame-word octet 4L-1-k
  input  logic [31:0]                               frame_high,
  input  logic [SLOTS*$clog2(UNPACK_SOURCES+1)-1:0] select,
  input  logic [2:0]                                lanes_m1,
  input  logic                                      np16,
  output logic [SLOTS*4-1:0]                        slot_bits    // slot s, nibble n at [4s+n]
);

  localparam int SELECT_BITS = $clog2(UNPACK_SOURCES + 1);
  localparam int FRAME_NIBBLES = 64;
  localparam int HISTORY_FIRST = 9;

  // Window position rel (1 = last nibble of the frame word) at [rel].
  logic [WINDOW_NIBBLES:1] window;
  logic [FRAME_NIBBLES:1]  frame_nibbles;

  // the low nibble of octet k is rel 2k+1, its high nibble rel 2k+2
  for (genvar octet = 0; octet < 32; octet++) begin : g_octet
    assign frame_nibbles[2*octet+1] = frame_low[octet];
    assign frame_nibbles[2*octet+2] = frame_high[octet];
  end

  // WINDOW AND HISTORY
  // The history holds the older nibbles already moved to their positions for the next frame word,
  // so only the frame word's own span depends on L when the window is read.

  for (genvar position = 1; position <= WINDOW_NIBBLES; position++) begin : g_window
    localparam int LANES_BELOW = (position - 1) / 8;  // in the frame word when L exceeds this

    if (position < HISTORY_FIRST) begin : g_frame
      assign window[position] = frame_nibbles[position];
    end else begin : g_history
      logic [LANES-1:0] shifted;
      logic nibble_q;

      if (position <= FRAME_NIBBLES) begin : g_shared
        assign window[position] = 3'(LANES_BELOW) <= lanes_m1 ? frame_nibbles[position] : nibble_q;
      end else begin : g_old
        assign window[position] = nibble_q;
      end

      // a shift that would leave the window loads a nibble the next frame word covers anyway
      for (genvar shift = 1; shift <= LANES; shift++) begin : g_shift
        if (8 * shift < position) begin : g_inside
          assign shifted[shift-1] = window[position-8*shift];
        end else begin : g_outside
          assign shifted[shift-1] = window[position-8];
        end
      end

      always_ff @(posedge clk) begin
        nibble_q <= shifted[lanes_m1];
      end
    end
  end

  // SLOT MULTIPLEXERS

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [3:0] candidate [UNPACK_SOURCES];
    logic [SELECT_BITS-1:0] index;
    logic [3:0] sample;

    for (genvar entry = 0; entry < UNPACK_SOURCES; entry++) begin : g_entry
      localparam int POSITION = int'(CANDIDATE_POSITION[(slot*CANDIDATE_SLOTS+entry)*8 +: 8]);

      for (genvar nibble = 0; nibble < 4; nibble++) begin : g_nibble
        localparam int SOURCE = POSITION - 3 + nibble;

        if (POSITION != 0 && SOURCE >= 1) begin : g_used
          assign candidate[entry][nibble] = window[SOURCE];
        end else begin : g_zero
          assign candidate[entry][nibble] = 1'b0;
        end
      end
    end

    assign index = select[slot*SELECT_BITS +: SELECT_BITS];
    assign sample = index < SELECT_BITS'(UNPACK_SOURCES) ? candidate[index] : 4'd0;

    // a 12-bit sample has zero in its lowest nibble
    assign slot_bits[4*slot+1 +: 3] = sample[3:1];
    assign slot_bits[4*slot] = np16 ? sample[0] : 1'b0;
  end

endmodule
