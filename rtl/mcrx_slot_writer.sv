module mcrx_slot_writer
  import mcrx_pkg::*;
#(
  parameter int CARRIER_COUNT = 16
) (
  input  logic clk,
  input  logic gclk,
  input  logic dp_rst_n,
  input  logic [3:0] burst_offset,
  input  logic symbol_valid,
  input  logic [4:0] symbol_stream,
  input  logic [10:0] symbol_frame,
  input  logic symbol_bank,
  input  logic signed [7:0] symbol_soft8,
  input  logic symbol_dpmr,
  input  logic symbol_idle,
  input  logic symbol_synced,
  input  logic signed [6:0] symbol_offset,
  output logic symbol_ready,
  input  logic record_valid,
  input  logic [3:0] record_carrier,
  input  logic record_second,
  input  logic [37:0] record_a,
  input  logic [37:0] record_b,
  output logic record_ready,
  input  logic compact_valid,
  input  logic [3:0] compact_carrier,
  input  logic [1:0] compact_select,
  input  logic signed [3:0] compact_shift,
  output logic write_req,
  output logic write_write,
  output logic [8:0] write_addr,
  output logic [63:0] write_wdata,
  output logic [63:0] write_wmask,
  input  logic write_grant,
  input  logic read_valid,
  input  logic [63:0] read_data,
  output logic active,
  output logic front_active,
  output logic [4:0] compact_first
);

  // DMR burst symbol k at frame 8 * (OFFSET + k) + d
  logic signed [12:0] burst_time;
  logic [9:0] burst_symbol;
  logic burst_sample;
  logic first_half;
  logic second_half;

  assign burst_time = signed'({2'd0, symbol_frame}) - 13'(symbol_offset) - signed'({6'd0, burst_offset, 3'd0});
  assign burst_sample = !burst_time[12] && (burst_time[2:0] == 3'd0);
  assign burst_symbol = burst_time[12:3];
  assign first_half = burst_sample && !symbol_idle && (burst_symbol <= 10'd53);
  assign second_half = burst_sample && (!symbol_idle || symbol_synced) && (burst_symbol >= 10'd78) && (burst_symbol <= 10'd131);

  // idle timeslot: first half at e = -4, -2, 0, 2 as nibbles
  logic signed [12:0] phase_time;
  logic [9:0] phase_symbol;
  logic phase_sample;

  assign phase_time = signed'({2'd0, symbol_frame}) + 13'sd4 - signed'({6'd0, burst_offset, 3'd0});
  assign phase_symbol = phase_time[12:3];
  assign phase_sample = symbol_idle && !phase_time[12] && !phase_time[0] && (phase_symbol <= 10'd53);

  // dPMR symbol j at frame 16 * j + d
  logic [11:0] dpmr_time;
  logic dpmr_sample;

  assign dpmr_time = {1'b0, symbol_frame} - {8'd0, symbol_offset[3:0]};
  assign dpmr_sample = !dpmr_time[11] && (dpmr_time[3:0] == 4'd0);

  // byte position and nibble select
  logic store;
  logic [6:0] position;
  logic [1:0] nibble;

  always_comb begin
    store = 1'b0;
    position = '0;
    nibble = 2'b00;
    if (symbol_dpmr) begin
      // symbol 0 alternates between positions 0 and 72 with the bank,
      // since the decision pass reads the last period's symbol 0 while
      // the new one is written
      store = dpmr_sample;
      position = (dpmr_time[10:4] != 7'd0) ? dpmr_time[10:4] : symbol_bank ? 7'd72 : 7'd0;
    end else if (phase_sample) begin
      store = 1'b1;
      position = {phase_symbol[5:0], phase_time[2]};
      nibble = {1'b1, phase_time[1]};
    end else begin
      store = first_half || second_half;
      position = second_half ? 7'(burst_symbol - 10'd24) : burst_symbol[6:0];
    end
  end

  // pending symbol write, none past frame 1,151
  logic symbol_pending;
  logic [8:0] symbol_addr;
  logic [2:0] symbol_lane;
  logic [1:0] symbol_nibble;
  logic [7:0] symbol_data;
  logic symbol_store;

  assign symbol_ready = !symbol_pending;
  assign symbol_store = symbol_valid && store && (symbol_frame <= 11'd1151);

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      symbol_addr <= '0;
      symbol_lane <= '0;
      symbol_nibble <= '0;
      symbol_data <= '0;
    end else if (symbol_store && !symbol_pending) begin
      symbol_addr <= {symbol_stream, position[6:3]};
      symbol_lane <= position[2:0];
      symbol_nibble <= nibble;
      symbol_data <= nibble[1] ? {2{symbol_soft8[7:4]}} : symbol_soft8;
    end
  end

  // record words, branch A first, held by the tracker until both are written
  logic [1:0] record_pending;

  assign record_ready = record_pending == 2'b00;

  // compaction of an idle timeslot's first half after its sync: byte k
  // becomes the chosen nibble of pair k + s (bytes 2(k + s) and
  // 2(k + s) + 1), or 0 outside pairs 0 to 53. Output word w reads the
  // three words from 2w + (s >>> 2) up, none of them below word w, so the
  // words are built in rising order in place for every s from -4 to 4.
  typedef enum logic [2:0] {
    FREE,
    READ,
    COLLECT,
    ALIGN,
    WRITE
  } compact_state_t;

  compact_state_t compact_state;
  logic [CARRIER_COUNT-1:0] compact_pending;
  logic [1:0] compact_choice [CARRIER_COUNT];
  logic signed [3:0] compact_offset [CARRIER_COUNT];
  logic [3:0] compact_next;
  logic [3:0] work_carrier;
  logic work_branch;
  logic [2:0] work_word;
  logic [1:0] work_select;
  logic signed [3:0] work_shift;
  logic signed [4:0] word_step;
  logic signed [4:0] next_index;
  logic signed [4:0] read_index;
  logic signed [4:0] return_index;
  logic [1:0] read_count;
  logic [1:0] return_count;
  logic [15:0] nibbles_read;
  logic [15:0] nibbles_kept;
  logic [47:0] window;
  logic [31:0] aligned;
  logic [31:0] nibbles_out;
  logic compact_grant;
  logic compact_start;
  logic compact_last;

  always_comb begin
    compact_next = '0;
    for (int carrier = CARRIER_COUNT - 1; carrier >= 0; carrier--) begin
      if (compact_pending[carrier]) begin
        compact_next = 4'(carrier);
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_nibble
    assign nibbles_read[4*index +: 4] = read_data[16*index + 4*work_select +: 4];
  end

  // words outside the first half read as 0, and so do pairs 54 and 55
  always_comb begin
    nibbles_kept = nibbles_read;
    if ((return_index < 5'sd0) || (return_index > 5'sd13)) begin
      nibbles_kept = '0;
    end else if (return_index == 5'sd13) begin
      nibbles_kept[15:8] = '0;
    end
  end

  always_comb begin
    case (work_shift[1:0])
      2'd0: aligned = window[31:0];
      2'd1: aligned = window[35:4];
      2'd2: aligned = window[39:8];
      default: aligned = window[43:12];
    endcase
  end

  assign compact_start = (compact_state == FREE) && (compact_pending != '0);
  assign compact_last = work_branch && (work_word == 3'd6);
  assign word_step = 5'(work_shift >>> 2);
  assign next_index = (work_word == 3'd6) ? word_step : signed'({1'b0, work_word + 3'd1, 1'b0}) + word_step;

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      work_carrier <= '0;
      work_branch <= 1'b0;
      work_word <= '0;
      work_select <= '0;
      work_shift <= '0;
      read_index <= '0;
      return_index <= '0;
      window <= '0;
      nibbles_out <= '0;
      for (int carrier = 0; carrier < CARRIER_COUNT; carrier++) begin
        compact_choice[carrier] <= '0;
        compact_offset[carrier] <= '0;
      end
    end else begin
      if (compact_valid) begin
        compact_choice[compact_carrier] <= compact_select;
        compact_offset[compact_carrier] <= compact_shift;
      end
      if (compact_start) begin
        work_carrier <= compact_next;
        work_branch <= 1'b0;
        work_word <= '0;
        work_select <= compact_choice[compact_next];
        work_shift <= compact_offset[compact_next];
        read_index <= 5'(compact_offset[compact_next] >>> 2);
        return_index <= 5'(compact_offset[compact_next] >>> 2);
      end else if ((compact_state == WRITE) && compact_grant) begin
        work_branch <= work_branch ^ (work_word == 3'd6);
        work_word <= (work_word == 3'd6) ? 3'd0 : work_word + 3'd1;
        read_index <= next_index;
        return_index <= next_index;
      end else begin
        if ((compact_state == READ) && compact_grant) begin
          read_index <= read_index + 5'sd1;
        end
        if (read_valid) begin
          return_index <= return_index + 5'sd1;
        end
      end
      if (read_valid) begin
        window <= {nibbles_kept, window[47:16]};
      end
      if (compact_state == ALIGN) begin
        nibbles_out <= aligned;
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      compact_state <= FREE;
      compact_pending <= '0;
      read_count <= '0;
      return_count <= '0;
    end else begin
      for (int carrier = 0; carrier < CARRIER_COUNT; carrier++) begin
        if (compact_valid && (compact_carrier == 4'(carrier))) begin
          compact_pending[carrier] <= 1'b1;
        end else if (compact_start && (compact_next == 4'(carrier))) begin
          compact_pending[carrier] <= 1'b0;
        end
      end
      if ((compact_state == READ) && compact_grant) begin
        read_count <= read_count + 2'd1;
      end else if (compact_state != READ) begin
        read_count <= '0;
      end
      if (compact_state == ALIGN) begin
        return_count <= '0;
      end else if (read_valid) begin
        return_count <= return_count + 2'd1;
      end
      case (compact_state)
        FREE: begin
          if (compact_start) begin
            compact_state <= READ;
          end
        end
        READ: begin
          if (compact_grant && (read_count == 2'd2)) begin
            compact_state <= COLLECT;
          end
        end
        COLLECT: begin
          if (read_valid && (return_count == 2'd2)) begin
            compact_state <= ALIGN;
          end
        end
        ALIGN: compact_state <= WRITE;
        default: begin
          if (compact_grant && compact_last) begin
            compact_state <= FREE;
          end else if (compact_grant) begin
            compact_state <= READ;
          end
        end
      endcase
    end
  end

  // one request a cycle: records, then the symbol, then compaction
  logic compact_request;
  logic [63:0] compact_data;

  assign compact_request = (compact_state == READ) || (compact_state == WRITE);
  assign compact_grant = write_grant && (record_pending == 2'b00) && !symbol_pending;

  for (genvar index = 0; index < 8; index++) begin : g_byte
    assign compact_data[8*index +: 8] = {nibbles_out[4*index +: 4], 4'd0};
  end

  always_comb begin
    write_req = 1'b1;
    write_write = 1'b1;
    write_addr = '0;
    write_wdata = '0;
    write_wmask = '1;
    if (record_pending != 2'b00) begin
      write_addr = {record_carrier, !record_pending[1], 3'b111, !record_second};
      write_wdata = {26'd0, record_pending[1] ? record_a : record_b};
    end else if (symbol_pending) begin
      write_addr = symbol_addr;
      write_wdata = {8{symbol_data}};
      write_wmask = {56'd0, symbol_nibble[1] ? (symbol_nibble[0] ? 8'hF0 : 8'h0F) : 8'hFF} << {symbol_lane, 3'd0};
    end else begin
      write_req = compact_request;
      write_write = compact_state == WRITE;
      write_addr = {work_carrier, work_branch, (compact_state == WRITE) ? {1'b0, work_word} : read_index[3:0]};
      write_wdata = compact_data;
      write_wmask = (work_word == 3'd6) ? 64'h0000_FFFF_FFFF_FFFF : '1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      symbol_pending <= 1'b0;
      record_pending <= 2'b00;
    end else begin
      if (symbol_store && !symbol_pending) begin
        symbol_pending <= 1'b1;
      end else if (write_grant && (record_pending == 2'b00)) begin
        symbol_pending <= 1'b0;
      end
      if (record_valid) begin
        record_pending <= 2'b11;
      end else if (write_grant) begin
        record_pending <= {1'b0, record_pending[1]};
      end
    end
  end

  assign front_active = symbol_pending || (record_pending != 2'b00) || compact_valid || record_valid;
  assign active = front_active || (compact_state != FREE) || (compact_pending != '0);

  // lowest carrier with compaction left, 16 for none
  always_comb begin
    compact_first = 5'd16;
    if (compact_pending != '0) begin
      compact_first = {1'b0, compact_next};
    end
    if ((compact_state != FREE) && ({1'b0, work_carrier} < compact_first)) begin
      compact_first = {1'b0, work_carrier};
    end
  end

endmodule
