// Commit, arm and status crossings between pclk and dclk.
module jtl_cfg_cdc
  import jtl_pkg::*;
(
  // PCLK SIDE
  input  logic    pclk,
  input  logic    prst_n,
  input  logic    drst_pclk_n,     // dclk reset state, synchronized to pclk
  input  mode_t   shadow,
  input  logic    commit_request,
  input  logic    arm_request,
  output logic    commit_done,
  output logic    arm_done,
  output logic    request_refused,
  output logic    dclk_in_reset,
  output status_t status,
  output events_t events,
  output logic    status_valid,
  // DCLK SIDE
  input  logic    dclk,
  input  logic    drst_n,
  input  logic    change_scheduled, // commits are refused while set
  output logic    commit_valid,     // pulse: commit_set holds a new set
  output mode_t   commit_set,
  output logic    arm_pulse,
  input  status_t dclk_status,
  input  events_t dclk_events
);

  // PCLK REQUEST LEVELS
  logic    commit_level;
  logic    arm_level;
  logic    status_level;
  mode_t   commit_transfer;      // no reset, held while commit_level is up

  // DCLK ANSWER LEVELS
  logic    commit_ack;
  logic    commit_verdict;       // no reset, 1 for refused, held while commit_ack is up
  logic    commit_ready;         // commit_level seen low since the reset
  logic    arm_ack;
  logic    arm_ready;            // arm_level seen low since the reset
  logic    status_ack;
  logic    status_ready;         // status_level seen low since the reset
  status_t status_hold;          // no reset, held while status_ack is up
  events_t events_hold;          // no reset, held while status_ack is up
  events_t events_gathered;

  // LEVELS SEEN ON PCLK
  logic    commit_ack_pclk;
  logic    arm_ack_pclk;
  logic    status_ack_pclk;

  // LEVELS SEEN ON DCLK
  logic    commit_level_dclk;
  logic    arm_level_dclk;
  logic    status_level_dclk;

  // SYNCHRONIZERS INTO PCLK
  // These reset to 1, so after presetn no request starts until the dclk side
  // is seen to have lowered its acknowledge of the previous one.
  jtl_sync #(.RESET_VALUE(1'b1)) u_commit_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (commit_ack),
    .q     (commit_ack_pclk)
  );

  jtl_sync #(.RESET_VALUE(1'b1)) u_arm_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (arm_ack),
    .q     (arm_ack_pclk)
  );

  jtl_sync #(.RESET_VALUE(1'b1)) u_status_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (status_ack),
    .q     (status_ack_pclk)
  );

  // SYNCHRONIZERS INTO DCLK
  // The levels read 1 in reset. With the ready flags this keeps a request that
  // was up across a dclk reset from being answered after the reset. The pclk
  // side withdraws such a request instead.
  jtl_sync #(.RESET_VALUE(1'b1)) u_commit_level_sync (
    .clk   (dclk),
    .rst_n (drst_n),
    .d     (commit_level),
    .q     (commit_level_dclk)
  );

  jtl_sync #(.RESET_VALUE(1'b1)) u_arm_level_sync (
    .clk   (dclk),
    .rst_n (drst_n),
    .d     (arm_level),
    .q     (arm_level_dclk)
  );

  jtl_sync #(.RESET_VALUE(1'b1)) u_status_level_sync (
    .clk   (dclk),
    .rst_n (drst_n),
    .d     (status_level),
    .q     (status_level_dclk)
  );

  // PCLK SETTLING AFTER PRESETN
  // New requests wait four cycles after presetn. The dclk side may still
  // acknowledge a request that the reset withdrew, up to four dclk edges
  // later, and that acknowledge must reach the synchronizer output first.
  logic [3:0] settle;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      settle <= 4'b0000;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  // PCLK COMMIT AND ARM
  logic commit_idle;
  logic commit_start;
  logic commit_reject;
  logic commit_finish;
  logic commit_refused;
  logic arm_idle;
  logic arm_start;
  logic arm_reject;
  logic arm_finish;

  assign commit_idle = settle[3] && !commit_level && !commit_ack_pclk;
  assign commit_start = commit_request && !commit_done && commit_idle && drst_pclk_n;
  assign commit_reject = commit_request && !commit_done && !commit_level && !drst_pclk_n;
  assign commit_finish = commit_level && (commit_ack_pclk || !drst_pclk_n);
  assign commit_refused = !drst_pclk_n || (commit_ack_pclk && commit_verdict);

  assign arm_idle = settle[3] && !arm_level && !arm_ack_pclk;
  assign arm_start = arm_request && !arm_done && arm_idle && drst_pclk_n;
  assign arm_reject = arm_request && !arm_done && !arm_level && !drst_pclk_n;
  assign arm_finish = arm_level && (arm_ack_pclk || !drst_pclk_n);

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      commit_level <= 1'b0;
      arm_level <= 1'b0;
      commit_done <= 1'b0;
      arm_done <= 1'b0;
      request_refused <= 1'b0;
    end else begin
      if (commit_start) begin
        commit_level <= 1'b1;
      end else if (commit_finish) begin
        commit_level <= 1'b0;
      end

      if (arm_start) begin
        arm_level <= 1'b1;
      end else if (arm_finish) begin
        arm_level <= 1'b0;
      end

      commit_done <= commit_finish || commit_reject;
      arm_done <= arm_finish || arm_reject;
      request_refused <= (commit_finish && commit_refused) || commit_reject || (arm_finish && !drst_pclk_n) || arm_reject;
    end
  end

  // transfer registers
  always_ff @(posedge pclk) begin
    if (commit_start) begin
      commit_transfer <= shadow;
    end
  end

  // DCLK COMMIT AND ARM
  logic commit_take;
  logic arm_take;

  assign commit_take = commit_level_dclk && commit_ready && !commit_ack;
  assign arm_take = arm_level_dclk && arm_ready && !arm_ack;

  // The pulses are taken at the edge that raises the acknowledge, so a dclk
  // reset cannot cut a pulse whose acknowledge has already been raised.
  assign commit_valid = commit_take && !change_scheduled;
  assign arm_pulse = arm_take;

  always_ff @(posedge dclk or negedge drst_n) begin
    if (!drst_n) begin
      commit_ack <= 1'b0;
      commit_ready <= 1'b0;
      arm_ack <= 1'b0;
      arm_ready <= 1'b0;
    end else begin
      if (commit_take) begin
        commit_ack <= 1'b1;
      end else if (!commit_level_dclk) begin
        commit_ack <= 1'b0;
      end

      if (arm_take) begin
        arm_ack <= 1'b1;
      end else if (!arm_level_dclk) begin
        arm_ack <= 1'b0;
      end

      if (!commit_level_dclk) begin
        commit_ready <= 1'b1;
      end

      if (!arm_level_dclk) begin
        arm_ready <= 1'b1;
      end
    end
  end

  // verdict
  always_ff @(posedge dclk) begin
    if (commit_take) begin
      commit_verdict <= change_scheduled;
    end
  end

  // The set is read straight from the transfer registers, which stay
  // unchanged until the acknowledge has been seen on pclk.
  assign commit_set = commit_transfer;

  // DCLK STATUS SNAPSHOT
  logic status_capture;

  assign status_capture = status_level_dclk && status_ready && !status_ack;

  always_ff @(posedge dclk or negedge drst_n) begin
    if (!drst_n) begin
      status_ack <= 1'b0;
      status_ready <= 1'b0;
      events_gathered <= '0;
    end else begin
      if (status_capture) begin
        status_ack <= 1'b1;
      end else if (!status_level_dclk) begin
        status_ack <= 1'b0;
      end

      if (!status_level_dclk) begin
        status_ready <= 1'b1;
      end

      if (status_capture) begin
        events_gathered <= '0;
      end else begin
        events_gathered <= events_gathered | dclk_events;
      end
    end
  end

  // hold registers
  always_ff @(posedge dclk) begin
    if (status_capture) begin
      status_hold <= dclk_status;
      events_hold <= events_gathered | dclk_events;
    end
  end

  // PCLK STATUS COPY
  logic status_take;

  assign status_take = status_level && status_ack_pclk;
  assign dclk_in_reset = !drst_pclk_n;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      status_level <= 1'b0;
      status_valid <= 1'b0;
      events <= '0;
    end else begin
      if (status_take || !drst_pclk_n) begin
        status_level <= 1'b0;
      end else if (!status_ack_pclk && settle[3]) begin
        status_level <= 1'b1;
      end

      status_valid <= status_take;

      if (status_take) begin
        events <= events_hold;
      end
    end
  end

  // Cleared while dclk is in reset, so that it also reads 0 after the reset
  // until the first snapshot.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      status <= '0;
    end else if (!drst_pclk_n) begin
      status <= '0;
    end else if (status_take) begin
      status <= status_hold;
    end
  end

endmodule
