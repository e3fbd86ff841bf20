// Multiframe timer with SYSREF capture and monitor, mode change scheduler and read schedule.
module jtl_lmfc
  import jtl_pkg::*;
(
  input  logic             clk,               // free-running dclk
  input  logic             rst_n,
  input  logic             sysref,
  input  logic             arm_pulse,
  input  logic             commit_valid,
  input  mode_t            commit_set,
  output logic             change_scheduled,
  output read_t            read,
  output logic             read_empty_ahead,  // a lane's first read now opens the empty multiframe
  output logic [LANES-1:0] read_lanes,        // lanes used by the multiframe being read
  input  logic [LANES-1:0] lane_sync,         // lane sync state, valid while its write gate is open
  output status_t          status,
  output logic             sysref_window_event,
  output logic [LANES-1:0] write_enable,
  output logic [LANES-1:0] read_enable,
  output logic [LANES-1:0] stage_enable,
  output logic [1:0]       octet_enable,
  output logic             south_enable
);

  // SET AT RESET
  // The mode register reset values with the link disabled, W = 12.
  localparam mode_t RESET_MODE = '{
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

  localparam set_t RESET_SET = '{
    mode:      RESET_MODE,
    words_m1:  8'd11,
    lane_mask: 8'h00
  };

  // TRACKER STEPS
  localparam logic [6:0] STEP_HIGH_LAST = 7'd55;
  localparam logic [6:0] STEP_LENGTH_FIRST = 7'd64;
  localparam logic [6:0] STEP_LAST = 7'd75;

  // SIZES OF A COMMITTED SET
  function automatic set_t derive_set(input mode_t mode);
    logic [7:0] words;
    logic [7:0] lanes;
    words = 8'((({9'd0, mode.frames_m1} + 14'd1) * ({6'd0, mode.octets_m1} + 14'd1)) >> 2);
    lanes = 8'h00;
    for (int l = 0; l < LANES; l++) begin
      if (mode.enable && l <= int'(mode.lanes_m1)) begin
        lanes[mode.lane_map[3*l +: 3]] = 1'b1;
      end
    end
    derive_set.mode = mode;
    derive_set.words_m1 = words - 8'd1;
    derive_set.lane_mask = lanes;
  endfunction

  // SETS
  set_t active;
  set_t pending;
  logic pending_valid;

  logic [8:0] old_length;
  logic [8:0] new_length;

  assign old_length = {1'b0, active.words_m1} + 9'd1;
  assign new_length = {1'b0, pending.words_m1} + 9'd1;

  // SYSREF PAD AND EDGE
  logic sysref_pad;
  logic sysref_last;
  logic sysref_edge;
  logic armed;
  logic captured;
  logic capture;
  logic monitor;

  assign sysref_edge = sysref_pad && !sysref_last;
  assign capture = sysref_edge && armed;
  assign monitor = sysref_edge && !armed && captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sysref_pad <= 1'b0;
      sysref_last <= 1'b0;
      armed <= 1'b0;
      captured <= 1'b0;
    end else begin
      sysref_pad <= sysref;
      sysref_last <= sysref_pad;
      armed <= !capture && (armed || arm_pulse);
      captured <= captured || capture;
    end
  end

  // LMFC COUNTER
  logic [7:0] lmfc_count;
  logic [7:0] lmfc_next;
  logic       lmfc_last;
  logic       boundary;

  assign lmfc_last = lmfc_count == active.words_m1;
  assign boundary = lmfc_count == 8'd0;
  assign lmfc_next = (capture || lmfc_last) ? 8'd0 : lmfc_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lmfc_count <= 8'd0;
    end else begin
      lmfc_count <= lmfc_next;
    end
  end

  // SYSREF MONITOR
  // The phase is the LMFC count two cycles after the edge on the port.
  logic [7:0]  sysref_phase;
  logic [15:0] sysref_edges;
  logic [8:0]  phase_reach;
  logic        phase_in_window;

  assign phase_reach = {1'b0, lmfc_next} + {1'b0, active.mode.sysref_window};
  assign phase_in_window = lmfc_next <= active.mode.sysref_window || phase_reach >= old_length;
  assign sysref_window_event = monitor && !phase_in_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sysref_phase <= 8'd0;
      sysref_edges <= 16'd0;
    end else begin
      if (monitor) begin
        sysref_phase <= lmfc_next;
      end
      if (capture) begin
        sysref_edges <= 16'd0;
      end else if (monitor && !(&sysref_edges)) begin
        sysref_edges <= sysref_edges + 16'd1;
      end
    end
  end

  // CYCLE COUNT
  // While the tracker shifts out the upper 56 bits they are held, and a
  // carry out of the low byte waits in count_carry. The count is exact
  // again one cycle later.
  logic [55:0] count_high;
  logic [7:0]  count_low;
  logic        count_carry;
  logic        count_hold;
  logic        low_wrap;

  logic       tracker_restart;
  logic       tracker_busy;
  logic       tracker_ready;
  logic [6:0] tracker_step;

  assign low_wrap = &count_low;
  assign count_hold = tracker_busy && tracker_step < STEP_HIGH_LAST && !tracker_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_high <= 56'd0;
      count_low <= 8'd0;
      count_carry <= 1'b0;
    end else if (capture) begin
      count_high <= 56'd0;
      count_low <= 8'd0;
      count_carry <= 1'b0;
    end else begin
      count_low <= count_low + 8'd1;
      if (count_hold) begin
        count_carry <= count_carry || low_wrap;
      end else begin
        count_high <= count_high + {55'd0, low_wrap || count_carry};
        count_carry <= 1'b0;
      end
    end
  end

  // CHANGE CONTROL
  logic       change_b_passed;           // the new set is active
  logic       change_started;            // the new read schedule has started
  logic [1:0] change_wraps;              // old boundaries passed since scheduling
  logic       change_before_b;
  logic       schedule_now;
  logic       cancel;
  logic       at_b;
  logic       capture_moves;
  logic       capture_finish;
  logic       restart_schedule;
  logic [7:0] tracker_phase;
  logic       start_armed;
  logic       start_is_change;

  // A commit that the crossing accepted just before the change was scheduled
  // cancels the change and replaces the pending set. A capture before B
  // cancels it too, since the count it was chosen on has restarted, and a
  // capture that moves the LMFC restarts the read schedule.
  assign change_before_b = change_scheduled && !change_b_passed;
  assign schedule_now = boundary && pending_valid && tracker_ready && tracker_phase == 8'd0 && !change_scheduled && !start_armed && !commit_valid && !capture;
  assign cancel = change_before_b && (capture || commit_valid);
  assign at_b = change_before_b && lmfc_last && change_wraps == 2'd3 && !cancel;
  assign capture_moves = capture && !lmfc_last;
  assign capture_finish = capture_moves && change_scheduled && change_b_passed;
  assign restart_schedule = capture_moves || (capture && change_before_b);

  // PENDING AND ACTIVE SETS
  // At B the two sets swap, so that the old set stays readable for the old
  // read schedule until the new one starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= RESET_SET;
      pending <= '0;
      pending_valid <= 1'b0;
    end else if (at_b) begin
      active <= pending;
      pending <= active;
      pending_valid <= 1'b0;
    end else if (commit_valid) begin
      pending <= derive_set(commit_set);
      pending_valid <= 1'b1;
    end
  end

  // PHASE TRACKER
  // Serial remainder of the count, then of 4 W_old, modulo W_new. The
  // tracker phase counts cycles from the start and absorbs each remainder,
  // so that once ready it is (count + 4 W_old) mod W_new.
  logic [7:0]  tracker_low;
  logic [7:0]  tracker_remainder;
  logic [10:0] old_length4;
  logic [63:0] count_bits;
  logic [15:0] length_bits;
  logic        dividend_bit;
  logic [7:0]  remainder_base;
  logic [8:0]  remainder_trial;
  logic [7:0]  remainder_next;
  logic [7:0]  phase_step;
  logic [7:0]  phase_addend;
  logic [8:0]  phase_sum;
  logic [7:0]  phase_next;

  // Steps 0 to 63 take the count from its top bit, steps 64 to 74 take 4 W_old.
  // Each remainder is added to the phase from its register, one step later.
  assign tracker_restart = commit_valid || (capture && pending_valid);
  assign old_length4 = {old_length, 2'b00};
  assign count_bits = {count_high, tracker_low};
  assign length_bits = {5'd0, old_length4};
  assign dividend_bit = tracker_step[6] ? length_bits[4'd10 - tracker_step[3:0]] : count_bits[~tracker_step[5:0]];
  assign remainder_base = (tracker_step == 7'd0 || tracker_step == STEP_LENGTH_FIRST) ? 8'd0 : tracker_remainder;
  assign remainder_trial = {remainder_base, dividend_bit};
  assign remainder_next = remainder_trial >= new_length ? 8'(remainder_trial - new_length) : remainder_trial[7:0];
  assign phase_step = tracker_phase == pending.words_m1 ? 8'd0 : tracker_phase + 8'd1;
  assign phase_addend = (tracker_busy && (tracker_step == STEP_LENGTH_FIRST || tracker_step == STEP_LAST)) ? tracker_remainder : 8'd0;
  assign phase_sum = {1'b0, phase_step} + {1'b0, phase_addend};
  assign phase_next = phase_sum >= new_length ? 8'(phase_sum - new_length) : phase_sum[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_busy <= 1'b0;
      tracker_ready <= 1'b0;
      tracker_step <= 7'd0;
      tracker_low <= 8'd0;
      tracker_remainder <= 8'd0;
      tracker_phase <= 8'd0;
    end else if (tracker_restart) begin
      tracker_busy <= 1'b1;
      tracker_ready <= 1'b0;
      tracker_step <= 7'd0;
      tracker_phase <= 8'd0;
    end else if (at_b) begin
      tracker_busy <= 1'b0;
      tracker_ready <= 1'b0;
    end else if (tracker_busy) begin
      tracker_step <= tracker_step + 7'd1;
      if (tracker_step == 7'd0) begin
        tracker_low <= count_low;
      end
      tracker_remainder <= remainder_next;
      tracker_phase <= phase_next;
      if (tracker_step == STEP_LAST) begin
        tracker_busy <= 1'b0;
        tracker_ready <= 1'b1;
      end
    end else if (tracker_ready) begin
      tracker_phase <= phase_next;
    end
  end

  // SCHEDULER
  // The change ends when the set is active and its read schedule has
  // started, so that a second change cannot overtake the switch of
  // schedules. A capture after B that restarts the schedule ends it too.
  logic start_fire;
  logic change_start;
  logic change_done;

  assign change_start = start_fire && start_is_change;
  assign change_done = (change_b_passed || at_b) && (change_started || change_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_scheduled <= 1'b0;
      change_b_passed <= 1'b0;
      change_started <= 1'b0;
      change_wraps <= 2'd0;
    end else if (schedule_now) begin
      change_scheduled <= 1'b1;
      change_b_passed <= 1'b0;
      change_started <= 1'b0;
      change_wraps <= 2'd0;
    end else begin
      if (cancel || capture_finish || change_done) begin
        change_scheduled <= 1'b0;
      end
      if (at_b) begin
        change_b_passed <= 1'b1;
      end
      if (change_start) begin
        change_started <= 1'b1;
      end
      if (change_before_b && lmfc_last) begin
        change_wraps <= change_wraps + 2'd1;
      end
    end
  end

  // START AND EMPTY TIMERS
  // The start timer counts down to the cycle before the new schedule shows
  // index -3. After a capture it may start negative, and then adds a
  // multiframe per cycle until the start is ahead again.
  logic signed [11:0] start_timer;
  logic signed [11:0] change_start_delay;
  logic signed [11:0] restart_delay;
  logic signed [11:0] empty_delay;
  logic signed [11:0] start_step;
  logic [10:0]        empty_timer;
  logic               empty_armed;
  logic               empty_soon;
  logic               empty_fire;

  assign change_start_delay = $signed({1'b0, old_length4}) + $signed({4'd0, pending.mode.rbd}) - $signed({8'd0, pending.mode.lead}) - 12'sd5;
  assign restart_delay = $signed({4'd0, active.mode.rbd}) - $signed({8'd0, active.mode.lead}) - 12'sd4;
  assign empty_delay = $signed({1'b0, old_length4}) - $signed({3'd0, old_length}) + $signed({4'd0, active.mode.rbd}) - $signed({8'd0, active.mode.lead}) - 12'sd5;
  assign start_step = start_timer[11] ? $signed({4'd0, active.words_m1}) : -12'sd1;
  assign start_fire = start_armed && start_timer == 12'sd0 && !restart_schedule && !(cancel && start_is_change);
  assign empty_fire = empty_armed && empty_timer == 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
      start_is_change <= 1'b0;
      start_timer <= 12'sd0;
    end else if (restart_schedule) begin
      start_armed <= 1'b1;
      start_is_change <= 1'b0;
      start_timer <= restart_delay;
    end else if (schedule_now) begin
      start_armed <= 1'b1;
      start_is_change <= 1'b1;
      start_timer <= change_start_delay;
    end else if (start_fire || (cancel && start_is_change)) begin
      start_armed <= 1'b0;
    end else if (start_armed) begin
      start_timer <= start_timer + start_step;
    end
  end

  // The empty flag rises three cycles before the empty multiframe's index 0,
  // at or before the first read of every lane in it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_armed <= 1'b0;
      empty_timer <= 11'd0;
      empty_soon <= 1'b0;
    end else if (schedule_now) begin
      empty_armed <= !empty_delay[11];
      empty_timer <= empty_delay[10:0];
      empty_soon <= empty_delay[11];
    end else if (restart_schedule || cancel || start_fire) begin
      empty_armed <= 1'b0;
      empty_soon <= 1'b0;
    end else if (empty_fire) begin
      empty_armed <= 1'b0;
      empty_soon <= 1'b1;
    end else if (empty_armed) begin
      empty_timer <= empty_timer - 11'd1;
    end
  end

  assign read_empty_ahead = empty_soon;

  // READ SCHEDULE
  // The set being read is the active set, or the pending register while the
  // schedule and the active set belong to different sets of a change. The
  // old schedule stops after index 0 of its empty multiframe, the first read
  // of the lanes without advance, since nothing after it is delivered.
  logic              read_run;
  logic              read_empty;
  logic signed [9:0] read_index;
  logic              read_select;
  logic              read_run_next;
  logic              read_empty_next;
  logic signed [9:0] read_index_next;
  logic              read_select_next;
  logic              start_from_pending;
  logic              start_enable;
  set_t              read_set;
  logic              index_last;

  assign start_from_pending = start_is_change && !change_b_passed;
  assign start_enable = start_from_pending ? pending.mode.enable : active.mode.enable;
  assign read_set = read_select ? pending : active;
  assign index_last = read_index == $signed({2'b00, read_set.words_m1});

  always_comb begin
    read_run_next = read_run;
    read_empty_next = read_empty;
    read_index_next = read_index;
    if (restart_schedule) begin
      read_run_next = 1'b0;
      read_empty_next = 1'b0;
    end else if (start_fire) begin
      read_run_next = start_enable;
      read_empty_next = 1'b0;
      read_index_next = -10'sd3;
    end else if (read_run && read_empty) begin
      read_run_next = 1'b0;
      read_empty_next = 1'b0;
    end else if (read_run && index_last) begin
      read_empty_next = empty_soon;
      read_index_next = 10'sd0;
    end else if (read_run) begin
      read_index_next = read_index + 10'sd1;
    end
  end

  always_comb begin
    if (restart_schedule) begin
      read_select_next = 1'b0;
    end else if (start_fire) begin
      read_select_next = start_from_pending ^ at_b;
    end else begin
      read_select_next = read_select ^ at_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run <= 1'b0;
      read_empty <= 1'b0;
      read_index <= 10'sd0;
      read_select <= 1'b0;
    end else begin
      read_run <= read_run_next;
      read_empty <= read_empty_next;
      read_index <= read_index_next;
      read_select <= read_select_next;
    end
  end

  assign read.run = read_run;
  assign read.empty = read_empty;
  assign read.index = read_index;
  assign read.set = read_set;

  // LANES THAT LEFT THE ACTIVE SET
  logic [LANES-1:0] left_lanes;
  logic [7:0]       left_count;
  logic             left_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_lanes <= '0;
      left_count <= 8'd0;
      left_valid <= 1'b0;
    end else if (at_b) begin
      left_lanes <= active.lane_mask & ~pending.lane_mask;
      left_count <= active.words_m1;
      left_valid <= 1'b1;
    end else if (left_valid) begin
      left_count <= left_count - 8'd1;
      left_valid <= left_count != 8'd0;
    end
  end

  // GATE ENABLES
  // Each enable is registered and covers every cycle whose ending edge
  // loads a register behind its gate: read stages for the three cycles from
  // the read index, staging for the three after them, the frame word around
  // the octet crossbar stage and the south regions for seven cycles.
  logic [LANES-1:0] start_lanes;
  logic [LANES-1:0] read_lanes_last;
  logic [LANES-1:0] read_enable_next;
  logic [LANES-1:0] stage_delay1;
  logic [LANES-1:0] stage_delay2;
  logic [LANES-1:0] write_enable_next;
  logic [LANES-1:0] pending_lanes;
  logic [LANES-1:0] left_now;
  logic             start_run;
  logic             wide_run;
  logic [4:0]       run_delay;
  logic [2:0]       wide_delay;

  assign read_lanes = read_run ? read_set.lane_mask : '0;
  assign start_lanes = !start_fire ? '0 : start_from_pending ? pending.lane_mask : active.lane_mask;
  assign read_enable_next = start_lanes | read_lanes | read_lanes_last;
  assign pending_lanes = pending_valid ? pending.lane_mask : '0;
  assign left_now = left_valid ? left_lanes : '0;
  assign write_enable_next = pending_lanes | active.lane_mask | left_now | read_enable_next;
  assign start_run = start_fire && start_enable;
  assign wide_run = read_run && read_set.mode.lanes_m1[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lanes_last <= '0;
      read_enable <= '0;
      stage_delay1 <= '0;
      stage_delay2 <= '0;
      stage_enable <= '0;
      write_enable <= '0;
      run_delay <= 5'd0;
      wide_delay <= 3'd0;
      octet_enable <= 2'd0;
      south_enable <= 1'b0;
    end else begin
      read_lanes_last <= read_lanes;
      read_enable <= read_enable_next;
      stage_delay1 <= read_enable;
      stage_delay2 <= stage_delay1;
      stage_enable <= stage_delay2;
      write_enable <= write_enable_next;
      run_delay <= {run_delay[3:0], read_run};
      wide_delay <= {wide_delay[1:0], wide_run};
      octet_enable[0] <= |run_delay[2:0];
      octet_enable[1] <= |wide_delay;
      south_enable <= start_run || read_run || |run_delay;
    end
  end

  // STATUS
  assign status.armed = armed;
  assign status.captured = captured;
  assign status.pending = pending_valid;
  assign status.scheduled = change_scheduled;
  assign status.running = active.mode.enable;
  assign status.lane_sync = lane_sync & write_enable;
  assign status.sysref_phase = sysref_phase;
  assign status.sysref_edges = sysref_edges;
  assign status.active = active.mode;

endmodule
