module mcrx_lane
  import mcrx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic dp_rst_n,
  input  logic test_enable,
  input  logic disc_valid,
  input  logic [5:0] disc_stream,
  input  logic [15:0] disc_freq,
  input  logic [7:0] disc_mag,
  input  logic disc_frame,
  input  logic disc_period,
  input  logic disc_parity,
  input  logic disc_bank,
  input  logic reg_bus_valid,
  input  logic [4:0] reg_bus_addr,
  input  logic [15:0] reg_bus_data,
  input  logic slot_req,
  input  logic slot_clear,
  input  logic [8:0] slot_addr,
  output logic [63:0] slot_rdata,
  output logic busy_valid,
  output logic [11:0] busy_count,
  output logic overrun,
  output logic clearing,
  input  logic boundary,
  input  logic mark_flight,
  input  logic [10:0] boundary_frame,
  output logic ended_waiting,
  output logic ended_open,
  output logic [4:0] ended_done,
  output logic ended_records,
  output logic ended_symbols,
  output logic [3:0] ended_word,
  output logic filter_req,
  output logic filter_write,
  output logic [8:0] filter_addr,
  output logic [63:0] filter_wdata,
  output logic [63:0] filter_wmask,
  input  logic [63:0] filter_rdata,
  output logic corr_req,
  output logic corr_write,
  output logic [8:0] corr_addr,
  output logic [63:0] corr_wdata,
  output logic [63:0] corr_wmask,
  input  logic [63:0] corr_rdata,
  output logic slot_ram_req,
  output logic slot_ram_write,
  output logic [8:0] slot_ram_addr,
  output logic [63:0] slot_ram_wdata,
  output logic [63:0] slot_ram_wmask,
  input  logic [63:0] slot_ram_rdata
);

  localparam int FIRST_CARRIER = lane_first_carrier(LANE);
  localparam int CARRIER_COUNT = lane_carriers(LANE);

  // register copies
  logic frame_start;
  logic [CARRIER_COUNT-1:0] carrier_enable;
  logic [CARRIER_COUNT-1:0] carrier_dpmr;
  logic [3:0] burst_offset;
  logic [12:0] sync_threshold;
  logic [12:0] sync_threshold_short;
  logic [3:0] pattern_enable;
  logic [3:0] pattern_short;
  logic [3:0] pattern_dpmr;
  logic [191:0] pattern;

  assign frame_start = disc_valid && disc_frame;

  mcrx_lane_registers #(
    .FIRST_CARRIER(FIRST_CARRIER),
    .CARRIER_COUNT(CARRIER_COUNT)
  ) u_registers (
    .clk(clk),
    .dp_rst_n(dp_rst_n),
    .frame_start(frame_start),
    .reg_bus_valid(reg_bus_valid),
    .reg_bus_addr(reg_bus_addr),
    .reg_bus_data(reg_bus_data),
    .carrier_enable(carrier_enable),
    .carrier_dpmr(carrier_dpmr),
    .burst_offset(burst_offset),
    .sync_threshold(sync_threshold),
    .sync_threshold_short(sync_threshold_short),
    .pattern_enable(pattern_enable),
    .pattern_short(pattern_short),
    .pattern_dpmr(pattern_dpmr),
    .pattern(pattern)
  );

  // datapath clock, off between frames
  logic gclk;
  logic filter_active;
  logic power_active;
  logic correlator_active;
  logic tracker_active;
  logic writer_active;
  logic writer_front_active;
  logic [4:0] compact_first;

  mcrx_clock_gate u_clock_gate (
    .clk(clk),
    .enable(disc_valid || filter_active || power_active || correlator_active || tracker_active || writer_active),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // memory clearing after datapath reset, stalled by the decision pass
  logic [8:0] clear_addr;
  logic clear_grant;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing && clear_grant) begin
      clear_addr <= clear_addr + 9'd1;
      clearing <= clear_addr != 9'd511;
    end
  end

  // symbol filter
  logic sample_valid;
  logic [4:0] sample_stream;
  logic [7:0] sample_mag;
  logic period_start;
  logic frame_begin;
  logic ended_parity;
  logic frame_tag;
  logic out_full;
  logic [4:0] out_stream;
  logic [10:0] out_frame;
  logic out_parity;
  logic out_tag;
  logic out_bank;
  logic signed [7:0] out_soft8;
  logic signed [4:0] out_soft5;
  logic out_take;
  logic history_req;
  logic history_write;
  logic [8:0] history_addr;
  logic [63:0] history_wdata;
  logic [63:0] history_wmask;

  mcrx_symbol_filter #(
    .FIRST_CARRIER(FIRST_CARRIER),
    .CARRIER_COUNT(CARRIER_COUNT)
  ) u_filter (
    .clk(clk),
    .gclk(gclk),
    .dp_rst_n(dp_rst_n),
    .disc_valid(disc_valid),
    .disc_stream(disc_stream),
    .disc_freq(disc_freq),
    .disc_mag(disc_mag),
    .disc_frame(disc_frame),
    .disc_period(disc_period),
    .disc_parity(disc_parity),
    .disc_bank(disc_bank),
    .carrier_enable(carrier_enable),
    .carrier_dpmr(carrier_dpmr),
    .sample_valid(sample_valid),
    .sample_stream(sample_stream),
    .sample_mag(sample_mag),
    .period_start(period_start),
    .frame_begin(frame_begin),
    .ended_parity(ended_parity),
    .frame_tag(frame_tag),
    .out_full(out_full),
    .out_stream(out_stream),
    .out_frame(out_frame),
    .out_parity(out_parity),
    .out_tag(out_tag),
    .out_bank(out_bank),
    .out_soft8(out_soft8),
    .out_soft5(out_soft5),
    .out_take(out_take),
    .busy_valid(busy_valid),
    .busy_count(busy_count),
    .overrun(overrun),
    .active(filter_active),
    .ram_req(history_req),
    .ram_write(history_write),
    .ram_addr(history_addr),
    .ram_wdata(history_wdata),
    .ram_wmask(history_wmask),
    .ram_rdata(filter_rdata)
  );

  assign filter_req = clearing || history_req;
  assign filter_write = clearing || history_write;
  assign filter_addr = clearing ? clear_addr : history_addr;
  assign filter_wdata = clearing ? 64'd0 : history_wdata;
  assign filter_wmask = clearing ? '1 : history_wmask;

  // branch power
  logic [3:0] power_carrier;
  logic [15:0] power_a;
  logic [15:0] power_b;

  mcrx_branch_power #(
    .CARRIER_COUNT(CARRIER_COUNT)
  ) u_power (
    .clk(clk),
    .gclk(gclk),
    .dp_rst_n(dp_rst_n),
    .sample_valid(sample_valid),
    .sample_stream(sample_stream),
    .sample_mag(sample_mag),
    .carrier_enable(carrier_enable),
    .read_carrier(power_carrier),
    .power_a(power_a),
    .power_b(power_b),
    .active(power_active)
  );

  // correlator
  logic corr_start;
  logic [4:0] corr_stream;
  logic [2:0] corr_phase;
  logic signed [4:0] corr_soft5;
  logic corr_done;
  logic [47:0] correlation;
  logic [7:0] energy;
  logic sync_req;
  logic sync_write;
  logic [8:0] sync_addr;
  logic [63:0] sync_wdata;
  logic [63:0] sync_wmask;

  mcrx_correlator u_correlator (
    .clk(clk),
    .gclk(gclk),
    .dp_rst_n(dp_rst_n),
    .start(corr_start),
    .stream(corr_stream),
    .phase(corr_phase),
    .soft5(corr_soft5),
    .pattern(pattern),
    .pattern_short(pattern_short),
    .done(corr_done),
    .correlation(correlation),
    .energy(energy),
    .active(correlator_active),
    .ram_req(sync_req),
    .ram_write(sync_write),
    .ram_addr(sync_addr),
    .ram_wdata(sync_wdata),
    .ram_wmask(sync_wmask),
    .ram_rdata(corr_rdata)
  );

  assign corr_req = clearing || sync_req;
  assign corr_write = clearing || sync_write;
  assign corr_addr = clearing ? clear_addr : sync_addr;
  assign corr_wdata = clearing ? 64'd0 : sync_wdata;
  assign corr_wmask = clearing ? '1 : sync_wmask;

  // sync decision, timing and idle state
  logic symbol_valid;
  logic [4:0] symbol_stream;
  logic [10:0] symbol_frame;
  logic symbol_bank;
  logic signed [7:0] symbol_soft8;
  logic symbol_dpmr;
  logic symbol_idle;
  logic symbol_synced;
  logic signed [6:0] symbol_offset;
  logic symbol_ready;
  logic record_valid;
  logic [3:0] record_carrier;
  logic record_second;
  logic [37:0] record_a;
  logic [37:0] record_b;
  logic record_ready;
  logic compact_valid;
  logic [3:0] compact_carrier;
  logic [1:0] compact_select;
  logic signed [3:0] compact_shift;

  mcrx_timing_tracker #(
    .CARRIER_COUNT(CARRIER_COUNT)
  ) u_tracker (
    .clk(clk),
    .gclk(gclk),
    .dp_rst_n(dp_rst_n),
    .carrier_enable(carrier_enable),
    .carrier_dpmr(carrier_dpmr),
    .burst_offset(burst_offset),
    .sync_threshold(sync_threshold),
    .sync_threshold_short(sync_threshold_short),
    .pattern_enable(pattern_enable),
    .pattern_dpmr(pattern_dpmr),
    .pattern_short(pattern_short),
    .period_start(period_start),
    .frame_begin(frame_begin),
    .ended_parity(ended_parity),
    .frame_tag(frame_tag),
    .out_full(out_full),
    .out_stream(out_stream),
    .out_frame(out_frame),
    .out_parity(out_parity),
    .out_tag(out_tag),
    .out_bank(out_bank),
    .out_soft8(out_soft8),
    .out_soft5(out_soft5),
    .out_take(out_take),
    .corr_start(corr_start),
    .corr_stream(corr_stream),
    .corr_phase(corr_phase),
    .corr_soft5(corr_soft5),
    .corr_done(corr_done),
    .correlation(correlation),
    .energy(energy),
    .power_carrier(power_carrier),
    .power_a(power_a),
    .power_b(power_b),
    .symbol_valid(symbol_valid),
    .symbol_stream(symbol_stream),
    .symbol_frame(symbol_frame),
    .symbol_bank(symbol_bank),
    .symbol_soft8(symbol_soft8),
    .symbol_dpmr(symbol_dpmr),
    .symbol_idle(symbol_idle),
    .symbol_synced(symbol_synced),
    .symbol_offset(symbol_offset),
    .symbol_ready(symbol_ready),
    .record_valid(record_valid),
    .record_carrier(record_carrier),
    .record_second(record_second),
    .record_a(record_a),
    .record_b(record_b),
    .record_ready(record_ready),
    .compact_valid(compact_valid),
    .compact_carrier(compact_carrier),
    .compact_select(compact_select),
    .compact_shift(compact_shift),
    .active(tracker_active)
  );

  // slot writer
  logic write_req;
  logic write_write;
  logic [8:0] write_addr;
  logic [63:0] write_wdata;
  logic [63:0] write_wmask;
  logic write_grant;
  logic writer_grant;
  logic read_valid;
  logic [63:0] read_data;

  mcrx_slot_writer #(
    .CARRIER_COUNT(CARRIER_COUNT)
  ) u_writer (
    .clk(clk),
    .gclk(gclk),
    .dp_rst_n(dp_rst_n),
    .burst_offset(burst_offset),
    .symbol_valid(symbol_valid),
    .symbol_stream(symbol_stream),
    .symbol_frame(symbol_frame),
    .symbol_bank(symbol_bank),
    .symbol_soft8(symbol_soft8),
    .symbol_dpmr(symbol_dpmr),
    .symbol_idle(symbol_idle),
    .symbol_synced(symbol_synced),
    .symbol_offset(symbol_offset),
    .symbol_ready(symbol_ready),
    .record_valid(record_valid),
    .record_carrier(record_carrier),
    .record_second(record_second),
    .record_a(record_a),
    .record_b(record_b),
    .record_ready(record_ready),
    .compact_valid(compact_valid),
    .compact_carrier(compact_carrier),
    .compact_select(compact_select),
    .compact_shift(compact_shift),
    .write_req(write_req),
    .write_write(write_write),
    .write_addr(write_addr),
    .write_wdata(write_wdata),
    .write_wmask(write_wmask),
    .write_grant(writer_grant),
    .read_valid(read_valid),
    .read_data(read_data),
    .active(writer_active),
    .front_active(writer_front_active),
    .compact_first(compact_first)
  );

  assign writer_grant = write_grant && !clearing;
  assign clear_grant = write_grant;

  // progress of the lane's frame for the decision pass
  // ended_done counts the carriers of the current frame whose writes are all done, and a frame that
  // begins while the tracker or writer still holds the one before it counts only once that work is out.
  // Compaction runs behind the frame in carrier order, so a carrier counts once the compaction left is
  // only for later carriers.
  logic mark_now;
  logic mark_waiting;
  logic back_quiet;
  logic front_quiet;
  logic back_stale;
  logic taken_any;
  logic [3:0] taken_carrier;
  logic taken_second;
  logic [4:0] taken_done;
  logic filter_done;
  logic frame_finished;

  assign mark_now = disc_valid && disc_frame;
  assign back_quiet = !tracker_active && !writer_active;
  assign front_quiet = !tracker_active && !writer_front_active;
  assign taken_done = {1'b0, taken_carrier} + {4'd0, taken_second};
  assign frame_finished = filter_done && back_quiet && !out_full && !back_stale;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mark_waiting <= 1'b0;
      back_stale <= 1'b0;
      taken_any <= 1'b0;
      taken_carrier <= '0;
      taken_second <= 1'b0;
      filter_done <= 1'b1;
      ended_done <= 5'd16;
    end else begin
      if (mark_now) begin
        mark_waiting <= 1'b1;
      end else if (frame_begin) begin
        mark_waiting <= 1'b0;
      end

      if (frame_begin) begin
        back_stale <= !back_quiet || out_full;
        taken_any <= 1'b0;
        filter_done <= 1'b0;
        ended_done <= '0;
      end else begin
        if (back_quiet && !out_full) begin
          back_stale <= 1'b0;
        end
        if (out_take && !back_stale) begin
          taken_any <= 1'b1;
          taken_carrier <= out_stream[4:1];
          taken_second <= out_stream[0];
        end
        if (busy_valid) begin
          filter_done <= 1'b1;
        end
        if (frame_finished) begin
          ended_done <= 5'd16;
        end else if (front_quiet && taken_any && !back_stale) begin
          ended_done <= (compact_first < taken_done) ? compact_first : taken_done;
        end
      end
    end
  end

  // at a slot boundary every frame mark already at the lanes or still in the discriminator belongs to
  // the ended period, and so does a frame that begins in the same cycle
  // What the ended period's last frame, or one before it still in the lane, can write for any d from
  // -32 to 32: DMR records and compaction near the sync commit (candidate frames 8 * OFFSET + 584 to
  // 8 * OFFSET + 647, committed four frames later), and otherwise DMR symbols from payload word
  // ended_word up.
  logic signed [13:0] frame_from_offset;
  logic signed [13:0] first_time;
  logic [7:0] first_symbol;
  logic [7:0] first_payload;
  logic commit_window;
  logic symbol_window;

  // the next frame can begin while compaction of the ended one still runs, and the ended frame then
  // stays open, with no carrier counted, until that work is out
  logic ended_tail;

  assign frame_from_offset = signed'({3'd0, boundary_frame}) - signed'({7'd0, burst_offset, 3'd0});
  assign first_time = frame_from_offset - 14'sd26;
  assign first_symbol = first_time[13] ? 8'd0 : first_time[10:3];
  assign first_payload = (first_symbol <= 8'd53) ? first_symbol : (first_symbol <= 8'd77) ? 8'd54 : first_symbol - 8'd24;
  assign commit_window = (frame_from_offset >= 14'sd584) && (frame_from_offset <= 14'sd656);
  assign symbol_window = (frame_from_offset >= -14'sd32) && (frame_from_offset <= 14'sd1080);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ended_waiting <= 1'b0;
      ended_open <= 1'b0;
      ended_tail <= 1'b0;
      ended_records <= 1'b0;
      ended_symbols <= 1'b0;
      ended_word <= '0;
    end else if (boundary) begin
      ended_waiting <= mark_flight || mark_now || (mark_waiting && !frame_begin);
      ended_open <= frame_begin || ended_done != 5'd16;
      ended_tail <= 1'b0;
      ended_records <= commit_window || (compact_first != 5'd16) || (symbol_window && first_payload <= 8'd15);
      ended_symbols <= symbol_window;
      ended_word <= (first_payload >= 8'd104) ? 4'd13 : first_payload[6:3];
    end else if (frame_begin) begin
      ended_waiting <= 1'b0;
      ended_open <= ended_waiting || (ended_open && (!back_quiet || out_full));
      ended_tail <= !ended_waiting && ended_open && (!back_quiet || out_full);
    end else if (frame_finished || (ended_tail && back_quiet && !out_full)) begin
      ended_open <= 1'b0;
      ended_tail <= 1'b0;
    end
  end

  // slot buffer port, the decision pass first
  mcrx_slot_port u_slot_port (
    .clk(clk),
    .dp_rst_n(dp_rst_n),
    .slot_req(slot_req),
    .slot_clear(slot_clear),
    .slot_addr(slot_addr),
    .slot_rdata(slot_rdata),
    .write_req(clearing || write_req),
    .write_write(clearing || write_write),
    .write_addr(clearing ? clear_addr : write_addr),
    .write_wdata(clearing ? 64'd0 : write_wdata),
    .write_wmask(clearing ? '1 : write_wmask),
    .write_grant(write_grant),
    .read_valid(read_valid),
    .read_data(read_data),
    .ram_req(slot_ram_req),
    .ram_write(slot_ram_write),
    .ram_addr(slot_ram_addr),
    .ram_wdata(slot_ram_wdata),
    .ram_wmask(slot_ram_wmask),
    .ram_rdata(slot_ram_rdata)
  );

endmodule
