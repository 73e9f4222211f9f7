module mcrx_lane_registers
  import mcrx_pkg::*;
#(
  parameter int FIRST_CARRIER = 0,
  parameter int CARRIER_COUNT = 16
) (
  input  logic clk,
  input  logic dp_rst_n,
  input  logic frame_start,
  input  logic reg_bus_valid,
  input  logic [4:0] reg_bus_addr,
  input  logic [15:0] reg_bus_data,
  output logic [CARRIER_COUNT-1:0] carrier_enable,
  output logic [CARRIER_COUNT-1:0] carrier_dpmr,
  output logic [3:0] burst_offset,
  output logic [12:0] sync_threshold,
  output logic [12:0] sync_threshold_short,
  output logic [3:0] pattern_enable,
  output logic [3:0] pattern_short,
  output logic [3:0] pattern_dpmr,
  output logic [191:0] pattern
);

  localparam logic [191:0] PATTERN_RESET = {48'hD5D7F77FD757, 48'h7F7D5DD57DFD, 48'hDFF57D75DF5D, 48'h755FD7DF75F7};

  // copies as the bus writes them
  logic [CARRIER_COUNT-1:0] enable_written;
  logic [CARRIER_COUNT-1:0] dpmr_written;
  logic [3:0] offset_written;
  logic [12:0] threshold_written;
  logic [12:0] threshold_short_written;
  logic [3:0] pattern_enable_written;
  logic [3:0] pattern_short_written;
  logic [3:0] pattern_dpmr_written;
  logic [191:0] pattern_written;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      enable_written <= '1;
      dpmr_written <= '0;
      offset_written <= 4'd6;
      threshold_written <= 13'd1100;
      threshold_short_written <= 13'd1600;
      pattern_enable_written <= 4'b1111;
      pattern_short_written <= 4'b0000;
      pattern_dpmr_written <= 4'b0000;
      pattern_written <= PATTERN_RESET;
    end else if (reg_bus_valid) begin
      case (reg_bus_addr)
        // the lane keeps only its own carriers' enable and mode bits
        5'd0, 5'd1, 5'd2, 5'd3: begin
          for (int index = 0; index < CARRIER_COUNT; index++) begin
            if (reg_bus_addr == 5'((FIRST_CARRIER + index) / 16)) begin
              enable_written[index] <= reg_bus_data[(FIRST_CARRIER + index) % 16];
            end
            if (reg_bus_addr == 5'(2 + (FIRST_CARRIER + index) / 16)) begin
              dpmr_written[index] <= reg_bus_data[(FIRST_CARRIER + index) % 16];
            end
          end
        end
        5'd4: begin
          offset_written <= reg_bus_data[3:0];
        end
        5'd5: begin
          threshold_written <= reg_bus_data[12:0];
        end
        5'd6: begin
          pattern_enable_written <= {reg_bus_data[12], reg_bus_data[8], reg_bus_data[4], reg_bus_data[0]};
          pattern_short_written <= {reg_bus_data[13], reg_bus_data[9], reg_bus_data[5], reg_bus_data[1]};
          pattern_dpmr_written <= {reg_bus_data[14], reg_bus_data[10], reg_bus_data[6], reg_bus_data[2]};
        end
        5'd19: begin
          threshold_short_written <= reg_bus_data[12:0];
        end
        // pattern j, bits 16k up, arrives in word 7 + 3j + k
        default: begin
          for (int part = 0; part < 12; part++) begin
            if (reg_bus_addr == 5'(7 + part)) begin
              pattern_written[16*part +: 16] <= reg_bus_data;
            end
          end
        end
      endcase
    end
  end

  // copies in use, taken at each frame's carrier 0 sample. A write during
  // a frame waits for the next one, so both branches of a carrier see one
  // version.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      carrier_enable <= '1;
      carrier_dpmr <= '0;
      burst_offset <= 4'd6;
      sync_threshold <= 13'd1100;
      sync_threshold_short <= 13'd1600;
      pattern_enable <= 4'b1111;
      pattern_short <= 4'b0000;
      pattern_dpmr <= 4'b0000;
      pattern <= PATTERN_RESET;
    end else if (frame_start) begin
      carrier_enable <= enable_written;
      carrier_dpmr <= dpmr_written;
      burst_offset <= offset_written;
      sync_threshold <= threshold_written;
      sync_threshold_short <= threshold_short_written;
      pattern_enable <= pattern_enable_written;
      pattern_short <= pattern_short_written;
      pattern_dpmr <= pattern_dpmr_written;
      pattern <= pattern_written;
    end
  end

endmodule
