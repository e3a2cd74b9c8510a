// Self-checking top-level testbench of rmc_top
`timescale 1ns / 1ps

module rmc_top_tb;
  import rmc_expect_pkg::*;

  localparam logic [7:0] UNIT_NODE = 8'h21;
  localparam int LANES = 8;
  localparam int CHANNELS = 24;
  localparam int RECORD = 512;
  localparam int FILE_LINES = 131072;

  // top word addresses
  localparam int TOP_CONTROL = 'h000;
  localparam int TOP_STATUS = 'h001;
  localparam int TOP_CHIRPS = 'h002;
  localparam int TOP_WALK_BASE = 'h003;
  localparam int TOP_WALK_RATE = 'h004;
  localparam int TOP_PHASE_RATE = 'h005;
  localparam int TOP_FLUSH = 'h010;

  // partition word addresses
  localparam int BANK_STATUS = 'h000;
  localparam int BANK_ERRORS = 'h001;
  localparam int BANK_RECORDS = 'h002;
  localparam int BANK_PARAMS = 'h003;
  localparam int BANK_APERTURE = 'h040;
  localparam int BANK_PHASE = 'h080;
  localparam int BANK_COEF = 'h100;

  localparam int BROADCAST = 15;
  localparam int TOP = 8;

  typedef struct packed {
    logic last;
    logic [7:0] user;
    logic [31:0] data;
  } beat_t;

  typedef struct packed {
    logic [7:0] node;
    logic write;
    logic [15:0] addr;
    logic [31:0] data;
    logic done;
    logic error;
  } packet_t;

  // record patterns
  localparam int DATA_RANDOM = 0;
  localparam int DATA_PLUS_FULL = 1;
  localparam int DATA_MINUS_FULL = 2;
  localparam int DATA_ALTERNATE = 3;
  localparam int DATA_RAMP = 4;
  localparam int DATA_RANDOM_FULL = 5;
  localparam int DATA_MIXED_FULL = 6;

  // output ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  // clocks and resets

  real clk_period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    clk_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // ring_clk edges fall 0.2 ns clear of every clk edge at a 1 ns clk period
  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // design

  logic [7:0] s_axis_tvalid = '0;
  wire [7:0] s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [63:0] s_axis_tuser = '0;
  logic [7:0] s_axis_tlast = '0;
  wire [7:0] m_axis_tvalid;
  logic [7:0] m_axis_tready = '0;
  wire [255:0] m_axis_tdata;
  wire [63:0] m_axis_tuser;
  wire [7:0] m_axis_tlast;

  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [7:0] ring_in_node = '0;
  logic ring_in_write = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_done = 1'b0;
  logic ring_in_error = 1'b0;
  wire ring_out_valid;
  logic ring_out_ready = 1'b1;
  wire [7:0] ring_out_node;
  wire ring_out_write;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire ring_out_done;
  wire ring_out_error;

  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  rmc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_node(ring_in_node),
    .ring_in_write(ring_in_write),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_done(ring_in_done),
    .ring_in_error(ring_in_error),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_node(ring_out_node),
    .ring_out_write(ring_out_write),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_out_done(ring_out_done),
    .ring_out_error(ring_out_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict

  string test_name = "";
  int failures = 0;
  int failure_limit = 5;
  longint clk_cycle = 0;

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (%0.1f ns)", reason, $realtime);
    if (failures >= failure_limit)
      $finish;
  endfunction

  initial begin
    real limit_ns;
    limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
    $finish;
  end

  // random numbers, with separate streams for data and timing

  logic [31:0] data_state = 32'h2545_f491;
  logic [31:0] timing_state = 32'h9e37_79b9;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic logic [31:0] random_data();
    data_state = xorshift(data_state);
    return data_state;
  endfunction

  function automatic int data_below(input int limit);
    return int'(random_data() % 32'(limit));
  endfunction

  function automatic int timing_below(input int limit);
    timing_state = xorshift(timing_state);
    return int'(timing_state % 32'(limit));
  endfunction

  // register shadow

  int taps = 0;
  int coef_words = 0;
  logic [31:0] coef_file[64 * 3];

  logic [23:0] aperture[LANES][CHANNELS];
  logic [15:0] carrier[LANES][CHANNELS];
  logic [23:0] coef[LANES][64][3];
  bit aperture_known[LANES][CHANNELS];
  bit carrier_known[LANES][CHANNELS];
  bit coef_known[LANES][64][3];

  logic [15:0] reg_chirps = '0;
  logic [23:0] reg_walk_base = '0;
  logic [23:0] reg_walk_rate = '0;
  logic [15:0] reg_phase_rate = '0;
  logic [20:0] reg_flush[LANES];
  bit refused = 1'b0;

  logic [6:4] lane_sticky[LANES];
  bit lane_sticky_known[LANES];
  int lane_errors[LANES];
  bit lane_errors_known[LANES];

  initial begin
    foreach (aperture_known[b, c]) begin
      aperture_known[b][c] = 1'b0;
      carrier_known[b][c] = 1'b0;
    end
    foreach (coef_known[b, p, m])
      coef_known[b][p][m] = 1'b0;
    foreach (reg_flush[p])
      reg_flush[p] = '0;
    foreach (lane_sticky[b]) begin
      lane_sticky[b] = '0;
      lane_sticky_known[b] = 1'b0;
      lane_errors[b] = 0;
      lane_errors_known[b] = 1'b0;
    end
  end

  function automatic logic [15:0] bank_addr(input int bank, input int word);
    return {4'(bank), 2'b00, 10'(word)};
  endfunction

  function automatic logic [15:0] top_addr(input int word);
    return {4'(TOP), 2'b00, 10'(word)};
  endfunction

  function automatic void bank_shadow_write(input int bank, input int word, input logic [31:0] data);
    if (word == BANK_STATUS) begin
      lane_sticky[bank] &= ~data[6:4];
      if (data[6:4] == 3'b111)
        lane_sticky_known[bank] = 1'b1;
    end else if (word == BANK_ERRORS) begin
      lane_errors[bank] = 0;
      lane_errors_known[bank] = 1'b1;
    end else if (word >= BANK_APERTURE && word < BANK_APERTURE + CHANNELS) begin
      aperture[bank][word - BANK_APERTURE] = data[23:0];
      aperture_known[bank][word - BANK_APERTURE] = 1'b1;
    end else if (word >= BANK_PHASE && word < BANK_PHASE + CHANNELS) begin
      carrier[bank][word - BANK_PHASE] = data[15:0];
      carrier_known[bank][word - BANK_PHASE] = 1'b1;
    end else if (word >= BANK_COEF && word < BANK_COEF + 256 && (word % 4) < coef_words) begin
      coef[bank][(word - BANK_COEF) / 4][word % 4] = data[23:0];
      coef_known[bank][(word - BANK_COEF) / 4][word % 4] = 1'b1;
    end
  endfunction

  function automatic void shadow_write(input logic [15:0] addr, input logic [31:0] data);
    int target;
    int word;
    target = int'(addr[15:12]);
    word = int'(addr[9:0]);
    if (target == TOP) begin
      case (word)
        TOP_STATUS: if (data[1]) refused = 1'b0;
        TOP_CHIRPS: reg_chirps = data[15:0];
        TOP_WALK_BASE: reg_walk_base = data[23:0];
        TOP_WALK_RATE: reg_walk_rate = data[23:0];
        TOP_PHASE_RATE: reg_phase_rate = data[15:0];
        default: if (word >= TOP_FLUSH && word < TOP_FLUSH + LANES) reg_flush[word - TOP_FLUSH] = data[20:0];
      endcase
    end else if (target == BROADCAST) begin
      for (int b = 0; b < LANES; b++)
        bank_shadow_write(b, word, data);
    end else if (target < LANES) begin
      bank_shadow_write(target, word, data);
    end
  endfunction

  // value a read must return, for registers whose contents the bench holds
  function automatic bit shadow_read(input logic [15:0] addr, output logic [31:0] data);
    int target;
    int word;
    target = int'(addr[15:12]);
    word = int'(addr[9:0]);
    data = '0;
    if (target == TOP) begin
      case (word)
        TOP_CONTROL: return 1'b1;
        TOP_CHIRPS: data[15:0] = reg_chirps;
        TOP_WALK_BASE: data[23:0] = reg_walk_base;
        TOP_WALK_RATE: data[23:0] = reg_walk_rate;
        TOP_PHASE_RATE: data[15:0] = reg_phase_rate;
        default: begin
          if (word < TOP_FLUSH || word >= TOP_FLUSH + LANES)
            return 1'b0;
          data[20:0] = reg_flush[word - TOP_FLUSH];
        end
      endcase
      return 1'b1;
    end
    if (target >= LANES)
      return 1'b0;
    if (word == BANK_PARAMS) begin
      data[2:0] = 3'(target);
      data[10:8] = 3'(taps);
      data[13:12] = 2'(coef_words);
      return 1'b1;
    end
    if (word >= BANK_APERTURE && word < BANK_APERTURE + CHANNELS) begin
      data[23:0] = aperture[target][word - BANK_APERTURE];
      return aperture_known[target][word - BANK_APERTURE];
    end
    if (word >= BANK_PHASE && word < BANK_PHASE + CHANNELS) begin
      data[15:0] = carrier[target][word - BANK_PHASE];
      return carrier_known[target][word - BANK_PHASE];
    end
    if (word >= BANK_COEF && word < BANK_COEF + 256 && (word % 4) < coef_words) begin
      data[23:0] = coef[target][(word - BANK_COEF) / 4][word % 4];
      return coef_known[target][(word - BANK_COEF) / 4][word % 4];
    end
    return 1'b0;
  endfunction

  // Records as the source sees them, counted over every transfer, reset or
  // not. After a clk reset in mid-frame the beats of that frame still queued
  // at the source are stale, and only a flush may take them.
  int source_beat[LANES];
  int source_records[LANES];
  int stale_beats[LANES];
  int flush_left[LANES];
  bit flush_open = 1'b0;

  initial begin
    for (int p = 0; p < LANES; p++) begin
      source_beat[p] = 0;
      source_records[p] = 0;
      stale_beats[p] = 0;
      flush_left[p] = 0;
    end
  end

  function automatic bit flush_complete();
    for (int p = 0; p < LANES; p++)
      if (flush_left[p] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // register ring: driver

  packet_t ring_queue[$];
  int ring_noise_percent = 0;
  int ring_stall_percent = 0;
  int ring_stall_run = 0;

  function automatic packet_t passing_packet();
    packet_t packet;
    packet.node = 8'(random_data());
    packet.write = random_data() % 2 == 1;
    packet.addr = 16'(random_data());
    packet.data = random_data();
    packet.error = random_data() % 4 == 0;
    packet.done = random_data() % 2 == 1;
    if (packet.node == UNIT_NODE)
      packet.done = 1'b1;
    return packet;
  endfunction

  // fields of idle cycles carry junk, except where power is measured
  bit junk_enable = 1'b1;

  // An offered packet stays on ring_in_* until the monitor sees it transfer.
  packet_t ring_offer;
  bit ring_offered = 1'b0;
  bit ring_in_taken = 1'b0;

  always @(negedge ring_clk) begin
    packet_t junk;
    if (ring_in_taken) begin
      ring_offered = 1'b0;
      ring_in_taken = 1'b0;
    end
    if (!ring_offered) begin
      if (ring_queue.size() > 0) begin
        ring_offer = ring_queue.pop_front();
        ring_offered = 1'b1;
      end else if (ring_noise_percent > 0 && timing_below(100) < ring_noise_percent) begin
        ring_offer = passing_packet();
        ring_offered = 1'b1;
      end
    end
    junk = junk_enable ? passing_packet() : '0;
    ring_in_valid = ring_offered;
    {ring_in_node, ring_in_write, ring_in_addr, ring_in_data, ring_in_done, ring_in_error} = ring_offered ? ring_offer : junk;

    // back-pressure from the next node, mostly in short runs
    if (ring_stall_run > 0) begin
      ring_stall_run--;
    end else if (ring_stall_percent > 0 && timing_below(100) < ring_stall_percent) begin
      ring_stall_run = timing_below(8) == 0 ? timing_below(24) : timing_below(3);
    end
    ring_out_ready = ring_stall_run == 0 && !(ring_stall_percent > 0 && timing_below(100) < ring_stall_percent / 2);
  end

  // register ring: monitor

  // a packet taken from ring_in that must leave on ring_out in this order
  typedef struct packed {
    packet_t packet;
    logic refused;
    logic prompt;
    logic [31:0] edge_number;
  } passing_t;

  passing_t ring_passing[$];
  int ring_edge = 0;
  bit ring_held = 1'b0;
  packet_t ring_held_packet;
  int ring_held_age = 0;
  int ring_held_edge = 0;
  int ring_held_high_edge = 0;
  bit ring_reply_ready = 1'b0;
  bit ring_reply_dropped = 1'b0;
  packet_t ring_reply;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_was_reset = 1'b0;
  bit ring_armed = 1'b0;
  int ring_refusals = 0;
  int ring_passed = 0;
  int ring_ready_run = 0;
  bit ring_out_hold = 1'b0;
  packet_t ring_out_hold_value;

  // Waiting processes block on these events and test their condition again.
  // A wait() on an expression is not used because Verilator tests every
  // expanded one in every step, which made the bench twenty times slower.
  event ring_event;
  event ring_release_event;
  event access_request_event;
  event access_done_event;

  function automatic bit refusal_of(input packet_t seen, input packet_t request);
    return seen.node == request.node && seen.write == request.write && seen.addr == request.addr && seen.done
           && seen.error && seen.data == 32'd0;
  endfunction

  always @(posedge ring_clk) begin
    packet_t seen;
    packet_t entering;
    passing_t expected;
    passing_t taken;
    bit quiet;

    ring_edge++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 3)
        ring_was_reset = 1'b1;
      if (ring_low_edges >= 4)
        ring_armed = 1'b1;
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000)
        ring_high_edges++;
    end

    // The reset synchronizer clears the ring side at the third edge that
    // samples ring_rst_n low and releases it at the second edge that samples
    // it high, so ready and valid read 0 from the fourth low edge through the
    // third high edge.
    quiet = ring_low_edges >= 4 || (ring_was_reset && ring_high_edges >= 1 && ring_high_edges <= 3);

    seen = {ring_out_node, ring_out_write, ring_out_addr, ring_out_data, ring_out_done, ring_out_error};
    if (ring_armed && quiet) begin
      if (ring_out_valid)
        fail("ring_out_valid is 1 while the ring side is in reset");
      if (ring_in_ready)
        fail($sformatf("ring_in_ready is 1 while the ring side is in reset (%0d edges low, %0d high)",
                       ring_low_edges, ring_high_edges));
      ring_out_hold = 1'b0;
    end else if (ring_armed) begin
      // readiness once the next node has taken packets for two cycles
      if (!ring_in_ready && ring_ready_run >= 2)
        fail($sformatf("ring_in_ready is 0 with ring_out_ready held at 1 (%0d edges after ring_rst_n rose)",
                       ring_high_edges));

      // a stalled packet is held unchanged
      if (ring_out_hold && !ring_out_valid)
        fail($sformatf("ring_out_valid fell before packet %h transferred", ring_out_hold_value));
      else if (ring_out_hold && seen != ring_out_hold_value)
        fail($sformatf("ring_out packet changed while stalled: %h became %h", ring_out_hold_value, seen));

      // a prompt packet leaves one cycle after it entered
      if (ring_passing.size() > 0 && ring_passing[0].prompt && ring_out_ready
          && int'(ring_passing[0].edge_number) == ring_edge - 1
          && !(ring_out_valid && (seen == ring_passing[0].packet
                                  || (ring_passing[0].refused && refusal_of(seen, ring_passing[0].packet))))) begin
        fail($sformatf("packet %h not passed on one ring cycle later", ring_passing[0].packet));
        void'(ring_passing.pop_front());
      end else if (ring_passing.size() > 0 && ring_edge - int'(ring_passing[0].edge_number) > 200) begin
        fail($sformatf("packet %h still inside the unit after 200 ring cycles", ring_passing[0].packet));
        void'(ring_passing.pop_front());
      end

      if (ring_out_valid && ring_out_ready) begin
        if (ring_passing.size() > 0) begin
          expected = ring_passing[0];
        end else begin
          expected = '0;
        end
        if (ring_passing.size() > 0 && !expected.refused && seen == expected.packet) begin
          void'(ring_passing.pop_front());
          ring_passed++;
        end else if (ring_passing.size() > 0 && expected.refused && refusal_of(seen, expected.packet)) begin
          void'(ring_passing.pop_front());
          ring_passed++;
        end else if (ring_held && seen.node == ring_held_packet.node && seen.write == ring_held_packet.write
                     && seen.addr == ring_held_packet.addr && seen.done) begin
          if (ring_passing.size() > 0 && int'(expected.edge_number) < ring_held_edge)
            fail($sformatf("completion %h overtook packet %h that entered before the access", seen,
                           expected.packet));
          ring_reply = seen;
          ring_reply_ready = 1'b1;
          ring_held = 1'b0;
        end else if (ring_passing.size() > 0 && expected.refused) begin
          fail($sformatf("refused access came back as %h, expected %h with done, error and zero data", seen,
                         expected.packet));
          void'(ring_passing.pop_front());
        end else if (ring_passing.size() > 0) begin
          fail($sformatf("passing packet changed or out of order: %h became %h", expected.packet, seen));
          void'(ring_passing.pop_front());
        end else begin
          fail($sformatf("unexpected packet %h on ring_out", seen));
        end
      end
      ring_out_hold = ring_out_valid && !ring_out_ready;
      ring_out_hold_value = seen;
    end

    // the ring side drops what it holds when the reset reaches it
    if (ring_low_edges >= 3) begin
      ring_passing.delete();
      if (ring_held) begin
        ring_held = 1'b0;
        ring_reply_dropped = 1'b1;
      end
    end

    entering = {ring_in_node, ring_in_write, ring_in_addr, ring_in_data, ring_in_done, ring_in_error};
    if (ring_in_valid && ring_in_ready) begin
      ring_in_taken = 1'b1;
      if (ring_armed && ring_low_edges < 3) begin
        taken.packet = entering;
        taken.refused = 1'b0;
        taken.prompt = ring_out_ready;
        taken.edge_number = 32'(ring_edge);
        if (entering.node != UNIT_NODE || entering.done) begin
          ring_passing.push_back(taken);
        end else if (ring_held) begin
          taken.refused = 1'b1;
          ring_passing.push_back(taken);
          ring_refusals++;
        end else begin
          ring_held = 1'b1;
          ring_held_packet = entering;
          ring_held_age = 0;
          ring_held_edge = ring_edge;
          ring_held_high_edge = ring_high_edges;
        end
      end
    end

    if (ring_held) begin
      ring_held_age++;
      if (ring_held_age == 300) begin
        fail($sformatf("access %h held for 300 ring cycles", ring_held_packet));
        $finish;
      end
    end

    if (ring_out_ready && ring_rst_n && ring_low_edges == 0) begin
      if (ring_ready_run < 1000)
        ring_ready_run++;
    end else begin
      ring_ready_run = 0;
    end
    -> ring_event;
  end

  // register ring: accesses

  task automatic ring_request(input logic write, input logic [15:0] addr, input logic [31:0] data);
    packet_t request;
    request.node = UNIT_NODE;
    request.write = write;
    request.addr = addr;
    request.data = write ? data : random_data();
    request.done = 1'b0;
    request.error = 1'b0;
    while (ring_held)
      @(ring_event);
    ring_reply_ready = 1'b0;
    ring_reply_dropped = 1'b0;
    ring_queue.push_back(request);
  endtask

  task automatic ring_await(output packet_t reply, output bit dropped);
    while (!ring_reply_ready && !ring_reply_dropped)
      @(ring_event);
    reply = ring_reply;
    dropped = ring_reply_dropped;
    ring_reply_ready = 1'b0;
    ring_reply_dropped = 1'b0;
  endtask

  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                             output packet_t reply, output bit dropped);
    ring_request(write, addr, data);
    ring_await(reply, dropped);
  endtask

  // top STATUS as read over the ring
  bit frame_open = 1'b0;
  function automatic void check_top_status(input logic [31:0] data);
    bit outputs_done;
    outputs_done = frame_outputs_done();
    if (data[31:16] != 0 || data[7:3] != 0)
      fail($sformatf("top STATUS %h has unlisted bits set", data));
    if (data[2] && !flush_open)
      fail("top STATUS FLUSHING is 1 with no flush started");
    if (!data[2] && flush_open && !flush_complete())
      fail("top STATUS FLUSHING fell before every lane closed its flush records");
    if (data[1] != refused)
      fail($sformatf("top STATUS REFUSED is %0d, expected %0d", data[1], refused));
    if (!data[0] && frame_open && !outputs_done)
      fail("top STATUS RUNNING fell before every lane delivered its records");
    if (data[0] && !frame_open)
      fail("top STATUS RUNNING is 1 with no frame started");
    if (!data[0] && data[15:8] != 8'hff)
      fail($sformatf("top STATUS idle bits %h with no frame running", data[15:8]));
  endfunction

  // Register accesses go through one server process. Every task here is
  // expanded at each call, so the call sites only queue a request and wait.
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_EXPECT = 2;
  localparam int ACCESS_CHECK = 3;
  localparam int ACCESS_ERROR = 4;

  typedef struct packed {
    logic [2:0] kind;
    logic write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
  } access_t;

  access_t access_queue[$];
  int access_issued = 0;
  int access_served = 0;
  logic [31:0] access_data = '0;

  task automatic reg_call(input int kind, input logic write, input logic [15:0] addr, input logic [31:0] data,
                          input logic [31:0] mask);
    access_t request;
    int ticket;
    request.kind = 3'(kind);
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.mask = mask;
    access_queue.push_back(request);
    access_issued++;
    ticket = access_issued;
    -> access_request_event;
    while (access_served < ticket)
      @(access_done_event);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    reg_call(ACCESS_WRITE, 1'b1, addr, data, '0);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_call(ACCESS_READ, 1'b0, addr, '0, '0);
    data = access_data;
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    reg_call(ACCESS_EXPECT, 1'b0, addr, expected, mask);
  endtask

  // a read whose value the shadow holds
  task automatic reg_check(input logic [15:0] addr);
    reg_call(ACCESS_CHECK, 1'b0, addr, '0, '0);
  endtask

  task automatic reg_error(input logic write, input logic [15:0] addr, input logic [31:0] data);
    reg_call(ACCESS_ERROR, write, addr, data, '0);
  endtask

  initial forever begin
    access_t request;
    packet_t reply;
    bit dropped;
    logic [31:0] expected;

    while (access_queue.size() == 0)
      @(access_request_event);
    request = access_queue.pop_front();
    if (int'(request.kind) == ACCESS_CHECK) begin
      if (!shadow_read(request.addr, expected))
        fail($sformatf("bench error: no shadow value for %h", request.addr));
      request.data = expected;
      request.mask = 32'hffff_ffff;
    end
    ring_access(request.write, request.addr, request.data, reply, dropped);
    access_data = reply.data;

    if (dropped) begin
      fail($sformatf("access %h dropped", request.addr));
    end else if (int'(request.kind) == ACCESS_ERROR) begin
      if (!reply.error)
        fail($sformatf("%s %h was accepted, expected an error", request.write ? "write" : "read", request.addr));
      else if (reply.data != 0)
        fail($sformatf("failed access %h returned data %h, expected zero", request.addr, reply.data));
    end else if (reply.error) begin
      fail($sformatf("%s %h returned an error", request.write ? "write" : "read", request.addr));
    end else if (int'(request.kind) == ACCESS_WRITE) begin
      if (reply.data != request.data)
        fail($sformatf("write %h returned data %h, expected the write data %h", request.addr, reply.data,
                       request.data));
      shadow_write(request.addr, request.data);
    end else begin
      if (request.addr == top_addr(TOP_STATUS))
        check_top_status(reply.data);
      if (int'(request.kind) != ACCESS_READ && (reply.data & request.mask) != (request.data & request.mask))
        fail($sformatf("read %h returned %h, expected %h (mask %h)", request.addr, reply.data, request.data,
                       request.mask));
    end
    access_served++;
    -> access_done_event;
  end

  // input lanes: driver

  // records are planned as descriptors and turned into beats by the driver
  typedef struct packed {
    logic [7:0] channel;
    logic [9:0] length;
    logic tlast;
    logic [2:0] pattern;
    logic scramble;
  } plan_t;

  plan_t plan_queue[LANES][$];
  beat_t in_queue[LANES][$];
  beat_t in_beat[LANES];
  bit in_offered[LANES];
  bit in_taken[LANES];
  bit in_enable = 1'b1;
  int in_gap_percent[LANES];
  int in_gap_run[LANES];

  int out_mode[LANES];
  int out_run[LANES];
  bit out_state[LANES];
  int out_long_stall_permille = 0;

  initial begin
    for (int p = 0; p < LANES; p++) begin
      in_offered[p] = 1'b0;
      in_taken[p] = 1'b0;
      in_gap_percent[p] = 0;
      in_gap_run[p] = 0;
      out_mode[p] = READY_ALWAYS;
      out_run[p] = 0;
      out_state[p] = 1'b1;
    end
  end

  always @(negedge clk) begin
    beat_t junk;
    for (int p = 0; p < LANES; p++) begin
      if (in_taken[p]) begin
        in_offered[p] = 1'b0;
        in_taken[p] = 1'b0;
      end
      if (in_queue[p].size() == 0 && plan_queue[p].size() > 0)
        expand_record(p, plan_queue[p].pop_front());
      if (!in_offered[p] && in_enable && in_queue[p].size() > 0) begin
        if (in_gap_run[p] > 0) begin
          in_gap_run[p]--;
        end else if (in_gap_percent[p] > 0 && timing_below(100) < in_gap_percent[p]) begin
          in_gap_run[p] = timing_below(64) == 0 ? timing_below(200) : timing_below(3);
        end else begin
          in_beat[p] = in_queue[p].pop_front();
          in_offered[p] = 1'b1;
        end
      end
      junk = '0;
      if (junk_enable) begin
        junk.last = timing_below(2) == 1;
        junk.user = 8'(timing_below(256));
        junk.data = random_timing_word();
      end
      s_axis_tvalid[p] = in_offered[p];
      {s_axis_tlast[p], s_axis_tuser[8 * p +: 8], s_axis_tdata[32 * p +: 32]} = in_offered[p] ? in_beat[p] : junk;

      case (out_mode[p])
        READY_ALWAYS: m_axis_tready[p] = 1'b1;
        READY_HELD: m_axis_tready[p] = 1'b0;
        default: begin
          if (out_run[p] == 0) begin
            out_state[p] = !out_state[p];
            if (out_state[p])
              out_run[p] = timing_below(4) == 0 ? 1 + timing_below(1500) : 1 + timing_below(40);
            else if (timing_below(1000) < out_long_stall_permille)
              out_run[p] = 4500 + timing_below(1000);
            else
              out_run[p] = timing_below(4) == 0 ? 1 + timing_below(300) : 1 + timing_below(12);
          end
          out_run[p]--;
          m_axis_tready[p] = out_state[p];
        end
      endcase
    end
  end

  function automatic logic [31:0] random_timing_word();
    timing_state = xorshift(timing_state);
    return timing_state;
  endfunction

  function automatic logic [31:0] pattern_sample(input int pattern, input int index, input logic [7:0] channel);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    case (pattern)
      DATA_PLUS_FULL: return {16'h7fff, 16'h7fff};
      DATA_MINUS_FULL: return {16'h8000, 16'h8000};
      DATA_ALTERNATE: return index % 2 == 0 ? {16'h7fff, 16'h7fff} : {16'h8000, 16'h8000};
      DATA_RAMP: return {8'(channel), 8'(index >> 8), 16'(index * 97)};
      DATA_RANDOM_FULL: begin
        in_phase = random_data() % 2 == 1 ? 16'h7fff : 16'h8000;
        quadrature = random_data() % 2 == 1 ? 16'h7fff : 16'h8000;
        return {quadrature, in_phase};
      end
      DATA_MIXED_FULL: return index % 3 == 0 ? {16'h8000, 16'h7fff} : (index % 3 == 1 ? {16'h7fff, 16'h8000} : 32'h8000_8000);
      default: return random_data();
    endcase
  endfunction

  // one record's beats; scramble puts random TUSER on beats after the first
  function automatic void expand_record(input int lane, input plan_t plan);
    beat_t beat;
    for (int i = 0; i < int'(plan.length); i++) begin
      beat.data = pattern_sample(int'(plan.pattern), i, plan.channel);
      beat.user = (i > 0 && plan.scramble) ? 8'(random_data()) : plan.channel;
      beat.last = plan.tlast && i == int'(plan.length) - 1;
      in_queue[lane].push_back(beat);
    end
  endfunction

  function automatic void queue_record(input int lane, input logic [7:0] channel, input int length,
                                       input bit tlast, input int pattern, input bit scramble);
    plan_t plan;
    plan.channel = channel;
    plan.length = 10'(length);
    plan.tlast = tlast;
    plan.pattern = 3'(pattern);
    plan.scramble = scramble;
    plan_queue[lane].push_back(plan);
  endfunction

  function automatic bit inputs_empty(input int lane);
    return plan_queue[lane].size() == 0 && in_queue[lane].size() == 0 && !in_offered[lane];
  endfunction

  function automatic logic [7:0] lane_channel(input int lane, input int record_index);
    int chirp;
    int slot;
    chirp = record_index / CHANNELS;
    slot = record_index % CHANNELS;
    return 8'(CHANNELS * lane + (slot * 7 + chirp * 5 + lane) % CHANNELS);
  endfunction

  // every lane gets each of its channels once a chirp
  function automatic void queue_clean_frame(input int chirps, input int pattern);
    for (int p = 0; p < LANES; p++)
      for (int r = 0; r < CHANNELS * chirps; r++)
        queue_record(p, lane_channel(p, r), RECORD, 1'b1, pattern, 1'b0);
  endfunction

  function automatic void clear_inputs();
    for (int p = 0; p < LANES; p++) begin
      plan_queue[p].delete();
      in_queue[p].delete();
      in_offered[p] = 1'b0;
      in_taken[p] = 1'b0;
      in_gap_run[p] = 0;
      source_beat[p] = 0;
      stale_beats[p] = 0;
    end
  endfunction

  // scoreboard

  int frame_number = 0;
  int frame_chirps = 0;
  logic [23:0] frame_walk_base = '0;
  logic [23:0] frame_walk_rate = '0;
  logic [15:0] frame_phase_rate = '0;
  int records_in[LANES];
  int records_out[LANES];
  longint lane_full_cycle[LANES];
  rmc_record open_record[LANES];
  rmc_record expect_queue[LANES][$];
  bit out_hold[LANES];
  logic [40:0] out_hold_value[LANES];

  // The stream ports change to 0 at the third edge that samples rst_n low,
  // so the fourth is the first that must see them at 0.
  localparam int RESET_QUIET_EDGE = 4;

  int rst_low_edges = 0;
  bit checks_armed = 1'b0;

  bit model_compare = 1'b0;
  logic [40:0] model_queue[LANES][$];

  // throughput of one frame
  int measure_frame = -1;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  realtime first_out_time = 0;
  realtime last_out_time = 0;
  longint measured_samples = 0;
  bit gap_check = 1'b0;
  longint lane_first_in[LANES];
  longint lane_last_in[LANES];
  int lane_frame_beats[LANES];
  longint lane_first_out[LANES];
  longint lane_last_out[LANES];
  int lane_frame_samples[LANES];
  int lane_idle_cycles[LANES];

  initial begin
    for (int p = 0; p < LANES; p++) begin
      records_in[p] = 0;
      records_out[p] = 0;
      open_record[p] = null;
      out_hold[p] = 1'b0;
      out_hold_value[p] = '0;
      lane_first_in[p] = -1;
      lane_last_in[p] = -1;
      lane_frame_beats[p] = 0;
      lane_first_out[p] = -1;
      lane_last_out[p] = -1;
      lane_frame_samples[p] = 0;
      lane_idle_cycles[p] = 0;
    end
  end

  function automatic bit frame_outputs_done();
    for (int p = 0; p < LANES; p++)
      if (records_out[p] < CHANNELS * frame_chirps || expect_queue[p].size() != 0 || open_record[p] != null)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void close_record(input int lane, input rmc_record record);
    int local_channel;
    logic [23:0] words[3];
    logic [23:0] delay_aperture;
    logic [15:0] delay_carrier;
    logic [31:0] delay;
    int phase;

    record.short_record = record.length < RECORD;
    local_channel = int'(record.channel) - CHANNELS * lane;
    delay_aperture = '0;
    delay_carrier = '0;
    words[0] = '0;
    words[1] = '0;
    words[2] = '0;
    if (!record.foreign) begin
      if (!aperture_known[lane][local_channel] || !carrier_known[lane][local_channel])
        fail($sformatf("bench error: tables of partition %0d channel %0d not written", lane, local_channel));
      delay_aperture = aperture[lane][local_channel];
      delay_carrier = carrier[lane][local_channel];
      delay = {{8{delay_aperture[23]}}, delay_aperture} + {{8{frame_walk_base[23]}}, frame_walk_base}
              + 32'(record.chirp) * {{8{frame_walk_rate[23]}}, frame_walk_rate};
      phase = int'(delay[11:6]);
      for (int m = 0; m < coef_words; m++) begin
        if (!coef_known[lane][phase][m])
          fail($sformatf("bench error: COEF phase %0d word %0d of partition %0d not written", phase, m, lane));
        words[m] = coef[lane][phase][m];
      end
    end
    record.set_terms(delay_aperture, delay_carrier, frame_walk_base, frame_walk_rate, frame_phase_rate, words);

    if (record.no_tlast || record.short_record || record.foreign) begin
      lane_errors[lane]++;
      if (record.no_tlast)
        lane_sticky[lane][4] = 1'b1;
      if (record.short_record)
        lane_sticky[lane][5] = 1'b1;
      if (record.foreign)
        lane_sticky[lane][6] = 1'b1;
    end
    records_in[lane]++;
    if (records_in[lane] == CHANNELS * frame_chirps)
      lane_full_cycle[lane] = clk_cycle;
    expect_queue[lane].push_back(record);
  endfunction

  function automatic void take_beat(input int lane, input beat_t beat);
    rmc_record record;
    if (!frame_open || records_in[lane] >= CHANNELS * frame_chirps) begin
      fail($sformatf("lane %0d took a beat outside its frame (records %0d of %0d)", lane,
                     records_in[lane], CHANNELS * frame_chirps));
      return;
    end
    if (lane_first_in[lane] < 0)
      lane_first_in[lane] = clk_cycle;

    // Both sets are free when a frame starts, so a source that never pauses
    // has the first eight records taken at one beat a cycle.
    if (gap_check && lane_frame_beats[lane] > 0 && lane_frame_beats[lane] < 8 * RECORD
        && clk_cycle - lane_last_in[lane] > 1)
      fail($sformatf("lane %0d took no beat for %0d cycles before beat %0d of the frame, with a set free", lane,
                     clk_cycle - lane_last_in[lane] - 1, lane_frame_beats[lane]));
    lane_last_in[lane] = clk_cycle;
    lane_frame_beats[lane]++;
    if (open_record[lane] == null)
      open_record[lane] = new(lane, records_in[lane], beat.user, taps);
    record = open_record[lane];
    record.samples[record.length] = beat.data;
    record.length++;
    if (beat.last || record.length == RECORD) begin
      record.no_tlast = !beat.last;
      open_record[lane] = null;
      close_record(lane, record);
    end
  endfunction

  function automatic void give_sample(input int lane, input logic [40:0] value);
    rmc_record record;
    logic [40:0] expected;
    logic [40:0] from_model;
    int n;

    record = expect_queue[lane][0];
    n = record.delivered;
    expected = {n == RECORD - 1, record.channel, record.expected(n)};
    if (value !== expected)
      fail($sformatf("lane %0d record %0d (channel %0d, chirp %0d) sample %0d: got tlast %0d tuser %0d %h, expected tlast %0d tuser %0d %h",
                     lane, record.index, record.channel, record.chirp, n, value[40], value[39:32], value[31:0],
                     expected[40], expected[39:32], expected[31:0]));
    if (model_compare) begin
      if (model_queue[lane].size() == 0) begin
        fail($sformatf("lane %0d: more output than the model's vectors hold", lane));
      end else begin
        from_model = model_queue[lane].pop_front();
        if (value !== from_model)
          fail($sformatf("lane %0d record %0d sample %0d: got %h, model vectors hold %h (d_int %0d phase %0d cos %0d sin %0d)",
                         lane, record.index, n, value, from_model, record.d_int, record.phase, record.cosine,
                         record.sine));
      end
    end
    record.delivered++;
    if (record.delivered == RECORD) begin
      void'(expect_queue[lane].pop_front());
      records_out[lane]++;
    end
  endfunction

  // empties the scoreboard once the design has dropped everything in reset
  function automatic void flush_scoreboard();
    for (int p = 0; p < LANES; p++) begin
      expect_queue[p].delete();
      open_record[p] = null;
      out_hold[p] = 1'b0;
    end
    frame_open = 1'b0;
  endfunction

  always @(posedge clk) begin
    logic [40:0] value;
    bit closes;
    clk_cycle++;
    if (!rst_n) begin
      rst_low_edges++;
      if (rst_low_edges >= RESET_QUIET_EDGE)
        checks_armed = 1'b1;
    end else begin
      rst_low_edges = 0;
    end

    for (int p = 0; p < LANES; p++) begin
      // input lane, judged on the state before this edge's transfer
      if (checks_armed && s_axis_tready[p]) begin
        if (rst_low_edges >= RESET_QUIET_EDGE)
          fail($sformatf("lane %0d s_axis_tready is 1 at edge %0d after rst_n fell", p, rst_low_edges));
        else if (rst_low_edges == 0 && !frame_open && !(flush_open && flush_left[p] > 0))
          fail($sformatf("lane %0d s_axis_tready is 1 outside a frame and its flush", p));
        else if (rst_low_edges == 0 && records_in[p] >= CHANNELS * frame_chirps)
          fail($sformatf("lane %0d s_axis_tready is 1 %0d cycles after its %0d records entered", p,
                         clk_cycle - lane_full_cycle[p], records_in[p]));
      end
      if (s_axis_tvalid[p] && s_axis_tready[p]) begin
        in_taken[p] = 1'b1;
        closes = in_beat[p].last || source_beat[p] == RECORD - 1;
        source_beat[p] = closes ? 0 : source_beat[p] + 1;
        if (closes)
          source_records[p]++;
        if (stale_beats[p] > 0) begin
          stale_beats[p]--;
          if (!flush_open || flush_left[p] == 0)
            fail($sformatf("lane %0d took a beat of the abandoned frame outside a flush (%0d stale beats left)", p,
                           stale_beats[p]));
          else if (closes)
            flush_left[p]--;
        end else if (flush_open && flush_left[p] > 0) begin
          fail($sformatf("lane %0d took a beat of the next frame during its flush (%0d records left)", p,
                         flush_left[p]));
        end else if (checks_armed && rst_low_edges == 0) begin
          take_beat(p, in_beat[p]);
        end
      end

      // output lane
      value = {m_axis_tlast[p], m_axis_tuser[8 * p +: 8], m_axis_tdata[32 * p +: 32]};
      if (checks_armed && rst_low_edges >= RESET_QUIET_EDGE) begin
        if (m_axis_tvalid[p])
          fail($sformatf("lane %0d m_axis_tvalid is 1 at edge %0d after rst_n fell", p, rst_low_edges));
        out_hold[p] = 1'b0;
      end else if (checks_armed) begin
        if (out_hold[p] && !m_axis_tvalid[p])
          fail($sformatf("lane %0d m_axis_tvalid fell before its beat transferred", p));
        else if (out_hold[p] && value !== out_hold_value[p])
          fail($sformatf("lane %0d output beat changed while stalled: %h became %h", p, out_hold_value[p], value));
        if (m_axis_tvalid[p]) begin
          if (expect_queue[p].size() == 0) begin
            fail($sformatf("lane %0d m_axis_tvalid is 1 with no record due", p));
          end else if (m_axis_tready[p]) begin
            give_sample(p, value);
            if (frame_number == measure_frame) begin
              if (first_out_cycle < 0) begin
                first_out_cycle = clk_cycle;
                first_out_time = $realtime;
              end
              last_out_cycle = clk_cycle;
              last_out_time = $realtime;
              measured_samples++;
              if (lane_first_out[p] < 0) begin
                lane_first_out[p] = clk_cycle;
              end else if (clk_cycle - lane_last_out[p] > 1) begin
                lane_idle_cycles[p] += int'(clk_cycle - lane_last_out[p] - 1);
                if (gap_check && (lane_frame_samples[p] % 2048 != 0 || clk_cycle - lane_last_out[p] - 1 > 12))
                  fail($sformatf("lane %0d idle for %0d cycles before sample %0d of the frame", p,
                                 clk_cycle - lane_last_out[p] - 1, lane_frame_samples[p]));
              end
              lane_last_out[p] = clk_cycle;
              lane_frame_samples[p]++;
            end
          end
        end
        out_hold[p] = m_axis_tvalid[p] && !m_axis_tready[p];
        out_hold_value[p] = value;
      end
    end

    if (rst_low_edges == RESET_QUIET_EDGE - 1)
      flush_scoreboard();
  end

  // frames

  task automatic set_frame(input int chirps, input logic [23:0] walk_base, input logic [23:0] walk_rate,
                           input logic [15:0] phase_rate);
    reg_write(top_addr(TOP_CHIRPS), 32'(chirps));
    reg_write(top_addr(TOP_WALK_BASE), {8'(random_data()), walk_base});
    reg_write(top_addr(TOP_WALK_RATE), {8'(random_data()), walk_rate});
    reg_write(top_addr(TOP_PHASE_RATE), {16'(random_data()), phase_rate});
  endtask

  task automatic start_frame();
    if (frame_open)
      fail("bench error: frame started while one is open");
    for (int p = 0; p < LANES; p++)
      if (stale_beats[p] != 0 || flush_left[p] != 0)
        fail($sformatf("lane %0d: %0d stale beats and %0d flush records left at a start", p, stale_beats[p],
                       flush_left[p]));
    flush_open = 1'b0;
    frame_number++;
    frame_chirps = int'(reg_chirps);
    frame_walk_base = reg_walk_base;
    frame_walk_rate = reg_walk_rate;
    frame_phase_rate = reg_phase_rate;
    for (int p = 0; p < LANES; p++) begin
      records_in[p] = 0;
      records_out[p] = 0;
      source_records[p] = 0;
      lane_first_in[p] = -1;
      lane_last_in[p] = -1;
      lane_frame_beats[p] = 0;
      lane_first_out[p] = -1;
      lane_last_out[p] = -1;
      lane_frame_samples[p] = 0;
      lane_idle_cycles[p] = 0;
    end
    frame_open = 1'b1;
    reg_write(top_addr(TOP_CONTROL), 32'h0000_0001);
  endtask

  // a start while RUNNING is 1 must change nothing but REFUSED
  task automatic refused_start();
    if (!frame_open)
      fail("bench error: refused start with no frame open");
    reg_write(top_addr(TOP_CONTROL), 32'h0000_0001);
    refused = 1'b1;
  endtask

  task automatic wait_outputs(input longint limit_cycles);
    longint start;
    start = clk_cycle;
    while (!frame_outputs_done()) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles) begin
        for (int p = 0; p < LANES; p++)
          $display("lane %0d: %0d records in, %0d out, %0d queued beats, %0d planned records, valid %0d ready %0d, output valid %0d ready %0d",
                   p, records_in[p], records_out[p], in_queue[p].size(), plan_queue[p].size(), s_axis_tvalid[p],
                   s_axis_tready[p], m_axis_tvalid[p], m_axis_tready[p]);
        fail($sformatf("frame %0d outputs not complete after %0d cycles", frame_number, limit_cycles));
        $finish;
      end
    end
  endtask

  task automatic wait_frame_done(input longint limit_cycles);
    logic [31:0] status;
    wait_outputs(limit_cycles);
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(top_addr(TOP_STATUS), status);
      if (!status[0]) begin
        frame_open = 1'b0;
        return;
      end
    end
    fail($sformatf("top STATUS RUNNING still 1 after frame %0d delivered every record", frame_number));
    $finish;
  endtask

  // per-partition counts and status after a frame
  task automatic check_banks(input int expected_records);
    for (int b = 0; b < LANES; b++) begin
      reg_expect(bank_addr(b, BANK_RECORDS), 32'(expected_records), 32'hffff_ffff);
      if (lane_errors_known[b])
        reg_expect(bank_addr(b, BANK_ERRORS), 32'(lane_errors[b]), 32'hffff_ffff);
      if (lane_sticky_known[b])
        reg_expect(bank_addr(b, BANK_STATUS), {25'd0, lane_sticky[b], 4'b0001}, 32'hffff_ffff);
      else
        reg_expect(bank_addr(b, BANK_STATUS), 32'h0000_0001, 32'hffff_ff8f);
    end
  endtask

  task automatic clear_bank_status();
    reg_write(bank_addr(BROADCAST, BANK_STATUS), 32'h0000_0070);
    reg_write(bank_addr(BROADCAST, BANK_ERRORS), 32'h0000_0000);
  endtask

  // tables

  task automatic load_coef_file();
    string name;
    logic [23:0] word;
    int h;
    for (int i = 0; i < 64 * 3; i++)
      coef_file[i] = 32'hffff_ffff;
    name = $sformatf("tests/cases/coef_taps%0d.hex", taps);
    $readmemh(name, coef_file, 0, 64 * coef_words - 1);
    for (int i = 0; i < 64 * coef_words; i++)
      if (coef_file[i][31:24] != 0) begin
        fail($sformatf("%s: line %0d missing or wider than 24 bits", name, i));
        $finish;
      end

    // phase 0 passes samples unchanged
    h = taps / 2 - 1;
    for (int t = 0; t < taps; t++) begin
      word = coef_file[t / 2][23:0];
      if (word[(t % 2) * 12 +: 12] != (t == h ? 12'd1024 : 12'd0))
        fail($sformatf("%s: phase 0 tap %0d is %0d", name, t, $signed(word[(t % 2) * 12 +: 12])));
    end
  endtask

  task automatic write_coef_table(input int target);
    for (int i = 0; i < 64 * coef_words; i++)
      reg_write(bank_addr(target, BANK_COEF + 4 * (i / coef_words) + i % coef_words),
                {8'(random_data()), coef_file[i][23:0]});
  endtask

  // aperture delays within +-spread samples, any fraction
  function automatic logic [23:0] random_delay(input int spread_samples);
    int value;
    value = data_below(2 * spread_samples * 4096 + 1) - spread_samples * 4096;
    return 24'(value);
  endfunction

  task automatic write_channel_tables(input int spread_samples, input bit per_bank);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(bank_addr(BROADCAST, BANK_APERTURE + c), {8'(random_data()), random_delay(spread_samples)});
      reg_write(bank_addr(BROADCAST, BANK_PHASE + c), random_data());
    end
    if (per_bank)
      for (int b = 0; b < LANES; b++)
        for (int i = 0; i < 3; i++) begin
          reg_write(bank_addr(b, BANK_APERTURE + data_below(CHANNELS)), {8'd0, random_delay(spread_samples)});
          reg_write(bank_addr(b, BANK_PHASE + data_below(CHANNELS)), random_data());
        end
  endtask

  // bring-up

  task automatic bring_up();
    logic [31:0] params;
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    reg_read(bank_addr(0, BANK_PARAMS), params);
    taps = int'(params[10:8]);
    coef_words = int'(params[13:12]);
    if (taps != rmc_pkg::TAPS || coef_words != (taps + 1) / 2 || params[2:0] != 0) begin
      fail($sformatf("PARAMS of partition 0 is %h, package TAPS is %0d", params, rmc_pkg::TAPS));
      $finish;
    end
    load_coef_file();
  endtask

  task automatic finish_test();
    ring_noise_percent = 0;
    ring_stall_percent = 0;
    repeat (40) @(posedge ring_clk);
    if (ring_held)
      fail("ring access still held at the end");
    if (ring_offered || ring_queue.size() != 0)
      fail("ring packets still waiting at ring_in at the end");
    if (ring_passing.size() != 0)
      fail($sformatf("%0d packets taken from ring_in never left on ring_out", ring_passing.size()));
    for (int p = 0; p < LANES; p++) begin
      if (expect_queue[p].size() != 0 || open_record[p] != null)
        fail($sformatf("lane %0d: records still expected at the end", p));
      if (model_compare && model_queue[p].size() != 0)
        fail($sformatf("lane %0d: %0d samples of the model's vectors never came out", p, model_queue[p].size()));
    end
    $display("FIGURE cycles %0d", clk_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", failures);
    $finish;
  endtask

  // test: sustained workload and power windows

  task automatic test_workload();
    realtime idle_start;
    realtime idle_end;
    realtime busy_start;
    realtime busy_end;
    real samples_per_cycle;
    logic [31:0] status;

    junk_enable = 1'b0;
    write_coef_table(BROADCAST);
    write_channel_tables(8, 1'b1);
    clear_bank_status();
    set_frame(2, random_delay(2), 24'(data_below(6001) - 3000), 16'(random_data()));

    queue_clean_frame(2, DATA_RANDOM);
    measure_frame = frame_number + 1;
    gap_check = 1'b1;
    start_frame();

    // state in the middle of the frame
    while (first_out_cycle < 0)
      @(posedge clk);
    repeat (500) @(posedge clk);
    reg_read(top_addr(TOP_STATUS), status);
    if (status[15:8] != 8'h00 || !status[0])
      fail($sformatf("top STATUS %h in mid-frame, expected RUNNING and no partition idle", status));
    reg_expect(bank_addr(3, BANK_STATUS), 32'h0000_0002, 32'h0000_0003);

    wait_frame_done(80000);
    gap_check = 1'b0;
    check_banks(2 * CHANNELS);

    for (int p = 0; p < LANES; p++) begin
      $display("lane %0d: first output %0d cycles after the first input, %0d idle cycles", p,
               lane_first_out[p] - lane_first_in[p], lane_idle_cycles[p]);
      if (lane_first_out[p] - lane_first_in[p] < 2048 || lane_first_out[p] - lane_first_in[p] > 2100)
        fail($sformatf("lane %0d first output %0d cycles after its first input", p, lane_first_out[p] - lane_first_in[p]));
    end
    samples_per_cycle = real'(measured_samples) / real'(last_out_cycle - first_out_cycle + 1);
    busy_start = first_out_time + 100.0 * clk_period_ns;
    busy_end = last_out_time - 100.0 * clk_period_ns;

    // idle gap with the ring silent
    idle_start = $realtime + 200.0;
    idle_end = idle_start + 2000.0;
    #(idle_end - $realtime + 100.0);

    set_frame(1, random_delay(4), 24'(data_below(6001) - 3000), 16'(random_data()));
    queue_clean_frame(1, DATA_RANDOM);
    start_frame();
    wait_frame_done(40000);
    check_banks(CHANNELS);

    $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    if (samples_per_cycle < 7.95)
      fail($sformatf("throughput %0.3f samples a cycle, below 7.95", samples_per_cycle));
  endtask

  // test: random back-pressure, valid gaps and record faults

  task automatic test_stalls(input int seed);
    int chirps;
    int kind;
    logic [7:0] channel;
    logic [31:0] data;

    write_coef_table(BROADCAST);
    write_channel_tables(seed % 2 == 0 ? 40 : 12, 1'b1);
    // a few channels far outside the record, so their output is all zeros
    reg_write(bank_addr(seed % LANES, BANK_APERTURE + 2), 32'h0080_0000);
    reg_write(bank_addr((seed + 3) % LANES, BANK_APERTURE + 5), 32'h007f_ffff);
    reg_write(bank_addr((seed + 5) % LANES, BANK_APERTURE + 9), 32'h0020_0000 - 32'(seed));
    clear_bank_status();
    chirps = 1 + seed % 2;
    set_frame(chirps, random_delay(3), random_delay(2), 16'(random_data()));

    for (int p = 0; p < LANES; p++) begin
      in_gap_percent[p] = data_below(30);
      out_mode[p] = READY_RANDOM;
      for (int r = 0; r < CHANNELS * chirps; r++) begin
        kind = data_below(100);
        channel = lane_channel(p, r);
        if (kind < 6)
          queue_record(p, channel, 1 + data_below(RECORD - 1), 1'b1, DATA_RANDOM, 1'b1);
        else if (kind < 9)
          queue_record(p, 8'(CHANNELS * ((p + 1 + data_below(7)) % LANES) + data_below(CHANNELS)), RECORD, 1'b1,
                       DATA_RANDOM, 1'b0);
        else if (kind < 12)
          queue_record(p, channel, RECORD, 1'b0, DATA_RANDOM, 1'b1);
        else if (kind < 13)
          queue_record(p, 8'(192 + data_below(64)), 1 + data_below(RECORD), kind % 2 == 0, DATA_RANDOM, 1'b1);
        else
          queue_record(p, channel, RECORD, 1'b1, kind < 20 ? DATA_RANDOM_FULL : DATA_RANDOM, kind < 30);
      end
    end
    out_long_stall_permille = 5;
    ring_noise_percent = 20;
    ring_stall_percent = 10 + 5 * seed;
    start_frame();

    // register traffic while the frame runs, mostly table reads so that some
    // meet the partitions' own table lookups
    while (!frame_outputs_done()) begin
      repeat (data_below(60)) @(posedge clk);
      kind = data_below(8);
      if (kind == 0) begin
        reg_read(top_addr(TOP_STATUS), data);
      end else if (kind == 1) begin
        reg_write(top_addr(TOP_WALK_RATE + data_below(2)), random_data());
        reg_check(top_addr(TOP_WALK_BASE + data_below(3)));
      end else if (kind == 2) begin
        reg_check(bank_addr(data_below(LANES), BANK_APERTURE + data_below(CHANNELS)));
      end else if (kind == 3) begin
        reg_check(bank_addr(data_below(LANES), BANK_PHASE + data_below(CHANNELS)));
      end else if (kind == 4 || kind == 5) begin
        reg_check(bank_addr(data_below(LANES), BANK_COEF + 4 * data_below(64) + data_below(coef_words)));
      end else if (kind == 6) begin
        reg_check(bank_addr(data_below(LANES), BANK_PARAMS));
      end else begin
        reg_check(bank_addr(data_below(LANES), BANK_APERTURE + data_below(CHANNELS)));
        reg_check(bank_addr(data_below(LANES), BANK_PHASE + data_below(CHANNELS)));
      end
    end

    out_long_stall_permille = 0;
    wait_frame_done(150000);
    ring_noise_percent = 0;
    ring_stall_percent = 0;
    check_banks(CHANNELS * chirps);
    $display("%0d packets passed, %0d refused", ring_passed, ring_refusals);
  endtask

  // test: record faults in one frame, then a clean frame

  task automatic test_records();
    // windows start 1 to 5 samples into the record, so a foreign record's
    // own samples would show if they were not replaced by zeros
    write_coef_table(BROADCAST);
    write_channel_tables(2, 1'b0);
    clear_bank_status();
    set_frame(1, 24'h00_3000, 24'd0, 16'(random_data()));

    for (int p = 0; p < LANES; p++) begin
      for (int r = 0; r < CHANNELS; r++) begin
        case ({p[3:0], r[7:0]})
          {4'd0, 8'd0}: queue_record(p, 8'd29, RECORD, 1'b1, DATA_RANDOM, 1'b0);
          {4'd0, 8'd3}: queue_record(p, lane_channel(p, r), RECORD, 1'b0, DATA_RANDOM, 1'b1);
          {4'd0, 8'd7}: queue_record(p, lane_channel(p, r), 100, 1'b1, DATA_RANDOM, 1'b0);
          {4'd0, 8'd10}: queue_record(p, 8'd30, RECORD, 1'b1, DATA_RANDOM, 1'b0);
          {4'd0, 8'd12}: queue_record(p, 8'd100, RECORD, 1'b1, DATA_RANDOM, 1'b0);
          {4'd0, 8'd15}: queue_record(p, lane_channel(p, r), 1, 1'b1, DATA_RANDOM, 1'b0);
          {4'd0, 8'd20}: queue_record(p, 8'd191, 37, 1'b1, DATA_RANDOM, 1'b0);
          {4'd1, 8'd0}: queue_record(p, lane_channel(p, r), RECORD - 1, 1'b1, DATA_RANDOM, 1'b1);
          {4'd1, 8'd23}: queue_record(p, lane_channel(p, r), RECORD, 1'b0, DATA_RANDOM, 1'b0);
          {4'd2, 8'd4}: queue_record(p, 8'd0, RECORD, 1'b1, DATA_RANDOM, 1'b0);
          {4'd2, 8'd5}: queue_record(p, 8'd200, RECORD, 1'b1, DATA_RANDOM, 1'b0);
          {4'd2, 8'd6}: queue_record(p, 8'd255, RECORD, 1'b1, DATA_RANDOM, 1'b0);
          {4'd3, 8'd11}: queue_record(p, 8'd0, RECORD, 1'b0, DATA_RANDOM, 1'b0);
          {4'd4, 8'd0}: queue_record(p, 8'd23, RECORD, 1'b1, DATA_RANDOM, 1'b0);
          {4'd5, 8'd2}: queue_record(p, lane_channel(p, r), 2, 1'b1, DATA_RANDOM, 1'b0);
          {4'd5, 8'd3}: queue_record(p, lane_channel(p, r), 256, 1'b1, DATA_RANDOM, 1'b0);
          {4'd7, 8'd12}: queue_record(p, lane_channel(p, r), RECORD, 1'b0, DATA_RANDOM, 1'b1);
          {4'd7, 8'd13}: queue_record(p, lane_channel(p, r), 300, 1'b1, DATA_RANDOM, 1'b1);
          {4'd7, 8'd14}: queue_record(p, 8'd24 * 3, 3, 1'b1, DATA_RANDOM, 1'b1);
          default: queue_record(p, lane_channel(p, r), RECORD, 1'b1, DATA_RANDOM, p == 6);
        endcase
      end
    end
    // the next frame waits on the lanes, so none of it may slip into this one
    queue_clean_frame(1, DATA_RANDOM);
    start_frame();
    wait_frame_done(40000);
    check_banks(CHANNELS);
    if (lane_sticky[0] != 3'b111 || lane_errors[0] != 7 || lane_sticky[4] != 3'b100 || lane_sticky[3] != 3'b101)
      fail("bench error: record faults not placed as planned");

    // clear one sticky bit at a time
    reg_write(bank_addr(0, BANK_STATUS), 32'hffff_ff1f);
    reg_expect(bank_addr(0, BANK_STATUS), 32'h0000_0061, 32'hffff_ffff);
    reg_write(bank_addr(0, BANK_STATUS), 32'h0000_0040);
    reg_expect(bank_addr(0, BANK_STATUS), 32'h0000_0021, 32'hffff_ffff);
    reg_write(bank_addr(0, BANK_STATUS), 32'h0000_00a0);
    reg_expect(bank_addr(0, BANK_STATUS), 32'h0000_0001, 32'hffff_ffff);
    reg_write(bank_addr(7, BANK_STATUS), 32'hffff_ff8f);
    reg_expect(bank_addr(7, BANK_STATUS), 32'h0000_0071, 32'hffff_ffff);
    reg_expect(bank_addr(7, BANK_ERRORS), 32'd3, 32'hffff_ffff);
    reg_write(bank_addr(7, BANK_ERRORS), 32'h1234_5678);
    reg_expect(bank_addr(7, BANK_ERRORS), 32'd0, 32'hffff_ffff);
    reg_expect(bank_addr(2, BANK_ERRORS), 32'd3, 32'hffff_ffff);
    clear_bank_status();
    for (int b = 0; b < LANES; b++)
      reg_expect(bank_addr(b, BANK_STATUS), 32'h0000_0001, 32'hffff_ffff);

    set_frame(1, random_delay(5), 24'd0, 16'(random_data()));
    start_frame();
    wait_frame_done(40000);
    check_banks(CHANNELS);
  endtask

  // test: start written while the last frame drains

  function automatic bit all_lanes_in(input int count);
    for (int p = 0; p < LANES; p++)
      if (records_in[p] != count)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_start_busy();
    logic [23:0] old_base;
    logic [31:0] status;

    write_coef_table(BROADCAST);
    write_channel_tables(6, 1'b1);
    clear_bank_status();
    set_frame(2, random_delay(3), random_delay(2), 16'(random_data()));
    queue_clean_frame(2, DATA_RANDOM);
    for (int p = 0; p < LANES; p++)
      out_mode[p] = READY_HELD;
    start_frame();

    // the eight stored records stop the input
    repeat (6000) @(posedge clk);
    for (int p = 0; p < LANES; p++)
      if (records_in[p] != 8)
        fail($sformatf("lane %0d took %0d records with its output held, expected 8", p, records_in[p]));

    // a refused start must not change the chirp count or any record's terms
    old_base = reg_walk_base;
    set_frame(1, old_base + 24'h00_3040, reg_walk_rate + 24'h00_2000, reg_phase_rate + 16'h1357);
    refused_start();
    reg_check(top_addr(TOP_CHIRPS));
    reg_read(top_addr(TOP_STATUS), status);

    // let it run until every record has entered, then hold the output again
    // with the last eight records of chirp 1 stored
    for (int p = 0; p < LANES; p++)
      out_mode[p] = READY_ALWAYS;
    while (!all_lanes_in(2 * CHANNELS))
      @(posedge clk);
    for (int p = 0; p < LANES; p++)
      out_mode[p] = READY_HELD;
    repeat (3000) @(posedge clk);
    for (int p = 0; p < LANES; p++)
      if (records_in[p] != 2 * CHANNELS)
        fail($sformatf("lane %0d took %0d records, expected %0d", p, records_in[p], 2 * CHANNELS));
    reg_write(top_addr(TOP_WALK_RATE), 32'h0000_1000);
    refused_start();
    reg_write(top_addr(TOP_STATUS), 32'h0000_0001);
    reg_read(top_addr(TOP_STATUS), status);
    refused_start();

    for (int p = 0; p < LANES; p++)
      out_mode[p] = p % 2 == 0 ? READY_ALWAYS : READY_RANDOM;
    wait_frame_done(60000);
    check_banks(2 * CHANNELS);

    // REFUSED is sticky until written with 1
    reg_read(top_addr(TOP_STATUS), status);
    reg_write(top_addr(TOP_STATUS), 32'hffff_fffd);
    reg_read(top_addr(TOP_STATUS), status);
    reg_write(top_addr(TOP_STATUS), 32'h0000_0002);
    reg_expect(top_addr(TOP_STATUS), 32'h0000_ff00, 32'hffff_ffff);

    // the new frame takes exactly its own records, with the values written
    // during the last one
    for (int p = 0; p < LANES; p++)
      out_mode[p] = READY_ALWAYS;
    reg_write(top_addr(TOP_CHIRPS), 32'd2);
    queue_clean_frame(2, DATA_RANDOM);
    start_frame();
    wait_frame_done(60000);
    check_banks(2 * CHANNELS);
  endtask

  // test: clk-domain reset alone

  task automatic test_clk_reset();
    packet_t reply;
    bit dropped;
    logic [31:0] old_aperture;
    logic [31:0] new_aperture;
    logic [31:0] kept_aperture;
    logic [31:0] landed_aperture;
    bit write_done;

    write_coef_table(BROADCAST);
    write_channel_tables(5, 1'b1);
    clear_bank_status();
    set_frame(1, random_delay(2), 24'd0, 16'(random_data()));
    queue_clean_frame(1, DATA_RANDOM);
    start_frame();
    while (records_out[0] < 1)
      @(posedge clk);
    repeat (300) @(posedge clk);

    // reset lands while a partition write is in flight
    void'(shadow_read(bank_addr(2, BANK_APERTURE + 5), old_aperture));
    new_aperture = {8'd0, ~old_aperture[23:0]};
    fork
      begin
        ring_access(1'b1, bank_addr(2, BANK_APERTURE + 5), new_aperture, reply, dropped);
      end
      begin
        while (!ring_held)
          @(ring_event);
        #(12.0);
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    if (dropped) begin
      fail("access dropped in a clk-domain reset");
    end else if (reply.error) begin
      write_done = 1'b0;
      if (reply.data != 0)
        fail($sformatf("failed write returned data %h", reply.data));
    end else begin
      write_done = 1'b1;
      if (reply.data != new_aperture)
        fail($sformatf("write returned data %h, expected %h", reply.data, new_aperture));
      shadow_write(bank_addr(2, BANK_APERTURE + 5), new_aperture);
    end
    $display("write in flight at the reset: %s", write_done ? "carried out" : "returned with error");

    // the design is in reset: stimulus of the lost frame goes
    repeat (20) @(posedge clk);
    clear_inputs();
    top_registers_reset();
    forget_bank_status();

    // the ring side refuses accesses and keeps passing packets
    repeat (4) @(posedge ring_clk);
    reg_error(1'b0, top_addr(TOP_STATUS), 32'd0);
    void'(shadow_read(bank_addr(1, BANK_APERTURE + 3), kept_aperture));
    reg_error(1'b1, bank_addr(1, BANK_APERTURE + 3), ~kept_aperture);
    reg_error(1'b0, bank_addr(6, BANK_PARAMS), 32'd0);
    for (int i = 0; i < 6; i++)
      ring_queue.push_back(passing_packet());
    repeat (10) @(posedge ring_clk);

    // a frame's first beat offered in the first clk cycle after the reset,
    // and an access in the first ring cycle after it
    queue_clean_frame(1, DATA_RANDOM);
    in_enable = 1'b0;
    @(posedge ring_clk);
    ring_request(1'b1, top_addr(TOP_CHIRPS), 32'h0000_0001);
    @(negedge ring_clk);
    rst_n = 1'b1;
    in_enable = 1'b1;
    ring_await(reply, dropped);
    if (dropped)
      fail("CHIRPS write after reset dropped");
    else if (reply.error && reply.data != 0)
      fail($sformatf("failed CHIRPS write returned data %h", reply.data));
    else if (!reply.error && reply.data != 1)
      fail($sformatf("CHIRPS write returned data %h", reply.data));
    $display("CHIRPS write in the first ring cycle after the reset: %s", reply.error ? "returned with error" : "carried out");
    if (!reply.error)
      reg_chirps = 16'd1;

    // reset values
    reg_check(top_addr(TOP_CHIRPS));
    reg_check(top_addr(TOP_WALK_BASE));
    reg_check(top_addr(TOP_WALK_RATE));
    reg_check(top_addr(TOP_PHASE_RATE));
    reg_expect(top_addr(TOP_STATUS), 32'h0000_ff00, 32'hffff_ffff);
    for (int b = 0; b < LANES; b++) begin
      reg_expect(bank_addr(b, BANK_RECORDS), 32'd0, 32'hffff_ffff);
      reg_expect(bank_addr(b, BANK_ERRORS), 32'd0, 32'hffff_ffff);
    end
    reg_check(bank_addr(1, BANK_APERTURE + 3));

    // a table write cut short by the reset may or may not have landed
    reg_read(bank_addr(2, BANK_APERTURE + 5), landed_aperture);
    if (write_done && landed_aperture != new_aperture)
      fail($sformatf("APERTURE write returned normally but reads %h", landed_aperture));
    else if (landed_aperture != new_aperture && landed_aperture != {8'd0, old_aperture[23:0]})
      fail($sformatf("APERTURE reads %h after a reset, neither the old %h nor the written %h", landed_aperture,
                     old_aperture, new_aperture));
    shadow_write(bank_addr(2, BANK_APERTURE + 5), landed_aperture);

    // a second reset with nothing running, shorter than a ring cycle is long
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    top_registers_reset();
    forget_bank_status();
    repeat (6) @(posedge ring_clk);
    reg_check(top_addr(TOP_CHIRPS));
    reg_expect(top_addr(TOP_STATUS), 32'h0000_ff00, 32'hffff_ffff);

    clear_bank_status();
    set_frame(1, random_delay(3), 24'd0, 16'(random_data()));
    start_frame();
    wait_frame_done(40000);
    check_banks(CHANNELS);

    clk_reset_flush();
  endtask

  // a START or FLUSH that must be refused and only sets REFUSED
  task automatic refused_control(input logic [31:0] data);
    reg_write(top_addr(TOP_CONTROL), data);
    refused = 1'b1;
  endtask

  task automatic start_flush();
    for (int p = 0; p < LANES; p++)
      flush_left[p] = int'(reg_flush[p]);
    flush_open = 1'b1;
    reg_write(top_addr(TOP_CONTROL), 32'h0000_0002);
  endtask

  task automatic wait_flush_done(input int limit_polls);
    logic [31:0] status;
    for (int poll = 0; poll < limit_polls; poll++) begin
      reg_read(top_addr(TOP_STATUS), status);
      if (!status[2])
        return;
    end
    fail($sformatf("top STATUS FLUSHING still 1 after %0d reads", limit_polls));
    $finish;
  endtask

  // Lane 0 is partway into a record of chirp 1 when rst_n is pulsed, and the
  // other lanes are at other points. The source goes on with the rest of the
  // frame and then the next one, so software flushes the rest before the
  // next start.
  task automatic clk_reset_flush();
    int flush_count[LANES];
    logic [31:0] status;

    clear_bank_status();
    set_frame(2, random_delay(2), random_delay(1), 16'(random_data()));
    start_frame();
    for (int p = 0; p < LANES; p++)
      in_gap_run[p] = 1 + 97 * p;
    queue_clean_frame(2, DATA_RANDOM);
    forever begin
      @(posedge clk);
      if (records_in[0] >= 37 && open_record[0] != null)
        if (open_record[0].length >= 200)
          break;
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);

    // what is left of the frame at the source, and the next frame behind it
    for (int p = 0; p < LANES; p++) begin
      stale_beats[p] = in_queue[p].size() + int'(in_offered[p] && !in_taken[p]) + RECORD * plan_queue[p].size();
      flush_count[p] = 2 * CHANNELS - source_records[p];
      $display("lane %0d: reset %0d beats into record %0d, %0d records to flush", p, source_beat[p],
               source_records[p], flush_count[p]);
    end
    if (source_beat[0] < 200 || source_records[0] < CHANNELS)
      fail("bench error: lane 0 not inside a record of chirp 1 at the reset");
    queue_clean_frame(2, DATA_RANDOM);
    @(negedge clk);
    rst_n = 1'b1;
    top_registers_reset();
    forget_bank_status();
    repeat (6) @(posedge ring_clk);
    for (int p = 0; p < LANES; p++)
      reg_check(top_addr(TOP_FLUSH + p));

    // START and FLUSH together are refused, and no lane takes a beat
    for (int p = 0; p < LANES; p++)
      reg_write(top_addr(TOP_FLUSH + p), p == 5 ? 32'd0 : {11'h7ff, 21'(flush_count[p])});
    refused_control(32'h0000_0003);
    repeat (200) @(posedge clk);
    reg_expect(top_addr(TOP_STATUS), 32'h0000_ff02, 32'hffff_ffff);
    reg_write(top_addr(TOP_STATUS), 32'h0000_0002);

    // lane 5 sits out the first flush, and lane 2 pauses so that FLUSHING stays up
    in_gap_run[2] = 3000;
    start_flush();
    reg_read(top_addr(TOP_STATUS), status);
    if (!status[2])
      fail("top STATUS FLUSHING is 0 straight after a flush was started");
    set_frame(2, random_delay(3), random_delay(1), 16'(random_data()));
    refused_control(32'h0000_0001);
    for (int p = 0; p < LANES; p++)
      reg_write(top_addr(TOP_FLUSH + p), 32'(flush_count[p] + 3));
    refused_control(32'h0000_0002);
    refused_control(32'h0000_0003);
    reg_read(top_addr(TOP_STATUS), status);
    if (status[2:0] != 3'b110)
      fail($sformatf("top STATUS %h after refused commands in a flush, expected FLUSHING and REFUSED only", status));
    for (int p = 0; p < LANES; p++)
      reg_check(top_addr(TOP_FLUSH + p));
    wait_flush_done(2000);
    if (stale_beats[5] == 0)
      fail("bench error: lane 5 has no stale beats for its own flush");

    // second flush for lane 5 alone
    for (int p = 0; p < LANES; p++)
      reg_write(top_addr(TOP_FLUSH + p), p == 5 ? 32'(flush_count[p]) : 32'd0);
    reg_write(top_addr(TOP_STATUS), 32'h0000_0002);
    start_flush();
    wait_flush_done(2000);

    // the partitions saw none of it
    for (int b = 0; b < LANES; b++) begin
      reg_expect(bank_addr(b, BANK_RECORDS), 32'd0, 32'hffff_ffff);
      reg_expect(bank_addr(b, BANK_ERRORS), 32'd0, 32'hffff_ffff);
      reg_expect(bank_addr(b, BANK_STATUS), 32'h0000_0001, 32'hffff_ffff);
    end

    // the next frame lines up with the source
    start_frame();
    wait_frame_done(60000);
    check_banks(2 * CHANNELS);
    for (int p = 0; p < LANES; p++)
      if (!inputs_empty(p))
        fail($sformatf("lane %0d: beats of the frame after the flush not taken", p));
  endtask

  function automatic void top_registers_reset();
    reg_chirps = '0;
    reg_walk_base = '0;
    reg_walk_rate = '0;
    reg_phase_rate = '0;
    foreach (reg_flush[p])
      reg_flush[p] = '0;
    refused = 1'b0;
  endfunction

  // sticky bits are not known after a reset, counters are zero
  function automatic void forget_bank_status();
    for (int b = 0; b < LANES; b++) begin
      lane_sticky_known[b] = 1'b0;
      lane_errors[b] = 0;
      lane_errors_known[b] = 1'b1;
    end
  endfunction

  // test: ring-domain reset alone

  task automatic ring_reset_pulse(input int low_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    -> ring_release_event;
  endtask

  // Pulses ring_rst_n and offers an access for the unit in the first ring
  // cycle after it rises, then a passing packet behind it if asked.
  task automatic first_cycle_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                                    input bit passing_behind);
    packet_t reply;
    bit dropped;
    logic [31:0] expected;

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    @(posedge ring_clk);
    ring_request(write, addr, data);
    if (passing_behind)
      ring_queue.push_back(passing_packet());
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    -> ring_release_event;
    ring_await(reply, dropped);
    if (!write)
      void'(shadow_read(addr, expected));
    else
      expected = data;
    if (dropped || !reply.done || reply.error || reply.data != expected)
      fail($sformatf("%s %h offered in the first ring cycle after ring_rst_n rose came back as %h, expected data %h",
                     write ? "write" : "read", addr, reply, expected));
    else if (ring_held_high_edge != 4)
      fail($sformatf("%s %h offered in the first ring cycle after ring_rst_n rose was taken at edge %0d, expected 4",
                     write ? "write" : "read", addr, ring_held_high_edge));
    if (write && !dropped && !reply.error)
      shadow_write(addr, data);
    while (ring_passing.size() > 0 || ring_offered)
      @(ring_event);
  endtask

  task automatic first_cycle_passing();
    packet_t packet;
    packet_t reply;
    bit dropped;
    logic [31:0] expected;
    int passed;

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    @(posedge ring_clk);
    packet = passing_packet();
    packet.node = UNIT_NODE ^ 8'h40;
    ring_queue.push_back(packet);
    passed = ring_passed;
    ring_request(1'b0, top_addr(TOP_WALK_BASE), 32'd0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    -> ring_release_event;
    ring_await(reply, dropped);
    void'(shadow_read(top_addr(TOP_WALK_BASE), expected));
    if (dropped || reply.error || reply.data != expected)
      fail($sformatf("read behind a packet offered in the first ring cycle after ring_rst_n rose came back as %h", reply));
    if (ring_passed != passed + 1)
      fail($sformatf("packet %h offered in the first ring cycle after ring_rst_n rose did not come out", packet));
  endtask

  task automatic test_ring_reset();
    packet_t reply;
    bit dropped;
    logic [31:0] expected;

    write_coef_table(BROADCAST);
    write_channel_tables(5, 1'b1);
    clear_bank_status();
    set_frame(1, random_delay(2), 24'd0, 16'(random_data()));
    queue_clean_frame(1, DATA_RANDOM);
    start_frame();
    while (records_out[0] < 1)
      @(posedge clk);

    // reset while a partition read is in the clk domain
    ring_request(1'b0, bank_addr(3, BANK_APERTURE + 5), 32'd0);
    while (!ring_held)
      @(ring_event);
    fork
      ring_reset_pulse(5);
    join_none
    while (!ring_reply_ready && !ring_reply_dropped)
      @(ring_event);
    reply = ring_reply;
    dropped = ring_reply_dropped;
    if (!dropped) begin
      void'(shadow_read(bank_addr(3, BANK_APERTURE + 5), expected));
      if (reply.error || reply.data != expected)
        fail($sformatf("read returned just before the ring reset: %h", reply));
    end
    ring_reply_ready = 1'b0;
    ring_reply_dropped = 1'b0;
    $display("read at the ring reset: %s", dropped ? "dropped" : "returned");

    while (!(ring_rst_n && ring_high_edges >= 6))
      @(ring_event);

    // accesses offered in the first ring cycle after the reset wait for
    // ring_in_ready and are then carried out
    reg_write(top_addr(TOP_CHIRPS), 32'h0000_0a5c);
    first_cycle_access(1'b0, top_addr(TOP_CHIRPS), 32'd0, 1'b1);
    first_cycle_access(1'b1, top_addr(TOP_PHASE_RATE), {16'd0, ~reg_phase_rate}, 1'b0);
    reg_check(top_addr(TOP_PHASE_RATE));
    first_cycle_passing();
    reg_check(top_addr(TOP_CHIRPS));
    reg_check(bank_addr(3, BANK_APERTURE + 5));

    // an access queued during the reset and taken once the ring side is back
    fork
      ring_reset_pulse(6);
    join_none
    while (ring_low_edges < 5)
      @(ring_event);
    ring_request(1'b1, top_addr(TOP_CHIRPS), 32'h0000_0a5d);
    ring_queue.push_back(passing_packet());
    ring_await(reply, dropped);
    if (dropped || reply.error || reply.data != 32'h0000_0a5d)
      fail($sformatf("write offered during the ring reset came back as %h (dropped %0d)", reply, dropped));
    shadow_write(top_addr(TOP_CHIRPS), 32'h0000_0a5d);
    reg_check(top_addr(TOP_CHIRPS));

    // reset while a write is held: the clk side still carries it out
    ring_request(1'b1, top_addr(TOP_WALK_RATE), 32'h0012_3456);
    while (!ring_held)
      @(ring_event);
    fork
      ring_reset_pulse(4);
    join_none
    while (!ring_reply_ready && !ring_reply_dropped)
      @(ring_event);
    reply = ring_reply;
    dropped = ring_reply_dropped;
    if (!dropped && (reply.error || reply.data != 32'h0012_3456))
      fail($sformatf("write returned just before the ring reset: %h", reply));
    ring_reply_ready = 1'b0;
    ring_reply_dropped = 1'b0;
    shadow_write(top_addr(TOP_WALK_RATE), 32'h0012_3456);
    @(ring_release_event);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_request(1'b0, top_addr(TOP_WALK_RATE), 32'd0);
    ring_await(reply, dropped);
    if (dropped || reply.error || reply.data != 32'h0012_3456)
      fail($sformatf("read after the ring reset came back as %h, expected the held write's data 00123456", reply));

    // passing packets flow again
    for (int i = 0; i < 8; i++)
      ring_queue.push_back(passing_packet());
    reg_check(bank_addr(6, BANK_PHASE + 7));

    wait_frame_done(40000);
    check_banks(CHANNELS);
  endtask

  // test: full-scale samples and saturation

  task automatic test_fullscale();
    logic [15:0] angles[CHANNELS];

    angles = '{16'h2000, 16'h0000, 16'h4000, 16'h8000, 16'hc000, 16'h6000, 16'ha000, 16'he000,
               16'h3fff, 16'h4001, 16'hbfff, 16'hc001, 16'h7fff, 16'h8001, 16'h1fff, 16'h2001,
               16'h5555, 16'haaaa, 16'hffff, 16'h0001, 16'h6000, 16'h9fff, 16'h2000, 16'he000};
    write_coef_table(BROADCAST);

    // phases 40 to 43 get coefficient sets that drive the sums to their limits
    for (int m = 0; m < coef_words; m++) begin
      reg_write(bank_addr(BROADCAST, BANK_COEF + 4 * 40 + m), 32'h007f_f7ff);
      reg_write(bank_addr(BROADCAST, BANK_COEF + 4 * 41 + m), 32'h0080_0800);
      reg_write(bank_addr(BROADCAST, BANK_COEF + 4 * 42 + m), 32'h0080_07ff);
      reg_write(bank_addr(BROADCAST, BANK_COEF + 4 * 43 + m), 32'h0000_0400);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(bank_addr(BROADCAST, BANK_PHASE + c), {16'd0, angles[c]});
      if (c < 12)
        reg_write(bank_addr(BROADCAST, BANK_APERTURE + c), 32'((c % 4 - 1) * 4096));
      else if (c < 20)
        reg_write(bank_addr(BROADCAST, BANK_APERTURE + c), 32'((40 + c % 4) * 64 + (c % 3 - 1) * 4096));
      else
        reg_write(bank_addr(BROADCAST, BANK_APERTURE + c), {8'd0, random_delay(3)});
    end
    for (int b = 0; b < LANES; b++)
      reg_write(bank_addr(b, BANK_PHASE + b), {16'd0, 16'(b * 8192 + 4096)});
    clear_bank_status();
    set_frame(1, 24'd0, 24'd0, 16'd0);

    for (int p = 0; p < LANES; p++)
      for (int r = 0; r < CHANNELS; r++)
        queue_record(p, lane_channel(p, r), RECORD, 1'b1, (r + p) % 7 == 0 ? DATA_RANDOM : 1 + (r + p) % 6, 1'b0);
    for (int p = 0; p < LANES; p++)
      out_mode[p] = p < 4 ? READY_ALWAYS : READY_RANDOM;
    start_frame();
    wait_frame_done(60000);
    check_banks(CHANNELS);
  endtask

  // test: registers, errors and the ring's ordering rules

  task automatic test_registers();
    packet_t reply;
    bit dropped;
    logic [31:0] data;
    int bad_words[8];

    // values after reset
    reg_expect(top_addr(TOP_STATUS), 32'h0000_ff00, 32'hffff_ffff);
    reg_check(top_addr(TOP_CONTROL));
    reg_check(top_addr(TOP_CHIRPS));
    reg_check(top_addr(TOP_WALK_BASE));
    reg_check(top_addr(TOP_WALK_RATE));
    reg_check(top_addr(TOP_PHASE_RATE));
    for (int p = 0; p < LANES; p++)
      reg_check(top_addr(TOP_FLUSH + p));
    for (int b = 0; b < LANES; b++) begin
      reg_check(bank_addr(b, BANK_PARAMS));
      reg_expect(bank_addr(b, BANK_RECORDS), 32'd0, 32'hffff_ffff);
      reg_expect(bank_addr(b, BANK_ERRORS), 32'd0, 32'hffff_ffff);
      reg_expect(bank_addr(b, BANK_STATUS), 32'h0000_0001, 32'hffff_ff8f);
    end

    // top registers keep only their listed bits
    reg_write(top_addr(TOP_CHIRPS), 32'hffff_ffff);
    reg_write(top_addr(TOP_WALK_BASE), 32'hffff_ffff);
    reg_write(top_addr(TOP_WALK_RATE), 32'hffff_ffff);
    reg_write(top_addr(TOP_PHASE_RATE), 32'hffff_ffff);
    for (int w = TOP_CHIRPS; w <= TOP_PHASE_RATE; w++)
      reg_check(top_addr(w));
    reg_write(top_addr(TOP_CHIRPS), 32'h5a5a_a5a5);
    reg_write(top_addr(TOP_WALK_BASE), 32'ha5a5_5a5a);
    reg_write(top_addr(TOP_WALK_RATE), 32'h3c3c_c3c3);
    reg_write(top_addr(TOP_PHASE_RATE), 32'hc3c3_3c3c);
    for (int w = TOP_CHIRPS; w <= TOP_PHASE_RATE; w++)
      reg_check(top_addr(w));
    reg_write(top_addr(TOP_STATUS), 32'hffff_ffff);
    reg_expect(top_addr(TOP_STATUS), 32'h0000_ff00, 32'hffff_ffff);
    for (int p = 0; p < LANES; p++)
      reg_write(top_addr(TOP_FLUSH + p), p % 2 == 0 ? 32'hffff_ffff : 32'(p * 'h13579));
    for (int p = 0; p < LANES; p++)
      reg_check(top_addr(TOP_FLUSH + p));

    // partition tables, every partition on its own
    for (int b = 0; b < LANES; b++) begin
      reg_write(bank_addr(b, BANK_APERTURE + b), 32'hff00_0000 | 32'(b * 'h111111));
      reg_write(bank_addr(b, BANK_APERTURE + 23 - b), random_data());
      reg_write(bank_addr(b, BANK_PHASE + b), 32'hffff_0000 | 32'(b * 'h1111));
      reg_write(bank_addr(b, BANK_PHASE + 23 - b), random_data());
      reg_write(bank_addr(b, BANK_COEF + 4 * b), random_data());
      reg_write(bank_addr(b, BANK_COEF + 4 * (63 - b) + coef_words - 1), random_data());
    end
    for (int b = 0; b < LANES; b++) begin
      reg_check(bank_addr(b, BANK_APERTURE + b));
      reg_check(bank_addr(b, BANK_APERTURE + 23 - b));
      reg_check(bank_addr(b, BANK_PHASE + b));
      reg_check(bank_addr(b, BANK_PHASE + 23 - b));
      reg_check(bank_addr(b, BANK_COEF + 4 * b));
      reg_check(bank_addr(b, BANK_COEF + 4 * (63 - b) + coef_words - 1));
    end

    // broadcast writes reach every partition
    reg_write(bank_addr(BROADCAST, BANK_APERTURE + 11), 32'h00ab_cdef);
    reg_write(bank_addr(BROADCAST, BANK_PHASE + 12), 32'h0000_beef);
    reg_write(bank_addr(BROADCAST, BANK_COEF + 4 * 33 + 1), 32'h00fe_dcba);
    for (int b = 0; b < LANES; b++) begin
      reg_check(bank_addr(b, BANK_APERTURE + 11));
      reg_check(bank_addr(b, BANK_PHASE + 12));
      reg_check(bank_addr(b, BANK_COEF + 4 * 33 + 1));
    end

    // writes that are ignored
    reg_write(bank_addr(2, BANK_RECORDS), 32'hffff_ffff);
    reg_write(bank_addr(3, BANK_PARAMS), 32'hffff_ffff);
    reg_write(bank_addr(BROADCAST, BANK_PARAMS), 32'h0000_0000);
    reg_write(bank_addr(BROADCAST, BANK_RECORDS), 32'h0000_0777);
    reg_write(bank_addr(BROADCAST, BANK_STATUS), 32'hffff_ffff);
    reg_write(bank_addr(BROADCAST, BANK_ERRORS), 32'hffff_ffff);
    for (int b = 0; b < LANES; b++) begin
      reg_check(bank_addr(b, BANK_PARAMS));
      reg_expect(bank_addr(b, BANK_RECORDS), 32'd0, 32'hffff_ffff);
      reg_expect(bank_addr(b, BANK_STATUS), 32'h0000_0001, 32'hffff_ffff);
    end

    // failing accesses, with the registers they could alias written first
    reg_write(bank_addr(2, BANK_APERTURE + 0), 32'h0012_0034);
    reg_write(bank_addr(5, BANK_PHASE + 0), 32'h0000_5634);
    reg_write(bank_addr(BROADCAST, BANK_APERTURE + 1), 32'h0043_2100);
    bad_words = '{'h004, 'h03f, 'h058, 'h07f, 'h098, 'h0ff, 'h200, 'h3ff};
    for (int i = 0; i < 8; i++) begin
      reg_error(1'b0, bank_addr(i, bad_words[i]), 32'd0);
      reg_error(1'b1, bank_addr(7 - i, bad_words[i]), random_data());
    end
    for (int m = coef_words; m < 4; m++) begin
      reg_error(1'b0, bank_addr(m, BANK_COEF + 4 * 17 + m), 32'd0);
      reg_error(1'b1, bank_addr(m + 4, BANK_COEF + 4 * 63 + m), random_data());
      reg_error(1'b1, bank_addr(BROADCAST, BANK_COEF + m), random_data());
    end
    for (int t = 9; t < 15; t++) begin
      reg_error(1'b0, {4'(t), 12'h002}, 32'd0);
      reg_error(1'b1, {4'(t), 12'h040}, random_data());
    end
    reg_error(1'b0, bank_addr(BROADCAST, BANK_APERTURE), 32'd0);
    reg_error(1'b0, bank_addr(BROADCAST, BANK_PARAMS), 32'd0);
    reg_error(1'b1, bank_addr(BROADCAST, 'h300), random_data());
    reg_error(1'b1, bank_addr(BROADCAST, 'h020), random_data());
    for (int i = 1; i < 4; i++) begin
      reg_error(1'b0, {4'd2, 2'(i), 10'h040}, 32'd0);
      reg_error(1'b1, {4'd5, 2'(i), 10'h080}, random_data());
      reg_error(1'b0, {4'(TOP), 2'(i), 10'h002}, 32'd0);
      reg_error(1'b1, {4'(TOP), 2'(i), 10'h003}, random_data());
      reg_error(1'b1, {4'(BROADCAST), 2'(i), 10'h041}, random_data());
    end
    reg_error(1'b0, top_addr('h00f), 32'd0);
    reg_error(1'b1, top_addr('h018), random_data());
    reg_error(1'b0, top_addr('h006), 32'd0);
    reg_error(1'b1, top_addr('h006), random_data());
    reg_error(1'b0, top_addr('h3ff), 32'd0);
    reg_error(1'b1, top_addr('h100), random_data());
    // none of them changed a register
    for (int b = 0; b < LANES; b++)
      reg_check(bank_addr(b, BANK_APERTURE + 1));
    reg_check(bank_addr(2, BANK_APERTURE + 0));
    reg_check(bank_addr(5, BANK_PHASE + 0));
    reg_check(bank_addr(1, BANK_APERTURE + 11));
    for (int w = TOP_CHIRPS; w <= TOP_PHASE_RATE; w++)
      reg_check(top_addr(w));

    // packets for other nodes, and done packets for this one
    for (int i = 0; i < 24; i++)
      ring_queue.push_back(passing_packet());
    ring_queue.push_back('{node: UNIT_NODE, write: 1'b0, addr: top_addr(TOP_CHIRPS), data: 32'h1234_5678, done: 1'b1, error: 1'b0});
    ring_queue.push_back('{node: UNIT_NODE, write: 1'b1, addr: top_addr(TOP_CHIRPS), data: 32'h0000_5678, done: 1'b1, error: 1'b1});
    ring_queue.push_back('{node: UNIT_NODE ^ 8'h01, write: 1'b1, addr: top_addr(TOP_CHIRPS), data: 32'h0000_1111, done: 1'b0, error: 1'b0});
    ring_queue.push_back('{node: UNIT_NODE ^ 8'h80, write: 1'b1, addr: top_addr(TOP_CHIRPS), data: 32'h0000_2222, done: 1'b0, error: 1'b0});
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    reg_check(top_addr(TOP_CHIRPS));

    // completions wait for a cycle free of passing packets
    for (int round = 0; round < 3; round++) begin
      ring_request(1'b0, bank_addr(round + 2, BANK_APERTURE + 11), 32'd0);
      for (int i = 0; i < 12 + 8 * round; i++)
        ring_queue.push_back(passing_packet());
      ring_await(reply, dropped);
      void'(shadow_read(bank_addr(round + 2, BANK_APERTURE + 11), data));
      if (dropped || reply.error || reply.data != data)
        fail($sformatf("read behind passing packets came back as %h", reply));
    end

    // a second access while one is held is refused and not carried out
    for (int gap = 0; gap < 3; gap++) begin
      ring_request(1'b0, bank_addr(gap, BANK_PHASE + 12), 32'd0);
      for (int i = 0; i < gap % 2; i++)
        ring_queue.push_back(passing_packet());
      ring_queue.push_back('{node: UNIT_NODE, write: 1'b1, addr: top_addr(TOP_WALK_BASE), data: 32'h0000_0bad, done: 1'b0, error: 1'b0});
      ring_queue.push_back('{node: UNIT_NODE, write: 1'b0, addr: bank_addr(gap, BANK_PARAMS), data: 32'h0000_0000, done: 1'b0, error: 1'b0});
      ring_await(reply, dropped);
      void'(shadow_read(bank_addr(gap, BANK_PHASE + 12), data));
      if (dropped || reply.error || reply.data != data)
        fail($sformatf("held read came back as %h", reply));
    end
    if (ring_refusals != 6)
      fail($sformatf("%0d accesses refused, expected 6", ring_refusals));
    reg_check(top_addr(TOP_WALK_BASE));

    // a frame of no chirps ends by itself and takes no input
    queue_record(0, 8'd3, 4, 1'b1, DATA_RANDOM, 1'b0);
    queue_record(5, 8'd121, 4, 1'b1, DATA_RANDOM, 1'b0);
    reg_write(top_addr(TOP_CHIRPS), 32'hffff_0000);
    start_frame();
    wait_frame_done(1000);
    reg_expect(top_addr(TOP_STATUS), 32'h0000_ff00, 32'hffff_ffff);

    // a start during a running frame is refused
    reg_write(top_addr(TOP_WALK_BASE), 32'd0);
    reg_write(top_addr(TOP_WALK_RATE), 32'd0);
    reg_write(top_addr(TOP_CHIRPS), 32'd1);
    write_coef_table(BROADCAST);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(bank_addr(BROADCAST, BANK_APERTURE + c), 32'(c * 97 - 1000));
      reg_write(bank_addr(BROADCAST, BANK_PHASE + c), 32'(c * 2741));
    end
    clear_bank_status();
    in_enable = 1'b0;
    clear_inputs();
    start_frame();
    reg_read(top_addr(TOP_STATUS), data);
    if (data[0] != 1'b1)
      fail("top STATUS RUNNING is 0 in a frame waiting for input");
    reg_expect(bank_addr(6, BANK_STATUS), 32'h0000_0002, 32'h0000_0002);
    refused_start();
    reg_read(top_addr(TOP_STATUS), data);
    reg_write(top_addr(TOP_STATUS), 32'h0000_0002);
    reg_read(top_addr(TOP_STATUS), data);
    refused_start();
    refused_control(32'h0000_0002);
    refused_control(32'h0000_0003);

    // short records end the frame quickly on the input side
    for (int p = 0; p < LANES; p++)
      for (int r = 0; r < CHANNELS; r++)
        queue_record(p, lane_channel(p, r), 1 + (r * 37 + p) % 9, 1'b1, DATA_RAMP, 1'b0);
    in_enable = 1'b1;
    while (!all_lanes_in(CHANNELS))
      @(posedge clk);
    repeat (20) @(posedge clk);
    reg_read(bank_addr(1, BANK_RECORDS), data);
    if (data != CHANNELS)
      fail($sformatf("partition 1 RECORDS %0d with its records stored", data));
    wait_frame_done(40000);
    check_banks(CHANNELS);
    reg_write(top_addr(TOP_STATUS), 32'h0000_0002);
    reg_expect(top_addr(TOP_STATUS), 32'h0000_ff00, 32'hffff_ffff);

    // replies of partitions whose clocks stop between accesses
    parked_replies(0);
    parked_replies(300);

    // every gate closed, then woken by accesses
    idle_gap(400);
    reg_check(top_addr(TOP_CHIRPS));
    idle_gap(400);
    reg_expect(top_addr(TOP_STATUS), 32'h0000_ff00, 32'hffff_ffff);
    idle_gap(400);
    reg_check(bank_addr(6, BANK_PHASE + 12));
    idle_gap(400);
    reg_write(bank_addr(1, BANK_COEF + 4 * 9), 32'h0012_3321);
    idle_gap(400);
    reg_check(bank_addr(1, BANK_COEF + 4 * 9));
    idle_gap(400);
    reg_write(bank_addr(BROADCAST, BANK_APERTURE + 20), 32'h00fe_d004);
    idle_gap(400);
    for (int b = 0; b < LANES; b++)
      reg_check(bank_addr(b, BANK_APERTURE + 20));

    // accesses during a clk reset while idle are refused, and served after it
    idle_gap(400);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    reg_error(1'b0, top_addr(TOP_CHIRPS), 32'd0);
    void'(shadow_read(bank_addr(4, BANK_APERTURE + 2), data));
    reg_error(1'b1, bank_addr(4, BANK_APERTURE + 2), ~data);
    reg_error(1'b0, bank_addr(2, BANK_PARAMS), 32'd0);
    @(negedge clk);
    rst_n = 1'b1;
    top_registers_reset();
    forget_bank_status();
    repeat (6) @(posedge ring_clk);
    reg_check(top_addr(TOP_CHIRPS));
    reg_check(bank_addr(4, BANK_APERTURE + 2));
    reg_expect(top_addr(TOP_STATUS), 32'h0000_ff00, 32'hffff_ffff);
    reg_write(top_addr(TOP_WALK_RATE), 32'h0000_4321);
    reg_check(top_addr(TOP_WALK_RATE));
  endtask

  task automatic idle_gap(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Reads right behind accesses to other partitions must return their own
  // partition's value, and a write's read-back must see it carried out.
  task automatic parked_replies(input int gap);
    for (int b = 0; b < LANES; b++) begin
      reg_write(bank_addr(b, BANK_APERTURE + 7), 32'(24'h10_0000 + b * 24'h1111 + gap));
      idle_gap(gap);
    end
    reg_check(bank_addr(3, BANK_APERTURE + 7));
    idle_gap(gap);
    reg_check(bank_addr(5, BANK_APERTURE + 7));
    idle_gap(gap);
    reg_write(bank_addr(BROADCAST, BANK_PHASE + 9), 32'(16'h4000 + gap));
    idle_gap(gap);
    reg_check(bank_addr(5, BANK_PHASE + 9));
    idle_gap(gap);
    reg_write(bank_addr(5, BANK_APERTURE + 7), 32'h0055_5005 ^ 32'(gap));
    reg_check(bank_addr(3, BANK_APERTURE + 7));
    idle_gap(gap);
    reg_check(bank_addr(5, BANK_APERTURE + 7));
    for (int b = 0; b < LANES; b++) begin
      idle_gap(gap);
      reg_check(bank_addr(b, BANK_PHASE + 9));
      reg_check(bank_addr(b, BANK_APERTURE + 7));
    end
  endtask

  // test: replay of the reference model's vectors

  logic [63:0] file_words[FILE_LINES];

  function automatic int read_vectors(input string name);
    for (int i = 0; i < FILE_LINES; i++)
      file_words[i] = 64'hffff_ffff_ffff_ffff;
    $readmemh(name, file_words);
    if (file_words[0] >= 64'(FILE_LINES - 1)) begin
      fail($sformatf("%s missing or holding %0d lines", name, file_words[0]));
      $finish;
    end
    for (int i = 1; i <= int'(file_words[0]); i++)
      if (file_words[i] == 64'hffff_ffff_ffff_ffff) begin
        fail($sformatf("%s ends before line %0d", name, i));
        $finish;
      end
    return int'(file_words[0]);
  endfunction

  task automatic test_model();
    int count;
    int writes;
    logic [47:0] write_word;
    int expected_records;

    clear_bank_status();
    writes = read_vectors("tests/cases/model_writes.hex");
    for (int i = 1; i <= writes; i++) begin
      write_word = file_words[i][47:0];
      reg_write(write_word[47:32], write_word[31:0]);
    end

    for (int p = 0; p < LANES; p++) begin
      count = read_vectors($sformatf("tests/cases/model_in_%0d.hex", p));
      for (int i = 1; i <= count; i++)
        in_queue[p].push_back(beat_t'(file_words[i][40:0]));
      count = read_vectors($sformatf("tests/cases/model_out_%0d.hex", p));
      for (int i = 1; i <= count; i++)
        model_queue[p].push_back(file_words[i][40:0]);
      if (count != RECORD * CHANNELS * int'(reg_chirps))
        fail($sformatf("model_out_%0d holds %0d samples, expected %0d", p, count, RECORD * CHANNELS * int'(reg_chirps)));
    end
    model_compare = 1'b1;
    start_frame();
    expected_records = CHANNELS * frame_chirps;
    wait_frame_done(80000);
    check_banks(expected_records);
    for (int p = 0; p < LANES; p++)
      if (!inputs_empty(p))
        fail($sformatf("lane %0d: %0d beats of model_in_%0d not taken", p, in_queue[p].size() + in_offered[p], p));
  endtask

  // sequencer

  // CORDIC at 0 and 45 degrees, and the full-scale example
  function automatic bit arithmetic_self_check();
    int cosine;
    int sine;
    cordic(16'h2000, cosine, sine);
    if (cosine != 23170 || sine != 23171)
      return 1'b0;
    if (rotate(32767, 32767, cosine, sine) != {16'h7fff, 16'hffff})
      return 1'b0;
    cordic(16'h0000, cosine, sine);
    if (cosine != 32767 || sine != 0)
      return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    data_state = xorshift(32'h2545_f491 ^ 32'(seed * 7919));
    timing_state = xorshift(32'h9e37_79b9 ^ 32'(seed * 104729));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);

    if (!arithmetic_self_check()) begin
      fail("bench arithmetic does not reproduce the CORDIC at 0 and 45 degrees");
      $finish;
    end

    bring_up();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls(seed);
      "records": test_records();
      "start_busy": test_start_busy();
      "clk_reset": test_clk_reset();
      "ring_reset": test_ring_reset();
      "fullscale": test_fullscale();
      "registers": test_registers();
      "model": test_model();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        $finish;
      end
    endcase
    finish_test();
  end

endmodule
