// Sample port registers on the gated output clock.
module jtl_sample_out
  import jtl_pkg::*;
(
  input  logic [SOUTH_TAPS-1:0] gclk,       // slot group g on gclk[g]
  input  logic                  rst_n,
  input  logic [SLOTS*16-1:0]   slot_data,
  input  logic                  row_first,
  output logic [SLOTS*16-1:0]   smp_data,
  output logic                  smp_fstart
);

  for (genvar tap = 0; tap < SOUTH_TAPS; tap++) begin : g_tap
    localparam int FIRST = 16 * 5 * tap;
    localparam int WIDTH = tap == SOUTH_TAPS - 1 ? 16 * (SLOTS - 5 * tap) : 16 * 5;

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge gclk[tap] or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= slot_data[FIRST +: WIDTH];
      end
    end

    assign smp_data[FIRST +: WIDTH] = data_q;
  end

  always_ff @(posedge gclk[0] or negedge rst_n) begin
    if (!rst_n) begin
      smp_fstart <= 1'b0;
    end else begin
      smp_fstart <= row_first;
    end
  end

endmodule
