// Lane port registers, sync state and buffer write control of one physical lane.
module jtl_lane_in (
  input  logic        clk,              // lane write gate
  input  logic        rst_n,
  input  logic [31:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_somf,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        in_sync,          // sync state before the word in the port register
  output logic        somf_now,         // port register holds a valid start of multiframe
  output logic [8:0]  written,          // words of the current multiframe written, bit 8 sticky
  output logic [8:0]  somf_age_next,    // cycles from the latest start of multiframe to the port cycle
  output logic [8:0]  second_age_next   // the same for the one before it
);

  localparam logic [8:0] AGE_LIMIT = 9'd256;

  // PORT REGISTERS
  logic [31:0] port_data;
  logic        port_valid;
  logic        port_somf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_somf <= 1'b0;
    end else begin
      port_valid <= lane_valid;
      port_somf <= lane_somf;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= lane_data;
  end

  // SYNC AND WRITE
  // A word is written in the cycle after it was presented, at address 0 for
  // a start of multiframe and at the next address for each word after it.
  logic sync_next;
  logic [8:0] written_next;

  assign somf_now = port_valid && port_somf;
  assign sync_next = port_valid && (port_somf || in_sync);
  assign write_enable = sync_next;
  assign write_address = port_somf ? 8'd0 : written[7:0];
  assign write_data = port_data;

  // Past 256 words the address wraps and bit 8 stays set, so the count
  // still covers every address of the multiframe.
  always_comb begin
    written_next = written;
    if (somf_now) begin
      written_next = 9'd1;
    end else if (write_enable) begin
      written_next = written + 9'd1;
      written_next[8] = written[8] || &written[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sync <= 1'b0;
      written <= 9'd0;
    end else begin
      in_sync <= sync_next;
      written <= written_next;
    end
  end

  // START OF MULTIFRAME AGES
  // Both ages stop at 256, beyond the longest multiframe.
  logic [8:0] somf_age;
  logic [8:0] second_age;
  logic [8:0] somf_age_step;
  logic [8:0] second_age_step;

  assign somf_age_step = somf_age[8] ? somf_age : somf_age + 9'd1;
  assign second_age_step = second_age[8] ? second_age : second_age + 9'd1;
  assign somf_age_next = somf_now ? 9'd1 : somf_age_step;
  assign second_age_next = somf_now ? somf_age_step : second_age_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      somf_age <= AGE_LIMIT;
      second_age <= AGE_LIMIT;
    end else begin
      somf_age <= somf_age_next;
      second_age <= second_age_next;
    end
  end

endmodule
