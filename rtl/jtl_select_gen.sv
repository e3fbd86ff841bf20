// Octet and unpack selects for each frame word, derived step by step from the mode.
module jtl_select_gen
  import jtl_pkg::*;
  import jtl_unpack_table_pkg::*;
#(
  parameter int UNPACK_SOURCES = 48
) (
  input  logic                                       clk,             // middle south gate
  input  read_t                                      read,
  output logic [32*7-1:0]                            octet_select,    // position k: {lane, depth, byte}, registered in each column
  output logic [2:0]                                 octet_lanes_m1,
  output logic                                       np16,
  output logic                                       row_complete,
  output logic                                       row_miss,
  output logic [SLOTS*$clog2(UNPACK_SOURCES+1)-1:0]  unpack_select,   // registered in each column
  output logic                                       row_first
);

  localparam int SELECT_BITS = $clog2(UNPACK_SOURCES + 1);
  localparam int GROUPS = 8;

  // Lookup from the row's key to the candidate index of one slot. The slot's window position less
  // (N'/4)(24 - slot) is the row's excess e, plus the tail nibbles after the slot's sample for N' = 12.
  // N' = 16 has no tail packing, so its e is a multiple of 8 and takes only eight keys.
  function automatic logic [256*SELECT_BITS-1:0] candidate_lookup(input int slot);
    logic [256*SELECT_BITS-1:0] table_bits;
    int position;
    int key;
    for (int entry = 0; entry < 256; entry++) begin
      table_bits[entry*SELECT_BITS +: SELECT_BITS] = SELECT_BITS'(UNPACK_SOURCES);
    end
    for (int candidate = UNPACK_SOURCES - 1; candidate >= 0; candidate--) begin
      position = int'(CANDIDATE_POSITION[(slot*CANDIDATE_SLOTS+candidate)*8 +: 8]);
      if (position != 0) begin
        key = position - 4 * (SLOTS - slot);
        if (key >= 0 && key < 64 && key % 8 == 0) begin
          table_bits[(128+key/8)*SELECT_BITS +: SELECT_BITS] = SELECT_BITS'(candidate);
        end
        key = position - 3 * (SLOTS - slot);
        if (key >= 0 && key < 128) begin
          table_bits[key*SELECT_BITS +: SELECT_BITS] = SELECT_BITS'(candidate);
        end
      end
    end
    return table_bits;
  endfunction

  // STAGE A: READ INDEX AND MODE

  logic       restart_a;       // index -3, new schedule
  logic       load_a;          // index -2, first step of the octet start values
  logic       double_a;        // index -1
  logic       zero_a;          // index 0, multiframe start
  logic       present_a;
  logic [2:0] lanes_m1_a;
  logic       np16_a;
  logic [8:0] octets_a;        // F
  logic [7:0] tail_a;          // n
  logic [23:0] lane_map_a;
  logic [15:0] advance_a;      // per physical lane

  always_ff @(posedge clk) begin
    restart_a <= read.run && read.index == -10'sd3;
    load_a <= read.run && read.index == -10'sd2;
    double_a <= read.run && read.index == -10'sd1;
    zero_a <= read.run && read.index == 10'sd0;
    present_a <= read.run && !read.index[9];
    lanes_m1_a <= read.set.mode.lanes_m1;
    np16_a <= read.set.mode.np16;
    octets_a <= {1'b0, read.set.mode.octets_m1} + 9'd1;
    tail_a <= read.set.mode.tail_samples;
    lane_map_a <= read.set.mode.lane_map;
    advance_a <= read.set.mode.advance;
  end

  logic [15:0] lane_advance_a; // per logical lane

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_advance_a[2*lane +: 2] = advance_a[2*lane_map_a[3*lane +: 3] +: 2];
    end
  end

  // STAGE B: MODE OF THE FRAME WORD

  logic       present_b;
  logic       double_b;
  logic [2:0] lanes_m1_b;
  logic       np16_b;
  logic [4:0] octets_b;        // F modulo 32, enough for every mode with more than one lane
  logic [7:0] tail_b;
  logic [23:0] lane_map_b;
  logic [15:0] lane_advance_b;

  always_ff @(posedge clk) begin
    present_b <= present_a;
    double_b <= double_a;
    lanes_m1_b <= lanes_m1_a;
    np16_b <= np16_a;
    octets_b <= octets_a[4:0];
    tail_b <= tail_a;
    lane_map_b <= lane_map_a;
    lane_advance_b <= lane_advance_a;
  end

  logic [3:0] lanes_b;

  assign lanes_b = {1'b0, lanes_m1_b} + 4'd1;

  // OCTET GROUP STEP CONSTANTS
  // Each group tracks the first frame-word octet of four (logical lane, octets left in the lane's
  // frame, lane octet index less 4z modulo 16). Before index 0 the groups are built up by steps of
  // 4, 8 and 16 octets, after it every group moves on by 4L octets per frame word.
  // The constants of a step are computed a cycle ahead from the index that precedes it and then
  // registered, which keeps the division off the path into the group registers. After a gap in the
  // index the guess is wrong, but only at index -3, whose step is not used.

  logic       next_load;
  logic       next_double;
  logic       next_quad;
  logic [3:0] next_words;      // step of 4 * next_words octets
  logic [3:0] lanes_a;
  logic [5:0] step_remainder;
  logic [5:0] step_quotient;
  logic [5:0] lane_remainder;
  logic [2:0] frame_step;      // whole frames in the step
  logic [3:0] same_next;

  assign next_load = restart_a;
  assign next_double = load_a;
  assign next_quad = double_a;
  assign lanes_a = {1'b0, lanes_m1_a} + 4'd1;
  assign next_words = next_load ? 4'd1 : next_double ? 4'd2 : next_quad ? 4'd4 : lanes_a;

  always_comb begin
    step_remainder = {next_words, 2'b00};
    step_quotient = '0;
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      if ({8'd0, step_remainder} >= ({5'd0, octets_a} << bit_index)) begin
        step_remainder = step_remainder - 6'(octets_a << bit_index);
        step_quotient[bit_index] = 1'b1;
      end
    end
  end

  always_comb begin
    lane_remainder = step_quotient;
    frame_step = '0;
    for (int pass = 0; pass < 2; pass++) begin
      if (lane_remainder >= {1'b0, lanes_a, 1'b0}) begin
        lane_remainder = lane_remainder - {1'b0, lanes_a, 1'b0};
        frame_step = frame_step + 3'd2;
      end
    end
    if (lane_remainder >= {2'b00, lanes_a}) begin
      lane_remainder = lane_remainder - {2'b00, lanes_a};
      frame_step = frame_step + 3'd1;
    end
  end

  assign same_next = 4'(frame_step * octets_a[3:0]) + step_remainder[3:0]
                   - (next_load || next_double || next_quad ? 4'd0 : 4'd4);

  logic [2:0] lane_step;
  logic [4:0] octet_step;
  logic [3:0] offset_same;     // lane octet offset change, no carry or both carries
  logic [3:0] offset_plus;     // lane carry only
  logic [3:0] offset_minus;    // octet carry only

  always_ff @(posedge clk) begin
    lane_step <= lane_remainder[2:0];
    octet_step <= step_remainder[4:0];
    offset_same <= same_next;
    offset_plus <= same_next + octets_a[3:0];
    offset_minus <= same_next - octets_a[3:0];
  end

  logic       step_load;
  logic       step_double;
  logic       step_quad;
  logic       step_run;

  assign step_load = load_a;
  assign step_double = double_a;
  assign step_quad = zero_a && double_b;
  assign step_run = !(step_load || step_double || step_quad);

  // OCTET GROUP STATE

  logic [4:0] octets_m1_b;

  assign octets_m1_b = octets_b - 5'd1;

  logic [2:0] group_lane   [GROUPS];
  logic [4:0] group_left   [GROUPS];   // octets of the lane frame after this one
  logic [3:0] group_offset [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [2:0] rank;          // L - 1 - group, steps of 4 octets before the group
    logic       apply;
    logic [2:0] lane_in;
    logic [4:0] left_in;
    logic [3:0] offset_in;
    logic [5:0] left_less;
    logic       octet_carry;
    logic [3:0] lane_sum;
    logic       lane_carry;
    logic [2:0] lane_q;
    logic [4:0] left_q;
    logic [3:0] offset_q;

    assign rank = lanes_m1_b - 3'(group);
    assign apply = step_run || (step_load && rank[0]) || (step_double && rank[1]) || (step_quad && rank[2]);
    assign lane_in = step_load ? 3'd0 : lane_q;
    assign left_in = step_load ? octets_m1_b : left_q;
    assign offset_in = step_load ? 4'd0 : offset_q;

    assign left_less = {1'b0, left_in} - (apply ? {1'b0, octet_step} : 6'd0);
    assign octet_carry = left_less[5];
    assign lane_sum = {1'b0, lane_in} + (apply ? {1'b0, lane_step} : 4'd0) + {3'd0, octet_carry};
    assign lane_carry = lane_sum >= lanes_b;

    always_ff @(posedge clk) begin
      lane_q <= lane_carry ? 3'(lane_sum - lanes_b) : lane_sum[2:0];
      left_q <= octet_carry ? left_less[4:0] + octets_b : left_less[4:0];
      offset_q <= offset_in + (octet_carry == lane_carry ? (apply ? offset_same : 4'd0)
                               : lane_carry ? offset_plus : offset_minus);
    end

    assign group_lane[group] = lane_q;
    assign group_left[group] = left_q;
    assign group_offset[group] = offset_q;
  end

  // OCTETS WITHIN A GROUP
  // Position 4g+i holds the frame-word octet 3-i places after the group's first octet, reached
  // one octet at a time: the next lane at the end of a lane frame, the next frame after lane L-1.

  function automatic logic [11:0] octet_after(input logic [11:0] state, input logic [2:0] lanes_m1,
                                              input logic [4:0] octets_m1, input logic [3:0] octets);
    logic [2:0] lane;
    logic [4:0] left;
    logic [3:0] offset;
    logic       at_end;
    logic       wrap;
    {lane, left, offset} = state;
    at_end = left == 5'd0;
    wrap = at_end && lane == lanes_m1;
    lane = wrap ? 3'd0 : at_end ? lane + 3'd1 : lane;
    left = at_end ? octets_m1 : left - 5'd1;
    offset = offset + 4'd1 - (at_end && !wrap ? octets : 4'd0);
    return {lane, left, offset};
  endfunction

  logic [11:0] first_octet  [GROUPS];   // {lane, octets left, offset}
  logic [11:0] second_octet [GROUPS];
  logic [11:0] third_octet  [GROUPS];
  logic [11:0] fourth_octet [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_chain
    assign first_octet[group] = {group_lane[group], group_left[group], group_offset[group]};
    assign second_octet[group] = octet_after(first_octet[group], lanes_m1_b, octets_m1_b, octets_b[3:0]);
    assign third_octet[group] = octet_after(second_octet[group], lanes_m1_b, octets_m1_b, octets_b[3:0]);
    assign fourth_octet[group] = octet_after(third_octet[group], lanes_m1_b, octets_m1_b, octets_b[3:0]);
  end

  for (genvar position = 0; position < 32; position++) begin : g_position
    logic [2:0] lane;
    logic [3:0] offset;
    logic [2:0] physical;
    logic [1:0] depth;

    localparam int GROUP = position / 4;

    if (position % 4 == 3) begin : g_first
      assign {lane, offset} = {first_octet[GROUP][11:9], first_octet[GROUP][3:0]};
    end else if (position % 4 == 2) begin : g_second
      assign {lane, offset} = {second_octet[GROUP][11:9], second_octet[GROUP][3:0]};
    end else if (position % 4 == 1) begin : g_third
      assign {lane, offset} = {third_octet[GROUP][11:9], third_octet[GROUP][3:0]};
    end else begin : g_fourth
      assign {lane, offset} = {fourth_octet[GROUP][11:9], fourth_octet[GROUP][3:0]};
    end
    assign physical = lane_map_b[3*lane +: 3];
    assign depth = lane_advance_b[2*lane +: 2] - offset[3:2];
    assign octet_select[7*position +: 7] = {physical, depth, offset[1:0]};
  end

  // TAIL CONSTANTS
  // A tail nibble follows every n samples, and a row of 24 samples holds q or q + 1 lane frame starts
  // (q = 24 div n). Only odd n below 24 give more than one.

  logic       tail_b_on;
  logic [23:0] tail_pattern;   // slot i starts a lane frame, in a row whose slot 0 does
  logic [4:0] tail_quotient;
  logic [4:0] tail_remainder;

  assign tail_b_on = tail_b != 8'd0;

  always_comb begin
    tail_pattern = {23'd0, tail_b_on};
    tail_quotient = 5'd0;
    tail_remainder = 5'd24;
    for (int samples = 1; samples < SLOTS; samples += 2) begin
      if (tail_b == 8'(samples)) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          tail_pattern[slot] = slot % samples == 0;
        end
        tail_quotient = 5'(SLOTS / samples);
        tail_remainder = 5'(SLOTS % samples);
      end
    end
  end

  // ROW STATE

  logic signed [7:0] remaining;    // nibbles of the pending row after the frame words before this one
  logic [7:0] next_frame_start;    // first lane frame start in the row after the pending one
  logic       next_row_extra;      // that row holds q + 1 lane frame starts
  logic [23:0] frame_starts;       // lane frame starts in the pending row
  logic       first_pending;       // the pending row is row 0

  logic signed [7:0] after_word;
  logic       row_done;
  logic [5:0] excess;              // nibbles of the frame word after the row
  logic       row_init;
  logic signed [7:0] span_base;
  logic [7:0] start_in;
  logic       extra_in;
  logic [6:0] row_span;
  logic [7:0] start_shifted;
  logic [23:0] starts_next;

  assign after_word = remaining - 8'sd8 * $signed({4'd0, lanes_b});
  assign row_done = present_b && after_word <= 8'sd0;
  assign excess = 6'(-after_word);

  assign row_init = zero_a;
  assign span_base = row_init ? -$signed({7'd0, tail_b_on}) : after_word;
  assign start_in = row_init ? 8'd0 : next_frame_start;
  assign extra_in = row_init ? tail_remainder != 5'd0 : next_row_extra;
  assign row_span = np16_b ? 7'd96 : 7'd72 + (tail_b_on ? 7'(tail_quotient) + 7'(extra_in) : 7'd0);
  assign starts_next = start_in < 8'd24 ? tail_pattern << start_in[4:0] : 24'd0;
  assign start_shifted = start_in - 8'(tail_remainder) + (start_in < 8'(tail_remainder) ? tail_b : 8'd0);

  always_ff @(posedge clk) begin
    if (row_init || row_done) begin
      remaining <= span_base + $signed({1'b0, row_span});
      next_frame_start <= start_shifted;
      next_row_extra <= start_shifted < 8'(tail_remainder);
      frame_starts <= starts_next;
      first_pending <= row_init;
    end else if (present_b) begin
      remaining <= after_word;
    end
  end

  // Tail nibbles between each slot's sample and the end of the row.
  logic [4:0] tail_count [SLOTS];

  always_comb begin
    tail_count[SLOTS-1] = 5'd0;
    for (int slot = SLOTS - 2; slot >= 0; slot--) begin
      tail_count[slot] = tail_count[slot+1] + 5'(frame_starts[slot+1]);
    end
  end

  // STAGE C: ROW DONE

  logic       np16_c;
  logic [5:0] excess_c;
  logic       first_c;
  logic [4:0] tail_count_c [SLOTS];

  always_ff @(posedge clk) begin
    octet_lanes_m1 <= lanes_m1_b;
    np16_c <= np16_b;
    row_complete <= row_done;
    excess_c <= excess;
    first_c <= first_pending;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count
    logic [4:0] count_q;

    always_ff @(posedge clk) begin
      count_q <= tail_count[slot];
    end

    assign tail_count_c[slot] = count_q;
  end

  // CANDIDATE INDEX PER SLOT

  logic [SLOTS-1:0] slot_miss;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam logic [256*SELECT_BITS-1:0] LOOKUP = candidate_lookup(slot);

    logic [7:0] key;
    logic [SELECT_BITS-1:0] index;

    assign key = np16_c ? {5'b10000, excess_c[5:3]} : {1'b0, {1'b0, excess_c} + {2'b00, tail_count_c[slot]}};
    assign index = LOOKUP[key*SELECT_BITS +: SELECT_BITS];
    assign slot_miss[slot] = index == SELECT_BITS'(UNPACK_SOURCES);
    assign unpack_select[slot*SELECT_BITS +: SELECT_BITS] = index;
  end

  assign row_miss = |slot_miss;

  assign np16 = np16_c;

  always_ff @(posedge clk) begin
    row_first <= first_c;
  end

endmodule
