module mcrx_symbol_filter
  import mcrx_pkg::*;
#(
  parameter int FIRST_CARRIER = 0,
  parameter int CARRIER_COUNT = 16
) (
  input  logic clk,
  input  logic gclk,
  input  logic dp_rst_n,
  input  logic disc_valid,
  input  logic [5:0] disc_stream,
  input  logic [15:0] disc_freq,
  input  logic [7:0] disc_mag,
  input  logic disc_frame,
  input  logic disc_period,
  input  logic disc_parity,
  input  logic disc_bank,
  input  logic [CARRIER_COUNT-1:0] carrier_enable,
  input  logic [CARRIER_COUNT-1:0] carrier_dpmr,
  output logic sample_valid,
  output logic [4:0] sample_stream,
  output logic [7:0] sample_mag,
  output logic period_start,
  output logic frame_begin,
  output logic ended_parity,
  output logic frame_tag,
  output logic out_full,
  output logic [4:0] out_stream,
  output logic [10:0] out_frame,
  output logic out_parity,
  output logic out_tag,
  output logic out_bank,
  output logic signed [7:0] out_soft8,
  output logic signed [4:0] out_soft5,
  input  logic out_take,
  output logic busy_valid,
  output logic [11:0] busy_count,
  output logic overrun,
  output logic active,
  output logic ram_req,
  output logic ram_write,
  output logic [8:0] ram_addr,
  output logic [63:0] ram_wdata,
  output logic [63:0] ram_wmask,
  input  logic [63:0] ram_rdata
);

  localparam int STREAM_COUNT = 2 * CARRIER_COUNT;
  localparam logic [5:0] FIRST_STREAM = 6'(2 * FIRST_CARRIER);

  // sample intake
  logic [5:0] local_stream;
  logic own_sample;
  logic frame_start;

  assign local_stream = disc_stream - FIRST_STREAM;
  assign own_sample = disc_valid && (local_stream < 6'(STREAM_COUNT));

  // every lane starts the frame on its carrier 0 sample, so a frame that
  // brings a lane none of its samples still counts there
  assign frame_start = disc_valid && disc_frame;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sample_valid <= 1'b0;
      period_start <= 1'b0;
      frame_begin <= 1'b0;
    end else begin
      sample_valid <= own_sample;
      period_start <= frame_start && disc_period;
      frame_begin <= frame_start;
    end
  end

  // sample register and frame context (ring index of the history, frame
  // in the period, parity)
  logic [15:0] sample_freq;
  logic [5:0] ring;
  logic [10:0] frame;
  logic [10:0] frame_next;
  logic parity;
  logic bank;

  // after frame 2,031 the count repeats 2,016 to 2,031, so a long period
  // never reaches the frames that store again and t mod 16 runs on. 2,047
  // is kept for the reset value, one below frame 0.
  assign frame_next = {frame[10:4] + 7'(frame[3:0] == 4'd15 && frame[10:4] != 7'd126), frame[3:0] + 4'd1};

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sample_stream <= '0;
      sample_freq <= '0;
      sample_mag <= '0;
      // one below zero, so the first frame after reset is frame 0
      ring <= 6'd63;
      frame <= 11'd2047;
      parity <= 1'b0;
      ended_parity <= 1'b0;
      bank <= 1'b0;
    end else begin
      if (own_sample) begin
        sample_stream <= local_stream[4:0];
        sample_freq <= disc_freq;
        sample_mag <= disc_mag;
      end
      if (frame_start) begin
        ring <= ring + 6'd1;
        frame <= disc_period ? 11'd0 : frame_next;
        parity <= disc_period ? disc_parity : parity;
        ended_parity <= parity;
        bank <= disc_period ? disc_bank : bank;
      end
    end
  end

  // the low ring bit tells a stream's frame from the frame before it
  assign frame_tag = ring[0];

  // history writes come first, word reads take the free cycles
  logic read_issue;
  logic [4:0] issue_stream;
  logic [3:0] issue_word;

  assign ram_req = sample_valid || read_issue;
  assign ram_write = sample_valid;
  assign ram_addr = sample_valid ? {sample_stream, ring[5:2]} : {issue_stream, issue_word};
  assign ram_wdata = {4{sample_freq}};
  assign ram_wmask = 64'hFFFF << {ring[1:0], 4'd0};

  // streams whose sample of this frame is already in the history
  logic written_any;
  logic [4:0] written_stream;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      written_any <= 1'b0;
      written_stream <= '0;
    end else if (frame_start) begin
      written_any <= 1'b0;
    end else if (sample_valid) begin
      written_any <= 1'b1;
      written_stream <= sample_stream;
    end
  end

  // stream selection, disabled carriers skipped
  logic frame_active;
  logic issuing;
  logic [4:0] next_carrier;
  logic next_branch;
  logic [15:0] enable_wide;
  logic [15:0] dpmr_wide;
  logic selection_done;
  logic stream_ready;
  logic stream_start;
  logic skip_carrier;

  assign enable_wide = 16'(carrier_enable);
  assign dpmr_wide = 16'(carrier_dpmr);
  assign selection_done = next_carrier == 5'(CARRIER_COUNT);
  assign stream_ready = written_any && (written_stream >= {next_carrier[3:0], next_branch});
  assign skip_carrier = frame_active && !issuing && !selection_done && !enable_wide[next_carrier[3:0]];
  assign stream_start = frame_active && !issuing && !selection_done && enable_wide[next_carrier[3:0]] && stream_ready;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      next_carrier <= '0;
      next_branch <= 1'b0;
    end else if (frame_start) begin
      next_carrier <= '0;
      next_branch <= 1'b0;
    end else if (skip_carrier) begin
      next_carrier <= next_carrier + 5'd1;
      next_branch <= 1'b0;
    end else if (stream_start) begin
      next_carrier <= next_carrier + 5'(next_branch);
      next_branch <= !next_branch;
    end
  end

  // word reads, at most two words buffered or in flight
  logic [5:0] issue_ring;
  logic [10:0] issue_frame;
  logic issue_parity;
  logic issue_bank;
  logic issue_dpmr;
  logic [1:0] read_pending;
  logic head_valid;
  logic second_valid;
  logic pop;
  logic [2:0] occupancy;

  assign occupancy = 3'(head_valid) + 3'(second_valid) + 3'(read_pending[0]) + 3'(read_pending[1]) - 3'(pop);
  assign read_issue = issuing && !sample_valid && (occupancy < 3'd2);

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      issue_stream <= '0;
      issue_word <= '0;
      issue_ring <= '0;
      issue_frame <= '0;
      issue_parity <= 1'b0;
      issue_bank <= 1'b0;
      issue_dpmr <= 1'b0;
    end else if (stream_start) begin
      issue_stream <= {next_carrier[3:0], next_branch};
      issue_word <= '0;
      issue_ring <= ring;
      issue_frame <= frame;
      issue_parity <= parity;
      issue_bank <= bank;
      issue_dpmr <= dpmr_wide[next_carrier[3:0]];
    end else if (read_issue) begin
      issue_word <= issue_word + 4'd1;
    end
  end

  // word queue
  logic [63:0] head_word;
  logic [63:0] second_word;
  logic [5:0] feed_position;

  assign pop = head_valid && (feed_position[1:0] == 2'd3);

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      head_word <= '0;
      second_word <= '0;
    end else if (read_pending[1]) begin
      if (!head_valid || (pop && !second_valid)) begin
        head_word <= ram_rdata;
      end else if (pop) begin
        head_word <= second_word;
        second_word <= ram_rdata;
      end else begin
        second_word <= ram_rdata;
      end
    end else if (pop) begin
      head_word <= second_word;
    end
  end

  // tap feed: ring position r meets coefficient (n - r) mod 64
  logic [5:0] feed_ring;
  logic feed_dpmr;
  logic [4:0] feed_stream;
  logic [10:0] feed_frame;
  logic feed_parity;
  logic feed_bank;
  logic [5:0] tap_ring;
  logic tap_dpmr;
  logic signed [15:0] tap_coeff;
  logic first_tap;
  logic last_tap;

  assign first_tap = feed_position == 6'd0;
  assign last_tap = feed_position == 6'd63;
  assign tap_ring = first_tap ? issue_ring : feed_ring;
  assign tap_dpmr = first_tap ? issue_dpmr : feed_dpmr;

  mcrx_coeff_rom u_coeff_rom (
    .dpmr(tap_dpmr),
    .tap(tap_ring - feed_position),
    .coeff(tap_coeff)
  );

  logic [4:0] end_stream;
  logic [10:0] end_frame;
  logic end_parity;
  logic end_tag;
  logic end_bank;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      feed_position <= '0;
      feed_ring <= '0;
      feed_dpmr <= 1'b0;
      feed_stream <= '0;
      feed_frame <= '0;
      feed_parity <= 1'b0;
      feed_bank <= 1'b0;
      end_stream <= '0;
      end_frame <= '0;
      end_parity <= 1'b0;
      end_tag <= 1'b0;
      end_bank <= 1'b0;
    end else if (head_valid) begin
      feed_position <= feed_position + 6'd1;
      if (first_tap) begin
        feed_ring <= issue_ring;
        feed_dpmr <= issue_dpmr;
        feed_stream <= issue_stream;
        feed_frame <= issue_frame;
        feed_parity <= issue_parity;
        feed_bank <= issue_bank;
      end
      if (last_tap) begin
        end_stream <= feed_stream;
        end_frame <= feed_frame;
        end_parity <= feed_parity;
        end_tag <= feed_ring[0];
        end_bank <= feed_bank;
      end
    end
  end

  // multiply in two stages, then accumulate
  logic signed [15:0] tap_sample;
  logic signed [15:0] stage_sample;
  logic signed [15:0] stage_coeff;
  logic signed [23:0] product_high;
  logic signed [23:0] product_low;
  logic signed [31:0] product;
  logic signed [33:0] accumulator;
  logic stage_first;
  logic stage_last;
  logic partial_first;
  logic partial_last;
  logic product_first;
  logic product_last;
  logic [2:0] mac_valid;

  assign tap_sample = head_word[{feed_position[1:0], 4'd0} +: 16];

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stage_sample <= '0;
      stage_coeff <= '0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      product_high <= '0;
      product_low <= '0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      product <= '0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      accumulator <= '0;
    end else begin
      stage_sample <= tap_sample;
      stage_coeff <= tap_coeff;
      stage_first <= first_tap;
      stage_last <= last_tap;
      product_high <= stage_sample * signed'(stage_coeff[15:8]);
      product_low <= stage_sample * signed'({1'b0, stage_coeff[7:0]});
      partial_first <= stage_first;
      partial_last <= stage_last;
      product <= (32'(product_high) <<< 8) + 32'(product_low);
      product_first <= partial_first;
      product_last <= partial_last;
      if (mac_valid[2]) begin
        accumulator <= (product_first ? 34'sd0 : accumulator) + 34'(product);
      end
    end
  end

  // y = sat16(sum >>> 15), then the two soft symbols
  logic accumulated_last;
  logic signed [18:0] sum_scaled;
  logic signed [15:0] filtered;
  logic signed [10:0] soft8_wide;
  logic signed [7:0] soft5_wide;

  assign sum_scaled = 19'(accumulator >>> 15);
  assign filtered = (sum_scaled > 19'sd32767) ? 16'sd32767 : (sum_scaled < -19'sd32767) ? -16'sd32767 : 16'(sum_scaled);
  assign soft8_wide = 11'(filtered >>> 5);
  assign soft5_wide = 8'(filtered >>> 8);

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_stream <= '0;
      out_frame <= '0;
      out_parity <= 1'b0;
      out_tag <= 1'b0;
      out_bank <= 1'b0;
      out_soft8 <= '0;
      out_soft5 <= '0;
    end else if (accumulated_last) begin
      out_stream <= end_stream;
      out_frame <= end_frame;
      out_parity <= end_parity;
      out_tag <= end_tag;
      out_bank <= end_bank;
      out_soft8 <= (soft8_wide > 11'sd127) ? 8'sd127 : (soft8_wide < -11'sd127) ? -8'sd127 : 8'(soft8_wide);
      out_soft5 <= (soft5_wide > 8'sd15) ? 5'sd15 : (soft5_wide < -8'sd15) ? -5'sd15 : 5'(soft5_wide);
    end
  end

  // busy time of a frame, from its carrier 0 sample to its last filter output
  logic frame_busy;
  logic work_left;

  assign work_left = frame_active || issuing || head_valid || second_valid || (read_pending != 2'b00) || (mac_valid != 3'b000) || accumulated_last;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      busy_count <= '0;
    end else if (frame_start) begin
      busy_count <= 12'd1;
    end else if (frame_busy && (busy_count != 12'hFFF)) begin
      busy_count <= busy_count + 12'd1;
    end
  end

  // control flags on the free clock, since they open the clock gate
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      frame_active <= 1'b0;
      issuing <= 1'b0;
      read_pending <= 2'b00;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      mac_valid <= 3'b000;
      accumulated_last <= 1'b0;
      out_full <= 1'b0;
      frame_busy <= 1'b0;
      busy_valid <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (frame_active && !issuing && selection_done) begin
        frame_active <= 1'b0;
      end

      if (stream_start) begin
        issuing <= 1'b1;
      end else if (read_issue && (issue_word == 4'd15)) begin
        issuing <= 1'b0;
      end

      read_pending <= {read_pending[0], read_issue};

      if (read_pending[1]) begin
        head_valid <= 1'b1;
        second_valid <= head_valid && !(pop && !second_valid);
      end else if (pop) begin
        head_valid <= second_valid;
        second_valid <= 1'b0;
      end

      mac_valid <= {mac_valid[1:0], head_valid};
      accumulated_last <= mac_valid[2] && product_last;

      if (accumulated_last) begin
        out_full <= 1'b1;
      end else if (out_take) begin
        out_full <= 1'b0;
      end

      busy_valid <= frame_busy && !frame_start && !work_left;
      if (frame_start) begin
        frame_busy <= 1'b1;
      end else if (!work_left) begin
        frame_busy <= 1'b0;
      end

      overrun <= frame_start && frame_busy;
    end
  end

  assign active = sample_valid || period_start || frame_busy || work_left || out_full || busy_valid;

endmodule
