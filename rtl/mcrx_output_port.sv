module mcrx_output_port
  import mcrx_pkg::*;
(
  input  logic clk,
  input  logic rst_clk_n,
  input  logic dp_rst_n,
  input  logic dp_in_reset,
  input  logic test_enable,
  input  logic out_wr,
  input  logic [8:0] out_addr,
  input  logic [31:0] out_wdata,
  input  logic pass_done,
  output logic ram_req,
  output logic ram_write,
  output logic [8:0] ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,
  output logic out_clk,
  output logic [7:0] out_data,
  output logic out_valid,
  output logic output_busy
);

  // out_clk divider, running whenever rst_n is high
  logic clock_high;
  logic clock_phase;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      clock_high <= 1'b0;
      clock_phase <= 1'b0;
    end else begin
      clock_high <= clock_high ^ clock_phase;
      clock_phase <= !clock_phase;
    end
  end

  sg13g2_buf_4 u_out_clk_buf (
    .A(clock_high),
    .X(out_clk)
  );

  // out_clk rose at the start of the update cycle, and the data flops change at its end
  logic read_cycle;
  logic update_cycle;

  assign read_cycle = !clock_high && !clock_phase;
  assign update_cycle = clock_high && !clock_phase;

  // stream state on the free clock
  logic busy;
  logic finished;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      busy <= 1'b0;
    end else if (pass_done) begin
      busy <= 1'b1;
    end else if (update_cycle && finished) begin
      busy <= 1'b0;
    end
  end

  assign output_busy = busy;

  // a data path reset clears the pins in the next update cycle, however
  // short it is, so the clear keeps the output timing of a byte
  logic clear_pending;
  logic clear_pins;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      clear_pending <= 1'b0;
    end else if (dp_in_reset) begin
      clear_pending <= 1'b1;
    end else if (update_cycle) begin
      clear_pending <= 1'b0;
    end
  end

  assign clear_pins = update_cycle && (dp_in_reset || clear_pending);

  logic read_clk;

  mcrx_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy || dp_in_reset || clear_pending),
    .test_enable(test_enable),
    .gclk(read_clk)
  );

  // readout: each word is read two cycles before its first byte goes out
  logic [11:0] sent;
  logic [23:0] rest;
  logic streaming;
  logic read_now;
  logic emit;
  logic [7:0] data_next;
  logic valid_next;

  assign finished = sent[11];
  assign read_now = busy && read_cycle && sent[1:0] == 2'd0 && !finished;
  assign emit = update_cycle && streaming;

  always_comb begin
    data_next = out_data;
    valid_next = out_valid;
    if (clear_pins) begin
      data_next = '0;
      valid_next = 1'b0;
    end else if (emit) begin
      valid_next = !finished;
      if (!finished) begin
        data_next = (sent[1:0] == 2'd0) ? ram_rdata[31:24] : rest[23:16];
      end
    end
  end

  // pins, cleared at once only by rst_n
  always_ff @(posedge read_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data <= data_next;
      out_valid <= valid_next;
    end
  end

  always_ff @(posedge read_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sent <= '0;
      rest <= '0;
      streaming <= 1'b0;
    end else begin
      if (read_now) begin
        streaming <= 1'b1;
      end else if (emit && finished) begin
        streaming <= 1'b0;
      end
      if (emit) begin
        sent <= finished ? 12'd0 : sent + 12'd1;
        rest <= (sent[1:0] == 2'd0) ? ram_rdata[23:0] : {rest[15:0], 8'd0};
      end
    end
  end

  // the pass waits for the stream to end, so a write and a read never meet, and a write wins
  assign ram_req = out_wr || read_now;
  assign ram_write = out_wr;
  assign ram_addr = out_wr ? out_addr : sent[10:2];
  assign ram_wdata = out_wdata;

  // out_data and out_valid change only at the end of the update cycle,
  // checked at the pins so that a clear at any other time also fails
  always_ff @(posedge clk) begin
    if (rst_clk_n && $past(rst_clk_n) && {out_valid, out_data} != $past({out_valid, out_data})) begin
      assert ($past(out_clk && !clock_phase));
    end
  end

endmodule
