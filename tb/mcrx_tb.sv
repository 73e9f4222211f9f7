`timescale 1ns/1ps

module mcrx_tb;

  // pins
  logic       clk;
  logic       ddc_clk;
  logic       tck;
  logic       rst_n;
  logic       trst_n;
  logic [7:0] bra_data;
  logic       bra_frame;
  logic [7:0] brb_drive;
  logic       brb_frame;
  wire  [7:0] brb_data;
  logic       slot_strobe;
  wire        out_clk;
  wire  [7:0] out_data;
  wire        out_valid;
  wire        irq;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  logic       tms;
  logic       tdi;
  wire        tdo;
  logic       test_mode;
  logic       scan_en;

  // the branch B data pads drive only in test mode
  assign brb_data = test_mode ? 8'bz : brb_drive;

  mcrx_chip dut (
    .ddc_clk     (ddc_clk),
    .bra_data    (bra_data),
    .bra_frame   (bra_frame),
    .brb_data    (brb_data),
    .brb_frame   (brb_frame),
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_strobe (slot_strobe),
    .out_clk     (out_clk),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .irq         (irq),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // register map
  localparam bit [6:0] ADDR_ID              = 7'h00;
  localparam bit [6:0] ADDR_CONTROL         = 7'h01;
  localparam bit [6:0] ADDR_STATUS          = 7'h02;
  localparam bit [6:0] ADDR_IRQ_STATUS      = 7'h03;
  localparam bit [6:0] ADDR_IRQ_ENABLE      = 7'h04;
  localparam bit [6:0] ADDR_CARRIER_ENABLE  = 7'h05;
  localparam bit [6:0] ADDR_BURST_OFFSET    = 7'h07;
  localparam bit [6:0] ADDR_SYNC_THRESHOLD  = 7'h08;
  localparam bit [6:0] ADDR_LOOP_GAIN       = 7'h09;
  localparam bit [6:0] ADDR_PATTERN_CONTROL = 7'h0A;
  localparam bit [6:0] ADDR_PATTERN_LOW0    = 7'h0B;
  localparam bit [6:0] ADDR_MBIST_CONTROL   = 7'h13;
  localparam bit [6:0] ADDR_MBIST_RESULT    = 7'h14;
  localparam bit [6:0] ADDR_FILTER_BUSY_MAX = 7'h15;
  localparam bit [6:0] ADDR_LANE_BUSY_LAST  = 7'h16;
  localparam int       LAST_LISTED_ADDRESS  = 'h16;

  localparam bit [31:0] CHIP_ID     = 32'h4D435258;
  localparam bit [31:0] JTAG_IDCODE = 32'h04D43001;

  localparam int STATUS_DP_RESET      = 1;
  localparam int STATUS_MBIST_BUSY    = 2;
  localparam int STATUS_MBIST_REFUSED = 5;
  localparam int STATUS_OVERRUN       = 6;
  localparam bit [31:0] STATUS_NOT_READY = 32'h0000_0083;

  localparam bit [31:0] MBIST_BUSY    = 32'h0000_1000;
  localparam bit [31:0] MBIST_DONE    = 32'h0000_2000;
  localparam bit [31:0] MBIST_PASS    = 32'h0000_4000;
  localparam bit [31:0] MBIST_REFUSED = 32'h0000_8000;

  localparam bit [3:0] IR_IDCODE       = 4'b0001;
  localparam bit [3:0] IR_MBIST_START  = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS       = 4'b1111;

  // register reset values and writable bits, by address
  function automatic bit [31:0] reset_value(input int address);
    case (address)
      'h00: return CHIP_ID;
      'h05: return 32'hFFFF_FFFF;
      'h07: return 32'd6;
      'h08: return 32'h0640_044C;
      'h09: return 32'h65;
      'h0A: return 32'h1111;
      'h0B: return 32'hD7DF_75F7;
      'h0C: return 32'h755F;
      'h0D: return 32'h7D75_DF5D;
      'h0E: return 32'hDFF5;
      'h0F: return 32'h5DD5_7DFD;
      'h10: return 32'h7F7D;
      'h11: return 32'hF77F_D757;
      'h12: return 32'hD5D7;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] writable_bits(input int address);
    case (address)
      'h04: return 32'h7;
      'h05, 'h06: return 32'hFFFF_FFFF;
      'h08: return 32'h1FFF_1FFF;
      'h09: return 32'hFF;
      'h0A: return 32'h7777;
      'h0C, 'h0E, 'h10, 'h12: return 32'hFFFF;
      'h0B, 'h0D, 'h0F, 'h11: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // run settings
  string     test_name;
  string     cases_dir;
  real       clk_period;
  real       clk_half;
  real       ddc_period;
  real       tck_period;
  realtime   clk_origin;
  realtime   ddc_origin;
  bit        ddc_running = 1'b1;
  bit        tck_running = 1'b1;
  bit        clk_running = 1'b1;
  realtime   clk_rise_time = 0;
  realtime   clk_first_tick = 0;
  bit        drive_on_clk_ticks = 1'b0;
  realtime   ddc_rise_time = 0;
  realtime   tck_rise_time = 0;

  // bookkeeping
  longint    cycle = 0;
  realtime   last_clk_rise = 0;
  int        error_count = 0;
  string     first_error = "";
  longint    progress_cycle = 0;
  longint    watchdog_cycles = 400000;
  bit        finished = 1'b0;

  // output port state
  bit        monitor_armed = 1'b0;
  int        clk_since_out_rise = 0;
  longint    phase_checks = 0;
  longint    phase_exempt_until = 0;
  bit        phase_exempt_soft = 1'b0;
  longint    rst_release_cycle = 0;
  realtime   rst_fall_time = 0;
  bit        out_clk_reported = 1'b0;
  bit [31:0] partial_words [512];
  int        partial_bytes = 0;
  int        partial_reset_mark = 0;
  int        reset_events = 0;
  bit [31:0] stream_words [$];
  int        streams_done = 0;
  int        streams_total = 0;
  int        strobes_counted = 0;
  int        last_checked_stream = -1;
  bit        out_idle_expected = 1'b0;
  longint    out_idle_from = 0;

  // data path state as the bench sees it
  bit        soft_reset_bit = 1'b0;
  bit        dp_held = 1'b0;

  // decision pass timing
  bit        measure_decision = 1'b0;
  bit        decision_pending = 1'b0;
  longint    decision_start = 0;
  longint    decision_max = 0;
  int        decision_count = 0;
  bit        decision_probe = 1'b0;
  string     pass_names [$];
  realtime   frame_first_byte = 0;

  // spi master state
  bit        spi_lock_taken = 1'b0;
  bit        spi_abort = 1'b0;
  bit        spi_aborted = 1'b0;
  int        spi_high_clks = 4;
  int        spi_low_clks = 4;
  int        spi_cut_edges = 0;
  real       spi_cs_hold = 0.0;
  bit        spi_random_duty = 1'b0;
  bit        spi_check_timing = 1'b0;
  int        spi_edges_done = 0;
  bit        spi_in_transfer = 1'b0;
  realtime   spi_last_rise = 0;
  longint    spi_miso_changes = 0;
  bit [31:0] spi_wbuf [128];
  bit [31:0] spi_rbuf [128];
  bit        spi_request_read = 1'b0;
  bit [6:0]  spi_request_address = 7'h0;
  int        spi_request_words = 0;
  realtime   spi_request_start = 0;
  int        spi_served = 0;
  bit        spi_requested = 1'b0;

  // branch driver state
  bit [31:0] tx_words [64];
  bit [31:0] send_words [64];
  bit        frame_pending = 1'b0;
  int        driver_byte = 128;
  realtime   last_drive_time = 0;
  int        frames_started = 0;
  bit        train_on = 1'b0;
  bit        train_running = 1'b0;
  int        train_gap = 0;

  // jtag state
  realtime   last_tck_fall = 0;
  bit        tdo_check_armed = 1'b0;
  bit        jtag_lock_taken = 1'b0;
  int        jtag_length = 0;
  int        jtag_served = 0;
  bit        jtag_requested = 1'b0;
  bit [63:0] jtag_tms_bits = 64'h0;
  bit [63:0] jtag_tdi_bits = 64'h0;
  bit [63:0] jtag_tdo_bits = 64'h0;

  // case files
  bit [31:0] frame_data [$];
  bit [63:0] script [$];
  bit [31:0] expect_data [$];
  bit [63:0] parsed [$];
  int        frame_pointer = 0;
  int        expect_pointer = 0;
  int        frame_commands = 0;
  int        expect_commands = 0;
  bit        case_loaded = 1'b0;
  bit        verbose = 1'b0;

  // The SPI and JTAG servers and the sequences share one event, and each checks that a request is its own,
  // because every event that a process waits on adds to the scheduler's work in every time step.
  event      request_event;

  // reporting

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR: %s", $realtime, message);
    if (error_count == 1)
      first_error = message;
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("reason: %0d errors in run %s, the first at: %s", error_count, test_name, first_error);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  task automatic note_progress();
    progress_cycle = cycle;
  endtask

  task automatic wait_clk(input longint count);
    repeat (count) @(posedge clk);
  endtask

  // a random point of the next clk cycle, clear of both edges
  task automatic clk_offset();
    @(posedge clk);
    #(clk_period * (0.2 + 0.6 * $urandom_range(0, 1000) / 1000.0));
  endtask

  // Falling edges are found from the rise that the clock's generator recorded, half a period before, because a
  // process waiting on a falling edge costs the scheduler work at every edge of that clock. The #0 lets the edge
  // reach the design before the caller waits on the same clock again, since Verilator would otherwise take the
  // edge as seen and no flop would see it.
  task automatic clk_fall();
    if (!clk)
      @(posedge clk);
    #(clk_rise_time + clk_half - $realtime);
    #0;
  endtask

  task automatic ddc_fall();
    if (!ddc_clk)
      @(posedge ddc_clk);
    #(ddc_rise_time + ddc_period / 2 - $realtime);
    #0;
  endtask

  task automatic tck_fall();
    if (!tck)
      @(posedge tck);
    #(tck_rise_time + tck_period / 2 - $realtime);
    #0;
  endtask

  // The tick of the clk generator nearest to a time, moved into a window that is longer than half a clk period.
  // The generator ticks on its grid even while clk is held.
  function automatic realtime clk_tick_near(input realtime at, input realtime earliest, input realtime latest);
    realtime tick;
    tick = clk_first_tick + $floor((at - clk_first_tick) / clk_half + 0.5) * clk_half;
    if (tick < earliest)
      tick += clk_half;
    if (tick > latest)
      tick -= clk_half;
    return tick;
  endfunction

  function automatic realtime next_ddc_edge(input realtime after);
    longint n;
    n = longint'((after - ddc_origin) / ddc_period) + 1;
    return ddc_origin + n * ddc_period;
  endfunction

  // moves a time away from the nearest clk edge
  function automatic realtime clear_of_clk(input realtime at);
    real phase;
    phase = (at - clk_origin) / clk_period;
    phase = phase - $floor(phase);
    if (phase < 0.2 || phase > 0.8)
      return at + 0.3 * clk_period;
    return at;
  endfunction

  // clocks

  always @(posedge clk) begin
    cycle++;
    last_clk_rise = $realtime;
    clk_since_out_rise++;
  end

  always @(posedge clk) begin
    if (!finished && cycle - progress_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no progress for %0d clk cycles", watchdog_cycles));
      finish_run();
    end
  end

  always @(negedge tck)
    last_tck_fall = $realtime;

  // output port phase and out_clk rate

  function automatic bit phase_exempt();
    return !rst_n || phase_exempt_soft || cycle <= phase_exempt_until || cycle <= rst_release_cycle + 8;
  endfunction

  always @(posedge out_clk) begin
    if (monitor_armed && rst_n && cycle > rst_release_cycle + 16 && clk_since_out_rise != 4)
      fail($sformatf("out_clk rose %0d clk cycles after its previous rising edge, not 4", clk_since_out_rise));
    clk_since_out_rise = 0;
  end

  always @(posedge clk) begin
    if (monitor_armed && rst_n && cycle > rst_release_cycle + 16 && clk_since_out_rise > 4 && !out_clk_reported) begin
      out_clk_reported = 1'b1;
      fail("out_clk stopped while rst_n is high");
    end
  end

  always @(out_data or out_valid) begin
    if (monitor_armed && !phase_exempt()) begin
      phase_checks++;
      if (clk_since_out_rise != 1 || $realtime != last_clk_rise)
        fail($sformatf("out_data or out_valid changed %0d clk cycles after out_clk rose (must be 1)",
                       clk_since_out_rise));
    end
  end

  // The check above skips the windows around resets, so this one covers them for soft resets, whose clear must
  // also wait for the update cycle. Only rst_n clears the port at once.
  longint    soft_phase_checks = 0;

  always @(out_data or out_valid) begin
    if (monitor_armed && rst_n && phase_exempt()) begin
      soft_phase_checks++;
      if (clk_since_out_rise != 1 || $realtime != last_clk_rise)
        fail($sformatf("soft reset: out_data or out_valid changed %0d cycles after out_clk rose, %0.3f ns off the edge",
                       clk_since_out_rise, $realtime - last_clk_rise));
    end
  end

  // output stream capture

  always @(posedge out_clk) begin
    if (monitor_armed) begin
      if (out_valid === 1'b1) begin
        if (partial_bytes == 0)
          partial_reset_mark = reset_events;
        if (partial_bytes >= 2048) begin
          fail("output stream longer than 2,048 bytes");
        end else begin
          if ($isunknown(out_data))
            fail("out_data unknown while out_valid is high");
          partial_words[partial_bytes / 4] = {partial_words[partial_bytes / 4][23:0], out_data};
        end
        partial_bytes++;
      end else if (out_valid === 1'b0) begin
        if (partial_bytes == 2048 && partial_reset_mark == reset_events) begin
          for (int i = 0; i < 512; i++)
            stream_words.push_back(partial_words[i]);
          streams_done++;
          streams_total++;
        end else if (partial_bytes != 0 && partial_reset_mark == reset_events && !phase_exempt_soft &&
                     cycle > phase_exempt_until) begin
          fail($sformatf("output stream broke off after %0d bytes without a reset", partial_bytes));
        end
        partial_bytes = 0;
      end else if (rst_n && cycle > rst_release_cycle + 16) begin
        fail("out_valid unknown after reset");
      end
    end
  end

  always @(posedge clk) begin
    if (monitor_armed && out_valid !== 1'b0) begin
      if (!rst_n && $realtime > rst_fall_time)
        fail("out_valid high while rst_n is low");
      else if (out_idle_expected && cycle >= out_idle_from)
        fail("out_valid high while the data path is in soft reset");
    end
  end

  // decision pass time

  always @(posedge irq) begin
    if (decision_pending) begin
      decision_pending = 1'b0;
      decision_count++;
      if (decision_count <= pass_names.size())
        $display("decision pass %0d, %s: %0d clk cycles from slot_strobe to irq", decision_count,
                 pass_names[decision_count - 1], cycle - decision_start);
      else
        $display("decision pass %0d: %0d clk cycles from slot_strobe to irq", decision_count, cycle - decision_start);
      if (cycle - decision_start > decision_max)
        decision_max = cycle - decision_start;
    end
  end

  // spi_miso timing at the pins

  always @(spi_miso) begin
    if (spi_check_timing && spi_in_transfer && spi_edges_done > 0) begin
      spi_miso_changes++;
      if ($realtime - spi_last_rise > 4 * clk_period + 8.0)
        fail($sformatf("spi_miso changed %0.1f ns after the rising edge of spi_sck (budget %0.1f ns)",
                       $realtime - spi_last_rise, 4 * clk_period + 8.0));
    end
  end

  // tdo changes on the falling edge of tck

  always @(tdo) begin
    if (tdo_check_armed && trst_n && rst_n && $realtime != last_tck_fall)
      fail("tdo changed away from a falling edge of tck");
  end

  // spi master

  function automatic bit spi_mosi_bit(input bit [7:0] command, input int edge_index);
    int data_bit;
    if (edge_index < 8)
      return command[7 - edge_index];
    data_bit = edge_index - 8;
    return spi_wbuf[data_bit / 32][31 - data_bit % 32];
  endfunction

  // one process drives the pins, so that the transfer is built once and not at every call
  task automatic spi_server();
    bit [7:0] command;
    int       edges;
    bit       sampled;
    real      high_time;
    real      low_time;
    bit       command_miso_bad;

    forever begin
      @(request_event);
      if (!spi_requested)
        continue;
      spi_requested = 1'b0;
      command = {spi_request_read, spi_request_address};
      edges = 8 + 32 * spi_request_words;
      command_miso_bad = 1'b0;
      if (spi_request_start > 0.0) begin
        if (spi_request_start < $realtime)
          fail("spi transfer scheduled in the past");
        else
          #(spi_request_start - $realtime);
      end else begin
        clk_offset();
      end

      if (spi_random_duty) begin
        spi_high_clks = $urandom_range(3, 5);
        spi_low_clks = 8 - spi_high_clks;
      end
      high_time = spi_high_clks * clk_period;
      low_time = spi_low_clks * clk_period;

      spi_edges_done = 0;
      spi_in_transfer = 1'b1;
      spi_mosi = spi_mosi_bit(command, 0);
      spi_cs_n = 1'b0;
      #(low_time);

      for (int e = 0; e < edges && !spi_abort; e++) begin
        sampled = spi_miso;
        if (e >= 8)
          spi_rbuf[(e - 8) / 32] = {spi_rbuf[(e - 8) / 32][30:0], sampled};
        else if (e >= 1 && sampled !== 1'b0)
          command_miso_bad = 1'b1;
        spi_sck = 1'b1;
        spi_last_rise = $realtime;
        spi_edges_done = e + 1;
        #(high_time);
        if (spi_abort)
          break;
        spi_sck = 1'b0;
        if (spi_cut_edges != 0 && e + 1 == spi_cut_edges)
          break;
        if (e + 1 < edges)
          spi_mosi = spi_mosi_bit(command, e + 1);
        #(low_time);
      end

      if (!spi_abort) begin
        #(spi_cs_hold);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        spi_in_transfer = 1'b0;
        #(4 * clk_period);
      end else begin
        spi_cs_n = 1'b1;
        spi_sck = 1'b0;
        spi_mosi = 1'b0;
        spi_in_transfer = 1'b0;
      end
      spi_aborted = spi_abort;
      if (spi_check_timing && command_miso_bad && !spi_aborted)
        fail("spi_miso not 0 during the command byte");
      spi_served++;
      note_progress();
    end
  endtask

  // a command byte and some 32-bit words; start_at = 0 starts at a random point of the next cycle
  task automatic spi_transfer(input bit read, input bit [6:0] address, input int words, input realtime start_at,
                              input bit [31:0] first_word);
    int served;
    while (spi_lock_taken)
      @(posedge clk);
    spi_lock_taken = 1'b1;
    spi_wbuf[0] = first_word;
    spi_request_read = read;
    spi_request_address = address;
    spi_request_words = words;
    spi_request_start = start_at;
    served = spi_served;
    spi_requested = 1'b1;
    -> request_event;
    while (spi_served == served)
      @(posedge clk);
    spi_lock_taken = 1'b0;
  endtask

  // soft reset bookkeeping around a write of CONTROL
  task automatic control_write_begin(input bit [31:0] data);
    if (data[0] && !soft_reset_bit) begin
      phase_exempt_soft = 1'b1;
      reset_events++;
      dp_held = 1'b1;
    end
  endtask

  task automatic control_write_end(input bit [31:0] data);
    if (data[0] && !soft_reset_bit) begin
      soft_reset_bit = 1'b1;
      strobes_counted = 0;
      streams_done = 0;
      stream_words.delete();
      last_checked_stream = -1;
      decision_pending = 1'b0;
      phase_exempt_until = cycle + 24;
      phase_exempt_soft = 1'b0;
      out_idle_from = cycle + 24;
      out_idle_expected = 1'b1;
    end else if (!data[0] && soft_reset_bit) begin
      soft_reset_bit = 1'b0;
      out_idle_expected = 1'b0;
      dp_held = 1'b0;
    end
  endtask

  task automatic spi_write(input bit [6:0] address, input bit [31:0] data);
    if (address == ADDR_CONTROL)
      control_write_begin(data);
    spi_transfer(1'b0, address, 1, 0.0, data);
    if (address == ADDR_CONTROL && !spi_aborted)
      control_write_end(data);
  endtask

  task automatic spi_write_at(input bit [6:0] address, input bit [31:0] data, input realtime start_at);
    if (address == ADDR_CONTROL)
      control_write_begin(data);
    spi_transfer(1'b0, address, 1, start_at, data);
    if (address == ADDR_CONTROL && !spi_aborted)
      control_write_end(data);
  endtask

  task automatic spi_read(input bit [6:0] address, output bit [31:0] data);
    spi_transfer(1'b1, address, 1, 0.0, 32'h0);
    data = spi_rbuf[0];
  endtask

  task automatic spi_check(input bit [6:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value, expected, mask));
  endtask

  task automatic spi_poll(input bit [6:0] address, input bit [31:0] mask, input bit [31:0] match,
                          input longint timeout, input string what, output bit [31:0] value);
    longint start;
    start = cycle;
    forever begin
      spi_read(address, value);
      if ((value & mask) == match)
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: register 0x%02h still 0x%08h after %0d cycles (mask 0x%08h, waiting for 0x%08h)",
                       what, address, value, cycle - start, mask, match));
        break;
      end
    end
  endtask

  task automatic wait_ready(input string what);
    bit [31:0] value;
    spi_poll(ADDR_STATUS, STATUS_NOT_READY, 32'h0, 40000, what, value);
  endtask

  // branch ports

  task automatic branch_driver();
    realtime drive_at;
    forever begin
      @(posedge ddc_clk);
      if (driver_byte == 128 && frame_pending) begin
        send_words = tx_words;
        frame_pending = 1'b0;
        driver_byte = 0;
        frames_started++;
      end

      // valid from 1.0 ns to 7.3 ns after the edge, as the down-converter drives it
      drive_at = $realtime + 1.0 + 6.3 * $urandom_range(0, 1000) / 1000.0;
      if (drive_on_clk_ticks)
        drive_at = clk_tick_near(drive_at, $realtime + 1.0, $realtime + 7.3);
      #(drive_at - $realtime);
      if (driver_byte < 128) begin
        if (driver_byte == 0)
          frame_first_byte = $realtime;
        bra_data = send_words[driver_byte / 4][31 - 8 * (driver_byte % 4) -: 8];
        brb_drive = send_words[32 + driver_byte / 4][31 - 8 * (driver_byte % 4) -: 8];
        bra_frame = driver_byte == 0;
        brb_frame = driver_byte == 0;
        driver_byte++;
        last_drive_time = $realtime;
      end else begin
        bra_data = 8'($urandom);
        brb_drive = 8'($urandom);
        bra_frame = 1'b0;
        brb_frame = 1'b0;
      end
    end
  endtask

  // hands tx_words to the driver and returns when its first byte is driven
  task automatic queue_frame();
    int started;
    while (frame_pending)
      @(posedge clk);
    started = frames_started;
    frame_pending = 1'b1;
    while (frames_started == started)
      @(posedge clk);
  endtask

  task automatic random_frame();
    for (int c = 0; c < 32; c++) begin
      tx_words[c] = $urandom;
      tx_words[32 + c] = $urandom;
    end
  endtask

  task automatic wait_frames_sent();
    while (frame_pending || driver_byte < 128)
      @(posedge clk);
  endtask

  task automatic frame_train();
    train_running = 1'b1;
    while (train_on) begin
      random_frame();
      queue_frame();
      if (train_gap > 0)
        wait_clk(train_gap);
    end
    train_running = 1'b0;
  endtask

  task automatic start_train(input int gap);
    train_gap = gap;
    train_on = 1'b1;
    fork
      frame_train();
    join_none
    while (!train_running)
      @(posedge clk);
  endtask

  task automatic stop_train();
    train_on = 1'b0;
    while (train_running)
      @(posedge clk);
    wait_frames_sent();
  endtask

  // slot strobe

  task automatic raise_strobe();
    clk_offset();
    if (!dp_held)
      strobes_counted++;
    if (measure_decision && irq === 1'b0) begin
      decision_pending = 1'b1;
      decision_start = cycle;
    end
    if (decision_probe)
      $display("strobe %0d: %0.1f clk cycles after the first byte of the latest frame", strobes_counted,
               ($realtime - frame_first_byte) / clk_period);
    slot_strobe = 1'b1;
    fork
      begin
        wait_clk(8);
        slot_strobe = 1'b0;
      end
    join_none
  endtask

  // waits until more than the given count of streams have completed
  task automatic wait_stream(input int streams_before, input string what);
    longint start;
    start = cycle;
    while (streams_total == streams_before && cycle - start < 40000)
      @(posedge clk);
    if (streams_total == streams_before)
      fail($sformatf("%s: no complete output stream within 40,000 cycles", what));
  endtask

  // jtag master

  // one process drives tms and tdi on falling edges of tck and samples tdo on rising edges
  task automatic jtag_server();
    forever begin
      @(request_event);
      if (!jtag_requested)
        continue;
      jtag_requested = 1'b0;
      for (int i = 0; i < jtag_length; i++) begin
        jtag_tdo_bits[i] = 1'b0;

        // a scan in progress is abandoned while either reset of the TAP is low
        if (!rst_n || !trst_n)
          continue;
        tck_fall();
        if (!rst_n || !trst_n) begin
          tms = 1'b0;
          continue;
        end
        tms = jtag_tms_bits[i];
        tdi = jtag_tdi_bits[i];
        @(posedge tck);
        jtag_tdo_bits[i] = tdo;
      end
      jtag_served++;
    end
  endtask

  // tck paces the master while clk is stopped
  task automatic jtag_wait();
    if (clk_running)
      @(posedge clk);
    else
      @(posedge tck);
  endtask

  task automatic jtag_run(input bit [63:0] tms_bits, input bit [63:0] tdi_bits, input int length,
                          output bit [63:0] tdo_bits);
    int served;
    while (jtag_lock_taken)
      jtag_wait();
    jtag_lock_taken = 1'b1;
    jtag_tms_bits = tms_bits;
    jtag_tdi_bits = tdi_bits;
    jtag_length = length;
    served = jtag_served;
    jtag_requested = 1'b1;
    -> request_event;
    while (jtag_served == served)
      jtag_wait();
    tdo_bits = jtag_tdo_bits;
    jtag_lock_taken = 1'b0;
    note_progress();
  endtask

  // from Run-Test/Idle or Test-Logic-Reset through Shift-IR back to Run-Test/Idle
  task automatic jtag_scan_ir(input bit [3:0] instruction, output bit [3:0] captured);
    bit [63:0] tdo_bits;
    jtag_run(64'b01_1000_00110, {55'h0, instruction, 5'b00000}, 11, tdo_bits);
    captured = tdo_bits[8:5];
  endtask

  // from Run-Test/Idle or Test-Logic-Reset through Shift-DR back to Run-Test/Idle
  task automatic jtag_scan_dr(input bit [31:0] data_in, input int length, output bit [31:0] data_out);
    bit [63:0] tms_bits;
    bit [63:0] tdo_bits;
    tms_bits = 64'h2;
    tms_bits[3 + length] = 1'b1;
    tms_bits[4 + length] = 1'b1;
    jtag_run(tms_bits, {28'h0, data_in, 4'h0}, 6 + length, tdo_bits);
    data_out = 32'(tdo_bits >> 4);
    if (length < 32)
      data_out = data_out & ((32'h1 << length) - 1);
  endtask

  // IDCODE must be selected after any TAP reset, so the data register is read without an IR scan
  task automatic jtag_check_idcode_after_reset(input string what);
    bit [31:0] value;
    jtag_scan_dr(32'h0, 32, value);
    if (value !== JTAG_IDCODE)
      fail($sformatf("%s: IDCODE after TAP reset reads 0x%08h", what, value));
  endtask

  task automatic jtag_check_tap(input string what);
    bit [3:0]  captured;
    bit [31:0] value;
    bit [7:0]  pattern;

    jtag_scan_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001)
      fail($sformatf("%s: Capture-IR reads %b", what, captured));
    jtag_scan_dr(32'h0, 32, value);
    if (value !== JTAG_IDCODE)
      fail($sformatf("%s: IDCODE reads 0x%08h", what, value));

    pattern = 8'($urandom);
    jtag_scan_ir(IR_BYPASS, captured);
    jtag_scan_dr({24'h0, pattern}, 9, value);
    if (value[8:0] !== {pattern, 1'b0})
      fail($sformatf("%s: BYPASS shifted 0x%02h out as 0x%03h", what, pattern, value[8:0]));

    jtag_scan_ir(4'b0110, captured);
    jtag_scan_dr({24'h0, pattern}, 9, value);
    if (value[8:0] !== {pattern, 1'b0})
      fail($sformatf("%s: unused instruction 0110 is not BYPASS", what));
    jtag_scan_ir(IR_IDCODE, captured);
  endtask

  task automatic jtag_mbist_start();
    bit [3:0]  captured;
    bit [31:0] value;
    jtag_scan_ir(IR_MBIST_START, captured);
    jtag_scan_dr(32'h1, 1, value);
    jtag_scan_ir(IR_IDCODE, captured);
  endtask

  task automatic jtag_mbist_status(output bit [15:0] status);
    bit [3:0]  captured;
    bit [31:0] value;
    jtag_scan_ir(IR_MBIST_STATUS, captured);
    jtag_scan_dr(32'h0, 16, value);
    status = value[15:0];
    jtag_scan_ir(IR_IDCODE, captured);
  endtask

  // resets

  task automatic begin_chip_reset();
    reset_events++;
    strobes_counted = 0;
    streams_done = 0;
    stream_words.delete();
    last_checked_stream = -1;
    decision_pending = 1'b0;
    soft_reset_bit = 1'b0;
    out_idle_expected = 1'b0;
    dp_held = 1'b0;
  endtask

  // rst_n low for low_time ns; any spi transfer in progress is abandoned
  task automatic pulse_rst_n(input real low_time);
    begin_chip_reset();
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    tms = 1'b0;
    spi_abort = 1'b1;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    #1;
    if (monitor_armed && out_valid !== 1'b0)
      fail("out_valid did not fall at once with rst_n");
    #(low_time - 1.0);
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    spi_abort = 1'b0;
    out_clk_reported = 1'b0;
    monitor_armed = 1'b1;
    note_progress();
  endtask

  task automatic pulse_trst_n(input real low_time);
    trst_n = 1'b0;
    tms = 1'b0;
    #(low_time);
    trst_n = 1'b1;
  endtask

  // the SPI access starts in the first clk cycle after the two-flop release
  task automatic spi_access_after_reset(input string what);
    bit [31:0] value;
    wait_clk(1);
    spi_read(ADDR_ID, value);
    if (value !== CHIP_ID)
      fail($sformatf("%s: ID read in the first cycle after reset returns 0x%08h", what, value));
  endtask

  // the JTAG access starts in the first tck cycle after the two-flop release
  task automatic jtag_access_after_reset(input string what);
    @(posedge tck);
    @(posedge tck);
    jtag_check_idcode_after_reset(what);
  endtask

  task automatic chip_reset();
    pulse_rst_n(300.0 + $urandom_range(0, 100));
    wait_ready("ready after rst_n");
  endtask

  task automatic soft_reset_enter(input string what);
    bit [31:0] value;
    spi_write(ADDR_CONTROL, 32'h1);
    spi_poll(ADDR_STATUS, 32'h3, 32'h2, 20000, what, value);
  endtask

  task automatic soft_reset_exit(input string what);
    spi_write(ADDR_CONTROL, 32'h0);
    wait_ready(what);
  endtask

  // case files

  task automatic read_hex_file(input string path, input int max_digits, output bit ok);
    int        file;
    string     line;
    int        line_number;
    bit [63:0] value;
    int        digits;
    byte       character;
    bit [3:0]  nibble;
    bit        is_digit;

    parsed.delete();
    ok = 1'b1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      ok = 1'b0;
      return;
    end
    line_number = 0;
    while (ok && $fgets(line, file) != 0) begin
      line_number++;
      digits = 0;
      value = 64'h0;
      for (int i = 0; i <= line.len(); i++) begin
        character = i < line.len() ? line[i] : " ";
        is_digit = 1'b1;
        if (character >= "0" && character <= "9")
          nibble = 4'(character - "0");
        else if (character >= "a" && character <= "f")
          nibble = 4'(character - "a" + 10);
        else if (character >= "A" && character <= "F")
          nibble = 4'(character - "A" + 10);
        else
          is_digit = 1'b0;

        if (is_digit) begin
          value = {value[59:0], nibble};
          digits++;
          if (digits > max_digits) begin
            fail($sformatf("%s line %0d: word longer than %0d digits", path, line_number, max_digits));
            ok = 1'b0;
            break;
          end
        end else if (character == "_") begin
          continue;
        end else if (character == " " || character == "\t" || character == "\n" || character == "\r" ||
                     (character == "/" && i + 1 < line.len() && line[i + 1] == "/")) begin
          if (digits > 0)
            parsed.push_back(value);
          digits = 0;
          value = 64'h0;
          if (character == "/")
            break;
        end else begin
          fail($sformatf("%s line %0d: cannot parse '%s'", path, line_number, line));
          ok = 1'b0;
          break;
        end
      end
    end
    $fclose(file);
  endtask

  task automatic load_case();
    string folder;
    bit    ok;
    bit [7:0] opcode;

    folder = {cases_dir, "/", test_name};
    read_hex_file({folder, "/frames.hex"}, 8, ok);
    if (!ok) return;
    foreach (parsed[i])
      frame_data.push_back(parsed[i][31:0]);
    read_hex_file({folder, "/script.hex"}, 16, ok);
    if (!ok) return;
    foreach (parsed[i])
      script.push_back(parsed[i]);
    read_hex_file({folder, "/expect.hex"}, 8, ok);
    if (!ok) return;
    foreach (parsed[i])
      expect_data.push_back(parsed[i][31:0]);

    frame_commands = 0;
    expect_commands = 0;
    foreach (script[i]) begin
      opcode = script[i][63:56];
      if (opcode == 8'h01 || opcode == 8'h08 || opcode == 8'h0A || opcode == 8'h0B)
        frame_commands++;
      if (opcode == 8'h05)
        expect_commands++;
    end
    if (frame_data.size() % 64 != 0 || frame_data.size() / 64 < frame_commands)
      fail($sformatf("%s: %0d frame words for %0d frames", folder, frame_data.size(), frame_commands));
    if (expect_data.size() != 512 * expect_commands)
      fail($sformatf("%s: %0d expected words for %0d EXPECT commands", folder, expect_data.size(), expect_commands));
    if (script.size() == 0 || script[script.size() - 1][63:56] != 8'h0F)
      fail($sformatf("%s: the script does not end with END", folder));
    $display("case %s: %0d frames, %0d commands, %0d checked passes", folder, frame_commands, script.size(), expect_commands);
  endtask

  // compares the output stream of the latest slot boundary, or of one that many before it, with the next 512 words
  task automatic check_expect(input int behind = 0);
    int     target;
    longint start;
    int     mismatches;
    int     base;

    target = strobes_counted - 1 - behind;
    if (target < 0 || target <= last_checked_stream) begin
      fail("EXPECT with no new slot boundary to check");
      expect_pointer += 512;
      return;
    end
    start = cycle;
    while (streams_done <= target && cycle - start < 60000) begin
      @(posedge clk);
      if ((cycle - start) % 10000 == 0)
        note_progress();
    end
    if (streams_done <= target) begin
      fail($sformatf("EXPECT %0d: no output stream for slot boundary %0d", expect_pointer / 512, target));
      expect_pointer += 512;
      return;
    end

    mismatches = 0;
    base = target * 512;
    for (int i = 0; i < 512; i++) begin
      if (stream_words[base + i] !== expect_data[expect_pointer + i]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("EXPECT %0d: carrier %0d word %0d is 0x%08h, expected 0x%08h",
                         expect_pointer / 512, i / 16, i % 16, stream_words[base + i], expect_data[expect_pointer + i]));
      end
      if (verbose)
        $display("stream %0d word %0d: 0x%08h expected 0x%08h", expect_pointer / 512, i, stream_words[base + i],
                 expect_data[expect_pointer + i]);
    end
    if (mismatches > 8)
      fail($sformatf("EXPECT %0d: %0d of 512 words differ", expect_pointer / 512, mismatches));
    last_checked_stream = target;
    expect_pointer += 512;
  endtask

  // labels that a case may place for the bench
  localparam int MARK_CHIP_RESET    = 1;
  localparam int MARK_TAP_RESET     = 2;
  localparam int MARK_MBIST_REFUSED = 3;
  localparam int MARK_CLOCK_HELD    = 4;

  // The case's next frame goes out while clk is held low, so both capture FIFOs fill and keep the frame's
  // first 16 bytes. clk restarts just after a falling point of its generator, so that its next rising edge
  // falls on the usual grid.
  task automatic frame_with_clock_held();
    int      started;
    longint  falling;
    realtime release_at;

    if ((frame_pointer + 1) * 64 > frame_data.size()) begin
      fail("frames.hex has no frame for the MARK with clk held");
      return;
    end
    for (int i = 0; i < 64; i++)
      tx_words[i] = frame_data[frame_pointer * 64 + i];
    frame_pointer++;
    while (frame_pending || driver_byte < 128)
      @(posedge clk);

    clk_fall();
    clk_running = 1'b0;
    started = frames_started;
    frame_pending = 1'b1;

    // polled on ddc_clk, because a wait on the driver's variables would add a trigger to every time step
    while (frames_started == started || driver_byte != 128)
      @(posedge ddc_clk);
    #(last_drive_time + 4 * ddc_period - $realtime);

    falling = longint'($ceil(($realtime - clk_origin - clk_half) / clk_period));
    release_at = clk_origin + clk_half + falling * clk_period + clk_half / 4;
    #(release_at - $realtime);
    clk_running = 1'b1;
    note_progress();
  endtask

  // The case's next frame, with a register write whose last data bit comes a given number of clk cycles after the
  // frame's first byte. The driver takes the frame on the ddc_clk edge just before that byte, and queue_frame
  // returns before the next one, so the latest recorded rise of ddc_clk marks the frame.
  task automatic frame_with_write(input bit [6:0] address, input bit [31:0] data, input int delay);
    realtime start_at;

    if ((frame_pointer + 1) * 64 > frame_data.size()) begin
      fail("frames.hex has no frame for the write timed against it");
      return;
    end
    for (int i = 0; i < 64; i++)
      tx_words[i] = frame_data[frame_pointer * 64 + i];
    frame_pointer++;
    queue_frame();
    start_at = ddc_rise_time + (delay - spi_low_clks - 39 * (spi_high_clks + spi_low_clks)) * clk_period;
    if (start_at <= $realtime)
      fail($sformatf("a write %0d clk cycles into a frame would start before the frame", delay));
    else
      spi_write_at(address, data, clear_of_clk(start_at));
    note_progress();
  endtask

  // The case's next frame with the slot strobe lead clk cycles after its first byte, and a register write whose
  // last data bit comes delay cycles after the strobe. The write starts when the command does, and the frame
  // and the strobe are timed from it, because the write is longer than the lead and the delay together.
  task automatic strobe_with_write(input bit [6:0] address, input bit [31:0] data, input int lead, input int delay);
    realtime start_at;
    realtime strobe_at;
    realtime frame_at;
    realtime strobe_time;
    real     strobe_lead;
    real     write_delay;

    if ((frame_pointer + 1) * 64 > frame_data.size()) begin
      fail("frames.hex has no frame for the strobe with a write");
      return;
    end
    for (int i = 0; i < 64; i++)
      tx_words[i] = frame_data[frame_pointer * 64 + i];
    frame_pointer++;
    if (measure_decision && irq !== 1'b0)
      spi_write(ADDR_IRQ_STATUS, 32'h1);
    wait_frames_sent();

    start_at = clear_of_clk($realtime + clk_period);
    strobe_at = start_at + (spi_low_clks + 39 * (spi_high_clks + spi_low_clks) - delay) * clk_period;
    frame_at = strobe_at - lead * clk_period;
    if (frame_at - ddc_period < start_at) begin
      fail($sformatf("a write %0d clk cycles after a strobe %0d cycles into a frame starts after the frame",
                     delay, lead));
      return;
    end

    // the driver takes the frame at the ddc_clk edge after frame_pending rises
    fork
      spi_write_at(address, data, start_at);
      begin
        #(frame_at - ddc_period - $realtime);
        queue_frame();
        #(strobe_at - clk_period - $realtime);
        raise_strobe();
        strobe_time = $realtime;
      end
    join
    strobe_lead = (strobe_time - frame_first_byte) / clk_period;
    write_delay = (spi_last_rise - strobe_time) / clk_period;
    $display("[%0.3f ns] strobe %0.1f clk cycles into the frame, write of 0x%02h landing %0.1f cycles after it",
             $realtime, strobe_lead, address, write_delay);
    if (strobe_lead < lead - 2 || strobe_lead > lead + 3 || write_delay < delay - 1 || write_delay > delay + 1)
      fail($sformatf("strobe %0.1f clk cycles into the frame and write %0.1f after it, timed for %0d and %0d",
                     strobe_lead, write_delay, lead, delay));
    note_progress();
  endtask

  task automatic run_mark(input int label);
    $display("[%0.3f ns] MARK %0d", $realtime, label);
    case (label)
      MARK_CHIP_RESET: chip_reset();
      MARK_TAP_RESET: begin
        pulse_trst_n(200.0);
        jtag_access_after_reset("TAP reset at a mark");
      end
      MARK_MBIST_REFUSED: mbist_request_refused("MBIST request at a mark");
      MARK_CLOCK_HELD: frame_with_clock_held();
      default: fail($sformatf("unknown MARK label %0d", label));
    endcase
  endtask

  task automatic run_script();
    bit [7:0]  opcode;
    bit [55:0] argument;
    bit [31:0] value;
    bit        ended;

    ended = 1'b0;
    frame_pointer = 0;
    expect_pointer = 0;
    foreach (script[pc]) begin
      opcode = script[pc][63:56];
      argument = script[pc][55:0];
      note_progress();
      case (opcode)
        8'h01, 8'h08: begin
          if ((frame_pointer + 1) * 64 > frame_data.size()) begin
            fail("frames.hex has fewer frames than the script sends");
            break;
          end
          for (int i = 0; i < 64; i++)
            tx_words[i] = frame_data[frame_pointer * 64 + i];
          frame_pointer++;
          queue_frame();
          wait_clk(argument[23:0]);
        end
        8'h02: begin
          if (measure_decision && irq !== 1'b0) begin
            spi_write(ADDR_IRQ_STATUS, 32'h1);
            if (irq !== 1'b0)
              fail("irq stays high after IRQ_STATUS was cleared");
          end
          raise_strobe();
          wait_clk(argument[23:0]);
        end
        8'h03: spi_write(argument[38:32], argument[31:0]);
        8'h04: spi_check(argument[38:32], argument[31:0], 32'hFFFF_FFFF, $sformatf("READ at command %0d", pc));
        8'h05: check_expect(int'(argument[7:0]));
        8'h06: begin
          for (longint waited = 0; waited < argument[23:0]; waited += 10000) begin
            wait_clk(argument[23:0] - waited < 10000 ? argument[23:0] - waited : 10000);
            note_progress();
          end
        end
        8'h07: spi_poll(argument[38:32], {16'h0, argument[31:16]}, {16'h0, argument[15:0]}, 200000,
                        $sformatf("POLL at command %0d", pc), value);
        8'h09: run_mark(argument[7:0]);
        8'h0A: frame_with_write(argument[38:32], argument[31:0], argument[55:40]);
        8'h0B: strobe_with_write(argument[38:32], argument[31:0], argument[47:40], argument[55:48]);
        8'h0F: begin
          ended = 1'b1;
          break;
        end
        default: begin
          fail($sformatf("unknown opcode 0x%02h at command %0d", opcode, pc));
          break;
        end
      endcase
      if (error_count > 200)
        break;
    end
    if (!ended && error_count <= 200)
      fail("script ended without END");
    wait_frames_sent();
  endtask

  // mbist

  // requests from SPI and the TAP while the data path runs must both be refused
  task automatic mbist_request_refused(input string what);
    bit [31:0] value;
    bit [31:0] result;
    bit [15:0] status;

    spi_read(ADDR_MBIST_RESULT, result);
    fork
      jtag_mbist_start();
      spi_write(ADDR_MBIST_CONTROL, 32'h1);
    join
    wait_clk(40);
    spi_check(ADDR_MBIST_RESULT, result | MBIST_REFUSED, 32'hFFFF, {what, ", result"});
    spi_read(ADDR_STATUS, value);
    if (!value[STATUS_MBIST_REFUSED] || value[STATUS_MBIST_BUSY] || value[STATUS_DP_RESET])
      fail($sformatf("%s: STATUS 0x%08h after a refused MBIST request", what, value));
    spi_check(ADDR_IRQ_STATUS, 32'h0, 32'h4, {what, ", MBIST done interrupt"});
    jtag_mbist_status(status);
    if (status !== (result[15:0] | MBIST_REFUSED[15:0]))
      fail($sformatf("%s: MBIST_STATUS over JTAG reads 0x%04h", what, status));
  endtask

  task automatic mbist_wait_pass(input string what);
    bit [31:0] value;
    spi_poll(ADDR_MBIST_RESULT, MBIST_DONE, MBIST_DONE, 40000, what, value);
    if (value[15:0] !== (MBIST_DONE | MBIST_PASS))
      fail($sformatf("%s: MBIST_RESULT 0x%08h after the run", what, value));
  endtask

  // runs

  task automatic run_spi();
    bit [31:0] value;
    bit [31:0] written [8];
    int        cut_points [4] = '{4, 8, 24, 39};
    int        streams_before;
    int        edges_at_irq;
    realtime   irq_delay;
    bit        cs_at_irq;
    int        lane_zero;
    int        lane_one;
    bit [31:0] lanes;

    spi_check_timing = 1'b1;
    spi_random_duty = 1'b1;

    // reset values
    for (int address = 0; address <= LAST_LISTED_ADDRESS; address++) begin
      if (address == ADDR_STATUS)
        spi_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
      else
        spi_check(7'(address), reset_value(address), 32'hFFFF_FFFF, "reset value");
    end
    spi_transfer(1'b1, 7'(LAST_LISTED_ADDRESS + 1), 127 - LAST_LISTED_ADDRESS, 0.0, 32'h0);
    for (int i = 0; i < 127 - LAST_LISTED_ADDRESS; i++)
      if (spi_rbuf[i] !== 32'h0)
        fail($sformatf("unlisted address 0x%02h reads 0x%08h", LAST_LISTED_ADDRESS + 1 + i, spi_rbuf[i]));

    // read-write fields
    for (int address = ADDR_IRQ_ENABLE; address <= ADDR_PATTERN_LOW0 + 7; address++) begin
      if (writable_bits(address) == 0)
        continue;
      spi_write(7'(address), 32'hFFFF_FFFF);
      spi_check(7'(address), writable_bits(address), 32'hFFFF_FFFF, "all ones written");
      value = $urandom;
      spi_write(7'(address), value);
      spi_check(7'(address), value & writable_bits(address), 32'hFFFF_FFFF, "random value written");
      spi_write(7'(address), reset_value(address));
    end

    // read-only and unlisted addresses ignore writes
    spi_write(ADDR_ID, 32'h0);
    spi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    spi_write(ADDR_MBIST_RESULT, 32'hFFFF_FFFF);
    spi_write(ADDR_FILTER_BUSY_MAX, 32'hFFFF_FFFF);
    spi_write(ADDR_LANE_BUSY_LAST, 32'hFFFF_FFFF);
    spi_write(7'h17, 32'hFFFF_FFFF);
    spi_write(7'h7F, 32'hFFFF_FFFF);
    spi_write(ADDR_MBIST_CONTROL, 32'h0);
    spi_check(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a write");
    spi_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    spi_check(ADDR_MBIST_RESULT, 32'h0, 32'hFFFF_FFFF, "MBIST_RESULT after a write");
    spi_check(ADDR_FILTER_BUSY_MAX, 32'h0, 32'hFFFF_FFFF, "FILTER_BUSY_MAX after a write");
    spi_check(ADDR_LANE_BUSY_LAST, 32'h0, 32'hFFFF_FFFF, "LANE_BUSY_LAST after a write");
    spi_check(7'h17, 32'h0, 32'hFFFF_FFFF, "unlisted address after a write");
    spi_check(7'h7F, 32'h0, 32'hFFFF_FFFF, "unlisted address after a write");
    spi_check(ADDR_MBIST_CONTROL, 32'h0, 32'hFFFF_FFFF, "MBIST_CONTROL reads");

    // burst offset limits
    spi_write(ADDR_BURST_OFFSET, 32'd0);
    spi_check(ADDR_BURST_OFFSET, 32'd1, 32'hFFFF_FFFF, "BURST_OFFSET after writing 0");
    for (int offset = 1; offset <= 15; offset++) begin
      spi_write(ADDR_BURST_OFFSET, 32'(offset));
      spi_check(ADDR_BURST_OFFSET, offset > 11 ? 32'd11 : 32'(offset), 32'hFFFF_FFFF,
                $sformatf("BURST_OFFSET after writing %0d", offset));
    end
    spi_write(ADDR_BURST_OFFSET, 32'hFFFF_FFFF);
    spi_check(ADDR_BURST_OFFSET, 32'd11, 32'hFFFF_FFFF, "BURST_OFFSET after writing all ones");
    spi_write(ADDR_BURST_OFFSET, 32'd6);

    // bursts of words go to the following addresses
    foreach (written[i]) begin
      written[i] = $urandom & writable_bits(ADDR_PATTERN_LOW0 + i);
      spi_wbuf[i] = written[i];
    end
    spi_transfer(1'b0, ADDR_PATTERN_LOW0, 8, 0.0, spi_wbuf[0]);
    foreach (written[i])
      spi_check(7'(ADDR_PATTERN_LOW0 + i), written[i], 32'hFFFF_FFFF, "burst write");
    foreach (written[i])
      spi_wbuf[i] = reset_value(ADDR_PATTERN_LOW0 + i);
    spi_transfer(1'b0, ADDR_PATTERN_LOW0, 8, 0.0, spi_wbuf[0]);
    spi_transfer(1'b1, ADDR_PATTERN_LOW0, 8, 0.0, 32'h0);
    foreach (written[i])
      if (spi_rbuf[i] !== reset_value(ADDR_PATTERN_LOW0 + i))
        fail($sformatf("burst read of 0x%02h returns 0x%08h", ADDR_PATTERN_LOW0 + i, spi_rbuf[i]));

    // a transfer ended early does nothing
    foreach (cut_points[i]) begin
      spi_cut_edges = cut_points[i];
      spi_wbuf[0] = 32'h0000_0ABC;
      spi_transfer(1'b0, ADDR_SYNC_THRESHOLD, 1, 0.0, spi_wbuf[0]);
      spi_cut_edges = 0;
      spi_check(ADDR_SYNC_THRESHOLD, 32'h0640_044C, 32'hFFFF_FFFF,
                $sformatf("SYNC_THRESHOLD after a write cut after %0d edges", cut_points[i]));
    end
    spi_wbuf[0] = 32'h0000_0077;
    spi_wbuf[1] = 32'h0000_0ABC;
    spi_cut_edges = 8 + 32 + 20;
    spi_transfer(1'b0, ADDR_LOOP_GAIN, 2, 0.0, spi_wbuf[0]);
    spi_cut_edges = 0;
    spi_check(ADDR_LOOP_GAIN, 32'h77, 32'hFFFF_FFFF, "first word of a cut burst");
    spi_check(ADDR_PATTERN_CONTROL, 32'h1111, 32'hFFFF_FFFF, "second word of a cut burst");
    spi_write(ADDR_LOOP_GAIN, 32'h65);

    // pass done interrupt, W1C and the irq pin
    spi_write(ADDR_CARRIER_ENABLE, 32'h0000_0001);
    random_frame();
    queue_frame();
    wait_frames_sent();
    wait_clk(600);
    streams_before = streams_total;
    raise_strobe();
    wait_clk(20);
    spi_poll(ADDR_IRQ_STATUS, 32'h1, 32'h1, 20000, "pass done interrupt", value);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    spi_write(ADDR_IRQ_STATUS, 32'h0);
    spi_check(ADDR_IRQ_STATUS, 32'h1, 32'h7, "IRQ_STATUS after writing 0");

    // a write takes effect with its 32nd data bit, before spi_cs_n rises
    spi_cs_hold = 20 * clk_period;
    edges_at_irq = -1;
    fork
      spi_write(ADDR_IRQ_ENABLE, 32'h1);
      begin
        for (int i = 0; i < 600 && irq !== 1'b1; i++)
          @(posedge clk);
        edges_at_irq = spi_edges_done;
        irq_delay = $realtime - spi_last_rise;
        cs_at_irq = spi_cs_n;
      end
    join
    spi_cs_hold = 0.0;
    if (irq !== 1'b1)
      fail("irq low after IRQ_ENABLE bit 0 was written with the bit pending");
    else if (edges_at_irq != 40 || cs_at_irq !== 1'b0 || irq_delay > 8 * clk_period)
      fail($sformatf("IRQ_ENABLE write took effect at edge %0d, %0.1f ns after it, spi_cs_n %b",
                     edges_at_irq, irq_delay, cs_at_irq));
    spi_write(ADDR_IRQ_STATUS, 32'h1);
    wait_clk(4);
    if (irq !== 1'b0)
      fail("irq stays high after IRQ_STATUS bit 0 was cleared");
    spi_check(ADDR_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after writing 1");
    spi_write(ADDR_IRQ_ENABLE, 32'h0);
    wait_stream(streams_before, "pass in the SPI run");

    // busy counters: a maximum of the lane counts that a write clears
    spi_write(ADDR_FILTER_BUSY_MAX, 32'h0);
    random_frame();
    queue_frame();
    wait_frames_sent();
    wait_clk(600);
    spi_read(ADDR_LANE_BUSY_LAST, lanes);
    lane_zero = lanes[11:0];
    lane_one = lanes[23:12];
    if (lane_zero == 0)
      fail("LANE_BUSY_LAST shows no work in lane 0 after a frame");
    if (lanes[31:24] != 0)
      fail($sformatf("LANE_BUSY_LAST unused bits set: 0x%08h", lanes));
    spi_read(ADDR_FILTER_BUSY_MAX, value);
    if (value !== 32'(lane_zero > lane_one ? lane_zero : lane_one))
      fail($sformatf("FILTER_BUSY_MAX 0x%08h is not the larger of LANE_BUSY_LAST 0x%08h", value, lanes));
    spi_check(ADDR_FILTER_BUSY_MAX, value, 32'hFFFF_FFFF, "FILTER_BUSY_MAX read twice");
    spi_write(ADDR_FILTER_BUSY_MAX, 32'hFFFF_FFFF);
    spi_check(ADDR_FILTER_BUSY_MAX, 32'h0, 32'hFFFF_FFFF, "FILTER_BUSY_MAX after a write");

    // parity load
    spi_write(ADDR_CONTROL, 32'h6);
    spi_check(ADDR_CONTROL, 32'h6, 32'hFFFF_FFFF, "CONTROL with a parity load pending");
    raise_strobe();
    wait_clk(20);
    spi_check(ADDR_CONTROL, 32'h4, 32'hFFFF_FFFF, "CONTROL after the boundary");
    spi_check(ADDR_STATUS, 32'h400, 32'h400, "parity loaded with 1");
    spi_write(ADDR_CONTROL, 32'h6);
    spi_write(ADDR_CONTROL, 32'h2);
    spi_check(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after two parity loads");
    raise_strobe();
    wait_clk(20);
    spi_check(ADDR_STATUS, 32'h0, 32'h400, "parity from the last of two loads");
    raise_strobe();
    wait_clk(20);
    spi_check(ADDR_STATUS, 32'h400, 32'h400, "parity toggled at the boundary");
    spi_check(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a plain boundary");

    // the slot timer belongs to the data path, so soft reset returns the parity to 0
    soft_reset_enter("soft reset for the parity");
    soft_reset_exit("release for the parity");
    spi_check(ADDR_STATUS, 32'h0, 32'h400, "parity after soft reset");

    if (spi_miso_changes == 0)
      fail("spi_miso never changed during a transfer");
    spi_random_duty = 1'b0;
    spi_high_clks = 4;
    spi_low_clks = 4;
  endtask

  // rst_n at its minimum length in each cycle of a frame on the branch ports
  task automatic reset_in_frame_sweep();
    realtime   frame_edge;
    bit [31:0] value;
    int        reference;

    spi_write(ADDR_CARRIER_ENABLE, 32'h1);
    spi_write(ADDR_FILTER_BUSY_MAX, 32'h0);
    random_frame();
    queue_frame();
    wait_frames_sent();
    wait_clk(500);
    spi_read(ADDR_FILTER_BUSY_MAX, value);
    reference = value;
    if (reference == 0)
      fail("no busy count for a frame with carrier 0 enabled");

    for (int k = -1; k <= 128; k++) begin
      frame_edge = next_ddc_edge($realtime + 100.0);
      random_frame();
      fork
        begin
          #(frame_edge - ddc_period / 2 - $realtime);
          queue_frame();
        end
        begin
          #(frame_edge + k * ddc_period + ddc_period * $urandom_range(50, 950) / 1000.0 - $realtime);
          pulse_rst_n(300.0);
        end
      join
      spi_access_after_reset($sformatf("rst_n in byte %0d of a frame", k));
      wait_clk(500);
      wait_ready("ready after rst_n in a frame");
      if (k % 16 == 0)
        spi_check(ADDR_CARRIER_ENABLE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "CARRIER_ENABLE after rst_n");
      spi_write(ADDR_CARRIER_ENABLE, 32'h1);
      random_frame();
      queue_frame();
      wait_frames_sent();
      wait_clk(500);
      spi_read(ADDR_FILTER_BUSY_MAX, value);
      if (value == 0 || value > reference + 8 || value + 8 < reference)
        fail($sformatf("rst_n in byte %0d of a frame: busy count %0d for the next frame, %0d before",
                       k, value, reference));
    end
  endtask

  // rst_n at its minimum length in each cycle of an SPI transfer
  task automatic reset_in_spi_sweep();
    for (int e = 0; e <= 40; e++) begin
      spi_wbuf[0] = 32'h5A;
      fork
        spi_transfer(1'b0, ADDR_LOOP_GAIN, 1, 0.0, spi_wbuf[0]);
        begin
          while (!spi_in_transfer || spi_edges_done < e)
            #(clk_period / 2);
          #(clk_period * $urandom_range(1, 70) / 10.0);
          pulse_rst_n(300.0);
        end
      join
      spi_access_after_reset($sformatf("rst_n in edge %0d of an SPI transfer", e));
      spi_check(ADDR_LOOP_GAIN, 32'h65, 32'hFFFF_FFFF, "LOOP_GAIN after rst_n in its write");
    end
    wait_ready("ready after the SPI sweep");
  endtask

  // soft reset taking effect in each cycle of a frame
  task automatic soft_reset_in_frame_sweep();
    realtime   frame_edge;
    realtime   write_start;
    bit [31:0] value;

    spi_write(ADDR_CARRIER_ENABLE, 32'h1);
    for (int k = -3; k <= 128; k++) begin
      frame_edge = next_ddc_edge($realtime + 3200.0);
      write_start = clear_of_clk(frame_edge + k * ddc_period + ddc_period * $urandom_range(0, 999) / 1000.0
                                 - (4 + 39 * 8) * clk_period);
      random_frame();
      fork
        begin
          #(frame_edge - ddc_period / 2 - $realtime);
          queue_frame();
        end
        spi_write_at(ADDR_CONTROL, 32'h1, write_start);
      join
      spi_poll(ADDR_STATUS, 32'h3, 32'h2, 20000, $sformatf("soft reset in byte %0d of a frame", k), value);

      // frames sent in reset are ignored
      if (k % 8 == 0) begin
        spi_write(ADDR_FILTER_BUSY_MAX, 32'h0);
        random_frame();
        queue_frame();
        wait_frames_sent();
        wait_clk(400);
        spi_check(ADDR_FILTER_BUSY_MAX, 32'h0, 32'hFFFF_FFFF, "busy count for a frame sent in soft reset");
      end else begin
        spi_write(ADDR_FILTER_BUSY_MAX, 32'h0);
      end

      start_train(0);
      spi_write(ADDR_CONTROL, 32'h0);
      wait_clk(550);
      wait_ready($sformatf("release after soft reset in byte %0d", k));
      stop_train();
      wait_clk(300);
      spi_read(ADDR_FILTER_BUSY_MAX, value);
      if (value == 0)
        fail($sformatf("soft reset in byte %0d of a frame: no frame taken after the release", k));
      if (k % 16 == 0)
        spi_check(ADDR_CARRIER_ENABLE, 32'h1, 32'hFFFF_FFFF, "CARRIER_ENABLE kept through soft reset");
    end
  endtask

  // soft reset with ddc_clk stopped: only the ddc_clk side stays in reset
  task automatic soft_reset_ddc_stopped();
    bit [31:0] value;
    int        streams_before;

    wait_frames_sent();
    ddc_fall();
    ddc_running = 1'b0;
    spi_write(ADDR_CONTROL, 32'h1);
    for (int i = 0; i < 4; i++) begin
      wait_clk(500);
      spi_check(ADDR_STATUS, 32'h1, 32'h1, "soft reset pending with ddc_clk stopped");
    end
    spi_write(ADDR_IRQ_ENABLE, 32'h5);
    spi_check(ADDR_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "register write with ddc_clk stopped");
    spi_write(ADDR_IRQ_ENABLE, 32'h0);

    spi_write(ADDR_CONTROL, 32'h0);
    wait_clk(2000);
    spi_check(ADDR_STATUS, 32'h1, 32'h1, "release pending with ddc_clk stopped");
    spi_check(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL with ddc_clk stopped");
    spi_write(ADDR_IRQ_STATUS, 32'h7);
    streams_before = streams_total;
    raise_strobe();
    wait_stream(streams_before, "decision pass with ddc_clk stopped");
    spi_check(ADDR_IRQ_STATUS, 32'h1, 32'h1, "pass done with ddc_clk stopped");
    spi_write(ADDR_IRQ_STATUS, 32'h7);

    ddc_running = 1'b1;
    wait_ready("release after ddc_clk restarts");
    spi_write(ADDR_FILTER_BUSY_MAX, 32'h0);
    random_frame();
    queue_frame();
    wait_frames_sent();
    wait_clk(500);
    spi_read(ADDR_FILTER_BUSY_MAX, value);
    if (value == 0)
      fail("no frame taken after ddc_clk restarted");
  endtask

  // rst_n with ddc_clk stopped low. The branch side is then released by the edges of the restarted clock, so
  // a frame pulse sampled on its second edge must be ignored and one on its third edge taken.
  task automatic reset_ddc_stopped();
    bit [31:0] value;

    for (int pulse_edge = 2; pulse_edge <= 3; pulse_edge++) begin
      wait_frames_sent();
      ddc_fall();
      ddc_running = 1'b0;
      pulse_rst_n(300.0);
      spi_access_after_reset("rst_n with ddc_clk stopped");
      wait_clk(1000);
      spi_check(ADDR_STATUS, 32'h1, 32'h83, "branch side in reset with ddc_clk stopped after rst_n");
      spi_write(ADDR_CARRIER_ENABLE, 32'h1);

      // the driver starts a frame on the first edge that finds frame_pending set, and the pulse is sampled on the next
      random_frame();
      if (pulse_edge == 2)
        frame_pending = 1'b1;
      ddc_running = 1'b1;
      if (pulse_edge == 3) begin
        @(posedge ddc_clk);
        #(ddc_period / 2);
        frame_pending = 1'b1;
      end
      wait_frames_sent();
      wait_clk(500);

      // frame taken or not
      spi_read(ADDR_FILTER_BUSY_MAX, value);
      if (pulse_edge == 2 && value != 0)
        fail($sformatf("frame pulse on the second ddc_clk edge after rst_n was taken, busy count %0d", value));
      if (pulse_edge == 3 && value == 0)
        fail("frame pulse on the third ddc_clk edge after rst_n was not taken");
      wait_ready("ready after ddc_clk restarts behind rst_n");
    end
  endtask

  // rst_n in test mode with tck stopped low. Test mode clocks the TAP's reset synchronisers from clk, so they are
  // released before test mode ends, and the TAP must take the first tck edge after it.
  task automatic tap_reset_test_mode();
    wait_frames_sent();
    tck_fall();
    tck_running = 1'b0;
    test_mode = 1'b1;
    pulse_rst_n(300.0);
    wait_clk(4);
    test_mode = 1'b0;
    wait_clk(1);
    tck_running = 1'b1;
    jtag_check_idcode_after_reset("TAP after rst_n in test mode with tck stopped");
    wait_ready("ready after rst_n in test mode");
  endtask

  // rst_n in test mode with clk stopped low. Test mode takes the TAP's resets from the pins, so an MBIST request
  // over JTAG counts while clk is stopped, and it is refused once clk runs again.
  task automatic tap_request_test_mode();
    wait_frames_sent();
    test_mode = 1'b1;
    clk_fall();
    clk_running = 1'b0;
    pulse_rst_n(300.0);
    jtag_mbist_start();
    clk_running = 1'b1;
    wait_clk(40);
    test_mode = 1'b0;
    spi_check(ADDR_MBIST_RESULT, MBIST_REFUSED, MBIST_REFUSED,
              "MBIST request over JTAG in test mode with clk stopped");
    wait_ready("ready after rst_n in test mode with clk stopped");
  endtask

  // starts a pass and waits until its stream is running
  task automatic stream_in_progress(input string what, output int streams_before);
    longint start;
    streams_before = streams_total;
    raise_strobe();
    start = cycle;
    while (out_valid !== 1'b1 && cycle - start < 20000)
      @(posedge clk);
    if (out_valid !== 1'b1)
      fail($sformatf("%s: no output stream started", what));
    wait_clk($urandom_range(50, 6000));
  endtask

  task automatic resets_in_traffic();
    bit [31:0] value;
    bit [31:0] garbage;
    int        streams_before;

    spi_write(ADDR_CARRIER_ENABLE, 32'h0001_0001);
    start_train(400);
    wait_clk(3000);

    // soft reset alone, with more words of the same transfer written behind it
    stream_in_progress("soft reset in traffic", streams_before);
    reset_events++;
    phase_exempt_soft = 1'b1;
    dp_held = 1'b1;
    spi_wbuf[0] = 32'h1;
    spi_wbuf[1] = 32'hFFFF_FFFF;
    spi_wbuf[2] = 32'h0;
    spi_wbuf[3] = 32'h5;
    spi_transfer(1'b0, ADDR_CONTROL, 4, 0.0, spi_wbuf[0]);
    control_write_end(32'h1);
    spi_poll(ADDR_STATUS, 32'h3, 32'h2, 20000, "soft reset in traffic", value);
    spi_check(ADDR_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE written in the soft reset transfer");
    spi_check(ADDR_CARRIER_ENABLE, 32'h0001_0001, 32'hFFFF_FFFF, "CARRIER_ENABLE through soft reset");
    spi_write(ADDR_IRQ_ENABLE, 32'h0);
    spi_write(ADDR_FILTER_BUSY_MAX, 32'h0);
    soft_reset_exit("release of soft reset in traffic");
    wait_clk(1500);
    spi_read(ADDR_FILTER_BUSY_MAX, value);
    if (value == 0)
      fail("no frame taken after soft reset in traffic");
    wait_clk(2000);

    // TAP reset alone: the stream and the SPI go on
    stream_in_progress("TAP reset in traffic", streams_before);
    fork
      jtag_scan_dr(32'h0, 32, garbage);
      begin
        @(posedge tck);
        repeat ($urandom_range(2, 20))
          @(posedge tck);
        #($urandom_range(1, 90));
        pulse_trst_n(200.0);
        jtag_access_after_reset("trst_n in traffic");
      end
      begin
        wait_clk(10);
        spi_check(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF, "ID read while trst_n is low");
      end
    join
    jtag_check_tap("after trst_n in traffic");
    wait_stream(streams_before, "stream through a TAP reset");
    if (streams_total != streams_before + 1)
      fail("the output stream did not complete through a TAP reset");

    // chip reset alone, with SPI, JTAG and the output port busy
    stream_in_progress("rst_n in traffic", streams_before);
    spi_write(ADDR_IRQ_ENABLE, 32'h3);
    fork
      jtag_scan_dr(32'h0, 32, garbage);
      spi_read(ADDR_SYNC_THRESHOLD, garbage);
      begin
        wait_clk($urandom_range(60, 250));
        pulse_rst_n(300.0);
      end
    join
    fork
      spi_access_after_reset("rst_n in traffic");
      jtag_access_after_reset("rst_n in traffic");
    join
    spi_check(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after rst_n in traffic");
    spi_check(ADDR_CARRIER_ENABLE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "CARRIER_ENABLE after rst_n in traffic");
    wait_ready("ready after rst_n in traffic");
    spi_write(ADDR_CARRIER_ENABLE, 32'h0001_0001);
    wait_clk(1500);
    spi_read(ADDR_FILTER_BUSY_MAX, value);
    if (value == 0)
      fail("no frame taken after rst_n in traffic");
    stop_train();
    streams_before = streams_total;
    raise_strobe();
    wait_stream(streams_before, "pass after rst_n in traffic");
  endtask

  // resets at their minimum lengths together
  task automatic resets_together();
    bit [31:0] value;

    // rst_n and trst_n
    fork
      pulse_rst_n(300.0);
      begin
        #($urandom_range(0, 100));
        pulse_trst_n(200.0);
      end
    join
    fork
      spi_access_after_reset("rst_n with trst_n");
      jtag_access_after_reset("rst_n with trst_n");
    join
    wait_ready("ready after rst_n with trst_n");

    // rst_n during soft reset ends it
    soft_reset_enter("soft reset before rst_n");
    pulse_rst_n(300.0);
    spi_access_after_reset("rst_n in soft reset");
    spi_check(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after rst_n in soft reset");
    wait_ready("ready after rst_n in soft reset");

    // all three at once
    spi_write(ADDR_CONTROL, 32'h1);
    fork
      pulse_rst_n(300.0);
      pulse_trst_n(200.0);
    join
    fork
      spi_access_after_reset("all resets together");
      jtag_access_after_reset("all resets together");
    join
    wait_ready("ready after all resets together");

    // trst_n during soft reset
    soft_reset_enter("soft reset before trst_n");
    pulse_trst_n(200.0);
    jtag_access_after_reset("trst_n in soft reset");
    soft_reset_exit("release after trst_n in soft reset");
    spi_write(ADDR_FILTER_BUSY_MAX, 32'h0);
    random_frame();
    queue_frame();
    wait_frames_sent();
    wait_clk(2600);
    spi_read(ADDR_FILTER_BUSY_MAX, value);
    if (value == 0)
      fail("no frame taken after the resets together");
  endtask

  // A slot_strobe that is already high when a reset ends makes no boundary, so the period after it keeps parity 0
  // and no pass runs. The pin's next rising edge makes the first boundary.
  task automatic strobe_high_through_resets();
    bit [31:0] value;
    int        streams_before;

    // soft reset
    wait_frames_sent();
    spi_poll(ADDR_STATUS, 32'h300, 32'h0, 40000, "no pass before the strobe through resets", value);
    spi_write(ADDR_IRQ_STATUS, 32'h7);
    streams_before = streams_total;
    soft_reset_enter("soft reset with slot_strobe rising");
    slot_strobe = 1'b1;
    soft_reset_exit("release with slot_strobe high");
    spi_read(ADDR_STATUS, value);
    if ((value & 32'h500) != 0)
      fail($sformatf("slot_strobe high through a soft reset: STATUS 0x%08h after the release", value));
    slot_strobe = 1'b0;
    wait_clk(4000);
    spi_check(ADDR_STATUS, 32'h0, 32'h700, "slot_strobe high through a soft reset, later");
    spi_check(ADDR_IRQ_STATUS, 32'h0, 32'h1, "no pass after a soft reset with slot_strobe high");
    if (streams_total != streams_before)
      fail("an output stream followed a soft reset with slot_strobe high");

    // rst_n, with STATUS read as soon as SPI works again
    slot_strobe = 1'b1;
    wait_clk($urandom_range(2, 20));
    pulse_rst_n(300.0);
    wait_clk(1);
    spi_read(ADDR_STATUS, value);
    if ((value & 32'h500) != 0)
      fail($sformatf("slot_strobe high through rst_n: STATUS 0x%08h right after the release", value));
    wait_clk($urandom_range(0, 60));
    slot_strobe = 1'b0;
    wait_ready("ready after rst_n with slot_strobe high");
    wait_clk(4000);
    spi_check(ADDR_STATUS, 32'h0, 32'h700, "slot_strobe high through rst_n, later");
    spi_check(ADDR_IRQ_STATUS, 32'h0, 32'h1, "no pass after rst_n with slot_strobe high");
    if (streams_total != streams_before)
      fail("an output stream followed rst_n with slot_strobe high");

    // first boundary
    raise_strobe();
    wait_clk(20);
    spi_check(ADDR_STATUS, 32'h400, 32'h400, "parity at the first rising edge after rst_n");
    wait_stream(streams_total, "pass of the first rising edge after rst_n");
  endtask

  // A soft reset lands while the port streams, in each of eight clk phases counted from the release of rst_n,
  // so that its clear meets every phase of the out_clk divider twice.
  task automatic soft_reset_phase_sweep();
    bit [31:0] value;
    bit [7:0]  phases_seen;
    longint    checks_before;
    longint    start_cycle;
    longint    landing;
    int        phase;
    bit        streaming;

    spi_write(ADDR_CARRIER_ENABLE, 32'h1);
    phases_seen = 8'h0;
    checks_before = soft_phase_checks;
    for (int i = 0; i < 24 && phases_seen != 8'hFF; i++) begin
      raise_strobe();
      start_cycle = cycle;
      while (out_valid !== 1'b1 && cycle - start_cycle < 20000)
        @(posedge clk);
      if (out_valid !== 1'b1) begin
        fail("soft reset phase sweep: no output stream started");
        return;
      end

      // the 32nd data bit rises 316 cycles after the start, and the start is moved to give the next phase
      phase = i % 8;
      start_cycle = cycle + 40 + longint'((phase - (cycle + 40 + 316 - rst_release_cycle)) % 8 + 8) % 8;
      landing = 0;
      streaming = 1'b0;
      fork
        spi_write_at(ADDR_CONTROL, 32'h1, clk_rise_time + (start_cycle - cycle + 0.5) * clk_period);
        begin
          while (!spi_in_transfer || spi_edges_done < 40)
            @(posedge clk);
          landing = cycle;
          streaming = out_valid === 1'b1;
        end
      join
      if (streaming)
        phases_seen[(landing - rst_release_cycle) % 8] = 1'b1;
      spi_poll(ADDR_STATUS, 32'h3, 32'h2, 20000, "soft reset phase sweep", value);
      soft_reset_exit("release in the soft reset phase sweep");
    end
    if (phases_seen != 8'hFF)
      fail($sformatf("soft reset phase sweep: phases 0x%02h met while the port streamed, not all eight", phases_seen));
    if (soft_phase_checks == checks_before)
      fail("soft reset phase sweep: no output change around a soft reset was checked");
    $display("soft reset phase sweep: phases 0x%02h, %0d output changes checked around soft resets", phases_seen,
             soft_phase_checks - checks_before);
  endtask

  task automatic run_resets();
    longint start;
    string  names [9] = '{"rst_n in each cycle of a frame", "rst_n in each edge of an SPI transfer",
                          "soft reset in each cycle of a frame", "soft reset with ddc_clk stopped",
                          "each reset alone in traffic", "resets together", "rst_n with ddc_clk stopped",
                          "rst_n in test mode with tck stopped", "rst_n in test mode with clk stopped"};
    for (int i = 0; i < 9; i++) begin
      start = cycle;
      run_sequence(SEQUENCE_RESET_IN_FRAME + i);
      $display("run resets: %s, %0d clk cycles", names[i], cycle - start);
    end
  endtask

  task automatic run_mbist();
    bit [31:0] value;
    bit [15:0] status;
    bit [3:0]  captured;
    bit        seen_busy;
    int        streams_before;

    // rst_n alone resets the TAP, with trst_n high since time 0
    jtag_check_idcode_after_reset("TAP after rst_n with trst_n high");
    jtag_mbist_status(status);
    if (status !== 16'h0)
      fail($sformatf("MBIST_STATUS after reset reads 0x%04h", status));
    jtag_check_tap("TAP after rst_n");
    jtag_scan_ir(IR_BYPASS, captured);
    pulse_rst_n(300.0);
    jtag_access_after_reset("TAP reset by rst_n alone");
    wait_ready("ready after rst_n alone");

    // refused in traffic, and the traffic goes on
    spi_write(ADDR_CARRIER_ENABLE, 32'h0001_0001);
    start_train(600);
    stream_in_progress("MBIST request in traffic", streams_before);
    mbist_request_refused("MBIST request in traffic");
    wait_stream(streams_before, "stream through a refused MBIST request");
    stop_train();

    // accepted in soft reset: SPI request
    spi_write(ADDR_IRQ_STATUS, 32'h7);
    spi_write(ADDR_IRQ_ENABLE, 32'h4);
    soft_reset_enter("soft reset for MBIST");
    spi_write(ADDR_MBIST_CONTROL, 32'h1);
    spi_read(ADDR_STATUS, value);
    if (!value[STATUS_MBIST_BUSY])
      fail($sformatf("STATUS 0x%08h: MBIST not busy after the request", value));
    spi_check(ADDR_MBIST_RESULT, MBIST_BUSY, 32'hFFFF, "MBIST_RESULT while running");
    mbist_wait_pass("MBIST from SPI");
    spi_check(ADDR_STATUS, 32'h18, 32'h3C, "STATUS after MBIST from SPI");
    spi_check(ADDR_IRQ_STATUS, 32'h4, 32'h4, "MBIST done interrupt");
    if (irq !== 1'b1)
      fail("irq low with the MBIST done interrupt enabled");
    spi_write(ADDR_IRQ_STATUS, 32'h4);
    jtag_mbist_status(status);
    if (status !== 16'h6000)
      fail($sformatf("MBIST_STATUS over JTAG reads 0x%04h after a passing run", status));

    // TAP request, with SOFT_RESET cleared during the run
    jtag_mbist_start();
    spi_write(ADDR_CONTROL, 32'h0);
    seen_busy = 1'b0;
    for (int i = 0; i < 3; i++) begin
      spi_read(ADDR_STATUS, value);
      if (value[STATUS_MBIST_BUSY]) begin
        seen_busy = 1'b1;
        if (!value[STATUS_DP_RESET])
          fail("data path left reset while MBIST runs");
      end
    end
    if (!seen_busy)
      fail("MBIST from the TAP did not start");
    mbist_wait_pass("MBIST from the TAP");
    wait_ready("release after MBIST");

    // a TAP reset after a passing run starts nothing
    spi_write(ADDR_IRQ_STATUS, 32'h7);
    pulse_trst_n(200.0);
    jtag_access_after_reset("trst_n after MBIST");
    for (int i = 0; i < 4; i++) begin
      wait_clk(400);
      spi_check(ADDR_MBIST_RESULT, MBIST_DONE | MBIST_PASS, 32'hFFFF, "MBIST_RESULT after trst_n");
    end
    wait_clk(5000);
    spi_check(ADDR_IRQ_STATUS, 32'h0, 32'h4, "no second MBIST run after trst_n");

    // a TAP reset during a run leaves it running
    soft_reset_enter("soft reset for the third MBIST run");
    spi_write(ADDR_MBIST_CONTROL, 32'h1);
    wait_clk(200);
    pulse_trst_n(200.0);
    mbist_wait_pass("MBIST through a TAP reset");
    spi_check(ADDR_IRQ_STATUS, 32'h4, 32'h4, "one MBIST done through a TAP reset");
    soft_reset_exit("release after the third MBIST run");
    spi_write(ADDR_IRQ_STATUS, 32'h7);
    spi_write(ADDR_IRQ_ENABLE, 32'h0);

    // the data path works after MBIST, with the memories cleared
    random_frame();
    queue_frame();
    wait_frames_sent();
    streams_before = streams_total;
    raise_strobe();
    wait_stream(streams_before, "pass after MBIST");
  endtask

  task automatic run_workload();
    bit [31:0] value;
    bit [31:0] busy;

    spi_write(ADDR_IRQ_ENABLE, 32'h1);
    measure_decision = 1'b1;
    run_script();
    measure_decision = 1'b0;
    if (decision_count == 0)
      fail("no decision pass was timed");
    if (decision_max > 3500)
      fail($sformatf("decision pass took %0d cycles, more than 3,500", decision_max));
    $display("FIGURE decision_cycles %0d", decision_max);

    spi_read(ADDR_FILTER_BUSY_MAX, busy);
    $display("FIGURE filter_cycles %0d", busy);
    if (busy == 0)
      fail("FILTER_BUSY_MAX is 0 after the workload");
    if (busy > 3000)
      fail($sformatf("lane filter busy for %0d cycles, more than 3,000", busy));
    spi_read(ADDR_STATUS, value);
    if (value[STATUS_OVERRUN])
      fail("filter overrun in the workload");
  endtask

  // The decision probe (scripts/decision_probe.py) times passes whose strobe comes inside a period's last frame.
  // No bench run selects it, since its passes may exceed the bench's limit.
  task automatic run_decision_probe();
    spi_write(ADDR_IRQ_ENABLE, 32'h1);
    measure_decision = 1'b1;
    decision_probe = 1'b1;
    run_script();
    measure_decision = 1'b0;
    if (decision_count == 0)
      fail("no decision pass was timed");
    $display("decision probe: %0d passes, the longest %0d clk cycles", decision_count, decision_max);
  endtask

  // Strobes inside a period's last frame. The figure goes out with no limit of its own, since the 3,500-cycle
  // target is judged on the largest figure of all runs, and a miss here must not hide a wrong burst.
  task automatic run_late_strobe();
    pass_names = '{"late_symbols", "commits_in_last_frame", "commit_at_period_start",
                   "commit_at_period_start timeslot 1", "commit_at_period_start next burst"};
    measure_decision = 1'b1;
    run_script();
    measure_decision = 1'b0;
    if (decision_count != pass_names.size())
      fail($sformatf("%0d decision passes timed, expected %0d", decision_count, pass_names.size()));
    $display("FIGURE decision_cycles %0d", decision_max);
  endtask

  // long sequences each run in a process of their own, so that each is built once and not at every call
  localparam int SEQUENCE_SCRIPT             = 1;
  localparam int SEQUENCE_WORKLOAD           = 2;
  localparam int SEQUENCE_SPI                = 3;
  localparam int SEQUENCE_MBIST              = 4;
  localparam int SEQUENCE_RESET_IN_FRAME     = 5;
  localparam int SEQUENCE_RESET_IN_SPI       = 6;
  localparam int SEQUENCE_SOFT_RESET_IN_FRAME = 7;
  localparam int SEQUENCE_DDC_STOPPED        = 8;
  localparam int SEQUENCE_RESETS_IN_TRAFFIC  = 9;
  localparam int SEQUENCE_RESETS_TOGETHER    = 10;
  localparam int SEQUENCE_RESET_DDC_STOPPED  = 11;
  localparam int SEQUENCE_TAP_TEST_MODE      = 12;
  localparam int SEQUENCE_REQUEST_TEST_MODE  = 13;
  localparam int SEQUENCE_PEAK               = 14;
  localparam int SEQUENCE_STROBE_THROUGH_RESETS = 15;
  localparam int SEQUENCE_SOFT_RESET_PHASES  = 16;
  localparam int SEQUENCE_DECISION_PROBE     = 17;
  localparam int SEQUENCE_LATE_STROBE        = 18;

  int   sequence_request = 0;
  int   sequence_served = 0;

  task automatic run_sequence(input int number);
    int served;
    served = sequence_served;
    sequence_request = number;
    -> request_event;
    while (sequence_served == served)
      @(posedge clk);
  endtask

  task automatic sequence_done();
    sequence_request = 0;
    sequence_served++;
  endtask

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_SCRIPT)
      continue;
    run_script();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_WORKLOAD)
      continue;
    run_workload();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_SPI)
      continue;
    run_spi();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_MBIST)
      continue;
    run_mbist();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_RESET_IN_FRAME)
      continue;
    reset_in_frame_sweep();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_RESET_IN_SPI)
      continue;
    reset_in_spi_sweep();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_SOFT_RESET_IN_FRAME)
      continue;
    soft_reset_in_frame_sweep();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_DDC_STOPPED)
      continue;
    soft_reset_ddc_stopped();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_RESETS_IN_TRAFFIC)
      continue;
    resets_in_traffic();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_RESETS_TOGETHER)
      continue;
    resets_together();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_RESET_DDC_STOPPED)
      continue;
    reset_ddc_stopped();
    sequence_done();
  end

  // peak power run

  bit        peak_armed = 1'b0;
  bit        peak_open = 1'b0;
  bit        peak_closed = 1'b0;
  realtime   peak_from = 0;
  realtime   peak_to = 0;
  int        peak_frames = 0;
  bit [31:0] peak_keyed [2];

  // the window runs from the run's first slot strobe to the rise of irq at the end of its pass
  always @(posedge slot_strobe) begin
    if (peak_armed && !peak_open && !peak_closed) begin
      peak_open = 1'b1;
      peak_from = $realtime;
      peak_keyed[0] = 32'hFFFF_FFFF;
      peak_keyed[1] = 32'hFFFF_FFFF;
    end
  end

  always @(posedge irq) begin
    if (peak_open) begin
      peak_open = 1'b0;
      peak_closed = 1'b1;
      peak_to = $realtime;
    end
  end

  // idle carriers carry noise of about 20, keyed ones at least 5,000
  function automatic bit peak_sample_keyed(input bit [31:0] word);
    int in_phase;
    int quadrature;
    in_phase = int'($signed(word[31:16]));
    quadrature = int'($signed(word[15:0]));
    return (in_phase < 0 ? -in_phase : in_phase) + (quadrature < 0 ? -quadrature : quadrature) >= 4096;
  endfunction

  always @(frames_started) begin
    if (peak_open) begin
      peak_frames++;
      for (int c = 0; c < 32; c++) begin
        if (!peak_sample_keyed(send_words[c]))
          peak_keyed[0][c] = 1'b0;
        if (!peak_sample_keyed(send_words[32 + c]))
          peak_keyed[1][c] = 1'b0;
      end
    end
  end

  task automatic run_peak();
    bit [31:0] enables;
    bit [31:0] dpmr;
    bit [31:0] patterns;
    bit [31:0] lanes;
    bit [31:0] header;
    int        searched;
    int        patterns_used;
    int        bursts;
    int        symbols;

    spi_write(ADDR_IRQ_ENABLE, 32'h1);
    measure_decision = 1'b1;
    peak_armed = 1'b1;
    run_script();
    measure_decision = 1'b0;
    peak_armed = 1'b0;
    if (!peak_closed) begin
      fail("peak: no pass ended in the run");
      return;
    end
    $display("peak window: slot_strobe at %0.3f ns, irq at %0.3f ns, %0d clk cycles", peak_from, peak_to,
             decision_max);

    // keyed streams
    if (peak_frames < 2)
      fail($sformatf("peak: %0d frames inside the window, fewer than 2", peak_frames));
    $display("peak window: %0d frames, %0d carriers keyed on branch A and %0d on branch B in every one",
             peak_frames, $countones(peak_keyed[0]), $countones(peak_keyed[1]));
    if (peak_keyed[0] != 32'hFFFF_FFFF || peak_keyed[1] != 32'hFFFF_FFFF)
      fail($sformatf("peak: carriers not keyed in the window, 0x%08h on branch A and 0x%08h on branch B",
                     ~peak_keyed[0], ~peak_keyed[1]));

    // sync search, and the lanes' work on the window's last frame
    spi_read(ADDR_CARRIER_ENABLE, enables);
    spi_read(7'h06, dpmr);
    spi_read(ADDR_PATTERN_CONTROL, patterns);
    spi_read(ADDR_LANE_BUSY_LAST, lanes);
    searched = $countones(enables & ~dpmr);
    patterns_used = 0;
    for (int j = 0; j < 4; j++)
      if (patterns[4 * j] && !patterns[4 * j + 2])
        patterns_used++;
    $display("peak window: sync search on %0d DMR carriers with %0d patterns, lanes busy %0d and %0d clk cycles",
             searched, patterns_used, lanes[11:0], lanes[23:12]);
    if (searched != 32 || patterns_used != 4)
      fail($sformatf("peak: sync search on %0d carriers with %0d patterns", searched, patterns_used));
    if (lanes[11:0] < 2048 || lanes[23:12] < 2048)
      fail($sformatf("peak: LANE_BUSY_LAST 0x%08h, less than 32 streams of 64 taps in a lane", lanes));

    // decisions of the window's pass
    bursts = 0;
    symbols = 0;
    if (streams_done != 1) begin
      fail($sformatf("peak: %0d output streams, not 1", streams_done));
    end else begin
      for (int c = 0; c < 32; c++) begin
        header = stream_words[16 * c];
        if (header[31] && header[30])
          bursts++;
        symbols += header[19:13];
      end
    end
    $display("peak window: %0d bursts decided with sync, %0d payload symbols, %0d of %0d passes checked",
             bursts, symbols, last_checked_stream + 1, expect_commands);
    if (bursts != 32 || symbols != 32 * 108)
      fail($sformatf("peak: %0d bursts with sync and %0d symbols decided", bursts, symbols));

    $display("FIGURE peak_from_ns %0d", longint'($floor(peak_from)));
    $display("FIGURE peak_to_ns %0d", longint'($ceil(peak_to)));
    $display("FIGURE decision_cycles %0d", decision_max);
  endtask

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_PEAK)
      continue;
    run_peak();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_TAP_TEST_MODE)
      continue;
    tap_reset_test_mode();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_REQUEST_TEST_MODE)
      continue;
    tap_request_test_mode();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_STROBE_THROUGH_RESETS)
      continue;
    strobe_high_through_resets();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_SOFT_RESET_PHASES)
      continue;
    soft_reset_phase_sweep();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_DECISION_PROBE)
      continue;
    run_decision_probe();
    sequence_done();
  end

  initial forever begin
    @(request_event);
    if (sequence_request != SEQUENCE_LATE_STROBE)
      continue;
    run_late_strobe();
    sequence_done();
  end

  // main

  initial begin
    rst_n = 1'b1;
    trst_n = 1'b1;
    clk = 1'b0;
    ddc_clk = 1'b0;
    tck = 1'b0;
    bra_data = 8'h0;
    bra_frame = 1'b0;
    brb_drive = 8'h0;
    brb_frame = 1'b0;
    slot_strobe = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";

    // Branch bytes change on a tick of the clk generator, which spares the simulator a time step of their own. The
    // peak run keeps the drawn points, so that the activity in its recorded power window stays as it was.
    drive_on_clk_ticks = test_name != "peak";

    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.6806;
    clk_half = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_period = 2.0 * clk_half;
    ddc_period = 16.276;
    tck_period = 100.0;

    // mutually asynchronous clocks with random phases
    clk_origin = clk_half + $urandom_range(0, 1000) / 1000.0 * clk_period;
    ddc_origin = ddc_period / 2 + $urandom_range(0, 1000) / 1000.0 * ddc_period;
    fork
      begin
        #(clk_origin - clk_half);
        clk_first_tick = $realtime;
        forever begin
          #(clk_half);
          if (clk_running || clk) begin
            clk = ~clk;
            if (clk)
              clk_rise_time = $realtime;
          end
        end
      end
      begin
        #(ddc_origin - ddc_period / 2);
        forever begin
          #(ddc_period / 2);
          if (ddc_running || ddc_clk) begin
            ddc_clk = ~ddc_clk;
            if (ddc_clk)
              ddc_rise_time = $realtime;
          end
        end
      end
      begin
        #($urandom_range(0, 100));
        forever begin
          #(tck_period / 2);
          if (tck_running || tck) begin
            tck = ~tck;
            if (tck)
              tck_rise_time = $realtime;
          end
        end
      end
      branch_driver();
      spi_server();
      jtag_server();
    join_none

    $display("run %s: clk %0.4f ns from %0.3f ns, ddc_clk %0.3f ns from %0.3f ns, tck %0.1f ns",
             test_name, clk_period, clk_origin, ddc_period, ddc_origin, tck_period);
    load_case();
    case_loaded = error_count == 0;

    // the design's assertions hold only once reset has acted, and the start state is random
    $assertoff;

    // both resets start high and fall only after three tck periods. A flop behind a closed clock gate is reset
    // only by a falling edge of its reset, and in a two-state simulator an internal reset net falls only after
    // its synchroniser has clocked in a 1.
    #(350.0 + $urandom_range(0, 50));
    if (test_name == "resets") begin
      fork
        pulse_rst_n(300.0);
        begin
          #($urandom_range(0, 100));
          pulse_trst_n(200.0);
        end
      join
      fork
        spi_access_after_reset("first reset");
        jtag_access_after_reset("first reset");
      join
      wait_ready("ready after the first reset");
    end else begin
      pulse_rst_n(300.0 + $urandom_range(0, 100));
      wait_ready("ready after the first reset");
    end
    $asserton;
    mcrx_tb_pkg::sram_pins_checked = 1'b1;
    tdo_check_armed = 1'b1;

    if (case_loaded) begin
      case (test_name)
        "workload": run_sequence(SEQUENCE_WORKLOAD);
        "peak": run_sequence(SEQUENCE_PEAK);
        "resets": begin
          run_resets();
          run_sequence(SEQUENCE_STROBE_THROUGH_RESETS);
          run_sequence(SEQUENCE_SOFT_RESET_PHASES);
          $display("run resets: directed part %0d clk cycles", cycle);
          chip_reset();
          run_sequence(SEQUENCE_SCRIPT);
        end
        "spi": begin
          run_sequence(SEQUENCE_SPI);
          $display("run spi: directed part %0d clk cycles", cycle);
          chip_reset();
          run_sequence(SEQUENCE_SCRIPT);
        end
        "mbist": begin
          run_sequence(SEQUENCE_MBIST);
          $display("run mbist: directed part %0d clk cycles", cycle);
          chip_reset();
          run_sequence(SEQUENCE_SCRIPT);
        end
        "dpmr": begin
          run_sequence(SEQUENCE_SCRIPT);
          spi_write(ADDR_BURST_OFFSET, 32'h0);
          spi_check(ADDR_BURST_OFFSET, 32'h1, 32'hFFFF_FFFF, "BURST_OFFSET after writing 0");
        end
        "superframe", "timeslots", "timing", "fade": run_sequence(SEQUENCE_SCRIPT);
        "capture": run_sequence(SEQUENCE_SCRIPT);
        "decision": run_sequence(SEQUENCE_DECISION_PROBE);
        "late_strobe": run_sequence(SEQUENCE_LATE_STROBE);
        default: fail($sformatf("unknown run '%s'", test_name));
      endcase
    end

    wait_clk(100);
    if (error_count == 0 && phase_checks == 0)
      fail("the output port never changed, so its phase was not checked");
    $display("run %s: %0d clk cycles, %0d output streams, %0d output changes checked against out_clk", test_name,
             cycle, streams_total, phase_checks);
    finish_run();
  end

  // run time limit, beyond any case
  initial begin
    #(400_000_000.0);
    fail("watchdog: simulated time limit");
    finish_run();
  end

endmodule
