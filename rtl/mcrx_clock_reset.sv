module mcrx_clock_reset
  import mcrx_pkg::*;
(
  input  logic clk,
  input  logic ddc_clk,
  input  logic tck,
  input  logic rst_n,
  input  logic trst_n,
  input  logic test_mode,
  input  logic soft_reset,
  input  logic mbist_busy,
  input  logic clearing,
  output logic ddc_clk_int,
  output logic rst_clk_n,
  output logic dp_rst_n,
  output logic rst_ddc_n,
  output logic rst_tck_n,
  output logic rst_tck_chip_n,
  output logic soft_pending,
  output logic dp_in_reset
);

  logic dp_run;
  logic dp_run_next;
  logic ddc_release;
  logic ddc_run;
  logic ddc_request_n;
  logic ddc_chip_rst_n;
  logic ddc_request_seen;
  logic ddc_acknowledged;
  logic tap_reset_n;
  logic tck_int;

  // test clock mux
  mcrx_clock_mux u_ddc_clock_mux (
    .clk0(ddc_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(ddc_clk_int)
  );

  // core clock domain
  mcrx_reset_sync u_clk_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_clk_n)
  );

  // data path reset, held through a memory test even after soft reset clears
  assign dp_run_next = !soft_reset && !mbist_busy;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      dp_run <= 1'b0;
    end else begin
      dp_run <= dp_run_next;
    end
  end

  assign dp_rst_n = test_mode ? rst_n : dp_run;
  assign dp_in_reset = !dp_run;

  // branch side enters reset with the data path. It leaves after memory
  // clearing, and only once it has acknowledged the request on its own clock.
  assign ddc_release = dp_run_next && dp_run && !clearing && (ddc_run || !ddc_acknowledged);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ddc_run <= 1'b0;
    end else begin
      ddc_run <= ddc_release;
    end
  end

  // ddc_run clears the branch side asynchronously, so a stopped ddc_clk
  // still enters reset at once
  assign ddc_request_n = test_mode ? rst_n : ddc_run;

  mcrx_reset_sync u_ddc_reset_sync (
    .clk(ddc_clk_int),
    .rst_n(ddc_request_n),
    .test_mode(test_mode),
    .rst_out_n(rst_ddc_n)
  );

  // acknowledge path, reset by rst_n alone so that it needs ddc_clk edges
  mcrx_reset_sync u_ddc_chip_reset_sync (
    .clk(ddc_clk_int),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(ddc_chip_rst_n)
  );

  mcrx_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ddc_request_sync (
    .clk(ddc_clk_int),
    .rst_n(ddc_chip_rst_n),
    .d(ddc_run),
    .q(ddc_request_seen)
  );

  mcrx_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ddc_state_sync (
    .clk(clk),
    .rst_n(rst_clk_n),
    .d(ddc_request_seen),
    .q(ddc_acknowledged)
  );

  // pending until the branch side has acknowledged the requested state
  assign soft_pending = soft_reset ? ddc_acknowledged : (!ddc_acknowledged || !ddc_run);

  // TAP resets on tck, or on clk in test mode
  // test mode switches these synchronisers to clk, as it does the branch domain, so that the chains that
  // hold them shift with tck held
  mcrx_clock_mux u_tap_clock_mux (
    .clk0(tck),
    .clk1(clk),
    .select(test_mode),
    .clk_out(tck_int)
  );

  assign tap_reset_n = trst_n && rst_n;

  mcrx_reset_sync u_tap_reset_sync (
    .clk(tck_int),
    .rst_n(tap_reset_n),
    .test_mode(test_mode),
    .rst_out_n(rst_tck_n)
  );

  mcrx_reset_sync u_tap_chip_reset_sync (
    .clk(tck_int),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_tck_chip_n)
  );

endmodule
