`timescale 1ns/1ps

module mbist_final_tb;

  parameter integer MACROS = 8;

  localparam real CLK_HALF = 4.340;
  localparam real DDC_CLK_HALF = 8.138;
  localparam real TCK_HALF = 50.0;
  localparam integer SCK_HALF_CYCLES = 4;

  localparam [6:0] ADDR_ID = 7'h00;
  localparam [6:0] ADDR_CONTROL = 7'h01;
  localparam [6:0] ADDR_STATUS = 7'h02;
  localparam [6:0] ADDR_MBIST_CONTROL = 7'h13;
  localparam [6:0] ADDR_MBIST_RESULT = 7'h14;
  localparam [31:0] CHIP_ID = 32'h4D43_5258;
  localparam [31:0] JTAG_IDCODE = 32'h04D4_3001;
  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_MBIST_START = 4'b1000;
  localparam [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam integer BUSY = 12;
  localparam integer DONE = 13;
  localparam integer PASS = 14;
  localparam integer REFUSED = 15;

  // pins
  reg clk = 1'b0;
  reg ddc_clk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg trst_n = 1'b0;
  reg slot_strobe = 1'b0;
  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] bra_data = 8'h00;
  reg bra_frame = 1'b0;
  reg brb_frame = 1'b0;
  wire [7:0] brb_data;
  wire out_clk;
  wire [7:0] out_data;
  wire out_valid;
  wire irq;
  wire spi_miso;
  wire tdo;

  assign brb_data = test_mode ? 8'hzz : 8'h00;

  always #(CLK_HALF) clk = ~clk;
  always #(DDC_CLK_HALF) ddc_clk = ~ddc_clk;
  always #(TCK_HALF) tck = ~tck;

  mcrx_chip dut (
    .ddc_clk(ddc_clk),
    .bra_data(bra_data),
    .bra_frame(bra_frame),
    .brb_data(brb_data),
    .brb_frame(brb_frame),
    .clk(clk),
    .rst_n(rst_n),
    .slot_strobe(slot_strobe),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .irq(irq),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // macro pins and the controller's busy flag, named by the script from the netlist
  wire run_busy;
  wire [MACROS-1:0] probe_enable;
  wire [MACROS-1:0] probe_access;
  wire [MACROS-1:0] probe_write;
  reg [8*24-1:0] macro_name [0:MACROS-1];
  integer macro_bit [0:MACROS-1];
  integer macro_words [0:MACROS-1];

  `include "mbist_probes.vh"

  integer errors = 0;
  integer cycle = 0;
  integer max_cycles;
  integer expect_fail;

  // cycle counts of the current run, cleared when busy rises
  reg busy_last = 1'b0;
  integer run_start;
  integer busy_cycles;
  integer window [0:MACROS-1];
  integer operations [0:MACROS-1];
  integer writes [0:MACROS-1];
  integer first_cycle [0:MACROS-1];
  integer last_cycle [0:MACROS-1];
  integer m;

  // flop outputs move 0.1 ns after the edge, so this samples what the macros sample
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (run_busy === 1'b1 && busy_last !== 1'b1) begin
      run_start = cycle;
      busy_cycles = 0;
      for (m = 0; m < MACROS; m = m + 1) begin
        window[m] = 0;
        operations[m] = 0;
        writes[m] = 0;
        first_cycle[m] = -1;
        last_cycle[m] = -1;
      end
    end
    busy_last = run_busy;
    if (run_busy === 1'b1)
      busy_cycles = busy_cycles + 1;
    for (m = 0; m < MACROS; m = m + 1) begin
      if (probe_enable[m] === 1'b1) begin
        window[m] = window[m] + 1;
        if (first_cycle[m] < 0)
          first_cycle[m] = cycle - run_start;
        last_cycle[m] = cycle - run_start;
        if (probe_access[m] === 1'b1) begin
          operations[m] = operations[m] + 1;
          if (probe_write[m] === 1'b1)
            writes[m] = writes[m] + 1;
        end
      end
    end
    if (cycle >= max_cycles) begin
      $display("MBIST_FINAL FAIL unfinished after %0d clk cycles", cycle);
      $finish;
    end
  end

  task fail(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      $display("error at clk cycle %0d: %0s", cycle, message);
    end
  endtask

  task wait_clk(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1)
        @(negedge clk);
    end
  endtask

  // spi master, mode 0, spi_sck at clk / 8. The pins move on falling edges of clk, so that
  // the synchronisers never see a pin change in the time step of their own edge.
  task spi_transfer(input read, input [6:0] address, input [31:0] write_data, output [31:0] read_data);
    reg [39:0] frame;
    integer bit_index;
    begin
      frame = {read, address, write_data};
      read_data = 32'h0;
      wait_clk(1);
      spi_cs_n = 1'b0;
      for (bit_index = 39; bit_index >= 0; bit_index = bit_index - 1) begin
        spi_mosi = frame[bit_index];
        wait_clk(SCK_HALF_CYCLES);
        if (bit_index < 32)
          read_data = {read_data[30:0], spi_miso};
        else if (bit_index < 39 && spi_miso !== 1'b0)
          fail("spi_miso not 0 during the command byte");
        spi_sck = 1'b1;
        wait_clk(SCK_HALF_CYCLES);
        spi_sck = 1'b0;
      end
      wait_clk(SCK_HALF_CYCLES);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      wait_clk(2 * SCK_HALF_CYCLES);
    end
  endtask

  task spi_write(input [6:0] address, input [31:0] data);
    reg [31:0] ignored;
    begin
      spi_transfer(1'b0, address, data, ignored);
    end
  endtask

  task spi_read(input [6:0] address, output [31:0] data);
    begin
      spi_transfer(1'b1, address, 32'h0, data);
    end
  endtask

  // jtag master: tms and tdi move on the falling edge of tck, tdo is sampled on the rising edge
  task jtag_sequence(input [63:0] tms_bits, input [63:0] tdi_bits, input integer length, output [63:0] tdo_bits);
    integer i;
    begin
      tdo_bits = 64'h0;
      for (i = 0; i < length; i = i + 1) begin
        @(negedge tck);
        tms = tms_bits[i];
        tdi = tdi_bits[i];
        @(posedge tck);
        tdo_bits[i] = tdo;
      end
    end
  endtask

  // both scans start and end in Run-Test/Idle
  task jtag_scan_ir(input [3:0] instruction, output [3:0] captured);
    reg [63:0] tdo_bits;
    begin
      jtag_sequence(64'b01_1000_00110, {55'h0, instruction, 5'b00000}, 11, tdo_bits);
      captured = tdo_bits[8:5];
    end
  endtask

  task jtag_scan_dr(input [31:0] data_in, input integer length, output [31:0] data_out);
    reg [63:0] tms_bits;
    reg [63:0] tdo_bits;
    begin
      tms_bits = 64'h2;
      tms_bits[3 + length] = 1'b1;
      tms_bits[4 + length] = 1'b1;
      jtag_sequence(tms_bits, {28'h0, data_in, 4'h0}, 6 + length, tdo_bits);
      data_out = tdo_bits[35:4];
      if (length < 32)
        data_out = data_out & ((32'h1 << length) - 1);
    end
  endtask

  task jtag_select(input [3:0] instruction);
    reg [3:0] captured;
    begin
      jtag_scan_ir(instruction, captured);
      if (captured !== 4'b0001)
        fail("Capture-IR does not read 0001");
    end
  endtask

  // result word as read at the pins, against the expected fail bits
  task check_result(input [8*8-1:0] port, input [15:0] result);
    begin
      $display("RESULT %0s 0x%04h busy %b done %b pass %b refused %b fail bits %b",
               port, result, result[BUSY], result[DONE], result[PASS], result[REFUSED], result[10:0]);
      if (result[REFUSED] !== 1'b0)
        fail("run refused");
      if (result[DONE] !== 1'b1 || result[BUSY] !== 1'b0)
        fail("run not finished");
      if (result[PASS] !== (expect_fail == 0))
        fail("pass bit differs from the expected outcome");
      if (result[10:0] !== expect_fail[10:0])
        fail("fail bits differ from the expected ones");
      for (m = 0; m < MACROS; m = m + 1) begin
        $display("MACRO %0s bit %0d %0s %0s words %0d window %0d operations %0d writes %0d first %0d last %0d",
                 port, macro_bit[m], macro_name[m], result[macro_bit[m]] === 1'b0 ? "pass" : "fail",
                 macro_words[m], window[m], operations[m], writes[m], first_cycle[m], last_cycle[m]);
        if (operations[m] != 10 * macro_words[m] || writes[m] != 5 * macro_words[m])
          fail("a macro did not see the ten March C- operations per word");
        if (window[m] != operations[m] + 2)
          fail("a macro's March C- did not run at one operation per clk cycle");
      end
      $display("RUN %0s busy_cycles %0d", port, busy_cycles);
    end
  endtask

  reg [31:0] value;
  reg [63:0] tdo_bits;
  reg seen_busy;
  integer polls;

  initial begin
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      expect_fail = 0;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 40000;

    // chip reset, longer than three tck periods
    #(700.0);
    wait_clk(1);
    rst_n = 1'b1;
    trst_n = 1'b1;
    wait_clk(8);

    // both ports answer
    jtag_sequence(64'b011111, 64'h0, 6, tdo_bits);
    jtag_scan_dr(32'h0, 32, value);
    if (value !== JTAG_IDCODE)
      fail("IDCODE reads wrong");
    $display("IDCODE 0x%08h", value);
    spi_read(ADDR_ID, value);
    if (value !== CHIP_ID)
      fail("ID reads wrong");
    $display("ID 0x%08h", value);

    // data path into soft reset
    spi_write(ADDR_CONTROL, 32'h1);
    polls = 0;
    value = 32'h0;
    while (value[1] !== 1'b1 && polls < 20) begin
      spi_read(ADDR_STATUS, value);
      polls = polls + 1;
    end
    $display("STATUS 0x%08h after soft reset", value);
    if (value[1] !== 1'b1)
      fail("data path not in reset");
    spi_read(ADDR_MBIST_RESULT, value);
    if (value !== 32'h0)
      fail("MBIST_RESULT not 0 before the first run");

    // run requested and read over jtag
    jtag_select(IR_MBIST_START);
    jtag_scan_dr(32'h1, 1, value);
    jtag_select(IR_MBIST_STATUS);
    seen_busy = 1'b0;
    value = 32'h0;
    while (!(seen_busy && value[DONE] === 1'b1 && value[BUSY] === 1'b0)) begin
      jtag_scan_dr(32'h0, 16, value);
      if (value[BUSY] === 1'b1)
        seen_busy = 1'b1;
      if (value[REFUSED] === 1'b1)
        seen_busy = 1'b1;
    end
    check_result("jtag", value[15:0]);

    // run requested and read over spi
    spi_write(ADDR_MBIST_CONTROL, 32'h1);
    seen_busy = 1'b0;
    value = 32'h0;
    while (!(seen_busy && value[DONE] === 1'b1 && value[BUSY] === 1'b0)) begin
      spi_read(ADDR_MBIST_RESULT, value);
      if (value[BUSY] === 1'b1 || value[REFUSED] === 1'b1)
        seen_busy = 1'b1;
    end
    check_result("spi", value[15:0]);
    spi_read(ADDR_STATUS, value);
    $display("STATUS 0x%08h after both runs", value);
    if (value[4:1] !== {expect_fail == 0, 3'b101})
      fail("STATUS does not show the data path in reset and the run done");

    if (errors == 0)
      $display("MBIST_FINAL PASS after %0d clk cycles", cycle);
    else
      $display("MBIST_FINAL FAIL %0d errors", errors);
    $finish;
  end

endmodule
