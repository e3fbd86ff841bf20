// Output gate enable and the delivery state of the rows of a multiframe.
module jtl_gap_gen (
  input  logic              clk,           // free-running dclk, the enable drives the gates
  input  logic              rst_n,
  input  logic              read_run,
  input  logic signed [9:0] read_index,
  input  logic              row_complete,  // the frame word at the crossbar completes a row
  input  logic              row_miss,
  input  logic              word_valid,
  output logic              gap_enable,
  output logic              unpack_miss
);

  // FRAME WORD IN FLIGHT
  // These flags run on the free clock, so they drain to zero after the schedule stops even when
  // the gated select registers hold their last values.

  logic [2:0] present_pipe;
  logic [2:0] start_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_pipe <= 3'd0;
      start_pipe <= 3'd0;
    end else begin
      present_pipe <= {present_pipe[1:0], read_run && !read_index[9]};
      start_pipe <= {start_pipe[1:0], read_run && read_index == 10'sd0};
    end
  end

  // ROW DELIVERY
  // Rows cover every frame word of the multiframe and stop at the first row that is not delivered,
  // so a row is delivered exactly when every frame word from index 0 up to its own was valid.

  logic multiframe_valid;
  logic valid_so_far;
  logic deliver;

  assign valid_so_far = (start_pipe[2] || multiframe_valid) && word_valid;
  assign deliver = present_pipe[2] && row_complete && valid_so_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiframe_valid <= 1'b0;
      gap_enable <= 1'b0;
      unpack_miss <= 1'b0;
    end else begin
      gap_enable <= deliver;
      unpack_miss <= deliver && row_miss;
      if (present_pipe[2]) begin
        multiframe_valid <= valid_so_far;
      end
    end
  end

endmodule
