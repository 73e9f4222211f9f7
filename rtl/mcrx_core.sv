module mcrx_core
  import mcrx_pkg::*;
(
  input  logic       clk,
  input  logic       ddc_clk,
  input  logic       tck,
  input  logic       rst_n,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] bra_data,
  input  logic       bra_frame,
  input  logic [7:0] brb_data,
  input  logic       brb_frame,
  input  logic       slot_strobe,
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       irq,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic [7:0] scan_out
);

  // clocks and resets
  logic ddc_clk_int;
  logic rst_clk_n;
  logic dp_rst_n;
  logic rst_ddc_n;
  logic rst_tck_n;
  logic rst_tck_chip_n;
  logic soft_pending;
  logic dp_in_reset;
  logic soft_reset;
  logic mbist_busy;
  logic clearing;
  logic [LANES-1:0] lane_clearing;

  assign clearing = |lane_clearing;

  // scan chains are stitched by the flow
  assign scan_out = 8'h00;

  mcrx_clock_reset u_clock_reset (
    .clk           (clk),
    .ddc_clk       (ddc_clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .soft_reset    (soft_reset),
    .mbist_busy    (mbist_busy),
    .clearing      (clearing),
    .ddc_clk_int   (ddc_clk_int),
    .rst_clk_n     (rst_clk_n),
    .dp_rst_n      (dp_rst_n),
    .rst_ddc_n     (rst_ddc_n),
    .rst_tck_n     (rst_tck_n),
    .rst_tck_chip_n(rst_tck_chip_n),
    .soft_pending  (soft_pending),
    .dp_in_reset   (dp_in_reset)
  );

  // input capture
  logic       a_empty;
  logic [7:0] a_byte;
  logic       a_frame;
  logic       a_pop;
  logic       b_empty;
  logic [7:0] b_byte;
  logic       b_frame;
  logic       b_pop;

  mcrx_capture u_capture_a (
    .ddc_clk  (ddc_clk_int),
    .rst_ddc_n(rst_ddc_n),
    .data     (bra_data),
    .frame    (bra_frame),
    .clk      (clk),
    .dp_rst_n (dp_rst_n),
    .pop      (a_pop),
    .empty    (a_empty),
    .byte_out (a_byte),
    .frame_out(a_frame)
  );

  mcrx_capture u_capture_b (
    .ddc_clk  (ddc_clk_int),
    .rst_ddc_n(rst_ddc_n),
    .data     (brb_data),
    .frame    (brb_frame),
    .clk      (clk),
    .dp_rst_n (dp_rst_n),
    .pop      (b_pop),
    .empty    (b_empty),
    .byte_out (b_byte),
    .frame_out(b_frame)
  );

  // slot timing
  logic strobe_pulse;
  logic parity;
  logic ended_parity;
  logic bank;
  logic ended_bank;
  logic parity_load;
  logic parity_value;

  mcrx_slot_timer u_slot_timer (
    .clk         (clk),
    .rst_clk_n   (rst_clk_n),
    .dp_rst_n    (dp_rst_n),
    .slot_strobe (slot_strobe),
    .parity_load (parity_load),
    .parity_value(parity_value),
    .strobe_pulse(strobe_pulse),
    .parity      (parity),
    .ended_parity(ended_parity),
    .bank        (bank),
    .ended_bank  (ended_bank)
  );

  // demultiplexer and discriminator
  logic        dmx_valid;
  logic [5:0]  dmx_stream;
  logic [15:0] dmx_i;
  logic [15:0] dmx_q;
  logic        dmx_frame;
  logic        dmx_period;
  logic        dmx_parity;
  logic        dmx_bank;

  mcrx_demux u_demux (
    .clk         (clk),
    .dp_rst_n    (dp_rst_n),
    .a_empty     (a_empty),
    .a_byte      (a_byte),
    .a_frame     (a_frame),
    .a_pop       (a_pop),
    .b_empty     (b_empty),
    .b_byte      (b_byte),
    .b_frame     (b_frame),
    .b_pop       (b_pop),
    .strobe_pulse(strobe_pulse),
    .parity      (parity),
    .bank        (bank),
    .dmx_valid   (dmx_valid),
    .dmx_stream  (dmx_stream),
    .dmx_i       (dmx_i),
    .dmx_q       (dmx_q),
    .dmx_frame   (dmx_frame),
    .dmx_period  (dmx_period),
    .dmx_parity  (dmx_parity),
    .dmx_bank    (dmx_bank)
  );

  logic        disc_valid;
  logic [5:0]  disc_stream;
  logic [15:0] disc_freq;
  logic [7:0]  disc_mag;
  logic        disc_frame;
  logic        disc_period;
  logic        disc_parity;
  logic        disc_bank;

  mcrx_discriminator u_disc (
    .clk        (clk),
    .dp_rst_n   (dp_rst_n),
    .test_enable(scan_en),
    .dmx_valid  (dmx_valid),
    .dmx_stream (dmx_stream),
    .dmx_i      (dmx_i),
    .dmx_q      (dmx_q),
    .dmx_frame  (dmx_frame),
    .dmx_period (dmx_period),
    .dmx_parity (dmx_parity),
    .dmx_bank   (dmx_bank),
    .disc_valid (disc_valid),
    .disc_stream(disc_stream),
    .disc_freq  (disc_freq),
    .disc_mag   (disc_mag),
    .disc_frame (disc_frame),
    .disc_period(disc_period),
    .disc_parity(disc_parity),
    .disc_bank  (disc_bank)
  );

  // frame count at the demultiplexer, held at 1,152 past the period's storing frames, for the pass's
  // wait on the lanes
  logic        dmx_mark;
  logic        mark_in_flight;
  logic        boundary;
  logic [10:0] dmx_frame_count;
  logic [10:0] dmx_frame_next;
  logic [10:0] boundary_frame;

  assign dmx_mark = dmx_valid && dmx_frame;
  assign dmx_frame_next = dmx_period ? 11'd0 : (dmx_frame_count == 11'd1152) ? 11'd1152 : dmx_frame_count + 11'd1;
  assign boundary_frame = dmx_mark ? dmx_frame_next : dmx_frame_count;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mark_in_flight <= 1'b0;
      boundary <= 1'b0;
      dmx_frame_count <= 11'd2047;
    end else begin
      if (dmx_mark) begin
        mark_in_flight <= 1'b1;
        dmx_frame_count <= dmx_frame_next;
      end else if (disc_valid && disc_frame) begin
        mark_in_flight <= 1'b0;
      end
      boundary <= strobe_pulse;
    end
  end

  // register broadcast to the lanes
  logic        reg_bus_valid;
  logic [4:0]  reg_bus_addr;
  logic [15:0] reg_bus_data;

  // memory test
  logic [MACROS-1:0] bist_run;
  logic [MACROS-1:0] bist_done;
  logic [MACROS-1:0] bist_fail;

  // lanes
  logic [LANES-1:0]    slot_req;
  logic [LANES-1:0]    slot_clear;
  logic [9*LANES-1:0]  slot_addr;
  logic [64*LANES-1:0] slot_rdata;
  logic [LANES-1:0]    busy_valid;
  logic [12*LANES-1:0] busy_count;
  logic [LANES-1:0]    overrun;
  logic [LANES-1:0]    lane_waiting;
  logic [LANES-1:0]    lane_open;
  logic [5*LANES-1:0]  lane_done;
  logic [LANES-1:0]    lane_records;
  logic [LANES-1:0]    lane_symbols;
  logic [4*LANES-1:0]  lane_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic        filter_req;
    logic        filter_write;
    logic [8:0]  filter_addr;
    logic [63:0] filter_wdata;
    logic [63:0] filter_wmask;
    logic [63:0] filter_rdata;
    logic        corr_req;
    logic        corr_write;
    logic [8:0]  corr_addr;
    logic [63:0] corr_wdata;
    logic [63:0] corr_wmask;
    logic [63:0] corr_rdata;
    logic        slot_ram_req;
    logic        slot_ram_write;
    logic [8:0]  slot_ram_addr;
    logic [63:0] slot_ram_wdata;
    logic [63:0] slot_ram_wmask;
    logic [63:0] slot_ram_rdata;

    mcrx_lane #(
      .LANE(lane)
    ) u_datapath (
      .clk           (clk),
      .dp_rst_n      (dp_rst_n),
      .test_enable   (scan_en),
      .disc_valid    (disc_valid),
      .disc_stream   (disc_stream),
      .disc_freq     (disc_freq),
      .disc_mag      (disc_mag),
      .disc_frame    (disc_frame),
      .disc_period   (disc_period),
      .disc_parity   (disc_parity),
      .disc_bank     (disc_bank),
      .reg_bus_valid (reg_bus_valid),
      .reg_bus_addr  (reg_bus_addr),
      .reg_bus_data  (reg_bus_data),
      .slot_req      (slot_req[lane]),
      .slot_clear    (slot_clear[lane]),
      .slot_addr     (slot_addr[9*lane +: 9]),
      .slot_rdata    (slot_rdata[64*lane +: 64]),
      .busy_valid    (busy_valid[lane]),
      .busy_count    (busy_count[12*lane +: 12]),
      .overrun       (overrun[lane]),
      .clearing      (lane_clearing[lane]),
      .boundary      (boundary),
      .mark_flight   (mark_in_flight || dmx_mark),
      .boundary_frame(boundary_frame),
      .ended_waiting (lane_waiting[lane]),
      .ended_open    (lane_open[lane]),
      .ended_done    (lane_done[5*lane +: 5]),
      .ended_records (lane_records[lane]),
      .ended_symbols (lane_symbols[lane]),
      .ended_word    (lane_word[4*lane +: 4]),
      .filter_req    (filter_req),
      .filter_write  (filter_write),
      .filter_addr   (filter_addr),
      .filter_wdata  (filter_wdata),
      .filter_wmask  (filter_wmask),
      .filter_rdata  (filter_rdata),
      .corr_req      (corr_req),
      .corr_write    (corr_write),
      .corr_addr     (corr_addr),
      .corr_wdata    (corr_wdata),
      .corr_wmask    (corr_wmask),
      .corr_rdata    (corr_rdata),
      .slot_ram_req  (slot_ram_req),
      .slot_ram_write(slot_ram_write),
      .slot_ram_addr (slot_ram_addr),
      .slot_ram_wdata(slot_ram_wdata),
      .slot_ram_wmask(slot_ram_wmask),
      .slot_ram_rdata(slot_ram_rdata)
    );

    mcrx_sram_512x64 u_filter_ram (
      .clk      (clk),
      .rst_clk_n(rst_clk_n),
      .req      (filter_req),
      .write    (filter_write),
      .addr     (filter_addr),
      .wdata    (filter_wdata),
      .wmask    (filter_wmask),
      .rdata    (filter_rdata),
      .bist_run (bist_run[3*lane]),
      .bist_done(bist_done[3*lane]),
      .bist_fail(bist_fail[3*lane])
    );

    mcrx_sram_512x64 u_corr_ram (
      .clk      (clk),
      .rst_clk_n(rst_clk_n),
      .req      (corr_req),
      .write    (corr_write),
      .addr     (corr_addr),
      .wdata    (corr_wdata),
      .wmask    (corr_wmask),
      .rdata    (corr_rdata),
      .bist_run (bist_run[3*lane+1]),
      .bist_done(bist_done[3*lane+1]),
      .bist_fail(bist_fail[3*lane+1])
    );

    mcrx_sram_512x64 u_slot_ram (
      .clk      (clk),
      .rst_clk_n(rst_clk_n),
      .req      (slot_ram_req),
      .write    (slot_ram_write),
      .addr     (slot_ram_addr),
      .wdata    (slot_ram_wdata),
      .wmask    (slot_ram_wmask),
      .rdata    (slot_ram_rdata),
      .bist_run (bist_run[3*lane+2]),
      .bist_done(bist_done[3*lane+2]),
      .bist_fail(bist_fail[3*lane+2])
    );
  end

  // decision pass
  logic [31:0] carrier_enable;
  logic [31:0] carrier_dpmr;
  logic [3:0]  kdc;
  logic [3:0]  kl;
  logic [15:0] pattern_control;
  logic        loop_req;
  logic        loop_write;
  logic [5:0]  loop_addr;
  logic [63:0] loop_wdata;
  logic [63:0] loop_rdata;
  logic        out_wr;
  logic [8:0]  out_addr;
  logic [31:0] out_wdata;
  logic        output_busy;
  logic        pass_busy;
  logic        pass_done;

  mcrx_combiner u_combiner (
    .clk            (clk),
    .dp_rst_n       (dp_rst_n),
    .test_enable    (scan_en),
    .strobe_pulse   (strobe_pulse),
    .ended_parity   (ended_parity),
    .clearing       (clearing),
    .lane_waiting   (lane_waiting),
    .lane_open      (lane_open),
    .lane_done      (lane_done),
    .lane_records   (lane_records),
    .lane_symbols   (lane_symbols),
    .lane_word      (lane_word),
    .ended_bank     (ended_bank),
    .carrier_enable (carrier_enable),
    .carrier_dpmr   (carrier_dpmr),
    .kdc            (kdc),
    .kl             (kl),
    .pattern_control(pattern_control),
    .slot_req       (slot_req),
    .slot_clear     (slot_clear),
    .slot_addr      (slot_addr),
    .slot_rdata     (slot_rdata),
    .loop_req       (loop_req),
    .loop_write     (loop_write),
    .loop_addr      (loop_addr),
    .loop_wdata     (loop_wdata),
    .loop_rdata     (loop_rdata),
    .out_wr         (out_wr),
    .out_addr       (out_addr),
    .out_wdata      (out_wdata),
    .output_busy    (output_busy),
    .pass_busy      (pass_busy),
    .pass_done      (pass_done)
  );

  mcrx_sram_64x64 u_loop_ram (
    .clk      (clk),
    .rst_clk_n(rst_clk_n),
    .req      (loop_req),
    .write    (loop_write),
    .addr     (loop_addr),
    .wdata    (loop_wdata),
    .wmask    ({64{1'b1}}),
    .rdata    (loop_rdata),
    .bist_run (bist_run[3*LANES]),
    .bist_done(bist_done[3*LANES]),
    .bist_fail(bist_fail[3*LANES])
  );

  // output port
  logic        out_ram_req;
  logic        out_ram_write;
  logic [8:0]  out_ram_addr;
  logic [31:0] out_ram_wdata;
  logic [31:0] out_ram_rdata;

  mcrx_output_port u_output (
    .clk        (clk),
    .rst_clk_n  (rst_clk_n),
    .dp_rst_n   (dp_rst_n),
    .dp_in_reset(dp_in_reset),
    .test_enable(scan_en),
    .out_wr     (out_wr),
    .out_addr   (out_addr),
    .out_wdata  (out_wdata),
    .pass_done  (pass_done),
    .ram_req    (out_ram_req),
    .ram_write  (out_ram_write),
    .ram_addr   (out_ram_addr),
    .ram_wdata  (out_ram_wdata),
    .ram_rdata  (out_ram_rdata),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .output_busy(output_busy)
  );

  mcrx_sram_512x32 u_out_ram (
    .clk      (clk),
    .rst_clk_n(rst_clk_n),
    .req      (out_ram_req),
    .write    (out_ram_write),
    .addr     (out_ram_addr),
    .wdata    (out_ram_wdata),
    .wmask    ({32{1'b1}}),
    .rdata    (out_ram_rdata),
    .bist_run (bist_run[3*LANES+1]),
    .bist_done(bist_done[3*LANES+1]),
    .bist_fail(bist_fail[3*LANES+1])
  );

  // control
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        mbist_spi_start;
  logic        mbist_toggle;
  logic [15:0] mbist_result;
  logic        mbist_done_pulse;

  mcrx_spi_slave u_spi (
    .clk      (clk),
    .rst_clk_n(rst_clk_n),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .reg_write(reg_write),
    .reg_read (reg_read),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  mcrx_regfile u_regs (
    .clk             (clk),
    .rst_clk_n       (rst_clk_n),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .soft_reset      (soft_reset),
    .parity_load     (parity_load),
    .parity_value    (parity_value),
    .strobe_pulse    (strobe_pulse),
    .parity          (parity),
    .carrier_enable  (carrier_enable),
    .carrier_dpmr    (carrier_dpmr),
    .kdc             (kdc),
    .kl              (kl),
    .pattern_control (pattern_control),
    .reg_bus_valid   (reg_bus_valid),
    .reg_bus_addr    (reg_bus_addr),
    .reg_bus_data    (reg_bus_data),
    .busy_valid      (busy_valid),
    .busy_count      (busy_count),
    .overrun         (overrun),
    .soft_pending    (soft_pending),
    .dp_in_reset     (dp_in_reset),
    .clearing        (clearing),
    .pass_busy       (pass_busy),
    .pass_done       (pass_done),
    .output_busy     (output_busy),
    .mbist_spi_start (mbist_spi_start),
    .mbist_result    (mbist_result),
    .mbist_done_pulse(mbist_done_pulse),
    .irq             (irq)
  );

  mcrx_jtag_tap u_tap (
    .tck           (tck),
    .rst_tck_n     (rst_tck_n),
    .rst_tck_chip_n(rst_tck_chip_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_toggle  (mbist_toggle),
    .mbist_result  (mbist_result)
  );

  mcrx_mbist_ctrl u_mbist (
    .clk        (clk),
    .rst_clk_n  (rst_clk_n),
    .spi_start  (mbist_spi_start),
    .tap_toggle (mbist_toggle),
    .soft_reset (soft_reset),
    .dp_in_reset(dp_in_reset),
    .busy       (mbist_busy),
    .done_pulse (mbist_done_pulse),
    .result     (mbist_result),
    .bist_run   (bist_run),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

endmodule
