module mcrx_combiner
  import mcrx_pkg::*;
(
  input  logic clk,
  input  logic dp_rst_n,
  input  logic test_enable,
  input  logic strobe_pulse,
  input  logic ended_parity,
  input  logic clearing,
  input  logic [LANES-1:0] lane_waiting,
  input  logic [LANES-1:0] lane_open,
  input  logic [5*LANES-1:0] lane_done,
  input  logic [LANES-1:0] lane_records,
  input  logic [LANES-1:0] lane_symbols,
  input  logic [4*LANES-1:0] lane_word,
  input  logic ended_bank,
  input  logic [31:0] carrier_enable,
  input  logic [31:0] carrier_dpmr,
  input  logic [3:0] kdc,
  input  logic [3:0] kl,
  input  logic [15:0] pattern_control,
  output logic [LANES-1:0] slot_req,
  output logic [LANES-1:0] slot_clear,
  output logic [9*LANES-1:0] slot_addr,
  input  logic [64*LANES-1:0] slot_rdata,
  output logic loop_req,
  output logic loop_write,
  output logic [5:0] loop_addr,
  output logic [63:0] loop_wdata,
  input  logic [63:0] loop_rdata,
  output logic out_wr,
  output logic [8:0] out_addr,
  output logic [31:0] out_wdata,
  input  logic output_busy,
  output logic pass_busy,
  output logic pass_done
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [5:0] END_FRAME = 6'd32;

  // slot port tags, one per request, back with the data SLOT_READ_LATENCY cycles later
  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_RECORD_A = 3'd1;
  localparam logic [2:0] TAG_RECORD_B = 3'd2;
  localparam logic [2:0] TAG_BANK_A = 3'd3;
  localparam logic [2:0] TAG_BANK_B = 3'd4;
  localparam logic [2:0] TAG_SYMBOL_A = 3'd5;
  localparam logic [2:0] TAG_SYMBOL_B = 3'd6;

  function automatic logic [LANE_BITS-1:0] lane_of(input logic [4:0] carrier);
    lane_of = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (carrier >= 5'(lane_first_carrier(lane))) begin
        lane_of = LANE_BITS'(lane);
      end
    end
  endfunction

  // the pass takes the lanes' carriers in turn (0, 16, 1, 17 and so on), so that the lanes' last frame
  // stays ahead of it
  function automatic logic [5*CARRIERS-1:0] turn_order();
    int position;
    position = 0;
    turn_order = '0;
    for (int round = 0; round < CARRIERS; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (round < lane_carriers(lane)) begin
          turn_order[5*position +: 5] = 5'(lane_first_carrier(lane) + round);
          position++;
        end
      end
    end
  endfunction

  localparam logic [5*CARRIERS-1:0] ORDER = turn_order();

  function automatic logic [4:0] carrier_at(input logic [5:0] position);
    carrier_at = ORDER[5*position[4:0] +: 5];
  endfunction

  function automatic logic [8:0] stream_word(input logic [4:0] carrier, input logic branch, input logic [3:0] word);
    logic [3:0] offset;
    offset = 4'(carrier - 5'(lane_first_carrier(int'(lane_of(carrier)))));
    stream_word = {offset, branch, word};
  endfunction

  // pass control on the free clock
  // a boundary takes the pass slot (running or waiting) if it is free, otherwise the one-deep record
  logic active;
  logic waiting;
  logic waiting_parity;
  logic waiting_bank;
  logic recorded;
  logic recorded_parity;
  logic recorded_bank;
  logic [1:0] boundary_age;
  logic start_blocked;
  logic slot_free;
  logic start;
  logic gclk;

  assign slot_free = !active && !waiting;
  assign start = waiting && !active && !output_busy && !clearing && !start_blocked && !strobe_pulse && boundary_age == 2'b00;
  assign pass_busy = active || waiting || recorded;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
      waiting_parity <= 1'b0;
      waiting_bank <= 1'b0;
      recorded <= 1'b0;
      recorded_parity <= 1'b0;
      recorded_bank <= 1'b0;
      boundary_age <= '0;
    end else begin
      boundary_age <= {boundary_age[0], strobe_pulse};
      if (start) begin
        active <= 1'b1;
      end else if (pass_done) begin
        active <= 1'b0;
      end

      if (start) begin
        waiting <= 1'b0;
      end else if (slot_free && recorded) begin
        waiting <= 1'b1;
        waiting_parity <= recorded_parity;
        waiting_bank <= recorded_bank;
      end else if (slot_free && strobe_pulse) begin
        waiting <= 1'b1;
        waiting_parity <= ended_parity;
        waiting_bank <= ended_bank;
      end

      // a boundary with both taken is lost
      if (strobe_pulse && (slot_free ? recorded : !recorded)) begin
        recorded <= 1'b1;
        recorded_parity <= ended_parity;
        recorded_bank <= ended_bank;
      end else if (slot_free) begin
        recorded <= 1'b0;
      end
    end
  end

  logic stall;

  mcrx_clock_gate u_clock_gate (
    .clk(clk),
    .enable((active && !stall) || start),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // pass settings
  logic parity;
  logic [3:0] pass_kdc;
  logic [3:0] pass_kl;
  logic [3:0] short_patterns;
  logic parity_next;
  logic bank;
  logic bank_next;

  assign parity_next = start ? waiting_parity : parity;
  assign bank_next = start ? waiting_bank : bank;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      parity <= 1'b0;
      bank <= 1'b0;
      pass_kdc <= '0;
      pass_kl <= '0;
      short_patterns <= '0;
    end else if (start) begin
      parity <= parity_next;
      bank <= bank_next;
      pass_kdc <= kdc;
      pass_kl <= kl;
      short_patterns <= {pattern_control[13], pattern_control[9], pattern_control[5], pattern_control[1]};
    end
  end

  // frame sequencer
  // frame c decides carrier c and prepares carrier c + 1, and a short head frame prepares carrier 0
  logic head;
  logic [5:0] frame;
  logic [6:0] k;
  logic head_next;
  logic [5:0] frame_next;
  logic [6:0] k_next;
  logic frame_dpmr;
  logic frame_enabled;
  logic frame_decided;
  logic [6:0] last_k;

  assign last_k = frame_decided ? (frame_dpmr ? 7'd71 : 7'd107) : 7'd15;

  // lane progress
  // A frame whose next carrier to prepare may still get records or compaction waits before its cycle 0
  // at HOLD_K, where no request is made. It leaves only once the previous burst has written its loop
  // state, because the fixed overlap of a burst's tail with the next frame's loop state reads holds only
  // without a wait. A carrier counts as pending whatever its enable bit, since the pass takes that bit
  // only after the wait, at the burst's record request.
  localparam logic [6:0] HOLD_K = 7'd127;

  function automatic logic carrier_pending(input logic [5:0] position);
    logic [4:0] carrier;
    logic [LANE_BITS-1:0] lane;
    logic [4:0] offset;
    carrier = carrier_at(position);
    lane = lane_of(carrier);
    offset = carrier - 5'(lane_first_carrier(int'(lane)));
    carrier_pending = !position[5] &&
                      (lane_waiting[lane] || (lane_open[lane] && lane_done[5*int'(lane) +: 5] <= offset));
  endfunction

  function automatic logic carrier_unwritten(input logic [5:0] position);
    logic [4:0] carrier;
    carrier = carrier_at(position);
    carrier_unwritten = carrier_pending(position) && (carrier_dpmr[carrier] || lane_records[lane_of(carrier)]);
  endfunction

  logic next_blocked;
  logic burst_active;

  // A DMR carrier whose lane can still write only symbols stops the whole pass, clock and all, in the
  // cycle before the read of the first word that the lane may write. No read is then in flight, and no
  // request is held at the slot ports. The stop follows the enable and mode that the pass took for the
  // burst.
  logic late_pending;
  logic [6:0] late_k;
  logic [4:0] frame_carrier;

  assign frame_carrier = carrier_at(frame);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      start_blocked <= 1'b1;
      next_blocked <= 1'b0;
      late_pending <= 1'b0;
      late_k <= '0;
    end else begin
      start_blocked <= carrier_unwritten(6'd0) || carrier_unwritten(6'd1);
      next_blocked <= carrier_unwritten((k == HOLD_K) ? frame + 6'd1 : frame + 6'd2);
      late_pending <= frame_enabled && !frame_dpmr && carrier_pending(frame) && lane_symbols[lane_of(frame_carrier)] && !lane_records[lane_of(frame_carrier)];
      late_k <= {lane_word[4*int'(lane_of(frame_carrier)) +: 4], 3'd1};
    end
  end

  always_comb begin
    head_next = head;
    frame_next = frame;
    k_next = k;
    if (start) begin
      head_next = 1'b1;
      frame_next = '0;
      k_next = 7'd6;
    end else if (active) begin
      if (head && k == 7'd8) begin
        head_next = 1'b0;
        frame_next = '0;
        k_next = '0;
      end else if (!head && frame != END_FRAME && k == last_k) begin
        frame_next = frame + 6'd1;
        k_next = next_blocked ? HOLD_K : '0;
      end else if (k == HOLD_K) begin
        k_next = (next_blocked || burst_active) ? HOLD_K : '0;
      end else begin
        k_next = k + 7'd1;
      end
    end
  end

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      head <= 1'b0;
      frame <= END_FRAME;
      k <= '0;
    end else begin
      head <= head_next;
      frame <= frame_next;
      k <= k_next;
    end
  end

  logic normal;
  logic normal_next;
  logic [5:0] prepared_next;
  logic prepare_next;

  assign normal = !head && frame != END_FRAME;
  assign stall = active && normal && late_pending && k == late_k;
  assign normal_next = !head_next && frame_next != END_FRAME;
  assign prepared_next = head_next ? 6'd0 : frame_next + 6'd1;
  assign prepare_next = (head_next || normal_next) && prepared_next != END_FRAME;

  logic [4:0] carrier_next;
  logic [4:0] prepared_carrier;

  assign carrier_next = carrier_at(frame_next);
  assign prepared_carrier = carrier_at(prepared_next);

  // carrier modes, taken when the carrier's records are requested
  logic prepared_dpmr;
  logic prepared_enabled;
  logic dpmr_next;
  logic enabled_next;

  assign dpmr_next = (k_next == 7'd0) ? prepared_dpmr : frame_dpmr;
  assign enabled_next = (k_next == 7'd0) ? prepared_enabled : frame_enabled;

  // slot port requests for the next cycle
  logic request_valid;
  logic request_clear;
  logic [LANE_BITS-1:0] request_lane;
  logic [8:0] request_addr;
  logic [2:0] request_tag;
  logic request_bank;
  logic [3:0] word_count_next;
  logic [3:0] symbol_word_next;
  logic [2:0] symbol_phase_next;
  logic symbol_read_next;
  logic [6:0] symbol_offset_next;

  assign word_count_next = dpmr_next ? 4'd9 : 4'd14;
  assign symbol_offset_next = k_next - 7'd2;
  assign symbol_word_next = symbol_offset_next[6:3];
  assign symbol_phase_next = symbol_offset_next[2:0];
  assign symbol_read_next = normal_next && enabled_next && k_next >= 7'd2 && symbol_phase_next <= 3'd1 && symbol_word_next < word_count_next && (symbol_word_next == 4'd0 || frame_decided);

  always_comb begin
    request_valid = 1'b0;
    request_clear = 1'b0;
    request_lane = lane_of(carrier_next);
    request_addr = '0;
    request_tag = TAG_NONE;
    request_bank = 1'b0;
    if (normal_next && enabled_next && dpmr_next && bank_next && k_next <= 7'd1) begin
      request_valid = 1'b1;
      request_addr = stream_word(carrier_next, k_next[0], 4'd9);
      request_tag = k_next[0] ? TAG_BANK_B : TAG_BANK_A;
    end else if (symbol_read_next) begin
      request_valid = 1'b1;
      request_addr = stream_word(carrier_next, symbol_phase_next[0], symbol_word_next);
      request_tag = symbol_phase_next[0] ? TAG_SYMBOL_B : TAG_SYMBOL_A;
      request_bank = dpmr_next && bank_next && symbol_word_next == 4'd0;
    end else if (normal_next && enabled_next && (k_next == 7'd4 || k_next == 7'd5)) begin
      request_valid = 1'b1;
      request_clear = 1'b1;
      request_addr = stream_word(carrier_next, k_next[0], (frame_dpmr && bank_next) ? 4'd14 : 4'd15);
    end else if (prepare_next && k_next == 7'd6) begin
      request_valid = 1'b1;
      request_lane = lane_of(prepared_carrier);
      request_addr = stream_word(prepared_carrier, 1'b0, (carrier_dpmr[prepared_carrier] && bank_next) ? 4'd14 : 4'd15);
      request_tag = TAG_RECORD_A;
    end else if (prepare_next && k_next == 7'd7) begin
      request_valid = 1'b1;
      request_lane = lane_of(prepared_carrier);
      request_addr = stream_word(prepared_carrier, 1'b1, (prepared_dpmr && bank_next) ? 4'd14 : 4'd15);
      request_tag = TAG_RECORD_B;
    end
  end

  logic [2:0] tag [SLOT_READ_LATENCY+1];
  logic [LANE_BITS-1:0] tag_lane [SLOT_READ_LATENCY+1];
  logic tag_bank [SLOT_READ_LATENCY+1];
  logic [8:0] slot_address;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_req <= '0;
      slot_clear <= '0;
      slot_address <= '0;
      prepared_dpmr <= 1'b0;
      prepared_enabled <= 1'b0;
      frame_dpmr <= 1'b0;
      frame_enabled <= 1'b0;
      for (int stage = 0; stage <= SLOT_READ_LATENCY; stage++) begin
        tag[stage] <= TAG_NONE;
        tag_lane[stage] <= '0;
        tag_bank[stage] <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_req[lane] <= request_valid && request_lane == LANE_BITS'(lane);
        slot_clear[lane] <= request_clear && request_lane == LANE_BITS'(lane);
      end
      slot_address <= request_addr;
      tag[0] <= request_tag;
      tag_lane[0] <= request_lane;
      tag_bank[0] <= request_bank;
      for (int stage = 1; stage <= SLOT_READ_LATENCY; stage++) begin
        tag[stage] <= tag[stage-1];
        tag_lane[stage] <= tag_lane[stage-1];
        tag_bank[stage] <= tag_bank[stage-1];
      end
      if (prepare_next && k_next == 7'd6) begin
        prepared_dpmr <= carrier_dpmr[prepared_carrier];
        prepared_enabled <= carrier_enable[prepared_carrier];
      end
      if (normal_next && k_next == 7'd0) begin
        frame_dpmr <= prepared_dpmr;
        frame_enabled <= prepared_enabled;
      end
    end
  end

  assign slot_addr = {LANES{slot_address}};

  // returning slot words
  logic [63:0] slot_word_in;
  logic [2:0] tag_in;

  assign slot_word_in = slot_rdata[64*int'(tag_lane[SLOT_READ_LATENCY]) +: 64];
  assign tag_in = tag[SLOT_READ_LATENCY];

  // loop state entries
  logic [63:0] entry_flags;
  logic [RAM_READ_LATENCY:0] entry_read;
  logic entry_flag_read;
  logic entry_valid;
  logic [15:0] entry_dc;
  logic [15:0] entry_level;
  logic [8:0] entry_weight;
  logic [3:0] entry_periods;
  logic [5:0] entry_next;

  assign entry_next = {prepared_carrier, !prepared_dpmr && parity_next};

  // records of the prepared carrier
  logic found_a;
  logic [1:0] pattern_a;
  logic prepared_found;
  logic [1:0] prepared_pattern;
  logic prepared_decided;
  logic [3:0] prepared_periods;
  logic prepared_rewrite;
  logic prepared_entry_valid;
  logic [3:0] periods_max;
  logic [3:0] periods_limit;
  logic [3:0] periods_seen;
  logic found_both;
  logic decided_now;

  assign periods_max = prepared_dpmr ? 4'd15 : 4'd7;
  assign periods_limit = prepared_dpmr ? 4'd10 : 4'd4;
  assign periods_seen = entry_valid ? entry_periods : periods_max;
  assign found_both = found_a && slot_word_in[0];
  assign decided_now = prepared_enabled && (found_both || (entry_valid && periods_seen <= periods_limit));

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      entry_read <= '0;
      entry_flag_read <= 1'b0;
      entry_valid <= 1'b0;
      entry_dc <= '0;
      entry_level <= '0;
      entry_weight <= '0;
      entry_periods <= '0;
      found_a <= 1'b0;
      pattern_a <= '0;
      prepared_found <= 1'b0;
      prepared_pattern <= '0;
      prepared_decided <= 1'b0;
      prepared_periods <= '0;
      prepared_rewrite <= 1'b0;
      prepared_entry_valid <= 1'b0;
    end else begin
      entry_read <= {entry_read[RAM_READ_LATENCY-1:0], prepare_next && k_next == 7'd8};
      if (prepare_next && k_next == 7'd8) begin
        entry_flag_read <= entry_flags[entry_next];
      end
      if (entry_read[RAM_READ_LATENCY]) begin
        entry_valid <= entry_flag_read;
        entry_dc <= loop_rdata[15:0];
        entry_level <= loop_rdata[31:16];
        entry_weight <= loop_rdata[40:32];
        entry_periods <= loop_rdata[44:41];
      end
      if (tag_in == TAG_RECORD_A) begin
        found_a <= slot_word_in[0];
        pattern_a <= slot_word_in[2:1];
      end
      if (tag_in == TAG_RECORD_B) begin
        prepared_found <= found_both;
        prepared_pattern <= found_both ? pattern_a : 2'd0;
        prepared_decided <= decided_now;
        prepared_periods <= found_both ? 4'd0 : ((periods_seen >= periods_max) ? periods_max : periods_seen + 4'd1);
        prepared_rewrite <= prepared_enabled && !decided_now && entry_valid;
        prepared_entry_valid <= entry_valid;
      end
    end
  end

  logic [8:0] divided_weight;
  logic [15:0] mixed_level;

  mcrx_weight_divider u_weights (
    .clk(gclk),
    .rst_n(dp_rst_n),
    .short_patterns(short_patterns),
    .take_a(tag_in == TAG_RECORD_A),
    .take_b(tag_in == TAG_RECORD_B),
    .pattern(slot_word_in[2:1]),
    .correlation(slot_word_in[21:10]),
    .power(slot_word_in[37:22]),
    .weight(divided_weight),
    .level(mixed_level)
  );

  // frame flags, taken from the prepared carrier before the next one overwrites them
  logic frame_found;
  logic [1:0] frame_pattern;
  logic [3:0] frame_periods;
  logic frame_rewrite;
  logic frame_entry_valid;
  logic [8:0] weight;
  logic [8:0] weight_next;

  assign weight_next = prepared_found ? divided_weight : entry_weight;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      frame_found <= 1'b0;
      frame_pattern <= '0;
      frame_decided <= 1'b0;
      frame_periods <= '0;
      frame_rewrite <= 1'b0;
      frame_entry_valid <= 1'b0;
      weight <= '0;
    end else if (normal && k == 7'd7) begin
      frame_found <= prepared_found;
      frame_pattern <= prepared_pattern;
      frame_decided <= prepared_decided;
      frame_periods <= prepared_periods;
      frame_rewrite <= prepared_rewrite;
      frame_entry_valid <= prepared_entry_valid;
      weight <= weight_next;
    end
  end

  // symbols
  logic [7:0] z;
  logic loop_load;
  logic loop_step;
  logic loop_last;

  mcrx_symbol_feed u_feed (
    .clk(gclk),
    .rst_n(dp_rst_n),
    .word(slot_word_in),
    .take_a(tag_in == TAG_SYMBOL_A),
    .take_b(tag_in == TAG_SYMBOL_B),
    .bank_a(tag_in == TAG_BANK_A),
    .bank_b(tag_in == TAG_BANK_B),
    .use_bank(tag_bank[SLOT_READ_LATENCY]),
    .start(normal && k == 7'd7 && prepared_decided),
    .count(frame_dpmr ? 7'd72 : 7'd108),
    .weight(weight),
    .z(z),
    .load(loop_load),
    .step(loop_step),
    .last(loop_last)
  );

  logic [1:0] dibit;
  logic [1:0] quality;
  logic [15:0] next_dc;
  logic [15:0] next_level;

  mcrx_decision_loop u_loop (
    .clk(gclk),
    .rst_n(dp_rst_n),
    .kdc(pass_kdc),
    .kl(pass_kl),
    .load(loop_load),
    .load_dc(frame_entry_valid ? entry_dc : 16'd0),
    .load_level(frame_found ? mixed_level : entry_level),
    .step(loop_step),
    .z(z),
    .dibit(dibit),
    .quality(quality),
    .next_dc(next_dc),
    .next_level(next_level)
  );

  // burst results
  logic [4:0] loop_carrier;
  logic [5:0] loop_entry;
  logic [8:0] loop_weight;
  logic [3:0] loop_periods;
  logic [6:0] symbol;
  logic [27:0] packed_symbols;
  logic final_pending;
  logic [4:0] final_carrier;
  logic [5:0] final_entry;
  logic [8:0] final_weight;
  logic [3:0] final_periods;
  logic [15:0] final_dc;
  logic [15:0] final_level;
  logic [3:0] nibble;

  assign nibble = {dibit, quality};

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      loop_carrier <= '0;
      loop_entry <= '0;
      loop_weight <= '0;
      loop_periods <= '0;
      symbol <= '0;
      packed_symbols <= '0;
      final_pending <= 1'b0;
      final_carrier <= '0;
      final_entry <= '0;
      final_weight <= '0;
      final_periods <= '0;
      final_dc <= '0;
      final_level <= '0;
    end else begin
      if (loop_load) begin
        loop_carrier <= frame_carrier;
        loop_entry <= {frame_carrier, !frame_dpmr && parity};
        loop_weight <= weight;
        loop_periods <= frame_periods;
        symbol <= '0;
      end else if (loop_step) begin
        symbol <= symbol + 7'd1;
      end
      if (loop_step) begin
        packed_symbols <= {packed_symbols[23:0], nibble};
      end
      final_pending <= loop_step && loop_last;
      if (loop_step && loop_last) begin
        final_carrier <= loop_carrier;
        final_entry <= loop_entry;
        final_weight <= loop_weight;
        final_periods <= loop_periods;
        final_dc <= next_dc;
        final_level <= next_level;
      end
    end
  end

  // bursts in flight
  // A burst starts two cycles before the previous one takes its last step, so a flag that any last step
  // clears would lose the newer burst. The count is 2 for those cycles.
  logic burst_starts;
  logic burst_ends;
  logic [1:0] bursts;

  assign burst_starts = normal && k == 7'd7 && prepared_decided;
  assign burst_ends = loop_step && loop_last;
  assign burst_active = bursts != 2'd0;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bursts <= '0;
    end else if (burst_starts && !burst_ends) begin
      bursts <= bursts + 2'd1;
    end else if (burst_ends && !burst_starts) begin
      bursts <= bursts - 2'd1;
    end
  end

  // output words
  // symbol words follow the loop, word 15 comes in the cycle after the last symbol, and the words
  // that are known before the burst (word 0 and zero words) start in cycle 12 of the frame
  logic symbol_write;
  logic [31:0] symbol_data;
  logic header_write;
  logic [31:0] header;
  logic [6:0] symbol_count;
  logic [3:0] zero_words;
  logic [3:0] zero_word;
  logic [4:0] zero_carrier;
  logic [3:0] zero_words_next;
  logic [3:0] zero_first_next;

  assign symbol_write = loop_step && (symbol[2:0] == 3'd7 || loop_last);
  assign symbol_data = (symbol[2:0] == 3'd7) ? {packed_symbols, nibble} : {packed_symbols[11:0], nibble, 16'd0};
  assign header_write = normal_next && k_next == 7'd12;
  assign symbol_count = frame_decided ? (frame_dpmr ? 7'd72 : 7'd108) : 7'd0;

  always_comb begin
    if (!frame_enabled) begin
      header = {7'd0, frame_carrier, 20'd0};
    end else begin
      header = {frame_decided, frame_found, frame_pattern, frame_dpmr, parity, 1'b1, frame_carrier, symbol_count, (frame_decided || frame_entry_valid) ? weight : 9'd0, 4'd0};
    end
    if (!frame_decided) begin
      zero_words_next = 4'd15;
      zero_first_next = 4'd1;
    end else if (frame_dpmr) begin
      zero_words_next = 4'd5;
      zero_first_next = 4'd10;
    end else begin
      zero_words_next = 4'd0;
      zero_first_next = 4'd0;
    end
  end

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_wr <= 1'b0;
      out_addr <= '0;
      out_wdata <= '0;
      zero_words <= '0;
      zero_word <= '0;
      zero_carrier <= '0;
    end else begin
      out_wr <= symbol_write || final_pending || header_write || zero_words != 4'd0;
      if (symbol_write) begin
        out_addr <= {loop_carrier, symbol[6:3] + 4'd1};
        out_wdata <= symbol_data;
      end else if (final_pending) begin
        out_addr <= {final_carrier, 4'd15};
        out_wdata <= {final_dc, final_level};
      end else if (header_write) begin
        out_addr <= {frame_carrier, 4'd0};
        out_wdata <= header;
      end else begin
        out_addr <= {zero_carrier, zero_word};
        out_wdata <= '0;
      end
      if (header_write) begin
        zero_words <= zero_words_next;
        zero_word <= zero_first_next;
        zero_carrier <= frame_carrier;
      end else if (zero_words != 4'd0) begin
        zero_words <= zero_words - 4'd1;
        zero_word <= zero_word + 4'd1;
      end
    end
  end

  // loop state
  // the entry is read for the prepared carrier, rewritten for a burst that is not decided but has a
  // valid entry, and written after the last symbol of a decided burst
  logic rewrite_now;
  logic [5:0] frame_entry;

  assign rewrite_now = normal_next && k_next == 7'd9 && frame_rewrite;
  assign frame_entry = {frame_carrier, !frame_dpmr && parity};

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      loop_req <= 1'b0;
      loop_write <= 1'b0;
      loop_addr <= '0;
      loop_wdata <= '0;
      entry_flags <= '0;
    end else begin
      loop_req <= (prepare_next && k_next == 7'd8) || rewrite_now || final_pending;
      loop_write <= rewrite_now || final_pending;
      if (final_pending) begin
        loop_addr <= final_entry;
        loop_wdata <= {19'd0, final_periods, final_weight, final_level, final_dc};
        entry_flags[final_entry] <= 1'b1;
      end else if (rewrite_now) begin
        loop_addr <= frame_entry;
        loop_wdata <= {19'd0, frame_periods, entry_weight, entry_level, entry_dc};
        entry_flags[frame_entry] <= 1'b1;
      end else begin
        loop_addr <= entry_next;
        loop_wdata <= '0;
      end
    end
  end

  // the last output word of the pass is written in cycle 11 of the end frame
  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= frame == END_FRAME && !head && k == 7'd11;
    end
  end

  // one writer on each memory port in any cycle
  logic [3:0] out_writers;
  logic [2:0] loop_users;

  assign out_writers = {symbol_write, final_pending, header_write, zero_words != 4'd0};
  assign loop_users = {prepare_next && k_next == 7'd8, rewrite_now, final_pending};

  always_ff @(posedge gclk) begin
    if (dp_rst_n) begin
      assert ((out_writers & (out_writers - 4'd1)) == 4'd0);
      assert ((loop_users & (loop_users - 3'd1)) == 3'd0);
    end
  end

endmodule
