module mcrx_discriminator
  import mcrx_pkg::*;
(
  input  logic clk,
  input  logic dp_rst_n,
  input  logic test_enable,
  input  logic dmx_valid,
  input  logic [5:0] dmx_stream,
  input  logic [15:0] dmx_i,
  input  logic [15:0] dmx_q,
  input  logic dmx_frame,
  input  logic dmx_period,
  input  logic dmx_parity,
  input  logic dmx_bank,
  output logic disc_valid,
  output logic [5:0] disc_stream,
  output logic [15:0] disc_freq,
  output logic [7:0] disc_mag,
  output logic disc_frame,
  output logic disc_period,
  output logic disc_parity,
  output logic disc_bank
);

  // pre-rotation with iteration 0, then one iteration a stage, because two
  // chained 18-bit iterations need about 7.4 ns at the slow corner. The last
  // iteration shares the output stage with the phase difference.
  localparam int STAGES = 13;

  function automatic logic [15:0] atan_step(input int step);
    case (step)
      0: atan_step = 16'd8192;
      1: atan_step = 16'd4836;
      2: atan_step = 16'd2555;
      3: atan_step = 16'd1297;
      4: atan_step = 16'd651;
      5: atan_step = 16'd326;
      6: atan_step = 16'd163;
      7: atan_step = 16'd81;
      8: atan_step = 16'd41;
      9: atan_step = 16'd20;
      10: atan_step = 16'd10;
      11: atan_step = 16'd5;
      12: atan_step = 16'd3;
      default: atan_step = 16'd1;
    endcase
  endfunction

  logic gclk;
  logic gate_enable;
  logic [STAGES:1] stage_valid;
  logic signed [17:0] stage_x [1:STAGES];
  logic signed [17:0] stage_y [1:STAGES];
  logic [15:0] stage_z [1:STAGES];
  logic [STAGES:1][5:0] stage_stream;
  logic [STAGES:1] stage_frame;
  logic [STAGES:1] stage_period;
  logic [STAGES:1] stage_parity;
  logic [STAGES:1] stage_bank;
  logic [15:0] previous_phase [STREAMS];

  // valid flags stay on the free clock, because they open the pipeline gate
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stage_valid <= '0;
      disc_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], dmx_valid};
      disc_valid <= stage_valid[STAGES];
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stage_stream <= '0;
    end else begin
      stage_stream <= {stage_stream[STAGES-1:1], dmx_stream};
    end
  end

  assign gate_enable = dmx_valid || (stage_valid != '0) || disc_valid;

  mcrx_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // pre-rotation into the right half plane, then iteration 0
  logic signed [17:0] rotated_x;
  logic signed [17:0] rotated_y;
  logic [15:0] rotated_z;

  always_comb begin
    if (dmx_i[15]) begin
      rotated_x = -18'(signed'(dmx_i));
      rotated_y = -18'(signed'(dmx_q));
      rotated_z = 16'd32768;
    end else begin
      rotated_x = 18'(signed'(dmx_i));
      rotated_y = 18'(signed'(dmx_q));
      rotated_z = 16'd0;
    end
  end

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stage_x[1] <= '0;
      stage_y[1] <= '0;
      stage_z[1] <= '0;
      stage_frame[1] <= 1'b0;
      stage_period[1] <= 1'b0;
      stage_parity[1] <= 1'b0;
      stage_bank[1] <= 1'b0;
    end else begin
      if (!rotated_y[17]) begin
        stage_x[1] <= rotated_x + rotated_y;
        stage_y[1] <= rotated_y - rotated_x;
        stage_z[1] <= rotated_z + atan_step(0);
      end else begin
        stage_x[1] <= rotated_x - rotated_y;
        stage_y[1] <= rotated_y + rotated_x;
        stage_z[1] <= rotated_z - atan_step(0);
      end
      stage_frame[1] <= dmx_valid && dmx_frame;
      stage_period[1] <= dmx_valid && dmx_period;
      stage_parity[1] <= dmx_parity;
      stage_bank[1] <= dmx_bank;
    end
  end

  // iterations 1 to 12
  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_stage
    localparam int STEP = stage - 1;

    always_ff @(posedge gclk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        stage_x[stage] <= '0;
        stage_y[stage] <= '0;
        stage_z[stage] <= '0;
        stage_frame[stage] <= 1'b0;
        stage_period[stage] <= 1'b0;
        stage_parity[stage] <= 1'b0;
        stage_bank[stage] <= 1'b0;
      end else begin
        if (!stage_y[stage-1][17]) begin
          stage_x[stage] <= stage_x[stage-1] + (stage_y[stage-1] >>> STEP);
          stage_y[stage] <= stage_y[stage-1] - (stage_x[stage-1] >>> STEP);
          stage_z[stage] <= stage_z[stage-1] + atan_step(STEP);
        end else begin
          stage_x[stage] <= stage_x[stage-1] - (stage_y[stage-1] >>> STEP);
          stage_y[stage] <= stage_y[stage-1] + (stage_x[stage-1] >>> STEP);
          stage_z[stage] <= stage_z[stage-1] - atan_step(STEP);
        end
        stage_frame[stage] <= stage_frame[stage-1];
        stage_period[stage] <= stage_period[stage-1];
        stage_parity[stage] <= stage_parity[stage-1];
        stage_bank[stage] <= stage_bank[stage-1];
      end
    end
  end

  // iteration 13, magnitude and phase
  logic signed [17:0] final_x;
  logic [15:0] phase;
  logic [7:0] magnitude;

  always_comb begin
    if (!stage_y[STAGES][17]) begin
      final_x = stage_x[STAGES] + (stage_y[STAGES] >>> 13);
      phase = stage_z[STAGES] + atan_step(13);
    end else begin
      final_x = stage_x[STAGES] - (stage_y[STAGES] >>> 13);
      phase = stage_z[STAGES] - atan_step(13);
    end
  end

  // x never goes negative in vectoring mode
  assign magnitude = (final_x >= 18'sd65536) ? 8'd255 : final_x[15:8];

  // previous phase per stream, read and written in the same cycle
  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        previous_phase[stream] <= '0;
      end
    end else if (stage_valid[STAGES]) begin
      previous_phase[stage_stream[STAGES]] <= phase;
    end
  end

  always_ff @(posedge gclk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      disc_stream <= '0;
      disc_freq <= '0;
      disc_mag <= '0;
      disc_frame <= 1'b0;
      disc_period <= 1'b0;
      disc_parity <= 1'b0;
      disc_bank <= 1'b0;
    end else begin
      disc_stream <= stage_stream[STAGES];
      disc_freq <= phase - previous_phase[stage_stream[STAGES]];
      disc_mag <= magnitude;
      disc_frame <= stage_frame[STAGES];
      disc_period <= stage_period[STAGES];
      disc_parity <= stage_parity[STAGES];
      disc_bank <= stage_bank[STAGES];
    end
  end

endmodule
