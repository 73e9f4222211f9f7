module mcrx_demux
  import mcrx_pkg::*;
(
  input  logic clk,
  input  logic dp_rst_n,
  input  logic a_empty,
  input  logic [7:0] a_byte,
  input  logic a_frame,
  output logic a_pop,
  input  logic b_empty,
  input  logic [7:0] b_byte,
  input  logic b_frame,
  output logic b_pop,
  input  logic strobe_pulse,
  input  logic parity,
  input  logic bank,
  output logic dmx_valid,
  output logic [5:0] dmx_stream,
  output logic [15:0] dmx_i,
  output logic [15:0] dmx_q,
  output logic dmx_frame,
  output logic dmx_period,
  output logic dmx_parity,
  output logic dmx_bank
);

  logic [1:0] fifo_empty;
  logic [7:0] fifo_byte [2];
  logic [1:0] fifo_frame;
  logic [1:0] take;
  logic [1:0] release_word;
  logic [1:0] held_valid;
  logic [31:0] held_word [2];
  logic [4:0] held_carrier [2];
  logic [1:0] held_frame;
  logic b_next;
  logic pair;
  logic emit_a;
  logic emit_b;
  logic frame_start;
  logic period_pending;

  assign fifo_empty = {b_empty, a_empty};
  assign fifo_byte[0] = a_byte;
  assign fifo_byte[1] = b_byte;
  assign fifo_frame = {b_frame, a_frame};
  assign a_pop = take[0];
  assign b_pop = take[1];

  // byte assembly, one word per branch
  for (genvar branch = 0; branch < 2; branch++) begin : g_branch
    logic [6:0] byte_count;
    logic [6:0] position;
    logic [23:0] partial;
    logic partial_frame;

    // a frame flag restarts the carrier count, even inside a word
    assign position = fifo_frame[branch] ? 7'd0 : byte_count;
    assign take[branch] = !fifo_empty[branch] && !(position[1:0] == 2'd3 && held_valid[branch]);

    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        byte_count <= '0;
        partial <= '0;
        partial_frame <= 1'b0;
      end else if (take[branch]) begin
        byte_count <= position + 1'b1;
        case (position[1:0])
          2'd0: begin
            partial[23:16] <= fifo_byte[branch];
            partial_frame <= fifo_frame[branch];
          end
          2'd1: partial[15:8] <= fifo_byte[branch];
          2'd2: partial[7:0] <= fifo_byte[branch];
          default: ;
        endcase
      end
    end

    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        held_valid[branch] <= 1'b0;
        held_word[branch] <= '0;
        held_carrier[branch] <= '0;
        held_frame[branch] <= 1'b0;
      end else if (take[branch] && position[1:0] == 2'd3) begin
        held_valid[branch] <= 1'b1;
        held_word[branch] <= {partial, fifo_byte[branch]};
        held_carrier[branch] <= position[6:2];
        held_frame[branch] <= partial_frame;
      end else if (release_word[branch]) begin
        held_valid[branch] <= 1'b0;
      end
    end
  end

  // pairing, branch a first. Words that do not pair, after a restart on
  // one branch or a lost byte, are dropped one a cycle. The word without a
  // frame flag goes first, otherwise the one with the lower carrier.
  assign pair = held_valid[0] && held_valid[1] && !b_next;
  assign emit_a = pair && held_carrier[0] == held_carrier[1] && held_frame[0] == held_frame[1];
  assign emit_b = b_next;
  assign frame_start = emit_a && held_frame[0];

  always_comb begin
    release_word = 2'b00;
    if (emit_b) begin
      release_word[1] = 1'b1;
    end else if (emit_a) begin
      release_word[0] = 1'b1;
    end else if (pair) begin
      if (held_frame[0] != held_frame[1]) begin
        release_word[0] = !held_frame[0];
        release_word[1] = !held_frame[1];
      end else if (held_carrier[0] < held_carrier[1]) begin
        release_word[0] = 1'b1;
      end else begin
        release_word[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      b_next <= 1'b0;
    end else begin
      b_next <= emit_a;
    end
  end

  // a strobe pulse marks the next frame start decided at least one cycle
  // later, when the parity input has already moved on
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      period_pending <= 1'b0;
    end else if (strobe_pulse) begin
      period_pending <= 1'b1;
    end else if (frame_start) begin
      period_pending <= 1'b0;
    end
  end

  // sample output
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dmx_valid <= 1'b0;
      dmx_stream <= '0;
      dmx_i <= '0;
      dmx_q <= '0;
      dmx_frame <= 1'b0;
      dmx_period <= 1'b0;
      dmx_parity <= 1'b0;
      dmx_bank <= 1'b0;
    end else begin
      dmx_valid <= emit_a || emit_b;
      dmx_frame <= frame_start;
      dmx_period <= frame_start && period_pending;
      if (emit_b) begin
        dmx_stream <= {held_carrier[1], 1'b1};
        dmx_i <= held_word[1][31:16];
        dmx_q <= held_word[1][15:0];
      end else if (emit_a) begin
        dmx_stream <= {held_carrier[0], 1'b0};
        dmx_i <= held_word[0][31:16];
        dmx_q <= held_word[0][15:0];
      end
      if (frame_start) begin
        dmx_parity <= parity;
        dmx_bank <= bank;
      end
    end
  end

endmodule
