// Kilgore-JTL, the JESD204B receive transport layer.
module kilgore_jtl
  import jtl_pkg::*;
#(
  parameter int UNPACK_SOURCES = 40
) (
  input  logic         dclk,
  input  logic         drst_n,
  input  logic [255:0] lane_data,
  input  logic [7:0]   lane_valid,
  input  logic [7:0]   lane_somf,
  input  logic         sysref,
  output logic [383:0] smp_data,
  output logic         smp_fstart,
  output logic         smp_gclk_en,
  input  logic         fclk,
  input  logic         frst_n,
  input  logic [159:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [159:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET SYNCHRONIZERS
  // The pclk copy of the dclk reset follows the synchronized dclk reset, so
  // that it also covers the dclk synchronizer.
  logic drst_sync_n;
  logic frst_sync_n;
  logic prst_sync_n;
  logic drst_pclk_n;

  jtl_reset_sync u_drst_sync (
    .clk        (dclk),
    .rst_n      (drst_n),
    .test_mode  (test_mode),
    .rst_sync_n (drst_sync_n)
  );

  jtl_reset_sync u_frst_sync (
    .clk        (fclk),
    .rst_n      (frst_n),
    .test_mode  (test_mode),
    .rst_sync_n (frst_sync_n)
  );

  jtl_reset_sync u_prst_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (prst_sync_n)
  );

  jtl_reset_sync u_drst_pclk_sync (
    .clk        (pclk),
    .rst_n      (drst_sync_n),
    .test_mode  (test_mode),
    .rst_sync_n (drst_pclk_n)
  );

  // MULTIFRAME TIMER AND SCHEDULE
  logic             change_scheduled;
  logic             commit_valid;
  mode_t            commit_set;
  logic             arm_pulse;
  read_t            read;
  logic             read_empty_ahead;
  logic [LANES-1:0] read_lanes;
  logic [LANES-1:0] lane_sync;
  status_t          dclk_status;
  logic             sysref_window_event;
  logic [LANES-1:0] write_enable;
  logic [LANES-1:0] read_enable;
  logic [LANES-1:0] stage_enable;
  logic [1:0]       octet_enable;
  logic             south_enable;

  jtl_lmfc u_lmfc (
    .clk                 (dclk),
    .rst_n               (drst_sync_n),
    .sysref              (sysref),
    .arm_pulse           (arm_pulse),
    .commit_valid        (commit_valid),
    .commit_set          (commit_set),
    .change_scheduled    (change_scheduled),
    .read                (read),
    .read_empty_ahead    (read_empty_ahead),
    .read_lanes          (read_lanes),
    .lane_sync           (lane_sync),
    .status              (dclk_status),
    .sysref_window_event (sysref_window_event),
    .write_enable        (write_enable),
    .read_enable         (read_enable),
    .stage_enable        (stage_enable),
    .octet_enable        (octet_enable),
    .south_enable        (south_enable)
  );

  // LANES
  logic [1023:0]    stage_data;
  logic [31:0]      stage_valid;
  logic [LANES-1:0] lane_skew;
  logic [LANES-1:0] lane_dropped;

  for (genvar p = 0; p < LANES; p++) begin : gen_lane
    logic        clk_write;
    logic        clk_read;
    logic        clk_stage;
    logic        write_valid;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    logic        somf_now;
    logic [8:0]  written;
    logic [8:0]  somf_age_next;
    logic [8:0]  second_age_next;

    jtl_clock_gate u_gate_lane_write (
      .clk         (dclk),
      .enable      (write_enable[p]),
      .test_enable (test_mode),
      .gclk        (clk_write)
    );

    jtl_clock_gate u_gate_lane_read (
      .clk         (dclk),
      .enable      (read_enable[p]),
      .test_enable (test_mode),
      .gclk        (clk_read)
    );

    jtl_clock_gate u_gate_stage (
      .clk         (dclk),
      .enable      (stage_enable[p]),
      .test_enable (test_mode),
      .gclk        (clk_stage)
    );

    jtl_lane_in u_lane_in (
      .clk             (clk_write),
      .rst_n           (drst_sync_n),
      .lane_data       (lane_data[32*p +: 32]),
      .lane_valid      (lane_valid[p]),
      .lane_somf       (lane_somf[p]),
      .write_enable    (write_valid),
      .write_address   (write_address),
      .write_data      (write_data),
      .in_sync         (lane_sync[p]),
      .somf_now        (somf_now),
      .written         (written),
      .somf_age_next   (somf_age_next),
      .second_age_next (second_age_next)
    );

    jtl_lane_buffer u_lane_buffer (
      .clk_write       (clk_write),
      .clk_read        (clk_read),
      .clk_stage       (clk_stage),
      .rst_n           (drst_sync_n),
      .test_mode       (test_mode),
      .write_enable    (write_valid),
      .write_address   (write_address),
      .write_data      (write_data),
      .in_sync         (lane_sync[p]),
      .somf_now        (somf_now),
      .written         (written),
      .somf_age_next   (somf_age_next),
      .second_age_next (second_age_next),
      .read_used       (read_lanes[p]),
      .read_index      (read.index),
      .read_words_m1   (read.set.words_m1),
      .read_advance    (read.set.mode.advance[2*p +: 2]),
      .empty_ahead     (read_empty_ahead),
      .stage_data      (stage_data[128*p +: 128]),
      .stage_valid     (stage_valid[4*p +: 4]),
      .skew_event      (lane_skew[p]),
      .dropped_event   (lane_dropped[p])
    );
  end

  // FRAME PATH CLOCK GATES
  logic [1:0]            clk_octet;
  logic [SOUTH_TAPS-1:0] clk_south;
  logic [SOUTH_TAPS-1:0] gclk;
  logic                  gap_enable;

  jtl_clock_gate u_gate_octet_0 (
    .clk         (dclk),
    .enable      (octet_enable[0]),
    .test_enable (test_mode),
    .gclk        (clk_octet[0])
  );

  jtl_clock_gate u_gate_octet_1 (
    .clk         (dclk),
    .enable      (octet_enable[1]),
    .test_enable (test_mode),
    .gclk        (clk_octet[1])
  );

  for (genvar t = 0; t < SOUTH_TAPS; t++) begin : gen_south
    jtl_clock_gate u_gate_south (
      .clk         (dclk),
      .enable      (south_enable),
      .test_enable (test_mode),
      .gclk        (clk_south[t])
    );

    jtl_clock_gate u_gap_gate (
      .clk         (dclk),
      .enable      (gap_enable),
      .test_enable (test_mode),
      .gclk        (gclk[t])
    );
  end

  // FRAME PATH
  logic unpack_miss;

  jtl_frame_path #(
    .UNPACK_SOURCES (UNPACK_SOURCES)
  ) u_frame_path (
    .clk         (dclk),
    .rst_n       (drst_sync_n),
    .clk_south   (clk_south),
    .clk_octet   (clk_octet),
    .gclk        (gclk),
    .read        (read),
    .stage_data  (stage_data),
    .stage_valid (stage_valid),
    .gap_enable  (gap_enable),
    .smp_data    (smp_data),
    .smp_fstart  (smp_fstart),
    .unpack_miss (unpack_miss)
  );

  assign smp_gclk_en = gap_enable;

  // REGISTERS AND CROSSINGS
  mode_t   shadow;
  logic    commit_request;
  logic    arm_request;
  logic    commit_done;
  logic    arm_done;
  logic    request_refused;
  logic    dclk_in_reset;
  status_t status;
  events_t events;
  logic    status_valid;
  events_t dclk_events;

  assign dclk_events.sysref_window = sysref_window_event;
  assign dclk_events.unpack_miss = unpack_miss;
  assign dclk_events.dropped = |lane_dropped;
  assign dclk_events.lane_skew = lane_skew;

  jtl_apb_regs u_apb_regs (
    .pclk            (pclk),
    .rst_n           (prst_sync_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .shadow          (shadow),
    .commit_request  (commit_request),
    .arm_request     (arm_request),
    .commit_done     (commit_done),
    .arm_done        (arm_done),
    .request_refused (request_refused),
    .dclk_in_reset   (dclk_in_reset),
    .status          (status),
    .events          (events),
    .status_valid    (status_valid)
  );

  jtl_cfg_cdc u_cfg_cdc (
    .pclk             (pclk),
    .prst_n           (prst_sync_n),
    .drst_pclk_n      (drst_pclk_n),
    .shadow           (shadow),
    .commit_request   (commit_request),
    .arm_request      (arm_request),
    .commit_done      (commit_done),
    .arm_done         (arm_done),
    .request_refused  (request_refused),
    .dclk_in_reset    (dclk_in_reset),
    .status           (status),
    .events           (events),
    .status_valid     (status_valid),
    .dclk             (dclk),
    .drst_n           (drst_sync_n),
    .change_scheduled (change_scheduled),
    .commit_valid     (commit_valid),
    .commit_set       (commit_set),
    .arm_pulse        (arm_pulse),
    .dclk_status      (dclk_status),
    .dclk_events      (dclk_events)
  );

  // PASS-THROUGH
  logic [159:0] pt_data_1;
  logic [159:0] pt_data_2;
  logic         pt_valid_1;
  logic         pt_valid_2;

  jtl_pt_stage u_pt_stage_0 (
    .clk       (fclk),
    .rst_n     (frst_sync_n),
    .in_data   (pt_in_data),
    .in_valid  (pt_in_valid),
    .out_data  (pt_data_1),
    .out_valid (pt_valid_1)
  );

  jtl_pt_stage u_pt_stage_1 (
    .clk       (fclk),
    .rst_n     (frst_sync_n),
    .in_data   (pt_data_1),
    .in_valid  (pt_valid_1),
    .out_data  (pt_data_2),
    .out_valid (pt_valid_2)
  );

  jtl_pt_stage u_pt_stage_2 (
    .clk       (fclk),
    .rst_n     (frst_sync_n),
    .in_data   (pt_data_2),
    .in_valid  (pt_valid_2),
    .out_data  (pt_out_data),
    .out_valid (pt_out_valid)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = 8'h00;

endmodule
