// Elastic buffer of one physical lane, with its read checks and staging words.
module jtl_lane_buffer (
  input  logic              clk_write,        // lane write gate
  input  logic              clk_read,         // lane read gate
  input  logic              clk_stage,        // lane staging gate
  input  logic              rst_n,
  input  logic              test_mode,

  // WRITE SIDE
  input  logic              write_enable,
  input  logic [7:0]        write_address,
  input  logic [31:0]       write_data,
  input  logic              in_sync,
  input  logic              somf_now,
  input  logic [8:0]        written,
  input  logic [8:0]        somf_age_next,
  input  logic [8:0]        second_age_next,

  // READ SCHEDULE
  input  logic              read_used,        // lane belongs to the multiframe being read
  input  logic signed [9:0] read_index,
  input  logic [7:0]        read_words_m1,
  input  logic [1:0]        read_advance,
  input  logic              empty_ahead,      // a first read now opens the empty multiframe

  output logic [127:0]      stage_data,       // depth d at [32d+31:32d]
  output logic [3:0]        stage_valid,
  output logic              skew_event,
  output logic              dropped_event
);

  // READ ADDRESS
  // The lane reads word index + advance. Words past the end of the
  // multiframe belong to the next one at the same addresses.
  logic signed [10:0] word;
  logic signed [10:0] length;
  logic               word_beyond;
  logic [7:0]         address_next;
  logic               read_next;
  logic               first_next;

  assign word = 11'(read_index) + $signed({9'd0, read_advance});
  assign length = $signed({3'd0, read_words_m1}) + 11'sd1;
  assign word_beyond = word >= length;
  assign address_next = word_beyond ? word[7:0] - length[7:0] : word[7:0];
  assign read_next = read_used && !word[10];
  assign first_next = read_next && (word == 11'sd0 || word == length);

  logic [7:0] read_address;
  logic       read_active;
  logic       first_read;
  logic       first_empty;
  logic       first_in_window;
  logic       first_two_in_window;

  // The window of a first read reaches back one multiframe, and never past
  // the lane's previous first read, so that after a change the last
  // multiframe of the old length is not taken for the first one of the new.
  logic [8:0] first_age;
  logic [8:0] first_age_step;
  logic [8:0] first_age_next;
  logic       in_window_next;
  logic       two_in_window_next;

  assign first_age_step = first_age[8] ? first_age : first_age + 9'd1;
  assign first_age_next = first_read ? 9'd1 : first_age_step;
  assign in_window_next = somf_age_next <= {1'b0, read_words_m1} && somf_age_next < first_age_next;
  assign two_in_window_next = second_age_next <= {1'b0, read_words_m1} && second_age_next < first_age_next;

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
      read_active <= 1'b0;
      first_read <= 1'b0;
      first_empty <= 1'b0;
      first_in_window <= 1'b0;
      first_two_in_window <= 1'b0;
    end else begin
      read_address <= address_next;
      read_active <= read_next;
      first_read <= first_next;
      first_empty <= empty_ahead;
      first_in_window <= in_window_next;
      first_two_in_window <= two_in_window_next;
    end
  end

  // FIRST READ CHECK
  // Checked in the cycle after the first read, when a start of multiframe
  // presented in the first read cycle itself has reached the port register.
  logic somf_late;
  logic window_good;

  assign somf_late = somf_now;
  assign window_good = !somf_late && first_in_window && !first_two_in_window;
  assign skew_event = first_read && (somf_late || (first_in_window && first_two_in_window) || (!first_in_window && in_sync));
  assign dropped_event = first_read && first_empty && first_in_window && !somf_late;

  // MULTIFRAME BEING READ
  // The multiframe opened by the last first read is either the one still
  // being written or the one before it. Its words count as written up to the
  // write count seen now, which leaves out a word written on the read edge.
  logic       deliver;                   // multiframe being read may be delivered
  logic [1:0] place;                     // 0 being written, 1 previous, 2 overwritten
  logic [8:0] previous_written;
  logic       deliver_now;
  logic [8:0] extent;
  logic       word_valid_next;

  assign deliver_now = first_read ? window_good && !first_empty : deliver;

  always_comb begin
    extent = 9'd0;
    if (first_read || place == 2'd0) begin
      extent = written;
    end else if (place == 2'd1) begin
      extent = previous_written;
    end
  end

  assign word_valid_next = read_active && deliver_now && {1'b0, read_address} < extent;

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      first_age <= 9'd256;
      deliver <= 1'b0;
      place <= 2'd0;
      previous_written <= 9'd0;
    end else begin
      first_age <= first_age_next;
      deliver <= deliver_now;
      if (first_read) begin
        place <= 2'd0;
      end else if (somf_now && place != 2'd2) begin
        place <= place + 2'd1;
      end
      if (somf_now) begin
        previous_written <= written;
      end
    end
  end

  // MEMORY
  logic [31:0] memory_data;

  jtl_sram_256x32 u_sram (
    .clk_write     (clk_write),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .clk_read      (clk_read),
    .read_enable   (read_active),
    .read_address  (read_address),
    .read_data     (memory_data),
    .test_mode     (test_mode)
  );

  // READ REGISTER
  logic        word_valid;
  logic [31:0] read_data;
  logic        read_valid;

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
      read_valid <= word_valid;
    end
  end

  always_ff @(posedge clk_read) begin
    read_data <= memory_data;
  end

  // STAGING WORDS
  logic [95:0] staged_data;
  logic [2:0]  staged_valid;

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 3'd0;
    end else begin
      staged_valid <= {staged_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk_stage) begin
    staged_data <= {staged_data[63:0], read_data};
  end

  assign stage_data = {staged_data, read_data};
  assign stage_valid = {staged_valid, read_valid};

endmodule
