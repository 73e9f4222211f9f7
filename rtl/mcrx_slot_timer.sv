module mcrx_slot_timer
  import mcrx_pkg::*;
(
  input  logic clk,
  input  logic rst_clk_n,
  input  logic dp_rst_n,
  input  logic slot_strobe,
  input  logic parity_load,
  input  logic parity_value,
  output logic strobe_pulse,
  output logic parity,
  output logic ended_parity,
  output logic bank,
  output logic ended_bank
);

  logic strobe_sync;
  logic strobe_seen;
  logic ended_held;

  // the synchroniser resets high, so a pin that is high at the release never looks like a rising edge
  mcrx_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_strobe_sync (
    .clk(clk),
    .rst_n(rst_clk_n),
    .d(slot_strobe),
    .q(strobe_sync)
  );

  // strobe_seen resets to 1, so a strobe that is already high when the
  // data path leaves reset gives no boundary
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      strobe_seen <= 1'b1;
    end else begin
      strobe_seen <= strobe_sync;
    end
  end

  assign strobe_pulse = strobe_sync && !strobe_seen;

  // timeslot parity
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      parity <= 1'b0;
      ended_held <= 1'b0;
    end else if (strobe_pulse) begin
      parity <= parity_load ? parity_value : !parity;
      ended_held <= parity;
    end
  end

  assign ended_parity = strobe_pulse ? parity : ended_held;

  // dPMR bank, toggled at every boundary whatever the parity load does
  logic ended_bank_held;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bank <= 1'b0;
      ended_bank_held <= 1'b0;
    end else if (strobe_pulse) begin
      bank <= !bank;
      ended_bank_held <= bank;
    end
  end

  assign ended_bank = strobe_pulse ? bank : ended_bank_held;

endmodule
