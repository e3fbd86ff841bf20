// APB register file.
module jtl_apb_regs
  import jtl_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output mode_t       shadow,          // programmed set
  output logic        commit_request,  // commit write waiting, held until done
  output logic        arm_request,     // arm write waiting, held until done
  input  logic        commit_done,     // pulse
  input  logic        arm_done,        // pulse
  input  logic        request_refused, // with a done pulse
  input  logic        dclk_in_reset,
  input  status_t     status,          // last complete snapshot
  input  events_t     events,          // events carried by that snapshot
  input  logic        status_valid     // pulse: a snapshot arrived
);

  // REGISTER INDEX, BYTE ADDRESS / 4
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] ERROR = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] LANE_STATUS = 10'h005;
  localparam logic [9:0] SYSREF_STATUS = 10'h006;
  localparam logic [9:0] MODE_FRAME = 10'h008;
  localparam logic [9:0] MODE_MULTIFRAME = 10'h009;
  localparam logic [9:0] MODE_TAIL = 10'h00A;
  localparam logic [9:0] MODE_LANES = 10'h00B;
  localparam logic [9:0] MODE_ADVANCE = 10'h00C;
  localparam logic [9:0] MODE_WINDOW = 10'h00D;
  localparam logic [9:0] ACTIVE_FRAME = 10'h010;
  localparam logic [9:0] ACTIVE_MULTIFRAME = 10'h011;
  localparam logic [9:0] ACTIVE_TAIL = 10'h012;
  localparam logic [9:0] ACTIVE_LANES = 10'h013;
  localparam logic [9:0] ACTIVE_ADVANCE = 10'h014;
  localparam logic [9:0] ACTIVE_WINDOW = 10'h015;

  localparam logic [31:0] ID_VALUE = 32'h4A54_4C01;

  // MODE REGISTERS AT RESET
  localparam mode_t SHADOW_RESET = '{
    enable:        1'b0,
    lanes_m1:      3'd7,
    np16:          1'b1,
    octets_m1:     8'd1,
    frames_m1:     5'd23,
    rbd:           8'd0,
    lead:          4'd1,
    tail_samples:  8'd0,
    lane_map:      24'hFAC688,
    advance:       16'h0000,
    sysref_window: 8'd1
  };

  // MODE FIELDS AS REGISTER WORDS
  function automatic logic [31:0] mode_word(mode_t mode, logic [2:0] word);
    case (word)
      3'd0:    mode_word = {8'h00, mode.octets_m1, 7'h00, mode.np16, 5'h00, mode.lanes_m1};
      3'd1:    mode_word = {4'h0, mode.lead, 8'h00, mode.rbd, 3'h0, mode.frames_m1};
      3'd2:    mode_word = {24'h000000, mode.tail_samples};
      3'd3:    mode_word = {mode.enable, 7'h00, mode.lane_map};
      3'd4:    mode_word = {16'h0000, mode.advance};
      default: mode_word = {24'h000000, mode.sysref_window};
    endcase
  endfunction

  // ERROR BITS AS A REGISTER WORD
  function automatic logic [31:0] error_word(events_t bits);
    error_word = {16'h0000, bits.lane_skew, 5'h00, bits.dropped, bits.unpack_miss, bits.sysref_window};
  endfunction

  // ACCESS
  logic [9:0] index;
  logic       access;
  logic       read_access;
  logic       write_access;
  logic       control_write;
  logic       control_request;

  assign index = apb_paddr[11:2];
  assign access = apb_psel && !apb_pready && !commit_request && !arm_request;
  assign read_access = access && !apb_pwrite;
  assign write_access = access && apb_pwrite;
  assign control_write = write_access && index == CONTROL;
  assign control_request = control_write && (apb_pwdata[0] || apb_pwdata[1]);

  // STATE
  events_t error;
  events_t irq_enable;
  events_t write_bits;                 // write data in the ERROR layout
  logic    refused;                    // a request of this access was refused

  // READ DATA
  status_t     visible;                // snapshot, 0 while dclk is in reset
  logic [31:0] read_data;
  logic        mapped;

  assign visible = dclk_in_reset ? '0 : status;

  always_comb begin
    read_data = 32'h0000_0000;
    mapped = 1'b1;
    case (index)
      ID:                read_data = ID_VALUE;
      CONTROL:           read_data = 32'h0000_0000;
      STATUS:            read_data = {26'h0, visible.running, visible.scheduled, visible.pending, visible.captured, visible.armed, dclk_in_reset};
      ERROR:             read_data = error_word(error);
      IRQ_ENABLE:        read_data = error_word(irq_enable);
      LANE_STATUS:       read_data = {24'h000000, visible.lane_sync};
      SYSREF_STATUS:     read_data = {visible.sysref_edges, 8'h00, visible.sysref_phase};
      MODE_FRAME,
      MODE_MULTIFRAME,
      MODE_TAIL,
      MODE_LANES,
      MODE_ADVANCE,
      MODE_WINDOW:       read_data = mode_word(shadow, index[2:0]);
      ACTIVE_FRAME,
      ACTIVE_MULTIFRAME,
      ACTIVE_TAIL,
      ACTIVE_LANES,
      ACTIVE_ADVANCE,
      ACTIVE_WINDOW:     read_data = mode_word(visible.active, index[2:0]);
      default:           mapped = 1'b0;
    endcase
  end

  // RESPONSE AND REQUESTS
  logic commit_left;
  logic arm_left;
  logic refused_now;

  assign commit_left = commit_request && !commit_done;
  assign arm_left = arm_request && !arm_done;
  assign refused_now = (commit_done || arm_done) && request_refused;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'h0000_0000;
      commit_request <= 1'b0;
      arm_request <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (commit_request || arm_request) begin
        commit_request <= commit_left;
        arm_request <= arm_left;
        refused <= refused || refused_now;
        if (!commit_left && !arm_left) begin
          apb_pready <= 1'b1;
          apb_pslverr <= refused || refused_now;
        end
      end else if (access && !control_request) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !mapped;
      end else begin
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
      end

      if (control_request) begin
        commit_request <= apb_pwdata[0];
        arm_request <= apb_pwdata[1];
        refused <= 1'b0;
      end

      if (read_access) begin
        apb_prdata <= read_data;
      end
    end
  end

  // MODE REGISTERS
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= SHADOW_RESET;
    end else if (write_access) begin
      case (index)
        MODE_FRAME: begin
          shadow.lanes_m1 <= apb_pwdata[2:0];
          shadow.np16 <= apb_pwdata[8];
          shadow.octets_m1 <= apb_pwdata[23:16];
        end
        MODE_MULTIFRAME: begin
          shadow.frames_m1 <= apb_pwdata[4:0];
          shadow.rbd <= apb_pwdata[15:8];
          shadow.lead <= apb_pwdata[27:24];
        end
        MODE_TAIL: begin
          shadow.tail_samples <= apb_pwdata[7:0];
        end
        MODE_LANES: begin
          shadow.lane_map <= apb_pwdata[23:0];
          shadow.enable <= apb_pwdata[31];
        end
        MODE_ADVANCE: begin
          shadow.advance <= apb_pwdata[15:0];
        end
        MODE_WINDOW: begin
          shadow.sysref_window <= apb_pwdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ERROR, IRQ_ENABLE AND THE INTERRUPT
  // A snapshot event in the cycle of a clearing write leaves its bit set.
  events_t error_clear;
  events_t error_set;

  assign write_bits = '{sysref_window: apb_pwdata[0], unpack_miss: apb_pwdata[1], dropped: apb_pwdata[2], lane_skew: apb_pwdata[15:8]};
  assign error_clear = (write_access && index == ERROR) ? write_bits : '0;
  assign error_set = status_valid ? events : '0;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      irq_enable <= '0;
      apb_irq <= 1'b0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      if (write_access && index == IRQ_ENABLE) begin
        irq_enable <= write_bits;
      end
      apb_irq <= |(error & irq_enable);
    end
  end

endmodule
