// Self-checking testbench of one receiver port.
`timescale 1ns / 1ps

module srx_port_tb;

  import srx_tb_pkg::*;

  localparam int P = 8;

  // REGISTER OFFSETS
  localparam logic [4:0] CW_LENGTH = 5'h00;
  localparam logic [4:0] LANE_RESET = 5'h01;
  localparam logic [4:0] STATUS = 5'h02;
  localparam logic [4:0] MAP = 5'h03;
  localparam logic [4:0] CORRECTED = 5'h04;
  localparam logic [4:0] UNCORRECTABLE = 5'h05;
  localparam logic [4:0] HEADER_ERRORS = 5'h06;
  localparam logic [4:0] CRC_ERRORS = 5'h07;
  localparam logic [4:0] PACKETS = 5'h08;
  localparam logic [4:0] DESKEW_ERRORS = 5'h09;

  // DUT SIGNALS
  logic           clk_core = 1'b0;
  logic           rst_n = 1'b1;
  logic           scan_clk = 1'b0;
  logic           scan_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [7:0]     scan_in = '0;
  logic [7:0]     scan_out;
  logic [7:0]     lane_clk;
  logic [159:0]   lane_data;
  logic [7:0]     lane_valid;
  logic           reg_valid = 1'b0;
  logic           reg_write = 1'b0;
  logic [4:0]     reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  logic           reg_rvalid;
  logic [31:0]    reg_rdata;
  logic [7:0]     health_code;
  logic [7:0]     health_disparity;
  logic [7:0]     health_realign;
  logic [7:0]     health_overflow;
  logic [7:0]     health_noword;
  logic [7:0]     health_deskew;
  logic           remap_valid = 1'b0;
  logic [1:0]     remap_lanes = '0;
  logic [23:0]    remap_map = '0;
  logic           remap_hold = 1'b0;
  logic           remap_ack;
  logic           out_valid;
  logic [P*8-1:0] out_data;
  logic [P-1:0]   out_keep;
  logic           out_start;
  logic           out_end;
  logic           out_error;

  // BENCH STATE
  string test_name = "clean8";
  int unsigned seed = 1;
  real period_ns = 0.8889;
  real scan_period_ns = 5.0;
  bit scan_clock_on;
  int failures;
  longint cycle;
  srx_tb_scoreboard board;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = !clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  initial begin
    forever begin
      wait (scan_clock_on);
      #(scan_period_ns / 2.0);
      scan_clk = !scan_clk;
    end
  end

  // SENSOR
  srx_tb_sensor u_sensor (
    .lane_clk   (lane_clk),
    .lane_data  (lane_data),
    .lane_valid (lane_valid)
  );

  // DUT
  srx_port dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lane0_clk        (lane_clk[0]),
    .lane0_data       (lane_data[19:0]),
    .lane0_valid      (lane_valid[0]),
    .lane1_clk        (lane_clk[1]),
    .lane1_data       (lane_data[39:20]),
    .lane1_valid      (lane_valid[1]),
    .lane2_clk        (lane_clk[2]),
    .lane2_data       (lane_data[59:40]),
    .lane2_valid      (lane_valid[2]),
    .lane3_clk        (lane_clk[3]),
    .lane3_data       (lane_data[79:60]),
    .lane3_valid      (lane_valid[3]),
    .lane4_clk        (lane_clk[4]),
    .lane4_data       (lane_data[99:80]),
    .lane4_valid      (lane_valid[4]),
    .lane5_clk        (lane_clk[5]),
    .lane5_data       (lane_data[119:100]),
    .lane5_valid      (lane_valid[5]),
    .lane6_clk        (lane_clk[6]),
    .lane6_data       (lane_data[139:120]),
    .lane6_valid      (lane_valid[6]),
    .lane7_clk        (lane_clk[7]),
    .lane7_data       (lane_data[159:140]),
    .lane7_valid      (lane_valid[7]),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rvalid       (reg_rvalid),
    .reg_rdata        (reg_rdata),
    .health_code      (health_code),
    .health_disparity (health_disparity),
    .health_realign   (health_realign),
    .health_overflow  (health_overflow),
    .health_noword    (health_noword),
    .health_deskew    (health_deskew),
    .remap_valid      (remap_valid),
    .remap_lanes      (remap_lanes),
    .remap_map        (remap_map),
    .remap_hold       (remap_hold),
    .remap_ack        (remap_ack),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_keep         (out_keep),
    .out_start        (out_start),
    .out_end          (out_end),
    .out_error        (out_error)
  );

  // WATCHDOG
  initial begin
    int limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: %0d us of simulated time passed", limit_us);
    $finish;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL %0t %s: %s", $time, test_name, message);
    end
  endfunction

  // OUTPUT MONITOR
  // Sampled on the falling edge, so every value is the one registered by the rising edge before it.
  byte unsigned packet_bytes[$];
  bit in_packet;
  int packets_seen;
  int error_packets;
  longint end_cycles[$];
  int end_sizes[$];
  longint first_start_cycle;
  realtime first_start_time;
  realtime start_times[$];
  longint hold_cycles;
  longint reset_cycles;
  bit powered_up = 1'b0;

  always @(negedge clk_core) begin
    hold_cycles = remap_hold ? hold_cycles + 1 : 0;
    reset_cycles = !rst_n ? reset_cycles + 1 : 0;

    if (!rst_n || !powered_up) begin
      in_packet = 1'b0;
      packet_bytes.delete();
      if (reset_cycles > 4 && out_valid) begin
        fail("out_valid asserted during reset");
      end
    end else if (out_valid) begin
      if (out_keep == '0 || ((out_keep + 1'b1) & out_keep) != '0) begin
        fail($sformatf("out_keep %b is not contiguous from byte 0", out_keep));
      end
      if (!out_end && out_keep != '1) begin
        fail($sformatf("out_keep %b on a beat that is not the end", out_keep));
      end
      if (out_start) begin
        if (in_packet) begin
          fail("out_start inside an open packet");
        end
        in_packet = 1'b1;
        packet_bytes.delete();
        start_times.push_back($realtime);
        if (hold_cycles > 16) begin
          fail("packet started while remap_hold was asserted");
        end
      end else if (!in_packet) begin
        fail("out_valid beat outside a packet");
      end
      for (int i = 0; i < P; i++) begin
        if (out_keep[i]) begin
          packet_bytes.push_back(out_data[8 * i +: 8]);
        end
      end
      if (out_end && in_packet) begin
        in_packet = 1'b0;
        packets_seen++;
        error_packets += int'(out_error);
        end_cycles.push_back(cycle);
        end_sizes.push_back(packet_bytes.size());
        if ($test$plusargs("verbose")) begin
          $display("%0t out: %0d bytes, line %0d, error %0d", $time, packet_bytes.size(),
                   board.line_of(packet_bytes), out_error);
        end
        board.check(packet_bytes, out_error, 1'b0);
      end
    end
  end

  // HEALTH EVENTS
  int count_code [8];
  int count_disparity [8];
  int count_realign [8];
  int count_overflow [8];
  int count_noword [8];
  int count_deskew [8];
  longint noword_cycles [8][$];
  bit overflow_in_step;

  always @(negedge clk_core) begin
    for (int i = 0; i < 8; i++) begin
      count_code[i] += int'(health_code[i]);
      count_disparity[i] += int'(health_disparity[i]);
      count_realign[i] += int'(health_realign[i]);
      count_overflow[i] += int'(health_overflow[i]);
      count_noword[i] += int'(health_noword[i]);
      if (health_noword[i]) begin
        noword_cycles[i].push_back(cycle);
      end
      if (health_noword[i] && $test$plusargs("verbose")) begin
        $display("%0t no-word event on lane %0d", $time, i);
      end
      count_deskew[i] += int'(health_deskew[i]);
    end
    if (overflow_in_step && health_overflow != '0 && health_overflow != '1) begin
      fail($sformatf("health_overflow %b from lanes that run in step", health_overflow));
    end
  end

  function automatic void clear_health();
    for (int i = 0; i < 8; i++) begin
      count_code[i] = 0;
      count_disparity[i] = 0;
      count_realign[i] = 0;
      count_overflow[i] = 0;
      count_noword[i] = 0;
      count_deskew[i] = 0;
      noword_cycles[i].delete();
    end
  endfunction

  // Code, disparity and re-alignment events are counted per word, by physical lane.
  function automatic void check_line_events(string what, int code [8], int disparity [8]);
    for (int i = 0; i < 8; i++) begin
      if (count_code[i] != code[i] || count_disparity[i] != disparity[i] || count_realign[i] != 0) begin
        fail($sformatf("%s: lane %0d events code %0d, disparity %0d, re-alignment %0d (expected %0d, %0d, 0)",
                       what, i, count_code[i], count_disparity[i], count_realign[i], code[i], disparity[i]));
      end
    end
  endfunction

  // REGISTER ACCESS
  // The response must come exactly 3 cycles after the request, for writes as for reads.
  task automatic reg_access(input bit write, input logic [4:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    @(posedge clk_core);
    #0.05;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_core);
    if (reg_rvalid) begin
      fail("reg_rvalid in the cycle of the request");
    end
    @(posedge clk_core);
    #0.05;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    result = '0;
    for (int k = 1; k <= 4; k++) begin
      @(negedge clk_core);
      if (k == 3) begin
        result = reg_rdata;
        if (!reg_rvalid) begin
          fail($sformatf("no reg_rvalid 3 cycles after the request to offset 0x%02h", 4 * address));
        end
        if (write && reg_rdata != '0) begin
          fail($sformatf("reg_rdata 0x%08h on a write response", reg_rdata));
        end
      end else if (reg_rvalid) begin
        fail($sformatf("reg_rvalid %0d cycles after the request to offset 0x%02h", k, 4 * address));
      end
    end
  endtask

  // Request without waiting for the response, for resets that land in mid-transfer.
  task automatic reg_request(input bit write, input logic [4:0] address, input logic [31:0] data);
    @(posedge clk_core);
    #0.05;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge clk_core);
    #0.05;
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic reg_write_word(input logic [4:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [4:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [4:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: offset 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, 4 * address,
                     data, expected, mask));
    end
  endtask

  // RESET AND SET-UP
  // The reset synchronizer has two flops, so the first cycle after a reset ends is the third after rst_n rises.
  task automatic pulse_reset(input int cycles);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (1) @(posedge clk_core);
  endtask

  // The lane reset chains have an asynchronous clear and no lane clock before the first reset, so only a falling
  // edge of the clear moves them off their start state. rst_n starts high and is asserted twice, because a lane
  // reset request left high at power-up holds its lane clear low through the first assertion, which then clears
  // the request.
  task automatic power_on_reset();
    pulse_reset(16);
    pulse_reset(16);
    powered_up = 1'b1;
  endtask

  task automatic apply_remap(input int lanes_code, input logic [23:0] map);
    int acks = 0;
    int first = -1;
    @(posedge clk_core);
    #0.05;
    remap_valid = 1'b1;
    remap_lanes = 2'(lanes_code);
    remap_map = map;
    @(posedge clk_core);
    #0.05;
    remap_valid = 1'b0;
    for (int k = 0; k < 64; k++) begin
      @(negedge clk_core);
      if (remap_ack) begin
        acks++;
        if (first < 0) begin
          first = k;
        end
      end
    end
    if (acks != 1) begin
      fail($sformatf("remap_valid gave %0d remap_ack cycles in 64, expected one", acks));
    end
    reg_expect(MAP, 32'h03FF_FFFF, {6'b0, 2'(lanes_code), map}, "map after remap");
  endtask

  task automatic wait_packets(input int count, input real timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (packets_seen < count && $realtime < limit) begin
      @(negedge clk_core);
    end
    if (packets_seen < count) begin
      fail($sformatf("%0d packets after %0.1f us, expected %0d", packets_seen, timeout_us, count));
    end
  endtask

  // Waits until the port delivers `count` more packets exactly as sent.
  task automatic wait_exact(input int count, input real timeout_us, input string what);
    int target = board.exact + count;
    realtime limit = $realtime + timeout_us * 1000.0;
    while (board.exact < target && $realtime < limit) begin
      @(negedge clk_core);
    end
    if (board.exact < target) begin
      fail($sformatf("%s: no %0d clean packets within %0.1f us", what, count, timeout_us));
    end
  endtask

  task automatic wait_sensor_idle();
    while (!u_sensor.idle()) begin
      @(negedge clk_core);
    end
  endtask

  function automatic logic [23:0] random_map();
    int order[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    logic [23:0] map;
    order.shuffle();
    for (int j = 0; j < 8; j++) begin
      map[3 * j +: 3] = 3'(order[j]);
    end
    return map;
  endfunction

  function automatic void queue_traffic(int count, int shortest, int longest);
    for (int n = 0; n < count; n++) begin
      u_sensor.send(u_sensor.make_packet($urandom_range(longest, shortest)));
    end
  endfunction

  // FILE CASES
  task automatic run_file_case(input string name, output bit found);
    string directory = {"tests/cases/port_", name};
    real span_us;
    int code [8] = '{default: 0};
    int disparity [8] = '{default: 0};

    pulse_reset(16);
    clear_health();
    packets_seen = 0;
    end_cycles.delete();
    end_sizes.delete();
    start_times.delete();
    found = u_sensor.load_case(directory, "");
    if (!found) begin
      fail($sformatf("vector case %s is missing", directory));
      return;
    end
    reg_write_word(CW_LENGTH, 32'(u_sensor.cw_length));
    reg_expect(CW_LENGTH, 32'h1FF, 32'(u_sensor.cw_length), "codeword length");
    apply_remap(u_sensor.n_code, u_sensor.lane_map);
    u_sensor.start();
    span_us = real'(u_sensor.lane_cycles + 16) * u_sensor.period_ns[0] / 1000.0 + 3.0;
    wait_packets(u_sensor.expected_packets, span_us);
    repeat (50) @(negedge clk_core);
    if (packets_seen != u_sensor.expected_packets) begin
      fail($sformatf("%s: %0d packets delivered, %0d expected", name, packets_seen, u_sensor.expected_packets));
    end
    reg_expect(PACKETS, 32'hFFFF_FFFF, 32'(packets_seen), "packet counter");

    // Both faults of errors8 are on physical lane 7, and the counts are those of the model in expected.hex.
    // The flipped bit of the false comma gives the one disparity error. The running disparity taken from the
    // sub-blocks of the bad code matches the one sent, so the code error adds no disparity event.
    if (name == "errors8") begin
      code[7] = 1;
      disparity[7] = 1;
    end
    check_line_events({"case ", name}, code, disparity);
    $display("case %s: %0d packets, %0d with error, %0d bytes", name, packets_seen, error_packets,
             board.delivered_bytes);
    u_sensor.stop();
  endtask

  // GENERATED TRAFFIC
  int max_skew = 20;

  task automatic start_generator(input int lanes_code, input logic [23:0] map, input int length,
                                 input realtime lane_period = 4.3403);
    pulse_reset(16);
    u_sensor.setup_generator(lane_period, lanes_code, map, length, max_skew);
    reg_write_word(CW_LENGTH, 32'(length));
    apply_remap(lanes_code, map);
    u_sensor.start();
  endtask

  // SATURATION
  // The decoder input rate is taken from the ends of packets at out_, because the decoder's own input cannot be
  // seen. Over the burst the lanes supply more than P symbols per cycle, so the buffers stay full and the decoder
  // never waits. The window runs from the end of the first packet to the end of the last, and the rate is the
  // codeword symbols of the packets that ended inside it over its cycles.
  task automatic measure_saturation(input int cw_length);
    int first;
    int last;
    longint symbols = 0;
    real rate;
    if (end_cycles.size() < 3) begin
      fail($sformatf("saturation needs at least 3 packets, %0d arrived", end_cycles.size()));
      return;
    end
    first = 0;
    last = end_cycles.size() - 1;
    for (int n = first + 1; n <= last; n++) begin
      symbols += stream_symbols(end_sizes[n] + 6, cw_length);
    end
    rate = real'(symbols) / real'(end_cycles[last] - end_cycles[first]);
    $display("FIGURE decode_syms_per_cycle %0.3f", rate);
    $display("FIGURE decode_width %0d", P);
    $display("FIGURE decode_gbps %0.3f", rate * 1.125);
  endtask

  task automatic test_saturate();
    bit found;
    real supply = 0.0;
    string directory = "tests/cases/port_saturate";
    if ($test$plusargs("own")) begin
      pulse_reset(16);
      u_sensor.setup_generator(1.6, 3, 24'hFAC688, 256, 4);
      u_sensor.sync_gap = 500;
      reg_write_word(CW_LENGTH, 32'd256);
      u_sensor.start();
      queue_traffic(10, 1500, 2500);
      wait_packets(10, 20.0);
    end else begin
      run_file_case("saturate", found);
      if (!found) begin
        return;
      end
    end
    for (int j = 0; j < (1 << u_sensor.n_code); j++) begin
      supply += 2.0 / u_sensor.period_ns[u_sensor.physical_lane(j)] * period_ns;
    end
    $display("lanes supply %0.2f symbols per core cycle", supply);
    if (supply <= real'(P)) begin
      fail($sformatf("the saturation traffic supplies %0.2f symbols per cycle, not above %0d", supply, P));
    end
    measure_saturation(u_sensor.cw_length);
    u_sensor.stop();
    test_overload();
    test_short_codewords();
    test_line_rate_n9();
  endtask

  // SHORT CODEWORDS AT A HIGH RATE
  // At 2.8 ns the lanes offer 5.1 symbols per cycle, which the decoder still takes with 8-symbol codewords,
  // though it stalls rows now and then. A stall in the middle of a lane word holds the transport register
  // while the next word waits, and every packet must still arrive exactly. At 2.2 ns the buffers overflow.
  task automatic test_short_codewords();
    start_generator(3, random_map(), 8, 2.8);
    settle_lanes();
    clear_health();
    queue_traffic(60, 1, 100);
    wait_exact(60, 40.0, "short codewords at 2.8 ns");
    if (count_overflow.sum() != 0) begin
      fail($sformatf("short codewords at 2.8 ns overflowed a lane buffer: %p", count_overflow));
    end
    u_sensor.stop();
  endtask

  // An overload stopped with the lane clocks leaves some overflow toggles high, and the lane resets of the
  // next start clear them, which the port reports as one overflow on each of those lanes. Counts are
  // cleared after that.
  task automatic settle_lanes();
    repeat (64) @(negedge clk_core);
  endtask

  // NINE-SYMBOL CODEWORDS AT LINE RATE
  // Eight lanes at +200 ppm deliver 3.28 symbols per cycle, and three packets of the largest payload follow
  // each other with no sync word between them, so every lane buffer drops words if the decoder falls behind.
  task automatic test_line_rate_n9();
    start_generator(3, 24'hFAC688, 9, 4.3403 / 1.0002);
    u_sensor.sync_gap = 1 << 20;
    settle_lanes();
    clear_health();
    queue_traffic(3, 16384, 16384);
    wait_exact(3, 40.0, "three 16,384-byte packets at n = 9 and +200 ppm");
    if (count_overflow.sum() != 0) begin
      fail($sformatf("n = 9 at +200 ppm overflowed a lane buffer: %p", count_overflow));
    end
    u_sensor.stop();
    test_hold_behind_rows();
  endtask

  // HOLD WITH ROWS WAITING
  // At 2.8 ns the lanes offer more 8-symbol codewords than the decoder takes, so rows wait at the decoder
  // input and the entries run out now and then. A hold at several points of a packet must close it at
  // once, also when its flush has to wait for an entry.
  task automatic test_hold_behind_rows();
    start_generator(3, 24'hFAC688, 8, 2.8);
    for (int k = 0; k < 12; k++) begin
      u_sensor.send(u_sensor.make_packet(4000));
      while (!in_packet) begin
        @(negedge clk_core);
      end
      repeat (200 + 29 * k) @(negedge clk_core);
      u_sensor.disturb_begin();
      @(posedge clk_core);
      #0.05;
      remap_hold = 1'b1;
      repeat (300) @(negedge clk_core);
      if (in_packet) begin
        fail($sformatf("hold %0d: a packet is still open 300 cycles into remap_hold with rows waiting", k));
      end
      wait_sensor_idle();
      apply_remap(3, 24'hFAC688);
      @(posedge clk_core);
      #0.05;
      remap_hold = 1'b0;
      u_sensor.disturb_end();
      u_sensor.send(u_sensor.make_packet(200));
      wait_exact(1, 12.0, $sformatf("after hold %0d with rows waiting", k));
    end
    u_sensor.stop();
  endtask

  // OVERLOAD
  // At 1.2 ns the lanes offer 11.9 symbols per cycle, well above what the decoder takes, so every buffer fills
  // and drops words. The lanes share one clock phase with no skew or slip, so they fill and drop in step,
  // and every health_overflow pulse must come from all eight lanes in the same cycle. Every packet is at
  // risk, and may be lost or end with out_error. The shortest codeword makes the decoder run out of
  // entries, so the flush of a hold often has to wait.
  task automatic test_overload();
    logic [31:0] deskew_errors;

    pulse_reset(16);
    u_sensor.setup_generator(1.2, 3, 24'hFAC688, 8, 0);
    for (int i = 0; i < 8; i++) begin
      u_sensor.delay_ns[i] = 0.0;
      u_sensor.slip_bits[i] = 0;
      u_sensor.bit_count[i] = 0;
    end
    reg_write_word(CW_LENGTH, 32'd8);
    clear_health();
    overflow_in_step = 1'b1;
    for (int n = 0; n < 16; n++) begin
      u_sensor.disturb_begin();
      u_sensor.send(u_sensor.make_packet($urandom_range(2500, 1500)));
    end
    u_sensor.start();

    // holds at random points of the overload
    for (int n = 0; n < 8; n++) begin
      repeat ($urandom_range(200, 50)) @(negedge clk_core);
      u_sensor.disturb_begin();
      @(posedge clk_core);
      #0.05;
      remap_hold = 1'b1;
      repeat (300) @(negedge clk_core);
      if (in_packet) begin
        fail("a packet is still open 300 cycles into remap_hold");
      end
      @(posedge clk_core);
      #0.05;
      remap_hold = 1'b0;
    end
    wait_sensor_idle();
    repeat (600) @(negedge clk_core);
    overflow_in_step = 1'b0;

    for (int i = 0; i < 8; i++) begin
      if (count_overflow[i] == 0) begin
        fail($sformatf("lane %0d raised no health_overflow under overload", i));
      end
    end
    reg_read(DESKEW_ERRORS, deskew_errors);
    $display("overload: overflow events %p, %0d deskew errors", count_overflow, deskew_errors);
    u_sensor.stop();
  endtask

  // DESKEW LATENCY
  // The sync flags and the decoder input are inside the port. We measure from the last active lane's sync word
  // at the pins to the start of the packet right behind it, against the same figure for a steady packet, and
  // fail when the deskew adds more than the 7-cycle limit to the pin-to-output time.
  task automatic test_latency();
    int codes [4] = '{3, 2, 1, 0};
    bit found;
    foreach (codes[n]) begin
      run_file_case($sformatf("latency%0d", 1 << codes[n]), found);
    end
    foreach (codes[n]) begin
      realtime sync_last = 0.0;
      realtime start_last = 0.0;
      real first_cycles;
      real steady_cycles;
      int seen;

      start_generator(codes[n], random_map(), 256);
      u_sensor.sync_gap = 400;
      u_sensor.send(u_sensor.make_packet(200));
      start_times.delete();
      wait_exact(1, 8.0, "first packet after deskew");
      for (int j = 0; j < (1 << codes[n]); j++) begin
        if (u_sensor.sync_time[u_sensor.physical_lane(j)] > sync_last) begin
          sync_last = u_sensor.sync_time[u_sensor.physical_lane(j)];
        end
      end
      if (start_times.size() == 0) begin
        logic [31:0] status;
        reg_read(STATUS, status);
        fail($sformatf("no packet after deskew, STATUS 0x%08h", status));
        u_sensor.stop();
        continue;
      end
      first_cycles = (start_times[0] - sync_last) / period_ns;

      repeat (200) @(negedge clk_core);
      seen = start_times.size();
      u_sensor.send(u_sensor.make_packet(200));
      wait_exact(1, 8.0, "steady packet");
      for (int j = 0; j < (1 << codes[n]); j++) begin
        if (u_sensor.start_code_time[u_sensor.physical_lane(j)] > start_last) begin
          start_last = u_sensor.start_code_time[u_sensor.physical_lane(j)];
        end
      end
      if (start_times.size() <= seen) begin
        u_sensor.stop();
        continue;
      end
      steady_cycles = (start_times[seen] - start_last) / period_ns;
      $display("FIGURE deskew_pin_to_out_cycles_n%0d %0.1f", 1 << codes[n], first_cycles);
      $display("FIGURE steady_pin_to_out_cycles_n%0d %0.1f", 1 << codes[n], steady_cycles);
      if (first_cycles - 2.0 * u_sensor.period_ns[0] / period_ns > steady_cycles + 7.0) begin
        fail($sformatf("N=%0d: the first packet after deskew took %0.1f cycles from the sync, the steady one %0.1f",
                       1 << codes[n], first_cycles, steady_cycles));
      end
      u_sensor.stop();
    end
  endtask

  // RESETS
  // Every reset lasts its minimum, 16 core cycles, and starts at a random point of the traffic.
  task automatic test_resets();
    logic [31:0] data;
    int delay;

    start_generator(3, 24'hFAC688, 256);
    u_sensor.sync_gap = 64;
    queue_traffic(400, 20, 300);
    wait_exact(3, 10.0, "start-up");

    // port reset in mid-traffic, then a read in the first cycle after it ends
    repeat ($urandom_range(200, 20)) @(negedge clk_core);
    u_sensor.disturb_begin();
    pulse_reset(16);
    @(posedge clk_core);
    #0.05;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = CW_LENGTH;
    @(posedge clk_core);
    #0.05;
    reg_valid = 1'b0;
    repeat (2) @(negedge clk_core);
    @(negedge clk_core);
    if (!reg_rvalid || reg_rdata[8:0] != 9'd256) begin
      fail($sformatf("read in the first cycle after rst_n: rvalid %0d data 0x%08h", reg_rvalid, reg_rdata));
    end
    repeat (2) @(negedge clk_core);
    reg_expect(STATUS, 32'h0007_0000, 32'h0006_0000, "status after reset");
    u_sensor.disturb_end();
    wait_exact(3, 12.0, "after port reset");

    // each lane alone, then all together, each one starting in a different core cycle of a lane word time
    for (int lane = 0; lane <= 8; lane++) begin
      logic [7:0] mask = (lane == 8) ? 8'hFF : 8'(1 << lane);
      repeat ($urandom_range(300, 10)) @(negedge clk_core);
      delay = lane % 10;
      @(posedge lane_clk[lane % 8]);
      repeat (delay) @(posedge clk_core);
      u_sensor.disturb_begin();
      reg_write_word(LANE_RESET, {24'h0, mask});
      reg_read(LANE_RESET, data);
      if ((data[7:0] & mask) != mask) begin
        fail($sformatf("LANE_RESET reads 0x%02h just after resetting 0x%02h", data[7:0], mask));
      end
      for (int k = 0; k < 40 && (data[7:0] & mask) != 0; k++) begin
        reg_read(LANE_RESET, data);
      end
      if ((data[7:0] & mask) != 0) begin
        fail($sformatf("lanes 0x%02h still in reset after 160 cycles", mask));
      end
      reg_expect(CW_LENGTH, 32'h1FF, 32'd256, "read right after a lane reset");
      u_sensor.disturb_end();
      wait_exact(2, 12.0, $sformatf("after lane reset 0x%02h", mask));
    end

    // port and lane resets together
    repeat ($urandom_range(300, 10)) @(negedge clk_core);
    u_sensor.disturb_begin();
    reg_request(1'b1, LANE_RESET, 32'hFF);
    pulse_reset(16);
    @(posedge clk_core);
    reg_expect(CW_LENGTH, 32'h1FF, 32'd256, "read after both resets");
    u_sensor.disturb_end();
    wait_exact(3, 12.0, "after port and lane resets together");

    // port reset in each cycle of a register transfer: the response is lost or complete, never late
    u_sensor.disturb_begin();
    for (int offset = 0; offset < 4; offset++) begin
      int responses = 0;
      reg_request(1'b1, CW_LENGTH, 32'd77);
      fork
        begin
          repeat (offset) @(posedge clk_core);
          pulse_reset(16);
        end
        begin
          for (int k = 0; k < 30; k++) begin
            @(negedge clk_core);
            if (reg_rvalid) begin
              responses++;
              if (k + 1 != 3) begin
                fail($sformatf("register response %0d cycles after a request cut by reset", k + 1));
              end
            end
          end
        end
      join
      @(posedge clk_core);
      reg_expect(CW_LENGTH, 32'h1FF, 32'd256, $sformatf("length after a reset %0d cycles into a write", offset));
    end
    u_sensor.disturb_end();
    wait_exact(3, 12.0, "after resets inside register transfers");
    reg_read(DESKEW_ERRORS, data);

    // A lane reset while a long packet is still arriving must end it with an error at once. Without the
    // flush the packet would stay open until the next start code, after the rest of this packet and more
    // than 1,000 cycles later.
    u_sensor.requests.delete();
    wait_sensor_idle();
    repeat (400) @(negedge clk_core);
    u_sensor.send(u_sensor.make_packet(4000));
    for (int k = 0; k < 5000 && !in_packet; k++) begin
      @(negedge clk_core);
    end
    if (!in_packet) begin
      fail("the long packet never started on out_");
    end
    u_sensor.disturb_begin();
    reg_write_word(LANE_RESET, 32'(1 << $urandom_range(7)));
    repeat (300) @(negedge clk_core);
    if (in_packet) begin
      fail("a packet is still open 300 cycles after a lane reset");
    end
    u_sensor.disturb_end();
    queue_traffic(6, 20, 300);
    wait_exact(2, 20.0, "after a lane reset in mid-packet");

    u_sensor.requests.delete();
    wait_sensor_idle();
    repeat (400) @(negedge clk_core);
    u_sensor.stop();
    test_reset_near_sync();
  endtask

  // LANE FAILURES
  task automatic check_fault(input int lane, input string what);
    if (count_noword[lane] == 0) begin
      fail($sformatf("%s on lane %0d raised no health_noword", what, lane));
    end
    for (int i = 0; i < 8; i++) begin
      // A deskew hold that times out charges every lane still searching, so a healthy lane may see one event
      // when the dead lane empties the buffers. The timer runs only while the common read runs, so the dead
      // lane collects a few events here, but always more than any healthy lane.
      if (i != lane && (count_noword[i] > 1 || count_noword[i] >= count_noword[lane])) begin
        fail($sformatf("%s on lane %0d raised %0d health_noword events on healthy lane %0d", what, lane,
                       count_noword[i], i));
      end
      if (i != lane && count_overflow[i] != 0) begin
        fail($sformatf("%s on lane %0d raised health_overflow on healthy lane %0d", what, lane, i));
      end
    end
    $display("%s on lane %0d: %0d no-word events", what, lane, count_noword[lane]);
  endtask

  task automatic recover_lane(input int lane, input string what);
    logic [31:0] data;
    reg_write_word(LANE_RESET, 32'(1 << lane));
    repeat (40) @(negedge clk_core);
    u_sensor.disturb_end();
    wait_exact(2, 12.0, $sformatf("after %s on lane %0d", what, lane));
  endtask

  task automatic test_lane_failures();
    int lane;

    // The healthy buffers fill while the read waits. With skew, the fullest one stops first and sees the others
    // move for more than 160 cycles, which is a true no-word event, so the skew stays at 4 words here.
    max_skew = 4;
    start_generator(3, random_map(), 256);
    queue_traffic(300, 100, 600);
    wait_exact(3, 10.0, "start-up");

    // valid dropped in mid-packet
    lane = $urandom_range(7);
    while (!u_sensor.in_packet) begin
      @(negedge clk_core);
    end
    repeat ($urandom_range(40, 1)) @(negedge clk_core);
    u_sensor.disturb_begin();
    clear_health();
    u_sensor.valid_enable[lane] = 1'b0;
    repeat (1200) @(negedge clk_core);
    check_fault(lane, "valid dropped");
    u_sensor.valid_enable[lane] = 1'b1;
    recover_lane(lane, "valid dropped");

    // clock stopped in mid-packet
    lane = (lane + 1 + $urandom_range(6)) % 8;
    while (!u_sensor.in_packet) begin
      @(negedge clk_core);
    end
    repeat ($urandom_range(40, 1)) @(negedge clk_core);
    u_sensor.disturb_begin();
    clear_health();
    u_sensor.clock_enable[lane] = 1'b0;
    repeat (1200) @(negedge clk_core);
    check_fault(lane, "clock stopped");
    u_sensor.clock_enable[lane] = 1'b1;
    recover_lane(lane, "clock stopped");
    u_sensor.requests.delete();
    wait_sensor_idle();
    repeat (400) @(negedge clk_core);
    u_sensor.stop();

    // The lanes run at 16 ns here, so the one lane left takes about 860 cycles to reach the read timeout
    // and the silent lanes see their timer expire three times before it.
    start_generator(3, random_map(), 256, 16.0);
    queue_traffic(60, 100, 600);
    wait_exact(2, 20.0, "slow lanes start-up");
    check_noword_spacing(0);
    check_noword_spacing(7);
    u_sensor.requests.delete();
    wait_sensor_idle();
    repeat (2000) @(negedge clk_core);
    u_sensor.stop();

    // clock absent through reset
    // The lane stays not ready and blocks the port, so it alone must be charged, and the port must start once
    // its clock runs.
    lane = $urandom_range(7);
    u_sensor.clock_enable[lane] = 1'b0;
    start_generator(3, random_map(), 256);
    clear_health();
    u_sensor.disturb_begin();
    queue_traffic(40, 100, 600);
    repeat (1200) @(negedge clk_core);
    check_fault(lane, "clock absent through reset");
    u_sensor.clock_enable[lane] = 1'b1;
    u_sensor.disturb_end();
    wait_exact(2, 12.0, $sformatf("after lane %0d's clock starts", lane));
    u_sensor.requests.delete();
    wait_sensor_idle();
    repeat (400) @(negedge clk_core);
  endtask

  // SYNC WORDS SENT
  realtime sync_sent_time;
  int syncs_seen;

  always @(negedge clk_core) begin
    if (u_sensor.syncs_sent != syncs_seen) begin
      syncs_seen = u_sensor.syncs_sent;
      sync_sent_time = $realtime;
    end
  end

  // Waits until the last sync word sent has left the pins of every lane `words` word times ago, while the
  // next one is at least four words away.
  task automatic wait_sync_passed(input int words);
    for (int k = 0; k < 20000; k++) begin
      realtime latest = 0.0;
      bit passed = 1'b1;
      for (int i = 0; i < 8; i++) begin
        passed &= u_sensor.sync_time[i] >= sync_sent_time;
        latest = (u_sensor.sync_time[i] > latest) ? u_sensor.sync_time[i] : latest;
      end
      if (passed && u_sensor.syncs_sent == syncs_seen && $realtime >= latest + 2.0 * words * u_sensor.period_ns[0]
          && u_sensor.words_since_sync <= u_sensor.sync_gap - 4) begin
        return;
      end
      @(negedge clk_core);
    end
    fail($sformatf("the last sync word was not %0d words past every lane before the next one", words));
  endtask

  task automatic wait_syncs(input int count);
    int target = u_sensor.syncs_sent + count;
    while (u_sensor.syncs_sent < target) begin
      @(negedge clk_core);
    end
  endtask

  // SYNC LOSS DURING DESKEW
  // A deskew restarted by a remap meets a sync word missing on one lane. The other lanes hold it, the hold
  // limit empties the buffers and charges the one lane still searching, and every lane must then deskew on
  // the same next sync word.
  task automatic test_sync_loss();
    int skews [3] = '{0, 14, 28};
    logic [23:0] map;
    int lane;
    foreach (skews[k]) begin
      max_skew = skews[k];
      map = random_map();
      start_generator(3, map, 256);
      queue_traffic(30, 100, 600);
      wait_exact(2, 12.0, $sformatf("start-up at skew %0d", max_skew));
      lane = $urandom_range(7);

      // The remap must come after the last sync word has been read on every lane, or the search finds that
      // one on the late lanes and the hidden sync word shows up as a deskew error instead. It must also come
      // before the next sync word is sent.
      wait_sync_passed(5);
      u_sensor.disturb_begin();
      clear_health();
      u_sensor.hide_sync[lane] = 1'b1;
      apply_remap(3, map);
      u_sensor.disturb_end();
      for (int k = 0; k < 20000 && u_sensor.hide_sync[lane]; k++) begin
        @(negedge clk_core);
      end
      if (u_sensor.hide_sync[lane]) begin
        fail("the hidden sync word was never sent");
      end

      // packets up to the next sync word are lost while the port deskews again
      u_sensor.disturb_begin();
      u_sensor.disturb_end();
      wait_exact(3, 15.0, $sformatf("after a sync lost on lane %0d at skew %0d", lane, max_skew));
      for (int i = 0; i < 8; i++) begin
        if (count_noword[i] != int'(i == lane)) begin
          fail($sformatf("lane %0d raised %0d no-word events at skew %0d after lane %0d lost its sync, expected %0d",
                         i, count_noword[i], max_skew, lane, int'(i == lane)));
        end
      end

      // a lane slips three bits and must realign on the third comma at the new offset
      if (k == $size(skews) - 1) begin
        clear_health();
        u_sensor.disturb_begin();
        u_sensor.bit_count[lane] += 3;
        wait_syncs(5);
        u_sensor.disturb_end();
        queue_traffic(6, 100, 600);
        wait_exact(2, 12.0, $sformatf("after lane %0d slipped three bits", lane));
        if (count_realign[lane] == 0) begin
          fail($sformatf("lane %0d slipped three bits and raised no health_realign", lane));
        end

        // Then every lane slips three bits twice, and clean packets must follow each time. The two new
        // offsets of a lane differ, so every lane moves at least once to an offset other than 0. Whether
        // the first word after a move reaches a common read, and so raises health_realign, depends on how
        // the lanes realign against each other, so only the recovery is checked here.
        for (int slip = 0; slip < 2; slip++) begin
          u_sensor.disturb_begin();
          for (int i = 0; i < 8; i++) begin
            u_sensor.bit_count[i] += 3;
          end
          wait_syncs(5);
          u_sensor.disturb_end();
          queue_traffic(6, 100, 600);
          wait_exact(2, 12.0, $sformatf("after slip %0d of three bits on every lane", slip));
        end
      end
      // the last packet drains through the skew and both codeword buffers before the next reset
      u_sensor.requests.delete();
      wait_sensor_idle();
      repeat (2000) @(negedge clk_core);
      u_sensor.stop();
    end
    test_word_slips();
    test_damaged_sync();
    test_false_sync();
  endtask

  // NO-WORD SPACING
  task automatic check_noword_spacing(input int alive);
    u_sensor.disturb_begin();
    clear_health();
    for (int i = 0; i < 8; i++) begin
      u_sensor.valid_enable[i] = (i == alive);
    end
    repeat (700) @(negedge clk_core);

    for (int i = 0; i < 8; i++) begin
      if (i == alive) begin
        continue;
      end
      if (noword_cycles[i].size() < 3) begin
        fail($sformatf("silent lane %0d raised %0d no-word events in 700 cycles, expected at least 3", i,
                       noword_cycles[i].size()));
        continue;
      end
      for (int k = 1; k < 3; k++) begin
        if (noword_cycles[i][k] - noword_cycles[i][k - 1] != 160) begin
          fail($sformatf("no-word events %0d and %0d of silent lane %0d are %0d cycles apart, expected 160", k - 1,
                         k, i, noword_cycles[i][k] - noword_cycles[i][k - 1]));
        end
      end
    end
    if (count_noword[alive] != 0) begin
      fail($sformatf("lane %0d raised %0d no-word events while it kept running", alive, count_noword[alive]));
    end

    for (int i = 0; i < 8; i++) begin
      u_sensor.valid_enable[i] = 1'b1;
    end
    reg_write_word(LANE_RESET, 32'hFF);
    repeat (40) @(negedge clk_core);
    u_sensor.disturb_end();
    wait_exact(2, 25.0, $sformatf("after the silent lanes beside lane %0d", alive));
  endtask

  // REMAPS AND DESKEW ERRORS
  task automatic test_remaps();
    int codes [5] = '{2, 1, 0, 3, 2};
    logic [23:0] map;
    logic [31:0] deskew_before;
    logic [31:0] deskew_after;
    int lane;

    start_generator(3, random_map(), 256);
    queue_traffic(400, 40, 700);
    wait_exact(3, 10.0, "start-up");

    foreach (codes[n]) begin
      while (!u_sensor.in_packet) begin
        @(negedge clk_core);
      end
      repeat ($urandom_range(60)) @(negedge clk_core);
      u_sensor.disturb_begin();
      @(posedge clk_core);
      #0.05;
      remap_hold = 1'b1;
      map = random_map();
      u_sensor.change_lanes(codes[n], map);
      while (u_sensor.config_pending) begin
        @(negedge clk_core);
      end
      // Old-format words still queued in the lanes could carry a sync into the new map, so the remap waits until
      // they have reached the port (30 words of skew and backlog at most).
      #(30 * 2.0 * u_sensor.period_ns[0]);
      repeat ($urandom_range(100, 10)) @(negedge clk_core);
      apply_remap(codes[n], map);
      @(posedge clk_core);
      #0.05;
      remap_hold = 1'b0;
      u_sensor.disturb_end();
      wait_exact(2, 12.0, $sformatf("after remap to %0d lanes", 1 << codes[n]));
    end

    // one lane slips a word, so the next sync leaves the lanes in different reads
    reg_read(DESKEW_ERRORS, deskew_before);
    clear_health();
    lane = u_sensor.physical_lane($urandom_range((1 << u_sensor.n_code) - 1));
    while (!u_sensor.in_packet) begin
      @(negedge clk_core);
    end
    repeat ($urandom_range(30)) @(negedge clk_core);
    u_sensor.disturb_begin();
    repeat (4) u_sensor.symbols[lane].push_front(IDLE);
    begin
      int syncs = u_sensor.syncs_sent;
      while (u_sensor.syncs_sent == syncs) begin
        @(negedge clk_core);
      end
    end
    u_sensor.disturb_end();
    wait_exact(2, 14.0, "after a deskew error");
    reg_read(DESKEW_ERRORS, deskew_after);
    if (deskew_after <= deskew_before) begin
      fail($sformatf("DESKEW_ERRORS stayed at %0d after a lane slipped a word", deskew_after));
    end
    if (count_deskew.sum() == 0) begin
      fail("no health_deskew pulse after a lane slipped a word");
    end
    u_sensor.requests.delete();
    wait_sensor_idle();
    repeat (400) @(negedge clk_core);
  endtask

  // GENERATED PACKETS WITH SYMBOL ERRORS
  int corrected_total;
  int uncorrectable_total;
  int header_bad;
  int crc_bad;

  localparam int SHORT_PACKETS = 10;
  localparam int CUT_PACKETS = 2;

  // The port checks the CRC-32 register over every byte that reaches it, the CRC field included, against the
  // residue. A packet shorter than 11 bytes is checked the same way, and an uncorrectable codeword reaches it
  // as received.
  function automatic bit crc_residue_fails(srx_tb_packet packet, int length);
    logic [31:0] crc = 32'hFFFF_FFFF;
    int chunk = length - 4;
    for (int first = 0; first < packet.stream.size(); first += length) begin
      int last = (first + length <= packet.stream.size()) ? first + length : packet.stream.size();
      byte unsigned codeword[$];
      bit received;
      for (int i = first; i < last; i++) begin
        codeword.push_back(packet.stream[i]);
      end
      received = rs_outcome(codeword) < 0;
      for (int i = 0; i < codeword.size() - 4; i++) begin
        byte unsigned value = received ? codeword[i] : packet.info[(first / length) * chunk + i];
        crc ^= {24'h0, value};
        for (int b = 0; b < 8; b++) begin
          crc = {1'b0, crc[31:1]} ^ (32'hEDB8_8320 & {32{crc[0]}});
        end
      end
    end
    return crc != 32'hDEBB_20E3;
  endfunction

  function automatic void queue_error_mix(int length, int short_packets = 0);
    srx_tb_packet packet;
    int payload;
    for (int n = 0; n < 12; n++) begin
      payload = (n < 4) ? 1 + n : $urandom_range(700, 20);
      packet = u_sensor.make_packet(payload);
      case (n % 6)
        1: packet.add_errors(0, 1, 1'b1, length, $urandom);
        2: packet.add_errors(0, 2, 1'b0, length, $urandom);
        3: packet.add_errors(packet.symbols / length, 2, 1'b1, length, $urandom);
        4: packet.add_errors(packet.symbols / length, 3, 1'b0, length, $urandom);
        5: packet.spoil_checksum(n % 4 == 1, length);
        default: ;
      endcase
      if (n % 6 == 5) begin
        header_bad += int'(n % 4 == 1);
      end
      crc_bad += int'(crc_residue_fails(packet, length));
      corrected_total += packet.corrected;
      uncorrectable_total += packet.uncorrectable;
      u_sensor.send(packet);
    end

    // Streams cut to three symbols, and to four zero symbols whose syndromes are all zero, leave a codeword
    // too short to decode and a packet with no byte to deliver. UNCORRECTABLE counts the codeword and nothing
    // reaches out_. Each is marked at risk so that the scoreboard lets it go, and test_generated checks
    // that both went.
    if (short_packets > 0) begin
      for (int cut = 0; cut < CUT_PACKETS; cut++) begin
        packet = u_sensor.make_packet(1);
        packet.stream = (cut == 0) ? packet.stream[0:2] : '{8'h00, 8'h00, 8'h00, 8'h00};
        packet.info = '{};
        packet.delivered = '{};
        packet.expect_error = 1'b1;
        packet.content_known = 1'b0;
        packet.at_risk = 1'b1;
        uncorrectable_total++;
        u_sensor.send(packet);
      end
    end

    // Packets of 10 down to 1 info bytes end inside the header or the CRC-32. Each is delivered as its first
    // min(T, 4) bytes with an error and counts as a header error. The longest goes first, so that the lost
    // packet above is followed by one with a line number.
    for (int total = short_packets; total >= 1; total--) begin
      packet = u_sensor.make_packet(1);
      packet.info = packet.info[0:total - 1];
      packet.encode(length);
      packet.delivered = packet.info[0:(total < 4 ? total : 4) - 1];
      packet.expect_error = 1'b1;
      packet.content_known = total >= 4;
      header_bad++;
      crc_bad += int'(crc_residue_fails(packet, length));
      u_sensor.send(packet);
    end
  endfunction

  task automatic check_counters();
    reg_expect(CORRECTED, 32'hFFFF_FFFF, 32'(corrected_total), "corrected symbols");
    reg_expect(UNCORRECTABLE, 32'hFFFF_FFFF, 32'(uncorrectable_total), "uncorrectable codewords");
    reg_expect(HEADER_ERRORS, 32'hFFFF_FFFF, 32'(header_bad), "header errors");
    reg_expect(CRC_ERRORS, 32'hFFFF_FFFF, 32'(crc_bad), "CRC-32 errors");
    reg_expect(PACKETS, 32'hFFFF_FFFF, 32'(packets_seen), "packet counter");
  endtask

  task automatic test_generated();
    int lengths [4] = '{256, 8, 37, 10};
    int lost_before;
    foreach (lengths[n]) begin
      corrected_total = 0;
      uncorrectable_total = 0;
      header_bad = 0;
      crc_bad = 0;
      packets_seen = 0;
      lost_before = board.lost;
      clear_health();
      start_generator(n == 1 ? 2 : 3, random_map(), lengths[n]);
      queue_error_mix(lengths[n], SHORT_PACKETS);
      wait_packets(12 + SHORT_PACKETS, 25.0);
      repeat (20) @(negedge clk_core);
      check_counters();
      if (board.lost != lost_before + CUT_PACKETS) begin
        fail($sformatf("length %0d: %0d packets lost, expected only the %0d cut ones", lengths[n],
                       board.lost - lost_before, CUT_PACKETS));
      end
      check_line_events($sformatf("generated traffic, length %0d", lengths[n]), '{default: 0}, '{default: 0});
      if ($test$plusargs("verbose")) begin
        $display("code %p disparity %p realign %p overflow %p noword %p deskew %p", count_code, count_disparity,
                 count_realign, count_overflow, count_noword, count_deskew);
      end
      u_sensor.stop();
    end
    test_data_position_k();
  endtask

  // K BYTES IN DATA POSITIONS
  // A K byte other than K23.7 in a word that is not a sync, start or end word is a code error of that word.
  // Each idle word below carries one such byte in its right disparity, so no disparity error goes with it,
  // first on one lane at a time, then on every lane behind a data byte 0 that matches a control code's value.
  // K23.7 in the same place raises nothing.
  task automatic test_data_position_k();
    localparam int K28_4 = SYMBOL_K | 8'h9C;
    localparam int K30_7 = SYMBOL_K | 8'hFE;
    int words [10][4] = '{'{IDLE, K28_0, IDLE, IDLE}, '{K28_0, IDLE, IDLE, IDLE}, '{IDLE, IDLE, K28_4, IDLE},
                          '{IDLE, IDLE, IDLE, K27_7}, '{IDLE, K29_7, IDLE, IDLE}, '{IDLE, IDLE, K30_7, IDLE},
                          '{IDLE, K23_7, IDLE, IDLE}, '{8'hBC, K28_0, IDLE, IDLE}, '{8'hFB, IDLE, K28_0, IDLE},
                          '{8'hFD, IDLE, IDLE, K28_0}};
    int code [8];
    int lane;
    bit [7:0] lanes;
    start_generator(3, random_map(), 256);
    queue_traffic(3, 100, 300);
    wait_exact(3, 10.0, "K bytes start-up");
    wait_sensor_idle();
    repeat (200) @(negedge clk_core);
    lane = $urandom_range(7);
    foreach (words[n]) begin
      lanes = (n < 7) ? 8'(1 << ((lane + n) % 8)) : 8'hFF;
      clear_health();
      u_sensor.corrupt_word = words[n];
      u_sensor.corrupt_lanes = lanes;
      repeat (400) @(negedge clk_core);
      u_sensor.corrupt_lanes = '0;
      repeat (400) @(negedge clk_core);
      code = '{default: 0};
      for (int i = 0; i < 8; i++) begin
        if (lanes[i] && n != 6) begin
          if (count_code[i] < 30 || count_code[i] > 45) begin
            fail($sformatf("K byte %0d of idle words on lane %0d: %0d code events in about 41 words", n, i,
                           count_code[i]));
          end
          code[i] = count_code[i];
        end
      end
      check_line_events($sformatf("K byte %0d of idle words", n), code, '{default: 0});
    end

    // K28.0 for byte 1 of the third data word on logical lane 0. The decoder corrects the byte.
    clear_health();
    u_sensor.send(u_sensor.make_packet(400));
    wait (u_sensor.in_packet && u_sensor.word_index == 3);
    lane = u_sensor.physical_lane(0);
    u_sensor.symbols[lane][u_sensor.symbols[lane].size() - 3] = K28_0;
    wait_exact(1, 10.0, "K28.0 in a data word");
    repeat (100) @(negedge clk_core);
    code = '{default: 0};
    code[lane] = 1;
    check_line_events("K28.0 in a data word", code, '{default: 0});
    u_sensor.stop();
  endtask

  // REGISTER WINDOW
  task automatic scan_read(input logic [4:0] address, output logic [31:0] data);
    @(posedge scan_clk);
    #1.0;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    @(posedge scan_clk);
    #1.0;
    reg_valid = 1'b0;
    repeat (2) @(negedge scan_clk);
    @(negedge scan_clk);
    data = reg_rdata;
    if (!reg_rvalid) begin
      fail($sformatf("no response to a read of offset 0x%02h on the scan clock", 4 * address));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;

    pulse_reset(16);
    reg_expect(CW_LENGTH, 32'hFFFF_FFFF, 32'd256, "reset value");
    reg_expect(LANE_RESET, 32'h0000_00FF, 32'h0, "reset value");
    reg_expect(MAP, 32'hFFFF_FFFF, 32'h03FA_C688, "reset value");
    for (int a = CORRECTED; a <= DESKEW_ERRORS; a++) begin
      reg_expect(5'(a), 32'hFFFF_FFFF, 32'h0, "reset value");
    end
    reg_read(STATUS, data);
    if (data[19:16] != 4'b0110) begin
      fail($sformatf("STATUS 0x%08h after reset: expected N code 3, no hold, not deskewed", data));
    end

    // codeword length limits
    reg_write_word(CW_LENGTH, 32'd100);
    reg_expect(CW_LENGTH, 32'hFFFF_FFFF, 32'd100, "written length");
    reg_write_word(CW_LENGTH, 32'd3);
    reg_expect(CW_LENGTH, 32'hFFFF_FFFF, 32'd8, "length below 8");
    reg_write_word(CW_LENGTH, 32'd300);
    reg_expect(CW_LENGTH, 32'hFFFF_FFFF, 32'd256, "length above 256");
    reg_write_word(CW_LENGTH, 32'd8);
    reg_expect(CW_LENGTH, 32'hFFFF_FFFF, 32'd8, "length 8");

    // read-only and unmapped offsets
    reg_write_word(MAP, 32'h0000_0000);
    reg_expect(MAP, 32'hFFFF_FFFF, 32'h03FA_C688, "MAP after a write");
    for (int a = 10; a < 32; a++) begin
      reg_write_word(5'(a), 32'hFFFF_FFFF);
      reg_expect(5'(a), 32'hFFFF_FFFF, 32'h0, "unmapped offset");
    end
    reg_expect(CW_LENGTH, 32'hFFFF_FFFF, 32'd8, "length after unmapped writes");

    // hold and remap seen in STATUS and MAP
    @(posedge clk_core);
    #0.05;
    remap_hold = 1'b1;
    repeat (3) @(posedge clk_core);
    reg_read(STATUS, data);
    if (!data[19]) begin
      fail($sformatf("STATUS 0x%08h does not show remap_hold", data));
    end
    apply_remap(1, 24'h000_02B);
    #0.05;
    remap_hold = 1'b0;
    repeat (3) @(posedge clk_core);
    reg_read(STATUS, data);
    if (data[19] || data[18:17] != 2'd1) begin
      fail($sformatf("STATUS 0x%08h after the remap to 2 lanes", data));
    end

    // counters count traffic, and a write clears them
    corrected_total = 0;
    uncorrectable_total = 0;
    header_bad = 0;
    crc_bad = 0;
    packets_seen = 0;
    start_generator(3, 24'hFAC688, 64);
    reg_read(STATUS, data);
    queue_error_mix(64);
    wait_packets(12, 25.0);
    repeat (20) @(negedge clk_core);
    reg_read(STATUS, data);
    if (data[7:0] != 8'hFF || data[15:8] != 8'hFF || !data[16]) begin
      fail($sformatf("STATUS 0x%08h with eight lanes running: expected ready, aligned and deskewed", data));
    end
    check_counters();
    for (int a = CORRECTED; a <= DESKEW_ERRORS; a++) begin
      reg_write_word(5'(a), 32'h0);
      reg_expect(5'(a), 32'hFFFF_FFFF, 32'h0, "counter after its clearing write");
    end
    u_sensor.stop();

    // scan mode capture on the scan clock
    scan_clock_on = 1'b1;
    scan_mode = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(posedge scan_clk);
    #1.0;
    rst_n = 1'b1;
    repeat (2) @(posedge scan_clk);
    scan_read(CW_LENGTH, data);
    if (data != 32'd256) begin
      fail($sformatf("CW_LENGTH reads 0x%08h on the scan clock", data));
    end

    // In scan mode the lane reset chains are bypassed, so every lane is ready while rst_n is high.
    scan_read(STATUS, data);
    if (data[7:0] != 8'hFF) begin
      fail($sformatf("STATUS 0x%08h in scan mode: expected every lane ready", data));
    end
    scan_mode = 1'b0;
    scan_clock_on = 1'b0;
    pulse_reset(16);
  endtask

  // DESKEW RESTARTS
  task automatic wait_deskewed(input realtime limit, input string what);
    logic [31:0] status = '0;
    while (!status[16] && $realtime < limit) begin
      reg_read(STATUS, status);
    end
    if (!status[16]) begin
      fail($sformatf("%s: not deskewed in time, STATUS 0x%08h", what, status));
    end
  endtask

  task automatic wait_sync_pins(input int lane);
    realtime last = u_sensor.sync_time[lane];
    while (u_sensor.sync_time[lane] == last) begin
      @(negedge clk_core);
    end
  endtask

  function automatic void check_no_charge(string what, int lane = -1);
    string charged = "";
    for (int i = 0; i < 8; i++) begin
      if (count_noword[i] != 0 || count_deskew[i] != int'(i == lane)) begin
        charged = {charged, $sformatf(" lane %0d %0d/%0d", i, count_noword[i], count_deskew[i])};
      end
    end
    if (charged != "" && lane < 0) begin
      fail($sformatf("%s: no-word/deskew events%s, expected none", what, charged));
    end else if (charged != "") begin
      fail($sformatf("%s: no-word/deskew events%s, expected 0/1 on lane %0d alone", what, charged, lane));
    end
  endfunction

  // A lane is reset so that the handshake comes a given number of cycles before a sync word reaches the pins
  // of the earliest lane, and the other lanes may take that sync word in while the reset lane is still in
  // reset. The port must deskew on a later sync word without charging any lane. The first setting shares one
  // clock phase and bit offset between the lanes. The others draw random phases and bit offsets, and then up
  // to 4 words of skew, and step the offset cycle by cycle through the time in which the write pointers of
  // some lanes meet that sync word as the emptying of the buffers ends, and some lanes keep it while others
  // lose it.
  task automatic test_reset_near_sync();
    reset_sweep("in phase", 0, 1'b0, 120, 8, 32, 3);
    reset_sweep("random phases", 0, 1'b1, 64, 12, 34, 1);
    reset_sweep("random phases and skew", 4, 1'b1, 64, -32, 32, 1);
    test_reset_missing_lane();
  endtask

  task automatic reset_sweep(input string setting, input int skew, input bit random_phase, input int gap,
                             input int first, input int last, input int step);
    realtime interval;
    realtime target;
    string what;
    int earliest = 0;
    int lane;

    pulse_reset(16);
    u_sensor.setup_generator(4.3403, 3, 24'hFAC688, 256, skew);
    if (!random_phase) begin
      for (int i = 0; i < 8; i++) begin
        u_sensor.delay_ns[i] = 0.0;
        u_sensor.slip_bits[i] = 0;
        u_sensor.bit_count[i] = 0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      earliest = (u_sensor.skew_words[i] < u_sensor.skew_words[earliest]) ? i : earliest;
    end
    u_sensor.sync_gap = gap;
    reg_write_word(CW_LENGTH, 32'd256);
    u_sensor.start();
    wait_deskewed($realtime + 4000.0, $sformatf("reset near a sync word, %s, start-up", setting));
    wait_sync_pins(earliest);
    interval = u_sensor.sync_time[earliest];
    wait_sync_pins(earliest);
    interval = u_sensor.sync_time[earliest] - interval;

    for (int offset = first; offset <= last; offset += step) begin
      lane = $urandom_range(7);
      what = $sformatf("%s: lane %0d reset %0d cycles before a sync word reaches the first lane", setting, lane,
                       offset);

      // the next sync word at the pins of the earliest lane, far enough ahead
      target = u_sensor.sync_time[earliest];
      while (target - offset * period_ns < $realtime + 4.0 * period_ns) begin
        target += interval;
      end
      target -= offset * period_ns;
      while ($realtime < target - 2.0 * period_ns) begin
        @(negedge clk_core);
      end

      clear_health();
      reg_request(1'b1, LANE_RESET, 32'(1 << lane));
      repeat (4) @(negedge clk_core);
      wait_deskewed(target + 2.0 * interval + 200.0 * period_ns, what);
      check_no_charge(what);
    end

    // delivery after the last reset
    clear_health();
    queue_traffic(2, 40, 300);
    wait_exact(2, 6.0, $sformatf("%s: packets after the resets", setting));
    check_no_charge($sformatf("%s: packets after the resets", setting));
    u_sensor.stop();
  endtask

  // A lane that sends nothing once it is ready is missing, not late. The first search after its reset is
  // not charged, and each later one is charged to that lane alone when the hold limit restarts it.
  task automatic test_reset_missing_lane();
    realtime interval;
    int lane = $urandom_range(7);
    int expected;
    logic [31:0] status;

    pulse_reset(16);
    u_sensor.setup_generator(4.3403, 3, 24'hFAC688, 256, 4);
    u_sensor.sync_gap = 64;
    reg_write_word(CW_LENGTH, 32'd256);
    u_sensor.start();
    wait_deskewed($realtime + 4000.0, "missing lane, start-up");
    wait_sync_pins(lane);
    interval = u_sensor.sync_time[lane];
    wait_sync_pins(lane);
    interval = u_sensor.sync_time[lane] - interval;

    // reset well clear of a sync word, valid low from then on
    repeat (100) @(negedge clk_core);
    clear_health();
    u_sensor.valid_enable[lane] = 1'b0;
    reg_request(1'b1, LANE_RESET, 32'(1 << lane));

    // first search restarted without a charge, then one event per sync word
    for (int k = 1; k <= 4; k++) begin
      wait_sync_pins(lane);
      repeat (int'(10.0 * 2.0 * u_sensor.period_ns[lane] / period_ns)) @(negedge clk_core);
      for (int i = 0; i < 8; i++) begin
        expected = (i == lane && k > 2) ? k - 2 : 0;
        if (count_noword[i] != expected || count_deskew[i] != 0) begin
          fail($sformatf("lane %0d missing, sync word %0d after its reset: lane %0d raised %0d no-word and %0d %s",
                         lane, k, i, count_noword[i], count_deskew[i],
                         $sformatf("deskew events, expected %0d and 0", expected)));
        end
      end
    end
    reg_read(STATUS, status);
    if (status[16]) begin
      fail($sformatf("deskewed with lane %0d missing, STATUS 0x%08h", lane, status));
    end

    // the lane comes back
    u_sensor.valid_enable[lane] = 1'b1;
    wait_deskewed($realtime + 3.0 * interval + 200.0 * period_ns, $sformatf("lane %0d back", lane));
    u_sensor.stop();
  endtask

  // One lane of four sends one word more than the others, and later one word less. The next sync word is a
  // deskew error charged to that lane, and the search after it must start from the same sync word on every
  // lane, so that no lane is charged a no-word event.
  task automatic test_word_slips();
    logic [31:0] errors_old;
    logic [31:0] errors_new;
    string slip_name;
    int lane;

    max_skew = 8;
    start_generator(2, random_map(), 256);
    u_sensor.sync_gap = 100;
    queue_traffic(10, 40, 300);
    wait_exact(2, 12.0, "word slips, start-up");
    for (int slip = 0; slip < 2; slip++) begin
      lane = u_sensor.physical_lane($urandom_range(3));
      queue_traffic(30, 40, 300);
      wait_syncs(1);
      repeat (250) @(negedge clk_core);
      reg_read(DESKEW_ERRORS, errors_old);
      u_sensor.disturb_begin();
      clear_health();
      if (slip == 0) begin
        slip_name = "late";
        repeat (4) u_sensor.symbols[lane].push_front(IDLE);
      end else begin
        slip_name = "early";
        repeat (4) void'(u_sensor.symbols[lane].pop_front());
      end
      wait_syncs(1);
      u_sensor.disturb_end();
      wait_exact(2, 15.0, $sformatf("after lane %0d slipped a word", lane));
      reg_read(DESKEW_ERRORS, errors_new);
      if (errors_new != errors_old + 1) begin
        fail($sformatf("DESKEW_ERRORS went from %0d to %0d when lane %0d slipped a word", errors_old, errors_new, lane));
      end
      check_no_charge($sformatf("lane %0d %s by a word", lane, slip_name), lane);
    end
    u_sensor.requests.delete();
    wait_sensor_idle();
    repeat (400) @(negedge clk_core);
    u_sensor.stop();
  endtask

  // One lane leads every other active lane by 8 words, and byte 0 of one sync word on it is damaged into a
  // data byte of the same running disparity. The port must deskew on the next sync code, deliver the packet
  // right behind it, and charge that lane its code error and its deskew error only.
  task automatic test_damaged_sync();
    localparam int D0_1 = 8'h20;   // flips the running disparity as K28.5 does
    int codes [3] = '{3, 2, 1};
    logic [31:0] errors_old;
    logic [31:0] errors_new;
    logic [23:0] map;
    string what;
    int target;
    int lead;
    int last;
    int expected;
    int code [8];

    foreach (codes[k]) begin
      map = random_map();
      pulse_reset(16);
      u_sensor.setup_generator(4.3403, codes[k], map, 256, 0);
      lead = u_sensor.physical_lane($urandom_range((1 << codes[k]) - 1));
      for (int i = 0; i < 8; i++) begin
        if (i != lead) begin
          repeat (32) u_sensor.symbols[i].push_back(IDLE);
          u_sensor.skew_words[i] += 8;
        end
      end
      u_sensor.sync_gap = $urandom_range(400, 300);
      reg_write_word(CW_LENGTH, 32'd256);
      apply_remap(codes[k], map);
      u_sensor.start();
      what = $sformatf("damaged sync word on leading lane %0d at N = %0d", lead, 1 << codes[k]);
      queue_traffic(3, 100, 400);
      wait_exact(3, 20.0, {what, ", start-up"});
      wait_sensor_idle();

      // byte 0 of the next sync word on the leading lane
      clear_health();
      reg_read(DESKEW_ERRORS, errors_old);
      target = u_sensor.syncs_sent + 1;
      while (u_sensor.syncs_sent < target) begin
        @(negedge clk_core);
      end
      last = u_sensor.symbols[lead].size() - 4;
      if (last < 0 || u_sensor.symbols[lead][last] != K28_5) begin
        fail({what, ": the sync word was not found in the lane queue"});
      end else begin
        u_sensor.symbols[lead][last] = D0_1;
      end

      // a packet right behind the next sync code
      target = u_sensor.syncs_sent + 1;
      while (u_sensor.syncs_sent < target) begin
        @(negedge clk_core);
      end
      u_sensor.send(u_sensor.make_packet($urandom_range(400, 100)));
      wait_exact(1, 10.0, {what, ": the packet behind the next sync code"});
      wait_sensor_idle();
      repeat (400) @(negedge clk_core);

      reg_read(DESKEW_ERRORS, errors_new);
      if (errors_new != errors_old + 1) begin
        fail($sformatf("%s: DESKEW_ERRORS went from %0d to %0d, expected one more", what, errors_old, errors_new));
      end
      // at N = 2 the error is a tie, which is charged to both lanes
      for (int i = 0; i < 8; i++) begin
        expected = int'(i == lead || (codes[k] == 1 && (i == u_sensor.physical_lane(0) || i == u_sensor.physical_lane(1))));
        if (count_noword[i] != 0 || count_deskew[i] != expected) begin
          fail($sformatf("%s: lane %0d raised %0d no-word and %0d deskew events, expected 0 and %0d", what, i,
                         count_noword[i], count_deskew[i], expected));
        end
      end
      code = '{default: 0};
      code[lead] = 1;
      check_line_events(what, code, '{default: 0});
      u_sensor.stop();
    end
  endtask

  // One lane arrives 13 to 21 words after every other active lane. One bit of one data symbol of a packet on
  // it is flipped on the wire, 8 words or more before the next sync code, so that the symbol reads as K28.5
  // and opens a false sync word there. The port must close that packet, deskew on the next sync code, deliver
  // the packet right behind it, and charge the lane its deskew error and at most one disparity error (the
  // other lanes nothing beyond the tie at N = 2), with no no-word event on any lane. At N = 8 the false
  // K28.5 opens a word twice, at distances of both parities, so that every lane reaches the next sync code
  // after exactly as many words as the false lane, and physical lane 0 is never the false lane there.
  task automatic test_false_sync();
    // data symbols one bit away from K28.5: D28.5, D12.5 and D20.5 at negative, D3.2, D11.2 and D19.2 at
    // positive running disparity
    int near_negative [3] = '{8'hBC, 8'hAC, 8'hB4};
    int near_positive [3] = '{8'h43, 8'h4B, 8'h53};
    int codes [4] = '{3, 3, 2, 1};
    logic [31:0] errors_old;
    logic [31:0] errors_new;
    logic [23:0] map;
    logic [9:0] sent;
    logic [9:0] comma;
    srx_tb_packet hit;
    string what;
    bit rd;
    bit rd_data;
    bit rd_comma;
    int target;
    int lag;
    int lag_words;
    int distance;
    int first_distance;
    int position;
    int length;
    int expected;
    int data_symbol;
    int code [8];
    int disparity [8];

    foreach (codes[k]) begin
      map = random_map();
      pulse_reset(16);
      u_sensor.setup_generator(4.3403, codes[k], map, 256, 0);
      do begin
        lag = u_sensor.physical_lane($urandom_range((1 << codes[k]) - 1));
      end while (codes[k] == 3 && lag == 0);
      lag_words = $urandom_range(21, 13);
      repeat (4 * lag_words) u_sensor.symbols[lag].push_back(IDLE);
      u_sensor.skew_words[lag] += lag_words;
      u_sensor.sync_gap = $urandom_range(400, 300);
      reg_write_word(CW_LENGTH, 32'd256);
      apply_remap(codes[k], map);
      u_sensor.start();
      what = $sformatf("false sync word on lane %0d, %0d words late, at N = %0d (case %0d)", lag, lag_words,
                       1 << codes[k], k);
      queue_traffic(3, 100, 400);
      wait_exact(3, 20.0, {what, ", start-up"});
      wait_sensor_idle();
      clear_health();
      reg_read(DESKEW_ERRORS, errors_old);

      // A packet that runs past the end of the sync interval, so that the next sync code follows its end word.
      // It is lost to the deskew error.
      target = u_sensor.syncs_sent + 1;
      while (u_sensor.syncs_sent < target) begin
        @(negedge clk_core);
      end
      while (u_sensor.words_since_sync < u_sensor.sync_gap - 4) begin
        @(negedge clk_core);
      end
      length = 40 * 4 * (1 << codes[k]);
      hit = u_sensor.make_packet(length);
      hit.at_risk = 1'b1;
      board.disturbances++;
      u_sensor.send(hit);

      // the next sync code: flip one bit of a data symbol on the late lane, distance words before it
      target = u_sensor.syncs_sent + 1;
      while (u_sensor.syncs_sent < target) begin
        @(negedge clk_core);
      end
      distance = $urandom_range((lag_words < 26) ? lag_words : 26, 8);
      if (k == 1 && distance % 2 == first_distance % 2) begin
        distance = (distance > 8) ? distance - 1 : distance + 1;
      end
      first_distance = distance;
      position = u_sensor.symbols[lag].size() - 4 * (distance + 1) + ((k < 2) ? 0 : $urandom_range(3));
      if (u_sensor.symbols[lag].size() < 8 || u_sensor.symbols[lag][u_sensor.symbols[lag].size() - 4] != K28_5
          || u_sensor.symbols[lag][u_sensor.symbols[lag].size() - 8] != K29_7) begin
        fail({what, ": the end word and the sync word were not found in the lane queue"});
      end else if (position < 0 || (u_sensor.symbols[lag][position] & (SYMBOL_K | SYMBOL_RAW)) != 0) begin
        fail($sformatf("%s: no data symbol %0d words before the sync word", what, distance));
      end else begin
        // running disparity ahead of that symbol, from the line's state and the symbols queued before it
        rd = u_sensor.disparity[lag];
        for (int i = 0; i < position; i++) begin
          void'(encode_8b10b(u_sensor.symbols[lag][i], rd));
        end
        data_symbol = rd ? near_positive[$urandom_range(2)] : near_negative[$urandom_range(2)];
        rd_data = rd;
        rd_comma = rd;
        sent = encode_8b10b(data_symbol, rd_data);
        comma = encode_8b10b(K28_5, rd_comma);
        if ($countones(sent ^ comma) != 1 || rd_data != rd) begin
          fail($sformatf("%s: symbol 0x%02h is not one bit from K28.5 at this disparity", what, data_symbol));
        end
        u_sensor.symbols[lag][position] = SYMBOL_RAW | int'(comma);
      end

      // a packet right behind the next sync code
      u_sensor.send(u_sensor.make_packet($urandom_range(400, 100)));
      wait_exact(1, 10.0, {what, ": the packet behind the next sync code"});
      wait_sensor_idle();
      repeat (400) @(negedge clk_core);

      reg_read(DESKEW_ERRORS, errors_new);
      if (errors_new != errors_old + 1) begin
        fail($sformatf("%s: DESKEW_ERRORS went from %0d to %0d, expected one more", what, errors_old, errors_new));
      end
      // at N = 2 the error is a tie, which is charged to both lanes
      for (int i = 0; i < 8; i++) begin
        expected = int'(i == lag || (codes[k] == 1 && (i == u_sensor.physical_lane(0) || i == u_sensor.physical_lane(1))));
        if (count_noword[i] != 0 || count_deskew[i] != expected) begin
          fail($sformatf("%s: lane %0d raised %0d no-word and %0d deskew events, expected 0 and %0d", what, i,
                         count_noword[i], count_deskew[i], expected));
        end
      end
      // the flipped symbol turns the receiver's running disparity, which can cost one disparity error
      code = '{default: 0};
      disparity = '{default: 0};
      disparity[lag] = (count_disparity[lag] <= 1) ? count_disparity[lag] : 1;
      check_line_events(what, code, disparity);
      u_sensor.stop();
    end
  endtask

  // RUN
  initial begin
    bit found;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_skew=%d", max_skew));
    void'($urandom(seed));

    // the sensors build their scoreboards at time 0
    #0.1;
    board = u_sensor.board;
    board.name = test_name;
    if (self_test() != 0) begin
      fail("line code, checksum or Reed-Solomon self test");
    end
    repeat (4) @(posedge clk_core);
    power_on_reset();

    case (test_name)
      "clean8", "errors8", "lanes4", "lanes2", "lanes1": begin
        run_file_case(test_name, found);
      end
      "lanes": begin
        run_file_case("lanes4", found);
        run_file_case("lanes2", found);
        run_file_case("lanes1", found);
      end
      "saturate": test_saturate();
      "latency": test_latency();
      "resets": test_resets();
      "lanefail": test_lane_failures();
      "syncloss": test_sync_loss();
      "remap": test_remaps();
      "generated": test_generated();
      "registers": test_registers();
      default: fail({"unknown test ", test_name});
    endcase

    board.finish();
    failures += board.failures;
    $display("%s: %0d packets checked, %0d exact, %0d lost, %0d closed early, %0d disturbances", test_name,
             board.received, board.exact, board.lost, board.closed_early, board.disturbances);
    if (u_sensor.underflows != 0) begin
      $display("note: the sensor ran dry %0d times", u_sensor.underflows);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
