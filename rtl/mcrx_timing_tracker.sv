module mcrx_timing_tracker
  import mcrx_pkg::*;
#(
  parameter int CARRIER_COUNT = 16
) (
  input  logic clk,
  input  logic gclk,
  input  logic dp_rst_n,
  input  logic [CARRIER_COUNT-1:0] carrier_enable,
  input  logic [CARRIER_COUNT-1:0] carrier_dpmr,
  input  logic [3:0] burst_offset,
  input  logic [12:0] sync_threshold,
  input  logic [12:0] sync_threshold_short,
  input  logic [3:0] pattern_enable,
  input  logic [3:0] pattern_dpmr,
  input  logic [3:0] pattern_short,
  input  logic period_start,
  input  logic frame_begin,
  input  logic ended_parity,
  input  logic frame_tag,
  input  logic out_full,
  input  logic [4:0] out_stream,
  input  logic [10:0] out_frame,
  input  logic out_parity,
  input  logic out_tag,
  input  logic out_bank,
  input  logic signed [7:0] out_soft8,
  input  logic signed [4:0] out_soft5,
  output logic out_take,
  output logic corr_start,
  output logic [4:0] corr_stream,
  output logic [2:0] corr_phase,
  output logic signed [4:0] corr_soft5,
  input  logic corr_done,
  input  logic [47:0] correlation,
  input  logic [7:0] energy,
  output logic [3:0] power_carrier,
  input  logic [15:0] power_a,
  input  logic [15:0] power_b,
  output logic symbol_valid,
  output logic [4:0] symbol_stream,
  output logic [10:0] symbol_frame,
  output logic symbol_bank,
  output logic signed [7:0] symbol_soft8,
  output logic symbol_dpmr,
  output logic symbol_idle,
  output logic symbol_synced,
  output logic signed [6:0] symbol_offset,
  input  logic symbol_ready,
  output logic record_valid,
  output logic [3:0] record_carrier,
  output logic record_second,
  output logic [37:0] record_a,
  output logic [37:0] record_b,
  input  logic record_ready,
  output logic compact_valid,
  output logic [3:0] compact_carrier,
  output logic [1:0] compact_select,
  output logic signed [3:0] compact_shift,
  output logic active
);

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    BEST,
    DECIDE,
    WRITE
  } state_t;

  state_t state;
  logic [15:0] dpmr_wide;
  logic take_dpmr;
  logic take_use;

  assign dpmr_wide = 16'(carrier_dpmr);
  assign take_dpmr = dpmr_wide[out_stream[4:1]];
  assign take_use = !take_dpmr || !out_frame[0];

  // period roll. The period start waits until the new frame's first stream
  // is about to be taken, since streams of the ended period's last frame
  // may still be in the filter or the decision, and that take waits a
  // cycle. A lane that takes no stream of frame 0 rolls at the next frame.
  logic roll_pending;
  logic roll_parity;
  logic roll_tag;
  logic [CARRIER_COUNT-1:0] roll_enable;
  logic [CARRIER_COUNT-1:0] roll_dpmr;
  logic roll_take;
  logic roll;

  assign roll_take = roll_pending && (state == IDLE) && out_full && (out_tag == roll_tag);
  assign roll = roll_take || (roll_pending && frame_begin);
  assign out_take = (state == IDLE) && out_full && !roll_take;

  // dPMR correlates on even frames only, with phase (t >> 1) mod 8
  logic [2:0] take_phase;

  assign take_phase = take_dpmr ? out_frame[3:1] : out_frame[2:0];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      corr_start <= 1'b0;
    end else begin
      corr_start <= out_take && take_use;
    end
  end

  logic job_branch;
  logic [3:0] job_carrier;
  logic [CARRIER_COUNT-1:0] job_select;
  logic job_dpmr;
  logic [2:0] job_phase;
  logic symbol_parity;

  assign job_branch = symbol_stream[0];
  assign job_carrier = symbol_stream[4:1];
  assign power_carrier = job_carrier;
  assign corr_stream = symbol_stream;
  assign corr_phase = job_phase;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (out_take && take_use) begin
            state <= CORRELATE;
          end else if (out_take) begin
            state <= WRITE;
          end
        end
        CORRELATE: begin
          if (corr_done && job_branch) begin
            state <= BEST;
          end else if (corr_done) begin
            state <= WRITE;
          end
        end
        // a decision may write records, so it waits for the last ones
        BEST: begin
          if (record_ready) begin
            state <= DECIDE;
          end
        end
        DECIDE: state <= WRITE;
        default: begin
          if (symbol_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign symbol_valid = state == WRITE;
  assign symbol_dpmr = job_dpmr;

  // per carrier timing: DMR offset and count per timeslot, dPMR phase and count
  logic [CARRIER_COUNT-1:0][1:0][6:0] dmr_offset;
  logic [CARRIER_COUNT-1:0][1:0][2:0] dmr_count;
  logic [CARRIER_COUNT-1:0][3:0] dpmr_phase;
  logic [CARRIER_COUNT-1:0][3:0] dpmr_count;
  logic [CARRIER_COUNT-1:0] committed;

  // both branches of a frame are stored with the timing in force when the
  // frame starts, so a commit or phase renewal after branch B applies from
  // the next frame
  logic [3:0] take_carrier;
  logic take_idle;
  logic [6:0] take_offset;

  assign take_carrier = out_stream[4:1];
  // idle stays fixed for a period, since its count moves only at the start
  assign take_idle = take_dpmr ? (dpmr_count[take_carrier] >= 4'd11) : (dmr_count[take_carrier][out_parity] >= 3'd5);
  assign take_offset = take_dpmr ? {3'd0, dpmr_phase[take_carrier]} : dmr_offset[take_carrier][out_parity];

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      symbol_stream <= '0;
      symbol_frame <= '0;
      symbol_parity <= 1'b0;
      symbol_bank <= 1'b0;
      symbol_soft8 <= '0;
      symbol_idle <= 1'b0;
      symbol_synced <= 1'b0;
      symbol_offset <= '0;
      job_select <= '0;
      job_dpmr <= 1'b0;
      job_phase <= '0;
      corr_soft5 <= '0;
    end else if (out_take) begin
      symbol_stream <= out_stream;
      symbol_frame <= out_frame;
      symbol_parity <= out_parity;
      symbol_bank <= out_bank;
      symbol_soft8 <= out_soft8;
      symbol_idle <= take_idle;
      symbol_synced <= committed[take_carrier];
      symbol_offset <= take_offset;
      job_select <= CARRIER_COUNT'(1) << take_carrier;
      job_dpmr <= take_dpmr;
      job_phase <= take_phase;
      corr_soft5 <= out_soft5;
    end
  end

  // branch A's correlations and energy wait for branch B
  logic [47:0] correlation_a;
  logic [7:0] energy_a;
  logic signed [13:0] summed [4];
  logic [8:0] energy_total;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      correlation_a <= '0;
      energy_a <= '0;
      energy_total <= '0;
      for (int index = 0; index < 4; index++) begin
        summed[index] <= '0;
      end
    end else if ((state == CORRELATE) && corr_done) begin
      if (!job_branch) begin
        correlation_a <= correlation;
        energy_a <= energy;
      end
      energy_total <= 9'(energy_a) + 9'(energy);
      for (int index = 0; index < 4; index++) begin
        summed[index] <= (14'(signed'(correlation_a[12*index +: 12])) + 14'(signed'(correlation[12*index +: 12]))) <<< pattern_short[index];
      end
    end
  end

  // best used pattern, the lowest on a tie
  logic [3:0] used;
  logic pick_one;
  logic pick_three;
  logic [1:0] low_pick;
  logic [1:0] high_pick;
  logic pick_high;
  logic any_used;
  logic [1:0] best_pattern;
  logic signed [13:0] best_value;
  logic [3:0] reaches;
  logic best_reaches;

  assign used = pattern_enable & ~(pattern_dpmr ^ {4{job_dpmr}});
  assign pick_one = used[1] && (!used[0] || (summed[1] > summed[0]));
  assign pick_three = used[3] && (!used[2] || (summed[3] > summed[2]));
  assign low_pick = pick_one ? 2'd1 : 2'd0;
  assign high_pick = pick_three ? 2'd3 : 2'd2;
  assign pick_high = (used[3:2] != 2'b00) && ((used[1:0] == 2'b00) || (summed[high_pick] > summed[low_pick]));

  // each pattern's threshold test beside the pick, so that the decision
  // after it compares only against the held candidate
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      reaches[index] = summed[index] >= signed'({1'b0, pattern_short[index] ? sync_threshold_short : sync_threshold});
    end
  end

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      any_used <= 1'b0;
      best_pattern <= '0;
      best_value <= '0;
      best_reaches <= 1'b0;
    end else if (state == BEST) begin
      any_used <= used != 4'b0000;
      best_pattern <= pick_high ? high_pick : low_pick;
      best_value <= pick_high ? summed[high_pick] : summed[low_pick];
      best_reaches <= pick_high ? reaches[high_pick] : reaches[low_pick];
    end
  end

  // per carrier state
  logic [CARRIER_COUNT-1:0] candidate_valid;
  logic [CARRIER_COUNT-1:0][11:0] candidate_value;
  logic [CARRIER_COUNT-1:0][1:0] candidate_pattern;
  logic [CARRIER_COUNT-1:0][10:0] candidate_frame;
  logic [CARRIER_COUNT-1:0][1:0] candidate_uses;
  logic [CARRIER_COUNT-1:0][11:0] candidate_corr_a;
  logic [CARRIER_COUNT-1:0][11:0] candidate_corr_b;
  logic [CARRIER_COUNT-1:0][15:0] candidate_power_a;
  logic [CARRIER_COUNT-1:0][15:0] candidate_power_b;
  logic [CARRIER_COUNT-1:0][8:0] energy_best;
  logic [CARRIER_COUNT-1:0][2:0] phase_best;

  // the job carrier's candidate, read while the best pattern is found
  logic held_valid;
  logic [11:0] held_value;
  logic [1:0] held_uses;
  logic signed [7:0] offset_new;
  logic offset_in_range;
  logic [6:0] position;
  logic [8:0] held_energy;
  logic [2:0] held_phase;
  logic held_committed;
  logic signed [11:0] offset_wide;
  logic [6:0] dpmr_position;

  // the candidate is burst symbol 77, the last sync symbol
  assign offset_wide = signed'({1'b0, candidate_frame[job_carrier]}) - signed'({5'd0, burst_offset, 3'd0}) - 12'sd616;
  assign dpmr_position = (candidate_frame[job_carrier][10:4] > 7'd71) ? 7'd71 : candidate_frame[job_carrier][10:4];

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      held_valid <= 1'b0;
      held_value <= '0;
      held_uses <= '0;
      offset_new <= '0;
      offset_in_range <= 1'b0;
      position <= '0;
      held_energy <= '0;
      held_phase <= '0;
      held_committed <= 1'b0;
    end else if (state == BEST) begin
      held_valid <= candidate_valid[job_carrier];
      held_value <= candidate_value[job_carrier];
      held_uses <= candidate_uses[job_carrier];
      offset_new <= offset_wide[7:0];
      offset_in_range <= (offset_wide[11:5] == 7'h00) || (offset_wide[11:5] == 7'h7F);
      position <= job_dpmr ? dpmr_position : offset_wide[6:0];
      held_energy <= energy_best[job_carrier];
      held_phase <= phase_best[job_carrier];
      held_committed <= committed[job_carrier];
    end
  end

  // sync decision and commit
  logic replace;
  logic commit_due;
  logic commit;
  logic follow;
  logic phase_new_best;
  logic [2:0] phase_final;
  logic [11:0] corr_a_best;
  logic [11:0] corr_b_best;

  assign replace = any_used && best_reaches && (!held_valid || (best_value > signed'({2'b00, held_value})));
  assign commit_due = !replace && held_valid && (held_uses == 2'd3);
  assign commit = (state == DECIDE) && commit_due && (job_dpmr || offset_in_range);

  assign phase_new_best = (job_phase == 3'd0) || (energy_total > held_energy);
  assign phase_final = phase_new_best ? job_phase : held_phase;
  assign follow = (state == DECIDE) && job_dpmr && symbol_idle && (job_phase == 3'd7) && !held_committed;

  assign corr_a_best = correlation_a[12*best_pattern +: 12];
  assign corr_b_best = correlation[12*best_pattern +: 12];

  // a one-hot copy of the job carrier keeps the update enables short. The
  // carrier loops sit under the DECIDE test, so that a simulator runs them
  // only in that state and not on every clock.
  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      candidate_valid <= '0;
      candidate_uses <= '0;
    end else if (state == DECIDE) begin
      for (int carrier = 0; carrier < CARRIER_COUNT; carrier++) begin
        if (job_select[carrier] && replace) begin
          candidate_valid[carrier] <= 1'b1;
          candidate_uses[carrier] <= '0;
        end else if (job_select[carrier] && candidate_valid[carrier]) begin
          candidate_uses[carrier] <= candidate_uses[carrier] + 2'd1;
          candidate_valid[carrier] <= !commit_due;
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      candidate_value <= '0;
      candidate_pattern <= '0;
      candidate_frame <= '0;
      candidate_corr_a <= '0;
      candidate_corr_b <= '0;
      candidate_power_a <= '0;
      candidate_power_b <= '0;
    end else if ((state == DECIDE) && replace) begin
      for (int carrier = 0; carrier < CARRIER_COUNT; carrier++) begin
        if (job_select[carrier]) begin
          candidate_value[carrier] <= best_value[11:0];
          candidate_pattern[carrier] <= best_pattern;
          candidate_frame[carrier] <= symbol_frame;
          candidate_corr_a[carrier] <= corr_a_best;
          candidate_corr_b[carrier] <= corr_b_best;
          candidate_power_a[carrier] <= power_a;
          candidate_power_b[carrier] <= power_b;
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      energy_best <= '0;
      phase_best <= '0;
    end else if ((state == DECIDE) && phase_new_best) begin
      for (int carrier = 0; carrier < CARRIER_COUNT; carrier++) begin
        if (job_select[carrier]) begin
          energy_best[carrier] <= energy_total;
          phase_best[carrier] <= job_phase;
        end
      end
    end
  end

  // a dPMR commit ends the eye-energy following for the rest of its period
  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dmr_offset <= '0;
      dpmr_phase <= '0;
    end else if (state == DECIDE) begin
      for (int carrier = 0; carrier < CARRIER_COUNT; carrier++) begin
        if (job_select[carrier]) begin
          if (commit && job_dpmr) begin
            dpmr_phase[carrier] <= candidate_frame[carrier][3:0];
          end else if (commit) begin
            dmr_offset[carrier][symbol_parity] <= offset_new[6:0];
          end else if (follow) begin
            dpmr_phase[carrier] <= {phase_final, 1'b0};
          end
        end
      end
    end
  end

  // frame 0's enables and the ended parity, held for the roll
  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      roll_pending <= 1'b0;
      roll_parity <= 1'b0;
      roll_tag <= 1'b0;
      roll_enable <= '0;
      roll_dpmr <= '0;
    end else if (period_start) begin
      roll_pending <= 1'b1;
      roll_parity <= ended_parity;
      roll_tag <= frame_tag;
      roll_enable <= carrier_enable;
      roll_dpmr <= carrier_dpmr;
    end else if (roll) begin
      roll_pending <= 1'b0;
    end
  end

  // a commit marks its carrier one cycle late, off the record strobe, so
  // the threshold compare stays out of the count update. A commit in the
  // roll cycle is from the ended period and counts there.
  logic [CARRIER_COUNT-1:0] committed_now;

  assign committed_now = record_valid ? (committed | job_select) : committed;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dmr_count <= {(2 * CARRIER_COUNT){3'd7}};
      dpmr_count <= {CARRIER_COUNT{4'd15}};
      committed <= '0;
    end else if (roll) begin
      committed <= '0;
      for (int carrier = 0; carrier < CARRIER_COUNT; carrier++) begin
        if (roll_enable[carrier] && roll_dpmr[carrier]) begin
          if (committed_now[carrier]) begin
            dpmr_count[carrier] <= 4'd0;
          end else if (dpmr_count[carrier] != 4'd15) begin
            dpmr_count[carrier] <= dpmr_count[carrier] + 4'd1;
          end
        end else if (roll_enable[carrier]) begin
          if (committed_now[carrier]) begin
            dmr_count[carrier][roll_parity] <= 3'd0;
          end else if (dmr_count[carrier][roll_parity] != 3'd7) begin
            dmr_count[carrier][roll_parity] <= dmr_count[carrier][roll_parity] + 3'd1;
          end
        end
      end
    end else begin
      committed <= committed_now;
    end
  end

  // records and compaction requests. An odd d takes the held phase one
  // sample after it.
  logic signed [7:0] phase_index;

  assign phase_index = offset_new + 8'sd4 + 8'(offset_new[0]);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      record_valid <= 1'b0;
      compact_valid <= 1'b0;
    end else begin
      record_valid <= commit;
      compact_valid <= commit && !job_dpmr && symbol_idle && !held_committed;
    end
  end

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      record_carrier <= '0;
      record_second <= 1'b0;
      record_a <= '0;
      record_b <= '0;
      compact_carrier <= '0;
      compact_select <= '0;
      compact_shift <= '0;
    end else if (state == DECIDE) begin
      record_carrier <= job_carrier;
      record_second <= job_dpmr && symbol_bank;
      record_a <= {candidate_power_a[job_carrier], candidate_corr_a[job_carrier], position, candidate_pattern[job_carrier], 1'b1};
      record_b <= {candidate_power_b[job_carrier], candidate_corr_b[job_carrier], position, candidate_pattern[job_carrier], 1'b1};
      compact_carrier <= job_carrier;
      compact_select <= phase_index[2:1];
      compact_shift <= phase_index[6:3];
    end
  end

  assign active = (state != IDLE) || period_start || (roll_pending && frame_begin) || record_valid || compact_valid;

endmodule
