// Self-checking top-level testbench of the hop engine, one scenario or a comma-separated chain per +test=NAME.
`timescale 1ns/1ps

module tb_markhor_hpe;

  localparam int RECIRC_DEPTH = 16;
  localparam int CALENDAR_POOL = 64;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int MAX_ERRORS = 20;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_SEED = 16'h000C;
  localparam logic [15:0] ADDR_NOW = 16'h0010;
  localparam logic [15:0] ADDR_CREDITS = 16'h0014;
  localparam logic [15:0] ADDR_DATA0 = 16'h0020;
  localparam logic [15:0] ADDR_DATA1 = 16'h0024;
  localparam logic [15:0] ADDR_DATA2 = 16'h0028;
  localparam logic [15:0] ADDR_DATA3 = 16'h002C;
  localparam logic [15:0] ADDR_COMMAND = 16'h0030;
  localparam logic [15:0] ADDR_COUNTER = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4D48_0001;
  localparam logic [31:0] SEED_RESET = 32'h5EED_0001;

  // counters
  localparam int VISITS = 0;
  localparam int NEW_IN = 1;
  localparam int RETURNS_IN = 2;
  localparam int TX_OUT = 3;
  localparam int DONE_OUT = 4;
  localparam int QUEUE_DROPS = 5;
  localparam int LOSS_DROPS = 6;
  localparam int INVALID_PATHS = 7;
  localparam int PEER_DISCARDS = 8;
  localparam int SCRUB_SLOTS = 9;
  localparam int SCRUB_CLEARS = 10;
  localparam int FORCED_SCRUBS = 11;
  localparam int TABLE_COMMANDS = 12;
  localparam int INGRESS_WAITS = 13;
  localparam int CREDIT_WAITS = 14;
  localparam int RECIRC_FULL = 15;
  localparam int HOP0_VISITS = 16;
  localparam int WAITED = 22;
  localparam int WAIT_SUM = 23;
  localparam int SERVICE_SUM = 24;
  localparam int SWEEPS = 25;
  localparam int SERVICE_WRITES = 26;
  localparam int SERVICE_BYPASS = 27;
  localparam int FORWARDED = 28;
  localparam int IDLE_STATES = 29;
  localparam int RX_CREDITS = 30;
  localparam int TX_CREDITS = 31;

  // tables
  localparam int PATH = 0;
  localparam int PROFILE = 1;
  localparam int STATE = 2;
  localparam int SERVICE = 3;
  localparam int SOURCE = 4;

  // output causes
  localparam int FORWARD = 0;
  localparam int QUEUE_DROP = 1;
  localparam int LOSS = 2;
  localparam int INVALID = 3;

  // service encodings
  localparam logic [15:0] RATE_100G = 16'h199A;
  localparam logic [15:0] RATE_40G = 16'h2C00;
  localparam logic [15:0] RATE_25G = 16'h399A;
  localparam logic [15:0] RATE_100M = 16'hB960;

  localparam logic [25:0] LIMIT_MAX = 26'h3FF_FFFF;

  // Flows of the credit steps, with no loss, jitter or queue drop. TWO_HOP_FLOW
  // visits hops 330 and 331, ONE_HOP_FLOW hop 332.
  localparam int TWO_HOP_FLOW = 928;
  localparam int ONE_HOP_FLOW = 930;

  localparam int SCAN_LINK_MIN = 322;
  localparam int SCAN_LINK_MAX = 340;

  // ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [1:0] ig_valid = '0;
  logic [255:0] ig_desc = '0;
  wire ig_ready;
  wire ig_phase;
  wire cal_tx_valid;
  wire [127:0] cal_tx_desc;
  logic cal_tx_credit = 1'b0;
  logic cal_rx_valid = 1'b0;
  logic [127:0] cal_rx_desc = '0;
  wire cal_rx_credit;
  wire cal_link_up;
  logic cal_peer_up = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_error;

  markhor_hpe dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ig_valid(ig_valid),
    .ig_desc(ig_desc),
    .ig_ready(ig_ready),
    .ig_phase(ig_phase),
    .cal_tx_valid(cal_tx_valid),
    .cal_tx_desc(cal_tx_desc),
    .cal_tx_credit(cal_tx_credit),
    .cal_rx_valid(cal_rx_valid),
    .cal_rx_desc(cal_rx_desc),
    .cal_rx_credit(cal_rx_credit),
    .cal_link_up(cal_link_up),
    .cal_peer_up(cal_peer_up),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // clocks
  real period_ns = 1.06666;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns - period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever #10 clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) cycle++;

  // clk_scan toggles only in the test-mode phase of the resets run
  bit scan_clocked = 1'b0;

  initial begin
    forever begin
      wait (scan_clocked);
      while (scan_clocked) begin
        #5 clk_scan = 1'b1;
        #5 clk_scan = 1'b0;
      end
    end
  end

  // errors and the end of a run
  int errors = 0;
  string test_name = "";

  function automatic void finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d (%s): %s", $realtime, cycle, test_name, message);
    if (errors == 1) $display("BENCH FAIL");
    $error("%s", message);
    if (errors >= MAX_ERRORS) finish_bench();
  endfunction

  initial begin
    #2_000_000;
    fail("watchdog: the run did not finish in 2 ms of simulated time");
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // Reference model of the visit
  // ---------------------------------------------------------------------------

  logic [63:0] path_table[1024];
  logic [127:0] profile_table[512];
  logic [63:0] state_table[512];
  logic [15:0] service_table[512];
  logic [63:0] source_table[1024];
  bit path_known[1024];
  bit profile_known[512];
  logic [31:0] visit_random = SEED_RESET;
  logic [31:0] seed_value = SEED_RESET;
  logic control_enable = 1'b0;
  logic [31:0] staging[4];
  longint count[32];
  longint waited_used = 0;
  longint waited_all = 0;
  longint wait_sum_used = 0;
  longint wait_sum_all = 0;
  longint service_sum_used = 0;
  longint service_sum_all = 0;
  longint last_writer[512];

  // state write whose slot among the visits is not known
  bit pending_state = 1'b0;
  int pending_hop = 0;
  logic [63:0] pending_value = '0;
  bit pending_seen_by_visit = 1'b0;

  typedef struct {
    logic [127:0] out;
    int kind;
    int hop;
    int index;
    bit idle;
    logic [63:0] new_state;
    logic [31:0] wait_ticks;
    logic [31:0] service_ticks;
  } visit_t;

  function automatic logic [31:0] random_step(logic [31:0] value);
    return value[0] ? ((value >> 1) ^ 32'hA300_0000) : (value >> 1);
  endfunction

  function automatic int hop_of(logic [127:0] descriptor);
    logic [63:0] path = path_table[descriptor[81:72]];
    int index = descriptor[71:69];
    int length = path[56:54];
    if (length == 0 || length == 7 || index >= length) return -1;
    return int'(path[index*9 +: 9]);
  endfunction

  function automatic visit_t predict(logic [127:0] descriptor, logic [63:0] state, logic [31:0] random);
    visit_t visit;
    logic [31:0] arrival = descriptor[127:96];
    logic [13:0] length = descriptor[95:82];
    logic [9:0] flow = descriptor[81:72];
    int index = descriptor[71:69];
    logic [63:0] path = path_table[flow];
    int path_length = path[56:54];
    logic [127:0] profile;
    logic [15:0] rate;
    logic [63:0] product;
    logic [31:0] service;
    logic [31:0] last;
    logic signed [31:0] difference;
    logic [31:0] start;
    logic [31:0] departure;
    logic [63:0] jitter;

    visit.out = descriptor;
    visit.out[68:67] = 2'd0;
    visit.index = index;
    visit.hop = -1;
    visit.idle = 1'b0;
    visit.new_state = state;
    visit.wait_ticks = '0;
    visit.service_ticks = '0;

    if (!path_known[flow]) fail($sformatf("bench: visit to flow %0d, whose path was never written", flow));
    if (path_length == 0 || path_length == 7 || index >= path_length) begin
      visit.kind = INVALID;
      visit.out[71:69] = 3'd7;
      visit.out[68:67] = 2'd3;
      return visit;
    end

    visit.hop = int'(path[index*9 +: 9]);
    if (!profile_known[visit.hop]) fail($sformatf("bench: visit to hop %0d, whose profile was never written", visit.hop));
    profile = profile_table[visit.hop];
    rate = service_table[visit.hop] != 16'd0 ? service_table[visit.hop] : profile[15:0];
    product = (64'(length) * 64'(rate[11:0])) << rate[15:12];
    service = (product >> 12) > 64'h1FF_FFFF ? 32'h1FF_FFFF : 32'(product >> 12);
    last = state[31:0];
    difference = $signed(last - arrival);
    visit.idle = !state[63] || difference <= 0;
    start = visit.idle ? arrival : last;
    visit.wait_ticks = start - arrival;
    visit.service_ticks = service;

    if (!visit.idle && difference > $signed({6'd0, profile[71:46]})) begin
      visit.kind = QUEUE_DROP;
      visit.out[71:69] = 3'd7;
      visit.out[68:67] = 2'd1;
      return visit;
    end

    departure = start + service;
    visit.new_state = {1'b1, 4'd0, 27'(departure - arrival), departure};
    if (random[15:0] < profile[87:72]) begin
      visit.kind = LOSS;
      visit.out[127:96] = departure;
      visit.out[71:69] = 3'd7;
      visit.out[68:67] = 2'd2;
      return visit;
    end

    jitter = (64'(random[31:16]) * 64'(profile[107:88])) >> 16;
    visit.kind = FORWARD;
    visit.out[127:96] = departure + 32'(profile[45:16]) + 32'(jitter);
    visit.out[71:69] = (index + 1 == path_length) ? 3'd7 : 3'(index + 1);
    return visit;
  endfunction

  function automatic void commit_visit(visit_t visit);
    if (visit.kind == INVALID) return;
    count[VISITS]++;
    count[HOP0_VISITS + visit.index]++;
    visit_random = random_step(visit_random);
    if (visit.idle) count[IDLE_STATES]++;
    if (cycle - last_writer[visit.hop] <= 4) count[FORWARDED]++;
    if (!visit.idle) begin
      waited_all++;
      wait_sum_all += visit.wait_ticks / 16;
    end
    service_sum_all += visit.service_ticks / 16;
    if (visit.kind != QUEUE_DROP) begin
      state_table[visit.hop] = visit.new_state;
      last_writer[visit.hop] = cycle;
      service_sum_used += visit.service_ticks / 16;
      if (!visit.idle) begin
        waited_used++;
        wait_sum_used += visit.wait_ticks / 16;
      end
    end
  endfunction

  function automatic string describe(logic [127:0] descriptor);
    return $sformatf("time %08h length %0d flow %0d hop %0d cause %0d reserved %0d buffer %016h",
                     descriptor[127:96], descriptor[95:82], descriptor[81:72], descriptor[71:69],
                     descriptor[68:67], descriptor[66:64], descriptor[63:0]);
  endfunction

  function automatic void check_visit(logic [127:0] input_descriptor, logic [127:0] out);
    visit_t visit;
    visit_t written;
    int hop = hop_of(input_descriptor);
    visit = predict(input_descriptor, hop >= 0 ? state_table[hop] : 64'd0, visit_random);
    if (pending_state && hop == pending_hop) begin
      written = predict(input_descriptor, pending_value, visit_random);
      if (out === written.out && out !== visit.out) begin
        state_table[hop] = pending_value;
        last_writer[hop] = cycle - 1;
        pending_state = 1'b0;
        pending_seen_by_visit = 1'b1;
        visit = written;
      end
    end
    if (out !== visit.out)
      fail($sformatf("visit of %s\n    expected %s\n    seen     %s\n    hop %0d, state %016h, visit generator %08h",
                     describe(input_descriptor), describe(visit.out), describe(out),
                     hop, hop >= 0 ? state_table[hop] : 64'd0, visit_random));
    commit_visit(visit);
  endfunction

  function automatic void reset_model();
    for (int h = 0; h < 512; h++) begin
      state_table[h] = '0;
      service_table[h] = '0;
      last_writer[h] = -100;
    end
    for (int i = 0; i < 1024; i++) source_table[i] = '0;
    for (int n = 0; n < 32; n++) count[n] = 0;
    for (int i = 0; i < 4; i++) staging[i] = '0;
    visit_random = SEED_RESET;
    seed_value = SEED_RESET;
    control_enable = 1'b0;
    waited_used = 0;
    waited_all = 0;
    wait_sum_used = 0;
    wait_sum_all = 0;
    service_sum_used = 0;
    service_sum_all = 0;
    pending_state = 1'b0;
  endfunction

  initial begin
    for (int f = 0; f < 1024; f++) begin
      path_table[f] = '0;
      path_known[f] = 1'b0;
    end
    for (int h = 0; h < 512; h++) begin
      profile_table[h] = '0;
      profile_known[h] = 1'b0;
    end
    reset_model();
  end

  // ---------------------------------------------------------------------------
  // Scoreboard queues and the calendar
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [127:0] descriptor;
    longint cycle;
  } entry_t;

  typedef struct {
    logic [127:0] descriptor;
    longint due;
  } held_t;

  typedef struct {
    bit valid;
    bit forced;
    bit pair_credit;
    logic [127:0] descriptor;
  } script_t;

  entry_t new_queue[$];
  entry_t return_queue[$];
  held_t held[$];
  script_t script[$];
  logic [127:0] case_expected[$];
  int case_outputs = 0;

  bit calendar_auto = 1'b0;
  bit calendar_keeps = 1'b0;
  int return_delay_min = 2;
  int return_delay_max = 30;
  bit tx_refund = 1'b1;
  int tx_owed = 0;
  int tx_credits = 0;
  int rx_credits = 0;
  int link_pool = CALENDAR_POOL;
  int expect_latency = 0;
  int latency_max = 0;
  int latency_last = 0;
  int latency_seen[32];
  int latency_checked = 0;
  longint outputs = 0;
  longint new_outputs = 0;
  longint return_outputs = 0;
  longint last_output_cycle = 0;
  logic [31:0] last_output_arrival = '0;
  logic [127:0] last_output = '0;
  int script_stalls = 0;

  // calendar reset (cal_peer_up low)
  bit peer_request = 1'b1;
  int peer_down_edges = 0;
  longint peer_cutoff = -1;
  longint discarded = 0;
  int grants_since_rise = 0;
  int peer_rise_credits = 0;
  longint outputs_at_rise = 0;

  // engine reset tracking
  int release_edges = 1000;
  bit engine_down = 1'b0;
  bit link_seen = 1'b0;
  longint link_up_cycle = 0;
  int link_ups = 0;
  int link_delay = 0;

  // west port
  bit west_auto = 1'b0;
  int west_rate = 100;
  logic [127:0] west_queue[$];
  bit slot_full[2] = '{1'b0, 1'b0};
  logic [127:0] slot_descriptor[2] = '{128'd0, 128'd0};
  bit west_refill = 1'b0;
  bit phase_locked = 1'b0;
  logic phase_last = 1'b0;

  // traffic generation
  int traffic_flows[$];
  int hop_pool[6][$];
  int start_index_random = 0;
  logic [31:0] time_base = 32'h0100_0000;
  longint time_anchor = 0;
  int time_step = 16;
  longint serial = 0;
  int test_number = 0;

  // throughput window
  bit measuring = 1'b0;
  longint window_visits = 0;
  longint window_cycles = 0;

  function automatic logic [31:0] system_time();
    return time_base + 32'(longint'(time_step) * (cycle - time_anchor));
  endfunction

  function automatic void set_time(logic [31:0] value, int step);
    time_base = value;
    time_anchor = cycle;
    time_step = step;
  endfunction

  function automatic logic [63:0] next_buffer();
    serial++;
    return {8'hA5, 8'(test_number), 16'($urandom), 32'(serial)};
  endfunction

  function automatic logic [127:0] make_descriptor(logic [31:0] arrival, int length, int flow, int index);
    return {arrival, 14'(length), 10'(flow), 3'(index), 2'($urandom), 3'($urandom), next_buffer()};
  endfunction

  function automatic int pick_length();
    int draw = $urandom_range(0, 999);
    if (draw < 10) return 0;
    if (draw < 20) return $urandom_range(9000, 16383);
    if (draw < 600) return $urandom_range(64, 128);
    if (draw < 900) return $urandom_range(129, 512);
    return $urandom_range(1000, 1518);
  endfunction

  function automatic logic [127:0] new_descriptor();
    int flow = traffic_flows[$urandom_range(0, traffic_flows.size() - 1)];
    int index = 0;
    if ($urandom_range(0, 99) < start_index_random) index = $urandom_range(0, 7);
    return make_descriptor(system_time(), pick_length(), flow, index);
  endfunction

  // output of the engine
  function automatic void take_output(logic [127:0] out);
    entry_t source;
    bit found = 1'b0;
    bit from_return = 1'b0;
    int latency;

    if (new_queue.size() > 0 && new_queue[0].descriptor[63:0] === out[63:0]) begin
      source = new_queue.pop_front();
      found = 1'b1;
    end else if (return_queue.size() > 0 && return_queue[0].descriptor[63:0] === out[63:0]) begin
      source = return_queue.pop_front();
      found = 1'b1;
      from_return = 1'b1;
    end else if (peer_cutoff >= 0) begin
      // descriptors issued before the calendar reset may have been discarded
      int skip = 0;
      for (int i = 1; i < new_queue.size() && new_queue[i - 1].cycle <= peer_cutoff; i++) begin
        if (new_queue[i].descriptor[63:0] === out[63:0]) begin
          skip = i;
          break;
        end
      end
      if (skip > 0) begin
        discarded += skip;
        repeat (skip) void'(new_queue.pop_front());
        source = new_queue.pop_front();
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("descriptor on cal_tx that is not the next new one or the next return: %s", describe(out)));
      return;
    end

    check_visit(source.descriptor, out);
    outputs++;
    count[TX_OUT]++;
    last_output_cycle = cycle;
    last_output_arrival = source.descriptor[127:96];
    last_output = out;
    if (out[71:69] == 3'd7) begin
      if (out[68:67] == 2'd0) count[DONE_OUT]++;
      if (out[68:67] == 2'd1) count[QUEUE_DROPS]++;
      if (out[68:67] == 2'd2) count[LOSS_DROPS]++;
      if (out[68:67] == 2'd3) count[INVALID_PATHS]++;
    end
    if (measuring && out[68:67] != 2'd3) window_visits++;

    if (from_return) begin
      return_outputs++;
      latency = int'(cycle - source.cycle);
      latency_last = latency;
      if (latency >= 0 && latency < 32) latency_seen[latency]++;
      if (latency > latency_max) latency_max = latency;
      if (expect_latency > 0) begin
        latency_checked++;
        if (latency != expect_latency)
          fail($sformatf("return sampled at edge %0d left after edge %0d: latency %0d cycles, expected %0d",
                         source.cycle, cycle, latency, expect_latency));
      end
    end else begin
      new_outputs++;
    end

    if (case_expected.size() > 0) begin
      logic [127:0] expected = case_expected.pop_front();
      case_outputs++;
      if (out !== expected)
        fail($sformatf("case output %0d\n    expected %s\n    seen     %s", case_outputs, describe(expected), describe(out)));
    end

    // A descriptor taken while cal_peer_up is low is dropped, because its credit
    // is void once cal_peer_up rises again.
    if (calendar_auto && cal_peer_up && out[71:69] != 3'd7)
      held.push_back('{descriptor: out, due: cycle + $urandom_range(return_delay_min, return_delay_max)});
  endfunction

  // ---------------------------------------------------------------------------
  // Per-cycle monitors and drivers, all at the falling edge of clk_core
  // ---------------------------------------------------------------------------

  function automatic void flush_engine();
    new_queue.delete();
    return_queue.delete();
    reset_model();
    tx_credits = 0;
    tx_owed = 0;
    rx_credits = 0;
    link_seen = 1'b0;
    phase_locked = 1'b0;
  endfunction

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");
  logic link_last = 1'b0;
  logic rst_last = 1'b1;
  int fall_edges = 0;
  int link_target = 1;
  bit link_dropped = 1'b0;

  // Resets are driven a quarter cycle after a falling edge, so the monitors at
  // the falling edges see each change one cycle after it was made.
  task automatic set_engine_reset(input logic level);
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_n = level;
    if (!level) link_target = link_ups + 1;
  endtask

  function automatic void track_reset();
    if (trace && (cal_link_up !== link_last || rst_n !== rst_last || (fall_edges > 0 && fall_edges < 16)))
      $display("trace cycle %0d: rst_n %0d cal_link_up %0d ig_ready %0d ig_phase %0d", cycle, rst_n, cal_link_up, ig_ready, ig_phase);
    link_last = cal_link_up;

    // fall_edges counts the clk_core edges the engine has seen since rst_n fell
    if (!rst_n && rst_last) fall_edges = 1;
    else if (fall_edges > 0 && fall_edges < 1_000_000) fall_edges++;
    rst_last = rst_n;
    if (!rst_n) release_edges = 0;
    else if (release_edges < 1_000_000) release_edges++;
    if (fall_edges == 4) begin
      engine_down = 1'b1;
      link_dropped = 1'b0;
      flush_engine();
    end

    if (engine_down) begin
      if (cal_link_up === 1'b0) link_dropped = 1'b1;
      else if (!link_dropped) fail("cal_link_up still high 4 clk_core cycles after rst_n fell");
      if ((!rst_n || release_edges <= 4) && ig_phase !== 1'b0) fail("ig_phase high while the dividers are held");
      if (cal_link_up === 1'b1 && link_dropped) begin
        if (!rst_n) fail("cal_link_up rose while rst_n was low");
        engine_down = 1'b0;
        link_seen = 1'b1;
        link_up_cycle = cycle;
        link_delay = release_edges;
        link_ups++;
        tx_owed = link_pool;
        tx_credits = 0;
        rx_credits = 0;
        grants_since_rise = 0;
      end else begin
        if (ig_ready !== 1'b0) fail("ig_ready high while the engine is in reset");
        if (cal_tx_valid !== 1'b0) fail("cal_tx_valid high while the engine is in reset");
        if (cal_rx_credit !== 1'b0) fail("cal_rx_credit high while the engine is in reset");
      end
    end else if (link_seen && cal_link_up !== 1'b1) begin
      fail("cal_link_up fell without a reset");
      link_seen = 1'b0;
    end
  endfunction

  function automatic void track_peer();
    if (cal_peer_up != peer_request) begin
      cal_peer_up = peer_request;
      if (!peer_request) begin
        peer_down_edges = 0;
        peer_cutoff = cycle + 3;
        held.delete();
      end else begin
        tx_credits = 0;
        tx_owed = peer_rise_credits;
        rx_credits = 0;
        grants_since_rise = 0;
        outputs_at_rise = outputs;
      end
    end else if (!cal_peer_up) begin
      peer_down_edges++;
      // one register stage on cal_peer_up is allowed before the engine reacts
      if (peer_down_edges == 2) begin
        tx_credits = 0;
        tx_owed = 0;
        rx_credits = 0;
      end
      if (peer_down_edges >= 2) begin
        if (cal_tx_valid === 1'b1) fail("cal_tx_valid high while cal_peer_up is low");
        if (cal_rx_credit === 1'b1) fail("cal_rx_credit high while cal_peer_up is low");
      end
    end
  endfunction

  function automatic void fill_slots();
    for (int s = 0; s < 2; s++) begin
      if (!slot_full[s] && $urandom_range(1, 100) <= west_rate) begin
        if (west_queue.size() > 0) begin
          slot_descriptor[s] = west_queue.pop_front();
          slot_full[s] = 1'b1;
        end else if (west_auto && traffic_flows.size() > 0) begin
          slot_descriptor[s] = new_descriptor();
          slot_full[s] = 1'b1;
        end
      end
    end
    ig_valid = {slot_full[1], slot_full[0]};
    ig_desc = {slot_full[1] ? slot_descriptor[1] : 128'd0, slot_full[0] ? slot_descriptor[0] : 128'd0};
  endfunction

  function automatic void drive_west();
    if (west_refill) begin
      fill_slots();
      west_refill = 1'b0;
    end

    if (!rst_n || (fall_edges > 0 && fall_edges <= 6)) phase_locked = 1'b0;
    else if (phase_locked) begin
      if (ig_phase === phase_last) fail($sformatf("ig_phase stayed at %0d for two clk_core cycles", phase_last));
    end else if (ig_phase === 1'b1) phase_locked = 1'b1;
    phase_last = ig_phase;

    // the coming clk_core edge is a clk_half rising edge
    if (ig_phase === 1'b1) begin
      if (ig_ready === 1'b1) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_full[s]) begin
            new_queue.push_back('{descriptor: slot_descriptor[s], cycle: cycle + 1});
            count[NEW_IN]++;
            slot_full[s] = 1'b0;
          end
        end
      end
      west_refill = 1'b1;
    end
  endfunction

  function automatic void drive_east();
    bit pair_credit = 1'b0;
    bit sent = 1'b0;
    bit up = cal_link_up === 1'b1 && cal_peer_up;

    // transmit side: the engine needs a credit from an earlier edge
    if (cal_tx_valid === 1'b1) begin
      if (tx_credits <= 0 && !(cal_peer_up == 1'b0 && peer_down_edges < 2))
        fail("cal_tx_valid without a transmit credit");
      tx_credits--;
      if (cal_peer_up || peer_down_edges < 2) take_output(cal_tx_desc);
      if (tx_refund) tx_owed++;
    end

    // receive side
    cal_rx_valid = 1'b0;
    if (script.size() > 0) begin
      if (script[0].forced) begin
        cal_rx_valid = 1'b1;
        cal_rx_desc = script[0].descriptor;
        void'(script.pop_front());
      end else if (!script[0].valid) begin
        void'(script.pop_front());
      end else if (up && rx_credits > 0) begin
        cal_rx_valid = 1'b1;
        cal_rx_desc = script[0].descriptor;
        pair_credit = script[0].pair_credit;
        void'(script.pop_front());
        sent = 1'b1;
      end else begin
        script_stalls++;
      end
    end else if (calendar_auto && !calendar_keeps && up && rx_credits > 0) begin
      for (int i = 0; i < held.size(); i++) begin
        if (held[i].due <= cycle) begin
          logic [127:0] descriptor = held[i].descriptor;
          descriptor[68:67] = 2'($urandom);
          cal_rx_valid = 1'b1;
          cal_rx_desc = descriptor;
          held.delete(i);
          sent = 1'b1;
          break;
        end
      end
    end
    if (sent) begin
      rx_credits--;
      return_queue.push_back('{descriptor: cal_rx_desc, cycle: cycle + 1});
      count[RETURNS_IN]++;
    end

    // transmit credits to the engine
    cal_tx_credit = 1'b0;
    if (up) begin
      if (pair_credit) cal_tx_credit = 1'b1;
      else if (tx_owed > 0) begin
        cal_tx_credit = 1'b1;
        tx_owed--;
      end
    end
    if (cal_tx_credit) begin
      tx_credits++;
      count[TX_CREDITS]++;
    end

    // recirculation credits from the engine
    if (cal_rx_credit === 1'b1 && !engine_down) begin
      count[RX_CREDITS]++;
      if (cal_peer_up) begin
        rx_credits++;
        grants_since_rise++;
      end
    end
    if (rx_credits > RECIRC_DEPTH) fail($sformatf("%0d recirculation credits outstanding", rx_credits));
  endfunction

  // Outputs are judged only once the power-up reset has acted (two
  // synchronizer stages and the domain reset register). Gate-level runs start
  // from random register values, and cal_tx_valid may be 1 before that.
  int power_up_edges = 0;

  always @(negedge clk_core) begin
    if (!scan_clocked && power_up_edges < 4) begin
      if (!rst_n) power_up_edges++;
    end else if (!scan_clocked) begin
      track_reset();
      track_peer();
      drive_west();
      drive_east();
      if (measuring) window_cycles++;
    end
    if (trace && measuring && cal_tx_valid !== 1'b1)
      $display("trace cycle %0d: no output; ig_ready %0d phase %0d slots %0d%0d held %0d rx %0d tx %0d new %0d returns %0d",
               cycle, ig_ready, ig_phase, slot_full[1], slot_full[0], held.size(), rx_credits, tx_credits,
               new_queue.size(), return_queue.size());
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic request_at_edge = 1'b0;
  logic ack_last = 1'b0;
  logic [31:0] rdata_last = '0;
  logic error_last = 1'b0;
  int register_reset_edges = 0;
  int answers = 0;
  longint request_cycle = 0;
  longint acknowledge_cycle = 0;

  always @(posedge clk_reg) request_at_edge <= reg_req;

  always @(negedge clk_reg) begin
    if (!rst_reg_n) begin
      if (register_reset_edges < 1_000_000) register_reset_edges++;
      if (register_reset_edges >= 3 && (reg_ack !== 1'b0 || reg_error !== 1'b0 || reg_rdata !== 32'd0))
        fail("reg_ack, reg_error or reg_rdata not 0 during rst_reg_n");
    end else begin
      register_reset_edges = 0;
      if (reg_ack === 1'b1 && ack_last !== 1'b1 && request_at_edge !== 1'b1) fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && ack_last === 1'b1 && request_at_edge === 1'b1) fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && ack_last === 1'b1 && (reg_rdata !== rdata_last || reg_error !== error_last))
        fail("reg_rdata or reg_error changed while reg_ack was high");
    end
    if (reg_ack === 1'b1 && ack_last !== 1'b1) answers++;
    ack_last = reg_ack;
    rdata_last = reg_rdata;
    error_last = reg_error;
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error, input bit aligned = 1'b0);
    int waited = 0;
    if (!aligned) @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    request_cycle = cycle;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", address));
    read_data = reg_rdata;
    error = reg_error;
    if (write && reg_ack === 1'b1 && reg_rdata !== 32'd0) fail($sformatf("write of 0x%04h returned reg_rdata %08h", address, reg_rdata));
    reg_req = 1'b0;
    reg_write = 1'b0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < 20) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack === 1'b1) fail("reg_ack stayed high after reg_req fell");
    acknowledge_cycle = cycle;
  endtask

  function automatic void apply_command(logic [31:0] command);
    int table_number = command[18:16];
    int index = command[9:0];
    count[TABLE_COMMANDS]++;
    if (!command[31]) return;
    case (table_number)
      PATH: begin
        path_table[index & ~2] = {staging[1], staging[0]};
        path_table[index | 2] = {staging[3], staging[2]};
        path_known[index & ~2] = 1'b1;
        path_known[index | 2] = 1'b1;
      end
      PROFILE: begin
        profile_table[index] = {staging[3], staging[2], staging[1], staging[0]};
        profile_known[index] = 1'b1;
      end
      STATE: begin
        if (pending_state && index == pending_hop) begin
          state_table[index] = pending_value;
          last_writer[index] = cycle;
          pending_state = 1'b0;
        end else if (!pending_seen_by_visit || index != pending_hop) begin
          state_table[index] = {staging[1], staging[0]};
        end
      end
      SOURCE: source_table[index] = {staging[1], staging[0]};
      default: ;
    endcase
  endfunction

  function automatic void mirror_write(logic [15:0] address, logic [31:0] data);
    if (address == ADDR_CONTROL) control_enable = data[0];
    else if (address == ADDR_SEED) begin
      seed_value = data;
      visit_random = data == 32'd0 ? 32'd1 : data;
    end else if (address >= ADDR_DATA0 && address <= ADDR_DATA3) staging[(address - ADDR_DATA0) / 4] = data;
    else if (address == ADDR_COMMAND) apply_command(data);
    else if (address >= ADDR_COUNTER && address < ADDR_COUNTER + 128) begin
      int n = (address - ADDR_COUNTER) / 4;
      count[n] = 0;
      if (n == WAITED) begin
        waited_used = 0;
        waited_all = 0;
      end
      if (n == WAIT_SUM) begin
        wait_sum_used = 0;
        wait_sum_all = 0;
      end
      if (n == SERVICE_SUM) begin
        service_sum_used = 0;
        service_sum_all = 0;
      end
    end
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    register_access(1'b1, address, data, read_data, error);
    if (error !== expect_error)
      fail($sformatf("write of %08h to 0x%04h answered reg_error %0d, expected %0d", data, address, error, expect_error));
    if (!error) mirror_write(address, data);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    register_access(1'b0, address, 32'd0, data, error);
    if (error !== expect_error)
      fail($sformatf("read of 0x%04h answered reg_error %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%04h gave %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  function automatic logic [31:0] command_word(bit write, int table_number, int index);
    return {write, 12'd0, 3'(table_number), 6'd0, 10'(index)};
  endfunction

  task automatic table_write(input int table_number, input int index, input logic [127:0] data);
    write_register(ADDR_DATA0, data[31:0]);
    write_register(ADDR_DATA1, data[63:32]);
    if (table_number == PATH || table_number == PROFILE) begin
      write_register(ADDR_DATA2, data[95:64]);
      write_register(ADDR_DATA3, data[127:96]);
    end
    write_register(ADDR_COMMAND, command_word(1'b1, table_number, index));
  endtask

  task automatic table_read(input int table_number, input int index, output logic [127:0] data);
    write_register(ADDR_COMMAND, command_word(1'b0, table_number, index));
    read_register(ADDR_DATA0, data[31:0]);
    read_register(ADDR_DATA1, data[63:32]);
    if (table_number == PATH || table_number == PROFILE) begin
      read_register(ADDR_DATA2, data[95:64]);
      read_register(ADDR_DATA3, data[127:96]);
    end else begin
      data[127:64] = '0;
    end
  endtask

  task automatic table_expect(input int table_number, input int index, input logic [127:0] expected,
                              input logic [127:0] mask = '1);
    logic [127:0] data;
    table_read(table_number, index, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("table %0d entry %0d read %032h, expected %032h (mask %032h)",
                     table_number, index, data, expected, mask));
  endtask

  task automatic counter_read(input int n, output logic [31:0] value);
    read_register(ADDR_COUNTER + 16'(4 * n), value);
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_link(input int limit = 4000);
    int waited = 0;
    while (!(link_ups >= link_target && !engine_down) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!(link_ups >= link_target && !engine_down)) fail("cal_link_up did not rise after rst_n");
  endtask

  task automatic wait_status();
    logic [31:0] status = '0;
    int polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0]) fail("STATUS did not show initialization done");
  endtask

  task automatic expect_rx_credits(input int expected);
    wait_cycles(40);
    if (grants_since_rise != expected)
      fail($sformatf("%0d recirculation credits granted after initialization, expected %0d", grants_since_rise, expected));
  endtask

  // First reset of a run: both resets low from time 0. A later scenario of a
  // chained run starts from an rst_n pulse alone.
  task automatic start_engine(input int pool = CALENDAR_POOL);
    link_pool = pool;
    if (link_ups > 0) begin
      pulse_engine_reset();
    end else begin
      repeat (6) @(negedge clk_reg);
      rst_reg_n = 1'b1;
      set_engine_reset(1'b1);
    end
    wait_link();
    expect_rx_credits(RECIRC_DEPTH);
    wait_status();
  endtask

  task automatic pulse_engine_reset(input int low_cycles = 3);
    set_engine_reset(1'b0);
    wait_cycles(low_cycles - 1);
    set_engine_reset(1'b1);
  endtask

  task automatic drain(input int limit = 20000);
    int waited = 0;
    while ((new_queue.size() > 0 || return_queue.size() > 0 || held.size() > 0 || script.size() > 0 ||
            west_queue.size() > 0 || slot_full[0] || slot_full[1] || west_auto) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d new, %0d returns in the engine, %0d held, %0d scripted, %0d presented",
                     new_queue.size(), return_queue.size(), held.size(), script.size(),
                     int'(slot_full[0]) + int'(slot_full[1]) + west_queue.size()));
    wait_cycles(20);
  endtask

  function automatic void push_return(logic [127:0] descriptor, bit pair_credit = 1'b0);
    script.push_back('{valid: 1'b1, forced: 1'b0, pair_credit: pair_credit, descriptor: descriptor});
  endfunction

  function automatic void push_gap(int n = 1);
    repeat (n) script.push_back('{valid: 1'b0, forced: 1'b0, pair_credit: 1'b0, descriptor: 128'd0});
  endfunction

  // Returns one descriptor and waits for it to leave the engine.
  task automatic return_one(input logic [127:0] descriptor, output logic [127:0] out);
    longint outputs_before = outputs;
    int waited = 0;
    push_return(descriptor);
    while (outputs == outputs_before && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (outputs == outputs_before) fail($sformatf("no output for the return %s", describe(descriptor)));
    out = cal_tx_desc;
  endtask

  // tables
  function automatic logic [63:0] make_path(int length, int hop0, int hop1 = 0, int hop2 = 0, int hop3 = 0, int hop4 = 0, int hop5 = 0);
    return {7'd0, 3'(length), 9'(hop5), 9'(hop4), 9'(hop3), 9'(hop2), 9'(hop1), 9'(hop0)};
  endfunction

  function automatic logic [127:0] make_profile(logic [15:0] rate, int delay, int limit, int loss, int jitter);
    return {20'd0, 20'(jitter), 16'(loss), 26'(limit), 30'(delay), rate};
  endfunction

  function automatic logic [127:0] random_profile();
    int draw = $urandom_range(0, 9);
    logic [15:0] rate = draw < 6 ? RATE_100G : (draw < 9 ? RATE_40G : RATE_25G);
    return make_profile(rate, $urandom_range(100, 3000), $urandom_range(2000, 20000),
                        $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 1000), $urandom_range(0, 1500));
  endfunction

  function automatic logic [63:0] random_path(int length);
    int hops[6];
    for (int k = 0; k < 6; k++) hops[k] = hop_pool[k][$urandom_range(0, hop_pool[k].size() - 1)];
    return make_path(length, hops[0], hops[1], hops[2], hops[3], hops[4], hops[5]);
  endfunction

  // Index of the last hop of a flow's path, or any index for an invalid path.
  function automatic int last_index(int flow);
    int length = path_table[flow][56:54];
    if (length == 0 || length == 7) return $urandom_range(0, 5);
    return length - 1;
  endfunction

  function automatic int traffic_hop(int index, int j);
    return 4 * (20 + 8 * index + j) + ((j % 2) != 0 ? 2 : 0);
  endfunction

  // Writes profiles for hops_per_index hops per path index and paths for flow_count flows.
  task automatic setup_traffic(input int flow_count, input int hops_per_index, input bit invalid_flows);
    int lengths[$];
    traffic_flows.delete();
    for (int k = 0; k < 6; k++) begin
      hop_pool[k].delete();
      for (int j = 0; j < hops_per_index; j++) begin
        hop_pool[k].push_back(traffic_hop(k, j));
        table_write(PROFILE, traffic_hop(k, j), random_profile());
      end
    end
    for (int i = 0; i < flow_count; i++) lengths.push_back(i < 6 ? i + 1 : $urandom_range(1, 6));
    for (int p = 0; p < flow_count / 2; p++) begin
      int flow = 64 + (p / 2) * 4 + (p % 2);
      table_write(PATH, flow, {random_path(lengths[2 * p + 1]), random_path(lengths[2 * p])});
      traffic_flows.push_back(flow);
      traffic_flows.push_back(flow | 2);
    end
    if (invalid_flows) begin
      table_write(PATH, 8, {random_path(7), random_path(0)});
      traffic_flows.push_back(8);
      traffic_flows.push_back(10);
    end
  endtask

  task automatic check_counters(input bit check_forwarded = 1'b0, input bit visits_known = 1'b1);
    logic [31:0] value;
    for (int n = 0; n < 32; n++) begin
      bit exact = 1'b0;
      case (n)
        NEW_IN, RETURNS_IN, TX_OUT, PEER_DISCARDS, TABLE_COMMANDS, RX_CREDITS, TX_CREDITS: exact = 1'b1;
        VISITS, IDLE_STATES, DONE_OUT, QUEUE_DROPS, LOSS_DROPS, INVALID_PATHS, 16, 17, 18, 19, 20, 21:
          exact = visits_known;
        FORWARDED: exact = check_forwarded;
        default: ;
      endcase
      if (!exact && !(visits_known && (n == WAITED || n == WAIT_SUM || n == SERVICE_SUM))) continue;
      counter_read(n, value);
      if (exact) begin
        if (value !== 32'(count[n])) fail($sformatf("COUNTER%0d is %0d, the scoreboard counted %0d", n, value, count[n]));
      end else if (n == WAITED) begin
        if (value !== 32'(waited_used) && value !== 32'(waited_all))
          fail($sformatf("WAITED is %0d, expected %0d (drops excluded) or %0d", value, waited_used, waited_all));
      end else if (n == WAIT_SUM) begin
        if (value !== 32'(wait_sum_used) && value !== 32'(wait_sum_all))
          fail($sformatf("WAIT_SUM is %0d, expected %0d (drops excluded) or %0d", value, wait_sum_used, wait_sum_all));
      end else if (n == SERVICE_SUM) begin
        if (value !== 32'(service_sum_used) && value !== 32'(service_sum_all))
          fail($sformatf("SERVICE_SUM is %0d, expected %0d (drops excluded) or %0d", value, service_sum_used, service_sum_all));
      end
    end
  endtask

  // Credits register while nothing is in flight. Bits 7:0 stop at 255.
  task automatic check_credits_idle();
    logic [31:0] value;
    logic [7:0] shown = tx_credits > 255 ? 8'hFF : 8'(tx_credits);
    read_register(ADDR_CREDITS, value);
    if (value[7:0] != shown || value[15:8] != 8'd0 || value[23:16] != 8'd0 || value[31:24] != 8'(rx_credits))
      fail($sformatf("CREDITS is %08h with %0d transmit credits held, expected %02h%02h%02h%02h",
                     value, tx_credits, 8'(rx_credits), 8'd0, 8'd0, shown));
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [47:0] setup_words[4096];
  logic [127:0] input_words[4096];
  logic [127:0] output_words[4096];
  logic [63:0] service_words[1 + 32 * 128];
  logic [63:0] source_words[1 + 32 * 1024];
  int source_written[$];

  task automatic load_setup(input string name);
    int total;
    $readmemh({"tests/cases/", name, ".setup.hex"}, setup_words);
    total = int'(setup_words[0]);
    if (total < 1 || total > 4095) fail($sformatf("case %s: setup count %0d", name, total));
    source_written.delete();
    for (int i = 1; i <= total; i++) begin
      logic [15:0] address = setup_words[i][47:32];
      logic [31:0] data = setup_words[i][31:0];
      write_register(address, data);
      if (address == ADDR_COMMAND && data[31] && data[18:16] == 3'(SOURCE)) source_written.push_back(int'(data[9:0]));
    end
  endtask

  task automatic run_case(input string name, input bit back_to_back);
    int total;
    int waited = 0;
    longint outputs_before = outputs;
    load_setup(name);
    $readmemh({"tests/cases/", name, ".in.hex"}, input_words);
    $readmemh({"tests/cases/", name, ".out.hex"}, output_words);
    total = int'(input_words[0]);
    if (total < 1 || total > 4095 || output_words[0] != input_words[0])
      fail($sformatf("case %s: %0d inputs against %0d outputs", name, input_words[0], output_words[0]));
    calendar_auto = 1'b0;
    case_outputs = 0;
    for (int i = 1; i <= total; i++) begin
      case_expected.push_back(output_words[i]);
      push_return(input_words[i]);
      if (!back_to_back) push_gap($urandom_range(1, 3));
    end
    while (outputs - outputs_before < total && waited < 20 * total + 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (outputs - outputs_before != total) fail($sformatf("case %s: %0d outputs of %0d", name, outputs - outputs_before, total));
    wait_cycles(50);
    if (outputs - outputs_before != total) fail($sformatf("case %s: %0d outputs, more than the %0d expected", name, outputs - outputs_before, total));
    $display("case %s: %0d descriptors compared", name, case_outputs);
    case_expected.delete();
  endtask

  task automatic run_service_case(input string name);
    logic [31:0] sweeps = '0;
    logic [31:0] previous;
    logic [127:0] data;
    int total;
    int polls = 0;
    int base;
    load_setup(name);
    $readmemh({"tests/cases/", name, ".svc.hex"}, service_words);
    $readmemh({"tests/cases/", name, ".src.hex"}, source_words);
    total = int'(service_words[0]);
    if (total < 1 || total > 32 || source_words[0] != service_words[0])
      fail($sformatf("case %s: %0d service sweeps against %0d source sweeps", name, service_words[0], source_words[0]));

    write_register(ADDR_CONTROL, 32'd1);
    do begin
      counter_read(SWEEPS, sweeps);
      polls++;
    end while (sweeps < 2 && polls < 400);
    write_register(ADDR_CONTROL, 32'd0);
    do begin
      previous = sweeps;
      #3000;
      counter_read(SWEEPS, sweeps);
    end while (sweeps != previous);
    $display("case %s: generators stopped after %0d sweeps", name, sweeps);
    if (sweeps < 2 || sweeps > total) begin
      fail($sformatf("case %s: %0d sweeps, the case holds 1 to %0d", name, sweeps, total));
      return;
    end

    base = 1 + (int'(sweeps) - 1) * 128;
    for (int w = 0; w < 128; w++) begin
      table_read(SERVICE, w, data);
      if (data[63:0] !== service_words[base + w])
        fail($sformatf("case %s: service word %0d after sweep %0d is %016h, expected %016h",
                       name, w, sweeps, data[63:0], service_words[base + w]));
    end
    base = 1 + (int'(sweeps) - 1) * 1024;
    foreach (source_written[i]) begin
      table_read(SOURCE, source_written[i], data);
      if (data[63:0] !== source_words[base + source_written[i]])
        fail($sformatf("case %s: source word %0d after sweep %0d is %016h, expected %016h",
                       name, source_written[i], sweeps, data[63:0], source_words[base + source_written[i]]));
    end
    $display("case %s: 128 service words and %0d source words compared", name, source_written.size());
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Active sources on the neighbours of traffic hops, so that the lanes write the
  // service words that traffic reads in every sweep.
  task automatic setup_generators(input int hops);
    for (int i = 0; i < hops; i++) begin
      int word = 20 + 8 * (i % 6) + i / 6;
      int lane = (i % 2) != 0 ? 3 : 1;
      logic [27:0] sources[4];
      for (int s = 0; s < 4; s++)
        sources[s] = {1'($urandom), 7'($urandom_range(1, 127)), 4'($urandom_range(0, 5)), 4'($urandom_range(0, 5)),
                      12'($urandom_range(0, 6))};
      table_write(SOURCE, lane * 256 + 2 * word, {64'd0, RATE_40G[15:8], sources[1], sources[0]});
      table_write(SOURCE, lane * 256 + 2 * word + 1, {64'd0, RATE_40G[7:0], sources[3], sources[2]});
    end
  endtask

  task automatic run_workload();
    real figure;
    int window = 4096;
    start_engine();
    setup_traffic(24, 4, 1'b0);
    setup_generators(8);
    write_register(ADDR_CONTROL, 32'd1);

    set_time(32'h0100_0000, 400);
    return_delay_min = 2;
    return_delay_max = 24;
    calendar_auto = 1'b1;
    west_rate = 100;
    west_auto = 1'b1;
    wait_cycles(600);

    window_visits = 0;
    window_cycles = 0;
    measuring = 1'b1;
    wait_cycles(window);
    measuring = 1'b0;
    figure = real'(window_visits) / real'(window_cycles);
    $display("FIGURE visits_per_cycle %0.4f", figure);
    $display("workload: %0d visits in %0d cycles", window_visits, window_cycles);
    if (window_visits < window_cycles)
      fail($sformatf("%0d visits in %0d cycles while a visit was always waiting", window_visits, window_cycles));

    west_auto = 1'b0;
    drain();
    write_register(ADDR_CONTROL, 32'd0);
    check_counters(1'b1);
    $display("FIGURE cycles %0d", cycle);
    $display("workload: %0d outputs, %0d new, %0d returns, %0d done, %0d queue drops, %0d lost",
             outputs, new_outputs, return_outputs, count[DONE_OUT], count[QUEUE_DROPS], count[LOSS_DROPS]);
  endtask

  task automatic run_latency();
    logic [127:0] out;
    start_engine();
    setup_traffic(8, 2, 1'b1);
    set_time(32'h2000_0000, 16);
    calendar_auto = 1'b0;
    expect_latency = 8;

    // idle engine
    for (int i = 0; i < 12; i++) begin
      int flow = traffic_flows[$urandom_range(0, traffic_flows.size() - 1)];
      return_one(make_descriptor(system_time(), pick_length(), flow, $urandom_range(0, 5)), out);
      wait_cycles(20);
    end

    // new descriptors waiting at the merge do not delay a return
    // The calendar sends the forwarded new descriptors back, since the credit rule
    // holds a credit back for each one that it keeps.
    calendar_auto = 1'b1;
    west_rate = 100;
    west_auto = 1'b1;
    wait_cycles(50);
    for (int i = 0; i < 12; i++) begin
      int flow = traffic_flows[$urandom_range(0, traffic_flows.size() - 1)];
      return_one(make_descriptor(system_time(), pick_length(), flow, $urandom_range(0, 5)), out);
      wait_cycles($urandom_range(5, 25));
    end
    west_auto = 1'b0;
    drain();
    expect_latency = 0;
    $display("FIGURE recirc_latency_cycles %0d", latency_max);
    if (latency_checked < 24) fail($sformatf("only %0d latencies measured", latency_checked));
    check_counters();
  endtask

  task automatic run_cases(input string name);
    start_engine();
    set_time(32'h0, 16);
    run_case(name, name == "backtoback");
    check_counters();
  endtask

  task automatic run_service();
    logic [127:0] data;
    start_engine();
    // tables cleared by the reset, before any source is written
    for (int w = 0; w < 128; w += 9) table_expect(SERVICE, w, 128'd0);
    for (int i = 0; i < 1024; i += 73) table_expect(SOURCE, i, 128'd0);
    run_service_case("service_idle");
    pulse_engine_reset();
    wait_link();
    wait_status();
    run_service_case("service");
  endtask

  // reg_error cases; each must leave every register and table as it was
  task automatic check_register_errors();
    logic [31:0] data;
    logic [127:0] outputs_before;
    logic [15:0] unmapped[10] = '{16'h0018, 16'h001C, 16'h0034, 16'h0038, 16'h0040, 16'h00FC, 16'h0180,
                                  16'h0200, 16'h1000, 16'hFFFC};

    write_register(ADDR_DATA0, 32'h1111_1111);
    write_register(ADDR_DATA1, 32'h2222_2222);
    write_register(ADDR_DATA2, 32'h3333_3333);
    write_register(ADDR_DATA3, 32'h4444_4444);

    // address not a multiple of 4
    read_register(16'h0002, data, 1'b1);
    read_register(16'h0021, data, 1'b1);
    write_register(16'h000E, 32'h0BAD_0BAD, 1'b1);
    write_register(16'h0022, 32'h0BAD_0BAD, 1'b1);
    write_register(16'h0031, command_word(1'b1, PROFILE, 3), 1'b1);

    // not in the map
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, 1'b1);
      write_register(unmapped[i], 32'h0BAD_0BAD, 1'b1);
    end

    // read-only registers
    write_register(ADDR_ID, 32'h0BAD_0BAD, 1'b1);
    write_register(ADDR_STATUS, 32'h0, 1'b1);
    write_register(ADDR_NOW, 32'h0BAD_0BAD, 1'b1);
    write_register(ADDR_CREDITS, 32'h0, 1'b1);
    expect_register(ADDR_ID, ID_VALUE);

    // table commands naming no table, an index beyond the table, a service write
    for (int t = 5; t < 8; t++) begin
      write_register(ADDR_COMMAND, command_word(1'b0, t, 0), 1'b1);
      write_register(ADDR_COMMAND, command_word(1'b1, t, 0), 1'b1);
    end
    write_register(ADDR_COMMAND, command_word(1'b0, PROFILE, 512), 1'b1);
    write_register(ADDR_COMMAND, command_word(1'b1, PROFILE, 512 + traffic_hop(0, 0)), 1'b1);
    write_register(ADDR_COMMAND, command_word(1'b0, STATE, 1023), 1'b1);
    write_register(ADDR_COMMAND, command_word(1'b1, STATE, 512 + traffic_hop(1, 0)), 1'b1);
    write_register(ADDR_COMMAND, command_word(1'b0, SERVICE, 128), 1'b1);
    write_register(ADDR_COMMAND, command_word(1'b0, SERVICE, 1023), 1'b1);
    write_register(ADDR_COMMAND, command_word(1'b1, SERVICE, 5), 1'b1);

    // nothing changed
    expect_register(ADDR_SEED, SEED_RESET);
    expect_register(ADDR_DATA0, 32'h1111_1111);
    expect_register(ADDR_DATA1, 32'h2222_2222);
    expect_register(ADDR_DATA2, 32'h3333_3333);
    expect_register(ADDR_DATA3, 32'h4444_4444);
    table_expect(PROFILE, traffic_hop(0, 0), profile_table[traffic_hop(0, 0)]);
    table_expect(STATE, traffic_hop(1, 0), {64'd0, state_table[traffic_hop(1, 0)]});
  endtask

  // Reads of registers that move while traffic runs.
  task automatic check_moving_registers();
    logic [31:0] value;
    longint low;
    read_register(ADDR_CREDITS, value);
    if (value[31:24] > RECIRC_DEPTH || value[23:16] > RECIRC_DEPTH || value[7:0] > CALENDAR_POOL)
      fail($sformatf("CREDITS %08h out of range during traffic", value));
    low = count[VISITS];
    counter_read(VISITS, value);
    if (value < 32'(low) || value > 32'(count[VISITS] + 12))
      fail($sformatf("VISITS read %0d during traffic, outside %0d to %0d", value, low, count[VISITS] + 12));
    low = count[TX_OUT];
    counter_read(TX_OUT, value);
    if (value < 32'(low) || value > 32'(count[TX_OUT]))
      fail($sformatf("TX_OUT read %0d during traffic, outside %0d to %0d", value, low, count[TX_OUT]));
    expect_register(ADDR_CONTROL, {31'd0, control_enable});
    expect_register(ADDR_SEED, seed_value);
  endtask

  // A state write issued among back-to-back visits to its hop.
  task automatic state_write_in_flight();
    int hop = 300;
    int flow = 900;
    logic [63:0] value;
    logic [127:0] data;
    table_write(PROFILE, hop, make_profile(RATE_100G, 100, LIMIT_MAX, 0, 0));
    table_write(PATH, flow, {make_path(1, hop), make_path(1, hop)});
    traffic_flows.delete();
    traffic_flows.push_back(flow);
    set_time(32'h3000_0000, 16);
    value = {1'b1, 4'd0, 27'd1234, system_time() + 32'd150_000};
    write_register(ADDR_DATA0, value[31:0]);
    write_register(ADDR_DATA1, value[63:32]);

    west_rate = 100;
    west_auto = 1'b1;
    wait_cycles(100);
    pending_hop = hop;
    pending_value = value;
    pending_seen_by_visit = 1'b0;
    pending_state = 1'b1;
    write_register(ADDR_COMMAND, command_word(1'b1, STATE, hop));
    if (!pending_seen_by_visit) fail("no visit after the state write saw the written state");
    wait_cycles(100);
    west_auto = 1'b0;
    drain();
    pending_seen_by_visit = 1'b0;
    table_expect(STATE, hop, {64'd0, state_table[hop]});
  endtask

  // A state read placed in the one free slot just ahead of the first visit
  // in 15.9 ms to a hop; the visit must start at its own arrival.
  task automatic state_read_between_visits();
    int hop = 304;
    int flow = 904;
    int invalid_flow = 8;
    logic [127:0] out;
    logic [63:0] old_state;
    logic [31:0] later;
    logic [31:0] data0;
    logic [31:0] data1;
    int stalls;
    table_write(PROFILE, hop, make_profile(RATE_100G, 100, 20000, 0, 0));
    table_write(PATH, flow, {make_path(1, hop), make_path(1, hop)});
    set_time(32'h4000_0000, 16);
    return_one(make_descriptor(system_time(), 1000, flow, 0), out);
    old_state = state_table[hop];
    wait_cycles(30);

    stalls = script_stalls;
    later = system_time() + 32'd238_500_000;
    for (int i = 0; i < 1200; i++) push_return(make_descriptor(later + 32'(i), 64, invalid_flow, 0));
    push_gap();
    push_return(make_descriptor(later + 32'd1300, 700, flow, 0));
    for (int i = 0; i < 4; i++) push_return(make_descriptor(later + 32'd1400 + 32'(i), 64, invalid_flow, 0));
    wait_cycles(100);
    write_register(ADDR_COMMAND, command_word(1'b0, STATE, hop));
    if (script.size() > 0) fail("the state read was answered before its free slot came");
    if (script_stalls != stalls) fail("returns at one a cycle ran out of recirculation credits, so the free slot moved");
    read_register(ADDR_DATA0, data0);
    read_register(ADDR_DATA1, data1);
    if ({data1, data0} !== old_state)
      fail($sformatf("state read in the slot before the visit gave %016h, expected %016h", {data1, data0}, old_state));
    drain();
  endtask

  // State reads of a hop with no visit in flight, then with one visit 1 to 4 slots
  // ahead, so that the read takes the state that the visit writes.
  task automatic state_read_near_visits();
    int hop = 312;
    int flow = 912;
    int invalid_flow = 8;
    logic [31:0] start;
    logic [31:0] data0;
    logic [31:0] data1;
    int stalls;
    table_write(PROFILE, hop, make_profile(RATE_100G, 100, LIMIT_MAX, 0, 0));
    table_write(PATH, flow, {make_path(1, hop), make_path(1, hop)});
    set_time(32'h5000_0000, 16);

    // nothing in flight
    write_register(ADDR_COMMAND, command_word(1'b0, STATE, hop));
    read_register(ADDR_DATA0, data0);
    read_register(ADDR_DATA1, data1);
    if ({data1, data0} !== state_table[hop])
      fail($sformatf("state read of an idle hop gave %016h, expected %016h", {data1, data0}, state_table[hop]));

    for (int distance = 1; distance <= 4; distance++) begin
      stalls = script_stalls;
      start = system_time() + 32'd1000;
      for (int i = 0; i < 1200; i++) push_return(make_descriptor(start + 32'(i), 64, invalid_flow, 0));
      push_return(make_descriptor(start + 32'd1300, 200 * distance, flow, 0));
      for (int i = 1; i < distance; i++) push_return(make_descriptor(start + 32'd1300 + 32'(i), 64, invalid_flow, 0));
      push_gap();
      for (int i = 0; i < 4; i++) push_return(make_descriptor(start + 32'd1400 + 32'(i), 64, invalid_flow, 0));
      wait_cycles(100);
      write_register(ADDR_COMMAND, command_word(1'b0, STATE, hop));
      if (script.size() > 0) fail($sformatf("state read at distance %0d was answered before its free slot came", distance));
      if (script_stalls != stalls) fail("returns at one a cycle ran out of recirculation credits, so the free slot moved");
      read_register(ADDR_DATA0, data0);
      read_register(ADDR_DATA1, data1);
      if ({data1, data0} !== state_table[hop])
        fail($sformatf("state read %0d slots behind a visit gave %016h, expected %016h",
                       distance, {data1, data0}, state_table[hop]));
      drain();
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [127:0] data;
    logic [127:0] word;
    start_engine();

    // reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'd1, 32'd1);
    expect_register(ADDR_CONTROL, 32'd0);
    expect_register(ADDR_SEED, SEED_RESET);
    check_credits_idle();
    foreach (count[n]) if (n <= TABLE_COMMANDS && n != SCRUB_SLOTS) expect_register(ADDR_COUNTER + 16'(4 * n), 32'd0);

    setup_traffic(12, 2, 1'b1);
    check_register_errors();

    // round trips while idle
    word = {$urandom, $urandom, $urandom, $urandom};
    table_write(PATH, 1001, word);
    table_expect(PATH, 1003, word);
    table_expect(PATH, 1001, word);
    word = {$urandom, $urandom, $urandom, $urandom};
    table_write(PROFILE, 511, word);
    table_expect(PROFILE, 511, word);
    // Keep the departure within 2^29 ticks of NOW, since the scrub clears a valid state 2^30 ticks behind.
    read_register(ADDR_NOW, value);
    word = {$urandom, $urandom, $urandom, value ^ {3'd0, 29'($urandom)}};
    table_write(STATE, 510, word);
    write_register(ADDR_DATA2, 32'hFFFF_FFFF);
    write_register(ADDR_DATA3, 32'hFFFF_FFFF);
    write_register(ADDR_COMMAND, command_word(1'b0, STATE, 510));
    expect_register(ADDR_DATA0, word[31:0]);
    expect_register(ADDR_DATA1, word[63:32]);
    expect_register(ADDR_DATA2, 32'd0);
    expect_register(ADDR_DATA3, 32'd0);
    word = {$urandom, $urandom, $urandom, $urandom};
    table_write(SOURCE, 3 * 256 + 201, word);
    write_register(ADDR_DATA0, ~word[31:0]);
    write_register(ADDR_DATA1, ~word[63:32]);
    table_expect(SOURCE, 3 * 256 + 201, {64'd0, word[63:0]});
    table_expect(SOURCE, 3 * 256 + 201, {64'd0, word[63:0]});
    table_expect(SERVICE, traffic_hop(2, 0) / 4, 128'd0);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 32'd1);
    write_register(ADDR_CONTROL, 32'd0);
    expect_register(ADDR_CONTROL, 32'd0);
    write_register(ADDR_SEED, 32'h1234_5678);
    expect_register(ADDR_SEED, 32'h1234_5678);
    write_register(ADDR_SEED, 32'h0);
    expect_register(ADDR_SEED, 32'h0);
    write_register(ADDR_SEED, 32'hC0FF_EE11);

    // tables and registers while traffic runs with the generators on
    write_register(ADDR_CONTROL, 32'd1);
    set_time(32'h0800_0000, 32);
    start_index_random = 10;
    calendar_auto = 1'b1;
    west_rate = 60;
    west_auto = 1'b1;
    wait_cycles(200);
    for (int round = 0; round < 3; round++) begin
      int flow = 900 + 4 * round;
      int hop = 400 + round;
      int lane = round + 1;
      int address = 20 + 2 * round;
      word = {$urandom, $urandom, $urandom, $urandom};
      table_write(PATH, flow, word);
      table_expect(PATH, flow | 2, word);
      word = {$urandom, $urandom, $urandom, $urandom};
      table_write(PROFILE, hop, word);
      table_expect(PROFILE, hop, word);
      // Keep the departure within 2^29 ticks of NOW, since the scrub clears a valid state 2^30 ticks behind.
      read_register(ADDR_NOW, value);
      word = {64'd0, $urandom, value ^ {3'd0, 29'($urandom)}};
      table_write(STATE, hop + 20, word);
      table_expect(STATE, hop + 20, word);
      // sources with code 0 and timer 0 toggle their on bit in every sweep
      word = {64'd0, 8'($urandom), 28'd0, 28'd0};
      table_write(SOURCE, lane * 256 + address, word);
      table_expect(SOURCE, lane * 256 + address, word, {64'd0, 8'hFF, 1'b0, 27'h7FF_FFFF, 1'b0, 27'h7FF_FFFF});
      table_expect(SERVICE, traffic_hop(round, 0) / 4, 128'd0, {64'd0, 16'd0, 16'hFFFF, 16'd0, 16'hFFFF});
      write_register(ADDR_DATA2, 32'h5A5A_0000 + round);
      expect_register(ADDR_DATA2, 32'h5A5A_0000 + round);
      check_moving_registers();
      read_register(ADDR_NOW, value);
    end

    // a rate-only source word reaches the service table in the next sweep
    table_write(SOURCE, 2 * 256 + 2 * 120, {64'd0, RATE_25G[15:8], 56'd0});
    table_write(SOURCE, 2 * 256 + 2 * 120 + 1, {64'd0, RATE_25G[7:0], 56'd0});
    #6000;
    table_expect(SERVICE, 120, {64'd0, 16'd0, RATE_25G, 32'd0}, {64'd0, 16'd0, 16'hFFFF, 32'd0});
    west_auto = 1'b0;
    drain();
    write_register(ADDR_CONTROL, 32'd0);
    check_counters();

    // NOW follows the last arrival by 16 ticks a cycle
    begin
      longint issued = last_output_cycle - 7;
      read_register(ADDR_NOW, value);
      if (value - last_output_arrival < 32'(16 * (request_cycle - issued - 2)) ||
          value - last_output_arrival > 32'(16 * (acknowledge_cycle - issued + 2)))
        fail($sformatf("NOW is %08h, last arrival %08h issued near cycle %0d, read between cycles %0d and %0d",
                       value, last_output_arrival, issued, request_cycle, acknowledge_cycle));
    end
    check_credits_idle();

    state_write_in_flight();
    state_read_between_visits();
    state_read_near_visits();
    check_counters();

    // counter clears
    write_register(ADDR_COUNTER + 4 * TX_OUT, 32'hFFFF_FFFF);
    expect_register(ADDR_COUNTER + 4 * TX_OUT, 32'd0);
    write_register(ADDR_COUNTER + 4 * VISITS, 32'd0);
    expect_register(ADDR_COUNTER + 4 * VISITS, 32'd0);
    write_register(ADDR_COUNTER + 4 * TABLE_COMMANDS, 32'd7);
    expect_register(ADDR_COUNTER + 4 * TABLE_COMMANDS, 32'd0);

    // the seed reloads the visit generator
    write_register(ADDR_SEED, 32'h0000_0000);
    traffic_flows.delete();
    traffic_flows.push_back(64);
    traffic_flows.push_back(66);
    west_rate = 30;
    west_auto = 1'b1;
    wait_cycles(300);
    west_auto = 1'b0;
    drain();
    check_counters();
  endtask

  task automatic run_scrub();
    int hop = 40;
    int flow = 200;
    int invalid_flow = 8;
    logic [127:0] out;
    logic [63:0] old_state;
    logic [31:0] start;
    logic [31:0] value;
    start_engine();
    table_write(PROFILE, hop, make_profile(RATE_100G, 500, 20000, 0, 0));
    table_write(PATH, flow, {make_path(1, hop), make_path(1, hop)});
    table_write(PATH, invalid_flow, {make_path(7, 1), make_path(0, 1)});
    calendar_auto = 1'b0;

    // a hop left idle while time moves on by 2^28 ticks a step
    start = 32'h1000_0000;
    set_time(start, 16);
    return_one(make_descriptor(start, 64, flow, 0), out);
    old_state = state_table[hop];
    table_expect(STATE, hop, {64'd0, old_state});
    for (int step = 1; step <= 4; step++) begin
      logic [31:0] arrival = step < 4 ? start + 32'(step) * 32'h1000_0000 : start + 32'h4000_0000 + 32'h0100_0000;
      return_one(make_descriptor(arrival, 64, invalid_flow, 0), out);
      wait_cycles(700);
      if (step == 3) table_expect(STATE, hop, {64'd0, old_state});
    end
    table_expect(STATE, hop, 128'd0);
    state_table[hop] = '0;
    counter_read(SCRUB_CLEARS, value);
    if (value != 32'd1) fail($sformatf("SCRUB_CLEARS is %0d after one stale state, expected 1", value));
    return_one(make_descriptor(start + 32'h4100_1000, 64, flow, 0), out);

    // saturated pipeline: every slot used for more than 65,535 cycles
    setup_traffic(12, 2, 1'b0);
    set_time(32'h5000_0000, 400);
    return_delay_min = 1;
    return_delay_max = 16;
    calendar_auto = 1'b1;
    west_rate = 100;
    west_auto = 1'b1;
    wait_cycles(67_000);
    west_auto = 1'b0;
    drain();
    counter_read(FORCED_SCRUBS, value);
    if (value < 32'd1) fail("FORCED_SCRUBS is 0 after 67,000 saturated cycles");
    $display("scrub: %0d forced scrubs after the saturated stretch", value);
    check_counters();

    // engine reset alone at a time base of 186 ms, then a hop that backs up
    calendar_auto = 1'b0;
    table_write(PROFILE, hop, make_profile(RATE_100M, 500, LIMIT_MAX, 0, 0));
    start = 32'd2_790_000_000;
    set_time(start, 16);
    for (int i = 0; i < 4; i++) return_one(make_descriptor(system_time(), 64, invalid_flow, 0), out);

    // The reset cuts a stream of returns in which every sixth visits the hop, so the
    // last state word read before it is valid and lies 2^30 to 2^31 ticks behind the
    // time 0 that the engine restarts from. A scrub slot left over from the reset
    // would clear and count it. The visits are six slots apart because the register file
    // gives all ones for a read on the edge that writes the same word.
    for (int i = 0; i < 60; i++)
      push_return(make_descriptor(system_time() + 32'(16 * i), 64, i % 6 == 0 ? flow : invalid_flow, 0));
    wait_cycles(40);
    pulse_engine_reset();
    wait_cycles(8);
    script.delete();

    // a return at the first recirculation credit after initialization
    expect_latency = 8;
    latency_checked = 0;
    push_return(make_descriptor(start, 64, flow, 0));
    wait_link();
    wait_cycles(40);
    if (latency_checked != 1) fail("the return at the first credit after rst_n did not leave");
    expect_latency = 0;
    wait_status();
    counter_read(SCRUB_CLEARS, value);
    if (value != 32'd0) fail($sformatf("SCRUB_CLEARS is %0d after rst_n, expected 0", value));
    for (int i = 0; i < 6; i++) begin
      return_one(make_descriptor(start + 32'(1000 * i), 1500, flow, 0), out);
      if (i > 0 && out[68:67] != 2'd0) fail("a visit to the backed-up hop did not leave forwarded");
      wait_cycles(700);
    end
    table_expect(STATE, hop, {64'd0, state_table[hop]});
    check_counters();
  endtask

  // In test mode every root follows clk_scan, so the engine runs as in func mode at the
  // scan period, with clk_half and clk_qtr equal to clk_scan. clk_core keeps running to
  // show that no root still follows it. The clk_core monitors are off for the phase.
  task automatic test_mode_phase();
    int edges = 0;
    int offered = 0;
    int outputs_seen = 0;

    // enter test mode under rst_n
    @(negedge clk_core);
    scan_clocked = 1'b1;
    rst_n = 1'b0;
    link_target = link_ups + 1;
    flush_engine();
    ig_valid = '0;
    cal_rx_valid = 1'b0;
    cal_tx_credit = 1'b0;
    wait_cycles(16);
    test_mode = 1'b1;
    repeat (6) @(negedge clk_scan);
    rst_n = 1'b1;

    // initialization counted in clk_scan cycles
    while (cal_link_up !== 1'b1 && edges < 1000) begin
      @(negedge clk_scan);
      edges++;
    end
    $display("resets: cal_link_up rose %0d clk_scan cycles after rst_n in test mode", edges);
    if (edges < SCAN_LINK_MIN || edges > SCAN_LINK_MAX)
      fail($sformatf("cal_link_up rose %0d clk_scan cycles after rst_n in test mode, expected %0d to %0d",
                     edges, SCAN_LINK_MIN, SCAN_LINK_MAX));

    // west pairs at every clk_scan edge with ig_ready, each of an invalid flow
    for (int i = 0; i < 40; i++) begin
      if (ig_ready === 1'b1 && offered < 16) begin
        ig_valid = 2'b11;
        ig_desc = {make_descriptor(32'(i), 64, 8, 0), make_descriptor(32'(i), 64, 10, 0)};
        offered += 2;
      end else begin
        ig_valid = '0;
      end
      cal_tx_credit = 1'b1;
      @(negedge clk_scan);
      if (cal_tx_valid === 1'b1) outputs_seen++;
    end
    ig_valid = '0;
    cal_tx_credit = 1'b0;
    repeat (40) begin
      @(negedge clk_scan);
      if (cal_tx_valid === 1'b1) outputs_seen++;
    end
    if (offered == 0) fail("ig_ready did not rise after initialization in test mode");
    if (outputs_seen != offered)
      fail($sformatf("%0d descriptors taken at the west port in test mode, %0d left at the east port",
                     offered, outputs_seen));

    // back to func mode, again under rst_n
    rst_n = 1'b0;
    repeat (4) @(negedge clk_scan);
    @(negedge clk_core);
    scan_clocked = 1'b0;
    wait (clk_scan == 1'b0);
    test_mode = 1'b0;
    wait_cycles(8);
    set_engine_reset(1'b1);
    wait_link();
    expect_rx_credits(RECIRC_DEPTH);
    wait_status();
  endtask

  // request held by hand, for a reset to cut
  task automatic raise_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic drop_request();
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  // Returns of the invalid flow 8 at one a cycle, so that a table command finds no slot.
  function automatic void push_stream(int length);
    for (int i = 0; i < length; i++) push_return(make_descriptor(system_time() + 32'(16 * i), 64, 8, 0));
  endfunction

  task automatic expect_staging(input logic [127:0] expected);
    for (int i = 0; i < 4; i++) expect_register(ADDR_DATA0 + 16'(4 * i), expected[32 * i +: 32]);
  endtask

  // rst_reg_n alone while a profile write waits for its slot
  task automatic reset_port_in_stream();
    int hop = 503;
    logic [127:0] word = {$urandom, $urandom, $urandom, $urandom | 32'd1};
    logic [31:0] read_data;
    bit error;
    int stalls;
    table_write(PROFILE, hop, ~word);
    for (int i = 0; i < 4; i++) write_register(ADDR_DATA0 + 16'(4 * i), word[32 * i +: 32]);

    stalls = script_stalls;
    push_stream(700);
    wait_cycles(20);
    raise_request(1'b1, ADDR_COMMAND, command_word(1'b1, PROFILE, hop));
    repeat (4) @(negedge clk_reg);
    if (reg_ack === 1'b1) fail("a profile write was answered while returns took every slot");
    rst_reg_n = 1'b0;
    drop_request();
    repeat (4) @(negedge clk_reg);

    // The old write can finish only after the last return, so an answer that comes
    // earlier did not wait for it, and an answer of 0 is the old write's.
    rst_reg_n = 1'b1;
    register_access(1'b0, ADDR_DATA0, 32'd0, read_data, error, 1'b1);
    if (script.size() > 0)
      fail("the first request after rst_reg_n was answered while the old profile write still waited for its slot");
    if (script_stalls != stalls) fail("returns at one a cycle ran out of recirculation credits, so the profile write found a slot");
    if (error || read_data !== word[31:0])
      fail($sformatf("the first read after rst_reg_n gave %08h with reg_error %0d, expected its own answer %08h",
                     read_data, error, word[31:0]));
    apply_command(command_word(1'b1, PROFILE, hop));
    table_expect(PROFILE, hop, profile_table[hop]);
    drain();
    counter_read(TABLE_COMMANDS, read_data);
    if (read_data !== 32'(count[TABLE_COMMANDS]))
      fail($sformatf("TABLE_COMMANDS is %0d after the profile write cut by rst_reg_n, the scoreboard counted %0d",
                     read_data, count[TABLE_COMMANDS]));
  endtask

  // rst_reg_n on a profile write that the core half has not yet taken. The reset
  // falls offset clk_reg cycles after the request rises, or before it if offset is
  // negative, and the request is dropped two cycles after it rose.
  task automatic reset_port_before_take(input int offset);
    int hop = 504;
    int fall = offset + 1;
    logic [127:0] old_word = profile_table[hop];
    logic [127:0] new_word = ~old_word;
    logic [127:0] data;
    logic [31:0] read_data;
    bit error;
    bit early;
    bit carried;
    string outcome;
    int stalls;
    for (int i = 0; i < 4; i++) write_register(ADDR_DATA0 + 16'(4 * i), new_word[32 * i +: 32]);

    stalls = script_stalls;
    push_stream(400);
    wait_cycles(20);
    @(negedge clk_reg);
    for (int t = 0; t < fall + 5; t++) begin
      if (t == fall) rst_reg_n = 1'b0;
      if (t == 1) begin
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = ADDR_COMMAND;
        reg_wdata = command_word(1'b1, PROFILE, hop);
      end
      if (t == 3) drop_request();
      @(negedge clk_reg);
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack for a profile write cut by rst_reg_n at offset %0d", offset));
    end

    // If the write was carried out, it found its slot only after the last return,
    // and the port must not have taken the read before that.
    rst_reg_n = 1'b1;
    register_access(1'b0, ADDR_COUNTER + 16'(4 * TABLE_COMMANDS), 32'd0, read_data, error, 1'b1);
    early = script.size() > 0;
    carried = read_data === 32'(count[TABLE_COMMANDS] + 1);
    if (error || (!carried && read_data !== 32'(count[TABLE_COMMANDS])))
      fail($sformatf("the first read after rst_reg_n at offset %0d gave TABLE_COMMANDS %0d with reg_error %0d, expected %0d or %0d",
                     offset, read_data, error, count[TABLE_COMMANDS], count[TABLE_COMMANDS] + 1));
    if (carried && early)
      fail($sformatf("the first request after rst_reg_n at offset %0d was answered while the cut profile write still waited for its slot",
                     offset));
    if (script_stalls != stalls) fail("returns at one a cycle ran out of recirculation credits, so the profile write found a slot");
    if (carried) apply_command(command_word(1'b1, PROFILE, hop));
    outcome = carried ? "took effect" : "had no effect";
    $display("resets: the profile write cut by rst_reg_n at offset %0d %s", offset, outcome);

    expect_register(ADDR_DATA0, new_word[31:0]);
    table_read(PROFILE, hop, data);
    if (data !== profile_table[hop])
      fail($sformatf("profile %0d after a write cut by rst_reg_n at offset %0d is %032h, expected the %s word %032h",
                     hop, offset, data, carried ? "new" : "old", profile_table[hop]));
    profile_table[hop] = data;
    drain();
  endtask

  // Both resets at once, with west pairs presented, returns at one a cycle and a
  // profile command waiting for its slot. With register_first, rst_reg_n rises
  // while rst_n is still low and the command is a write; otherwise rst_n rises
  // first, traffic runs again under rst_reg_n, and the command is a read.
  task automatic reset_both(input bit register_first);
    int hop = register_first ? 501 : 502;
    logic [127:0] old_word = {$urandom, $urandom, $urandom, $urandom};
    logic [127:0] new_word = ~old_word;
    logic [127:0] data;
    logic [31:0] read_data;
    bit error;
    table_write(PROFILE, hop, old_word);
    for (int i = 0; i < 4; i++) write_register(ADDR_DATA0 + 16'(4 * i), new_word[32 * i +: 32]);
    calendar_auto = 1'b1;
    west_rate = 70;
    west_auto = 1'b1;
    wait_cycles(300);

    push_stream(400);
    wait_cycles(20);
    raise_request(1'b1, ADDR_COMMAND, command_word(register_first, PROFILE, hop));
    repeat (4) @(negedge clk_reg);
    if (reg_ack === 1'b1) fail("a profile command was answered while returns took every slot");
    calendar_auto = 1'b0;
    set_engine_reset(1'b0);
    rst_reg_n = 1'b0;
    drop_request();
    wait_cycles(8);
    script.delete();

    if (register_first) begin
      // the port alone, with the engine still in reset
      repeat (4) @(negedge clk_reg);
      rst_reg_n = 1'b1;
      register_access(1'b0, ADDR_CONTROL, 32'd0, read_data, error, 1'b1);
      if (!error) fail("a CONTROL read after rst_reg_n rose, with rst_n still low, was answered without reg_error");
      expect_register(ADDR_STATUS, 32'd0, 32'd1);
      expect_register(ADDR_ID, ID_VALUE);
      set_engine_reset(1'b1);
      wait_link();
      expect_rx_credits(RECIRC_DEPTH);
      calendar_auto = 1'b1;
      wait_status();
    end else begin
      // traffic again before the port leaves reset
      wait_cycles(20);
      set_engine_reset(1'b1);
      wait_link();
      expect_rx_credits(RECIRC_DEPTH);
      calendar_auto = 1'b1;
      wait_cycles(200);
      @(negedge clk_reg);
      rst_reg_n = 1'b1;
      register_access(1'b0, ADDR_SEED, 32'd0, read_data, error, 1'b1);
      if (error || read_data !== SEED_RESET)
        fail($sformatf("the first read after rst_reg_n, with the engine up again, gave %08h with reg_error %0d, expected %08h",
                       read_data, error, SEED_RESET));
    end

    // The cut write may or may not have taken effect, and a cut read leaves
    // nothing, because the staging registers are cleared either way.
    expect_staging(128'd0);
    expect_register(ADDR_CONTROL, 32'd0);
    expect_register(ADDR_SEED, SEED_RESET);
    table_read(PROFILE, hop, data);
    if (data !== old_word && (!register_first || data !== new_word))
      fail($sformatf("profile %0d after a %s cut by both resets is %032h, expected %032h%s", hop,
                     register_first ? "write" : "read", data, old_word,
                     register_first ? $sformatf(" or %032h", new_word) : ""));
    if (register_first)
      $display("resets: the profile write cut by both resets %s", data === new_word ? "took effect" : "had no effect");
    profile_table[hop] = data;

    wait_cycles(300);
    west_auto = 1'b0;
    drain();
    if (!register_first) check_counters();
  endtask

  // rst_reg_n pulse of halves half clk_reg cycles, with a profile write of hop 505
  // or a SEED write raised at its rise or one clk_reg cycle later. The request must
  // be answered once and carried out once.
  task automatic reset_port_pulse(input int halves, input bit profile_write, input int offset, output bit served_once);
    int hop = 505;
    int errors_before = errors;
    int answers_before;
    longint commands_before = count[TABLE_COMMANDS];
    logic [127:0] word = profile_table[hop] ^ {$urandom, $urandom, $urandom, $urandom | 32'd1};
    logic [31:0] seed = seed_value ^ ($urandom | 32'd1);
    logic [15:0] address = profile_write ? ADDR_COMMAND : ADDR_SEED;
    logic [31:0] data = profile_write ? command_word(1'b1, PROFILE, hop) : seed;
    logic [127:0] profile;
    logic [31:0] read_data;
    bit error;
    string pulse = halves == 1 ? "half-cycle" : $sformatf("%0d-cycle", halves / 2);
    string request = profile_write ? $sformatf("profile write of hop %0d", hop) : "SEED write";
    string moment = offset == 0 ? string'("at its rise") : string'("one clk_reg cycle after its rise");
    string name = $sformatf("%s pulse of rst_reg_n, %s raised %s", pulse, request, moment);
    if (profile_write) for (int i = 0; i < 4; i++) write_register(ADDR_DATA0 + 16'(4 * i), word[32 * i +: 32]);

    // The synchronizer only samples rst_reg_n, so a pulse with no rising edge of
    // clk_reg in it is not seen at all. The half-cycle pulse is placed a quarter
    // cycle either side of a rising edge.
    @(negedge clk_reg);
    if (halves == 1) begin
      #5 rst_reg_n = 1'b0;
      #10 rst_reg_n = 1'b1;
      if (offset > 0) #20;
    end else begin
      rst_reg_n = 1'b0;
      repeat (halves / 2) @(negedge clk_reg);
      rst_reg_n = 1'b1;
      if (offset > 0) @(negedge clk_reg);
    end
    answers_before = answers;
    register_access(1'b1, address, data, read_data, error, 1'b1);
    repeat (4) @(negedge clk_reg);
    if (answers != answers_before + 1)
      fail($sformatf("%s: %0d answers on reg_ack, expected 1", name, answers - answers_before));
    if (error) fail($sformatf("%s: answered with reg_error 1, expected 0", name));
    else mirror_write(address, data);

    // A profile write carried out twice leaves the same word and shows only in
    // TABLE_COMMANDS. The scoreboard takes the count as read, to keep a double run
    // from failing the later cases.
    counter_read(TABLE_COMMANDS, read_data);
    if (read_data !== 32'(count[TABLE_COMMANDS]))
      fail($sformatf("%s: TABLE_COMMANDS went up by %0d, expected %0d", name,
                     longint'(read_data) - commands_before, count[TABLE_COMMANDS] - commands_before));
    count[TABLE_COMMANDS] = read_data;

    if (profile_write) begin
      table_read(PROFILE, hop, profile);
      if (profile !== word) fail($sformatf("%s: profile %0d is %032h, expected the new word %032h", name, hop, profile, word));
      profile_table[hop] = profile;
    end else begin
      read_register(ADDR_SEED, read_data);
      if (read_data !== seed) fail($sformatf("%s: SEED reads %08h, expected %08h", name, read_data, seed));
    end
    served_once = errors == errors_before;
  endtask

  // pulses of one, two, three and half a clk_reg cycle
  task automatic reset_port_pulses();
    int halves[4] = '{2, 4, 6, 1};
    int served = 0;
    bit served_once;
    table_write(PROFILE, 505, {$urandom, $urandom, $urandom, $urandom});
    foreach (halves[p]) begin
      for (int request = 0; request < 2; request++) begin
        for (int offset = 0; offset <= 1; offset++) begin
          reset_port_pulse(halves[p], request == 0, offset, served_once);
          served += int'(served_once);
        end
      end
    end
    $display("resets: %0d of 16 requests raised at the rise of rst_reg_n or one clk_reg cycle later served once", served);
  endtask

  task automatic run_resets();
    logic [31:0] read_data;
    bit error;
    int seen;
    start_engine();
    setup_traffic(12, 2, 1'b1);
    write_register(ADDR_CONTROL, 32'd1);
    write_register(ADDR_DATA0, 32'h0);
    write_register(ADDR_DATA1, 32'h0);
    set_time(32'h0200_0000, 24);
    start_index_random = 10;
    calendar_auto = 1'b1;
    west_rate = 70;
    west_auto = 1'b1;
    wait_cycles(400);

    // rst_n alone in mid-traffic, with a source command in the core half
    fork
      begin
        register_access(1'b1, ADDR_COMMAND, command_word(1'b1, SOURCE, 77), read_data, error);
        if (!error) fail("a source command cut by rst_n was answered without reg_error");
      end
      begin
        wait_cycles(100);
        calendar_auto = 1'b0;
        set_engine_reset(1'b0);
        for (int i = 0; i < 3000 && reg_req === 1'b1; i++) @(negedge clk_core);
        if (reg_req === 1'b1) begin
          fail("the source command cut by rst_n got no answer in 3 us while rst_n stayed low");
          set_engine_reset(1'b1);
        end
      end
    join
    if (!rst_n) begin
      wait_cycles(4);
      read_register(ADDR_CONTROL, read_data, 1'b1);
      expect_register(ADDR_STATUS, 32'd0, 32'd1);
    end

    // the first clk_reg cycle after rst_n, and the first after STATUS shows done
    if (!rst_n) begin
      @(negedge clk_reg);
      rst_n = 1'b1;
      register_access(1'b1, ADDR_SEED, 32'hDEAD_BEEF, read_data, error, 1'b1);
      if (!error) fail("a SEED write in the first clk_reg cycle after rst_n was not answered with reg_error");
    end
    wait_link();
    expect_rx_credits(RECIRC_DEPTH);
    seen = 0;
    for (int i = 0; i < 200 && seen == 0; i++) begin
      @(negedge clk_core);
      if (ig_ready === 1'b1) seen = 1;
    end
    if (seen == 0) fail("ig_ready did not rise after initialization");
    calendar_auto = 1'b1;
    wait_status();
    register_access(1'b1, ADDR_DATA0, 32'hC0DE_0001, read_data, error);
    if (error) fail("the first request after STATUS showed done was answered with reg_error");
    else mirror_write(ADDR_DATA0, 32'hC0DE_0001);
    expect_register(ADDR_DATA0, 32'hC0DE_0001);
    table_write(STATE, 450, {64'd0, 1'b1, 4'd0, 27'd99, 32'h0200_0000});
    expect_register(ADDR_SEED, SEED_RESET);
    expect_register(ADDR_CONTROL, 32'd0);
    wait_cycles(3000);
    table_expect(STATE, 450, {64'd0, state_table[450]});

    // rst_reg_n alone while a source read waits for a spare sweep cycle
    write_register(ADDR_CONTROL, 32'd1);
    table_write(SOURCE, 2 * 256 + 99, {64'd0, 8'h00, 28'd0, 28'h550_0000});
    wait_cycles(400);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_COMMAND;
    reg_write = 1'b1;
    reg_wdata = command_word(1'b0, SOURCE, 2 * 256 + 99);
    repeat (4) @(negedge clk_reg);
    if (reg_ack === 1'b1) $display("resets: the source read finished before rst_reg_n");
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    repeat (2) @(negedge clk_reg);

    // a request during rst_reg_n is ignored
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_SEED;
    reg_wdata = 32'h0BAD_0BAD;
    repeat (3) @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = 1'b0;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    register_access(1'b0, ADDR_SEED, 32'd0, read_data, error, 1'b1);
    if (error || read_data !== SEED_RESET)
      fail($sformatf("the first read after rst_reg_n gave %08h with reg_error %0d, expected its own answer %08h",
                     read_data, error, SEED_RESET));
    count[TABLE_COMMANDS]++;
    expect_register(ADDR_DATA0, 32'h0550_0000, 32'hF7FF_FFFF);
    expect_register(ADDR_DATA1, 32'h0, 32'hFF7F_FFFF);
    check_moving_registers();

    wait_cycles(500);
    west_auto = 1'b0;
    drain();
    write_register(ADDR_CONTROL, 32'd0);
    check_counters();

    reset_port_in_stream();
    table_write(PROFILE, 504, {$urandom, $urandom, $urandom, $urandom});
    for (int offset = -1; offset <= 1; offset++) reset_port_before_take(offset);
    reset_both(1'b1);
    reset_both(1'b0);
    reset_port_pulses();

    test_mode_phase();
  endtask

  // rst_n while cal_peer_up is low. With engine_first, rst_n rises while the
  // calendar is still down, so the engine initializes without granting, and the
  // credits come at the rise of cal_peer_up. Otherwise cal_peer_up rises while
  // rst_n is low, and the credits come with cal_link_up.
  task automatic reset_with_peer_down(input bit engine_first);
    calendar_auto = 1'b1;
    west_rate = 80;
    west_auto = 1'b1;
    wait_cycles(300);

    peer_request = 1'b0;
    wait_cycles(30);
    set_engine_reset(1'b0);
    wait_cycles(10);
    peer_cutoff = -1;
    if (engine_first) begin
      set_engine_reset(1'b1);
      wait_link();
      wait_status();
      expect_register(ADDR_SEED, SEED_RESET);
      peer_request = 1'b1;
      wait_cycles(40);
      if (grants_since_rise != RECIRC_DEPTH)
        fail($sformatf("%0d recirculation credits granted after cal_peer_up rose behind rst_n, expected %0d",
                       grants_since_rise, RECIRC_DEPTH));
      check_credits_idle();
      tx_owed = CALENDAR_POOL;
    end else begin
      calendar_auto = 1'b0;
      peer_request = 1'b1;
      wait_cycles(10);
      set_engine_reset(1'b1);
      wait_link();
      expect_rx_credits(RECIRC_DEPTH);
      calendar_auto = 1'b1;
      wait_status();
    end

    // pairs taken while the calendar was down leave once credits come
    wait_cycles(800);
    west_auto = 1'b0;
    drain();
    if (engine_first) check_counters();
    check_credits_idle();
  endtask

  // rst_n while cal_peer_up is low, and cal_peer_up raised delay clk_core cycles
  // after the rise of rst_n, while the engine initializes. Initialization takes as
  // long as with the calendar up, and the credits come with cal_link_up.
  task automatic peer_up_in_initialization(input int delay);
    int usual = link_delay;
    longint peer_rise;
    calendar_auto = 1'b1;
    west_rate = 80;
    west_auto = 1'b1;
    wait_cycles(300);

    peer_request = 1'b0;
    wait_cycles(30);
    set_engine_reset(1'b0);
    wait_cycles(10);
    peer_cutoff = -1;
    calendar_auto = 1'b0;
    set_engine_reset(1'b1);
    wait_cycles(delay);
    peer_request = 1'b1;
    @(negedge clk_core);
    peer_rise = cycle;
    if (link_ups >= link_target) fail($sformatf("bench: cal_link_up rose before cal_peer_up, %0d cycles after rst_n", delay));
    wait_link();
    $display("peer: cal_peer_up rose %0d cycles after rst_n and %0d cycles before cal_link_up", delay, link_up_cycle - peer_rise);
    if (link_delay != usual)
      fail($sformatf("cal_link_up rose %0d cycles after rst_n with cal_peer_up rising %0d cycles after it, expected %0d",
                     link_delay, delay, usual));
    wait_cycles(40);
    if (grants_since_rise != RECIRC_DEPTH)
      fail($sformatf("%0d recirculation credits granted after cal_link_up, with cal_peer_up raised %0d cycles after rst_n, expected %0d",
                     grants_since_rise, delay, RECIRC_DEPTH));
    calendar_auto = 1'b1;
    wait_status();

    wait_cycles(800);
    west_auto = 1'b0;
    drain();
    check_counters();
    check_credits_idle();
  endtask

  // new descriptors of valid paths not yet out
  function automatic bit valid_paths_waiting();
    foreach (new_queue[i]) if (hop_of(new_queue[i].descriptor) >= 0) return 1'b1;
    for (int s = 0; s < 2; s++) if (slot_full[s] && hop_of(slot_descriptor[s]) >= 0) return 1'b1;
    return 1'b0;
  endfunction

  // cal_peer_up low for one cycle in full traffic. After the rise nothing may leave
  // before the calendar gives a credit, here rise_credits of them from the first
  // cycle with cal_peer_up at 1. Of the eight descriptors then in C1 to C8, as many
  // leave as credits came and the rest are discarded. The traffic around the reset
  // has invalid paths, so the discarded visits change no state.
  task automatic peer_low_one_cycle(input int rise_credits);
    int valid_flows[$] = traffic_flows;
    longint discarded_before = discarded;
    int waited = 0;
    traffic_flows = '{8, 10};
    calendar_auto = 1'b0;
    west_rate = 100;
    west_auto = 1'b1;
    while ((valid_paths_waiting() || return_queue.size() > 0) && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 200) fail("bench: valid descriptors still in the engine 200 cycles after the traffic turned to invalid paths");
    wait_cycles(30);

    tx_refund = 1'b0;
    peer_rise_credits = rise_credits;
    peer_request = 1'b0;
    @(negedge clk_core);
    peer_request = 1'b1;
    wait_cycles(19);
    peer_rise_credits = 0;
    tx_refund = 1'b1;
    if (outputs - outputs_at_rise != rise_credits)
      fail($sformatf("%0d descriptors left in the 18 cycles after one cycle of cal_peer_up low, on %0d transmit credits given since",
                     outputs - outputs_at_rise, rise_credits));

    traffic_flows = valid_flows;
    calendar_auto = 1'b1;
    tx_owed = CALENDAR_POOL;
    wait_cycles(300);
    west_auto = 1'b0;
    drain();
    peer_cutoff = -1;
    $display("peer: %0d discarded after one cycle of cal_peer_up low, with %0d transmit credits from the rise",
             discarded - discarded_before, rise_credits);
    if (discarded - discarded_before != 8 - rise_credits)
      fail($sformatf("%0d descriptors discarded after one cycle of cal_peer_up low, with %0d transmit credits from the rise, expected %0d",
                     discarded - discarded_before, rise_credits, 8 - rise_credits));
    count[PEER_DISCARDS] = discarded;
    check_counters(1'b0, 1'b0);
    check_credits_idle();
  endtask

  task automatic run_peer();
    logic [31:0] value;
    longint outputs_before;
    int drop_returns;
    start_engine();
    setup_traffic(12, 2, 1'b0);
    set_time(32'h0300_0000, 24);
    calendar_auto = 1'b1;
    west_rate = 80;
    west_auto = 1'b1;
    wait_cycles(500);

    // calendar reset in mid-traffic
    peer_request = 1'b0;
    wait_cycles(60);
    outputs_before = outputs;
    script.push_back('{valid: 1'b1, forced: 1'b1, pair_credit: 1'b0,
                       descriptor: make_descriptor(system_time(), 64, traffic_flows[0], 0)});
    wait_cycles(60);
    if (outputs != outputs_before) fail("descriptors left on cal_tx while cal_peer_up was low");
    drop_returns = return_queue.size();
    discarded += drop_returns;
    return_queue.delete();

    // rise: recirculation credits come back, transmit credits start from 0
    peer_request = 1'b1;
    wait_cycles(40);
    if (grants_since_rise != RECIRC_DEPTH)
      fail($sformatf("%0d recirculation credits granted after cal_peer_up rose, expected %0d", grants_since_rise, RECIRC_DEPTH));
    check_credits_idle();

    // The discarded visits left states and the visit generator unknown, so they
    // are written before any credit lets traffic through.
    for (int k = 0; k < 6; k++)
      for (int j = 0; j < hop_pool[k].size(); j++) table_write(STATE, hop_pool[k][j], 128'd0);
    write_register(ADDR_SEED, 32'h7777_0001);
    if (outputs != outputs_before) fail("descriptors left on cal_tx before any transmit credit was granted");
    tx_owed = CALENDAR_POOL;
    wait_cycles(1500);
    west_auto = 1'b0;
    drain();
    peer_cutoff = -1;
    $display("peer: %0d discarded (%0d returns in the engine)", discarded, drop_returns);
    count[PEER_DISCARDS] = discarded;
    check_counters(1'b0, 1'b0);
    check_credits_idle();

    table_write(PATH, 8, {make_path(7, 1), make_path(0, 1)});
    peer_low_one_cycle(0);
    peer_low_one_cycle(1);

    reset_with_peer_down(1'b1);
    reset_with_peer_down(1'b0);
    peer_up_in_initialization(100);
    peer_up_in_initialization(link_delay - 3);
  endtask

  task automatic run_burst();
    logic [31:0] value;
    longint new_before;
    int flow;
    start_engine(3);
    setup_traffic(8, 2, 1'b1);
    set_time(32'h0400_0000, 16);
    calendar_auto = 1'b0;
    tx_refund = 1'b0;
    west_rate = 100;
    west_auto = 1'b1;

    // three credits let exactly three new descriptors through
    wait_cycles(300);
    if (new_outputs != 3) fail($sformatf("%0d new descriptors left with 3 transmit credits, expected 3", new_outputs));

    // returns use all twelve recirculation credits at once, each with the credit of its descriptor
    // Each return is the last visit of its path, so that the calendar is left holding no
    // descriptor for which the credit rule keeps a credit back.
    expect_latency = 8;
    new_before = new_outputs;
    for (int i = 0; i < 48; i++) begin
      flow = traffic_flows[$urandom_range(0, traffic_flows.size() - 1)];
      push_return(make_descriptor(system_time() + 32'(i), pick_length(), flow, last_index(flow)), 1'b1);
    end
    wait_cycles(200);
    if (return_outputs != 48) fail($sformatf("%0d of 48 returns left the engine", return_outputs));
    if (new_outputs != new_before) fail("a new descriptor was issued while the credit rule held it back");
    counter_read(CREDIT_WAITS, value);
    if (value == 32'd0) fail("CREDIT_WAITS is 0 while new descriptors waited for credits");

    // two more credits, two more new descriptors
    tx_owed = 2;
    wait_cycles(100);
    if (new_outputs != new_before + 2) fail($sformatf("%0d new descriptors after 2 more credits, expected 2", new_outputs - new_before));

    // returns keep priority over a full gearbox
    tx_refund = 1'b1;
    tx_owed = CALENDAR_POOL;
    wait_cycles(100);
    for (int i = 0; i < 36; i++) begin
      flow = traffic_flows[$urandom_range(0, traffic_flows.size() - 1)];
      push_return(make_descriptor(system_time() + 32'(i), pick_length(), flow, $urandom_range(0, 5)));
    end
    wait_cycles(200);
    expect_latency = 0;
    west_auto = 1'b0;
    drain();
    check_counters();
    check_credits_idle();

    setup_credit_flows();
    early_credit_return(1);
    early_credit_return(3);
    calendar_reset_drops_returns();
    credits_past_255();
    credits_past_65535();
    returns_past_65535();
  endtask

  task automatic setup_credit_flows();
    for (int hop = 330; hop <= 332; hop++) table_write(PROFILE, hop, make_profile(RATE_100G, 300, LIMIT_MAX, 0, 0));
    table_write(PATH, TWO_HOP_FLOW, {make_path(1, 332), make_path(2, 330, 331)});
  endtask

  task automatic wait_outputs(input longint target, input int limit);
    for (int i = 0; i < limit && outputs < target; i++) @(negedge clk_core);
  endtask

  // Presents count descriptors of a flow and gives them limit cycles to leave.
  // span is the number of cycles from the first output to the last.
  task automatic send_flow(input int flow, input int count, input int limit, output int sent, output longint span);
    longint new_before = new_outputs;
    longint first = -1;
    for (int i = 0; i < count; i++) west_queue.push_back(make_descriptor(system_time(), pick_length(), flow, 0));
    for (int i = 0; i < limit && new_outputs < new_before + count; i++) begin
      @(negedge clk_core);
      if (first < 0 && new_outputs > new_before) first = last_output_cycle;
    end
    sent = int'(new_outputs - new_before);
    span = first < 0 ? 0 : last_output_cycle - first;
  endtask

  // The calendar keeps forwarded descriptors but gives their credits back at once,
  // and keeps the credits of a pair that follows. Of the pair only one may leave,
  // so that every return still finds a credit at the east output.
  task automatic early_credit_return(input int forwarded_count);
    logic [127:0] forwarded[$];
    longint returns_before;
    longint span;
    int sent;
    string noun = "descriptors";
    if (forwarded_count == 1) noun = "descriptor";
    start_engine(forwarded_count + 1);
    calendar_auto = 1'b0;
    tx_refund = 1'b0;
    west_rate = 100;
    west_auto = 1'b0;
    wait_cycles(10);

    // first hops, and their credits back at once
    for (int i = 0; i < forwarded_count; i++) begin
      send_flow(TWO_HOP_FLOW, 1, 100, sent, span);
      if (sent != 1 || last_output[71:69] != 3'd1) fail("a two-hop descriptor did not leave with hop 1");
      forwarded.push_back(last_output);
      tx_owed = 1;
      wait_cycles(4);
    end

    // a pair, whose credits the calendar keeps
    send_flow(ONE_HOP_FLOW, 2, 40, sent, span);
    if (sent != 1)
      fail($sformatf("%0d of a pair left on %0d transmit credits while the calendar held %0d forwarded %s, credits given back, expected 1",
                     sent, forwarded_count + 1, forwarded_count, noun));

    // the returns, on recirculation credits alone
    returns_before = return_outputs;
    foreach (forwarded[i]) push_return(forwarded[i]);
    wait_cycles(40);
    if (return_outputs != returns_before + forwarded_count) begin
      fail($sformatf("%0d of %0d forwarded %s left for the second hop after the credits came back early",
                     return_outputs - returns_before, forwarded_count, noun));
      return_queue.delete();
    end else if (last_output[71:67] !== 5'b111_00) begin
      fail($sformatf("a return whose credit came back early left as %s", describe(last_output)));
    end

    // the kept credits come back, and the pair's second descriptor leaves
    tx_refund = 1'b1;
    tx_owed = forwarded_count + 1;
    drain();
    check_counters();
    check_credits_idle();
  endtask

  // A calendar reset of one cycle voids the transmit credits and the descriptors
  // at the calendar, and the descriptors that it makes the engine discard are not
  // due back either. Each time a pair then leaves back to back on two new credits.
  task automatic calendar_reset_drops_returns();
    int sent;
    int dropped = 0;
    longint span;
    longint outputs_before;
    tx_refund = 1'b0;

    // a forwarded descriptor at the calendar, and the first new credit given in
    // the first cycle with cal_peer_up at 1
    send_flow(TWO_HOP_FLOW, 1, 100, sent, span);
    if (sent != 1 || last_output[71:69] != 3'd1) fail("a two-hop descriptor did not leave with hop 1");
    wait_cycles(4);
    peer_rise_credits = 2;
    peer_request = 1'b0;
    @(negedge clk_core);
    peer_request = 1'b1;
    wait_cycles(40);
    peer_rise_credits = 0;
    if (grants_since_rise != RECIRC_DEPTH)
      fail($sformatf("%0d recirculation credits granted after one cycle of cal_peer_up low, expected %0d", grants_since_rise, RECIRC_DEPTH));
    send_flow(ONE_HOP_FLOW, 2, 40, sent, span);
    if (sent != 2 || span != 1)
      fail($sformatf("%0d of a pair left, %0d cycles apart, on 2 transmit credits given after a calendar reset, expected 2 back to back",
                     sent, span));

    // forwarded descriptors discarded after the reset
    tx_owed = 8;
    wait_cycles(12);
    outputs_before = outputs;
    for (int i = 0; i < 4; i++) west_queue.push_back(make_descriptor(system_time(), pick_length(), TWO_HOP_FLOW, 0));
    wait_outputs(outputs_before + 1, 100);
    peer_request = 1'b0;
    @(negedge clk_core);
    peer_request = 1'b1;
    wait_cycles(30);
    while (new_queue.size() > 0) begin
      // The engine visited the discarded descriptor, so the model takes its visit too.
      entry_t lost = new_queue.pop_front();
      commit_visit(predict(lost.descriptor, state_table[hop_of(lost.descriptor)], visit_random));
      count[PEER_DISCARDS]++;
      dropped++;
    end
    peer_cutoff = -1;
    $display("burst: %0d forwarded descriptors discarded after one cycle of cal_peer_up low", dropped);
    if (dropped == 0) fail("bench: no forwarded descriptor was discarded after the calendar reset");
    tx_owed = 2;
    wait_cycles(4);
    send_flow(ONE_HOP_FLOW, 2, 40, sent, span);
    if (sent != 2 || span != 1)
      fail($sformatf("%0d of a pair left, %0d cycles apart, on 2 transmit credits after %0d forwarded descriptors were discarded, expected 2 back to back",
                     sent, span, dropped));

    tx_refund = 1'b1;
    tx_owed = 2;
    drain();
    check_counters();
    check_credits_idle();
  endtask

  // From 256 transmit credits on, the count neither wraps nor shows more than 255.
  task automatic credits_past_255();
    int extra[4] = '{0, 10, 22, 39};
    int sent;
    longint span;
    tx_refund = 1'b0;
    foreach (extra[i]) begin
      tx_owed = 256 + extra[i] - tx_credits;
      wait_cycles(tx_owed + 4);
      check_credits_idle();
      send_flow(ONE_HOP_FLOW, 40, 200, sent, span);
      if (sent != 40) fail($sformatf("%0d of 40 descriptors left with %0d transmit credits held", sent, 256 + extra[i]));
      else if (span != 39) fail($sformatf("40 descriptors left over %0d cycles with %0d transmit credits held, expected 39", span, 256 + extra[i]));
      wait_cycles(10);
      check_credits_idle();
    end
    tx_refund = 1'b1;
    check_counters();
  endtask

  // At 65,536 transmit credits the count stays at 65,535 instead of wrapping to 0.
  task automatic credits_past_65535();
    int sent;
    longint span;
    tx_refund = 1'b0;
    tx_owed = 65_536 - tx_credits;
    wait_cycles(tx_owed + 4);
    check_credits_idle();
    send_flow(ONE_HOP_FLOW, 40, 200, sent, span);
    if (sent != 40) fail($sformatf("%0d of 40 descriptors left after 65,536 transmit credits", sent));
    tx_refund = 1'b1;
    wait_cycles(10);
    check_counters();
    check_credits_idle();
  endtask

  // More than 65,535 descriptors at the calendar
  // The calendar keeps every forwarded descriptor and gives its credit back in the
  // next cycle, so the credits held stay at HELD_CREDITS while the descriptors at
  // the calendar grow by one a cycle. 70,000 of them are 4,465 more than a 16-bit
  // count allows, and the 2,000 credits to spare cover the ten or so descriptors in
  // the pipeline. Hop 330 delays them by 2^21 ticks (140 us), longer than the step.
  localparam int HELD_CREDITS = 72_000;
  localparam int HELD_DESCRIPTORS = 70_000;
  localparam int SAMPLE_RETURNS = 300;
  localparam int STALL_LIMIT = 100;

  task automatic returns_past_65535();
    logic [31:0] forced_before;
    logic [31:0] forced_after;
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    longint taken_before;
    longint done_before;
    longint returns_before;
    longint start;
    longint first = -1;
    longint last = -1;
    longint lost;
    longint span;
    int presented = 0;
    int forwarded = 0;
    int ready_low = 0;
    int held_most;
    int sent;
    bit stopped = 1'b0;
    held_t oldest;

    table_write(PROFILE, 330, make_profile(RATE_100G, 1 << 21, LIMIT_MAX, 0, 0));
    counter_read(FORCED_SCRUBS, forced_before);
    counter_read(PEER_DISCARDS, discards_before);

    // credits up to HELD_CREDITS, one a cycle
    tx_refund = 1'b0;
    tx_owed = HELD_CREDITS - tx_credits;
    wait_cycles(tx_owed + 4);
    check_credits_idle();

    // two descriptors at every clk_half edge, each credit back one cycle after its send
    calendar_auto = 1'b1;
    calendar_keeps = 1'b1;
    tx_refund = 1'b1;
    west_rate = 100;
    west_auto = 1'b0;
    taken_before = count[NEW_IN];
    start = cycle;
    while (forwarded < HELD_DESCRIPTORS) begin
      while (west_queue.size() < 4 && presented < HELD_DESCRIPTORS) begin
        west_queue.push_back(make_descriptor(system_time(), 64, TWO_HOP_FLOW, 0));
        presented++;
      end
      @(negedge clk_core);
      if (cal_tx_valid === 1'b1 && cal_tx_desc[71:69] == 3'd1) begin
        if (first < 0) first = cycle;
        last = cycle;
        forwarded++;
      end
      if (ig_phase === 1'b1 && ig_ready !== 1'b1) ready_low++;
      if (cycle - (first < 0 ? start : last) > STALL_LIMIT) begin
        fail($sformatf("new descriptors stopped after %0d of %0d, with %0d held at the calendar on %0d transmit credits given (ig_ready %0d)",
                       forwarded, HELD_DESCRIPTORS, held.size(), HELD_CREDITS, ig_ready));
        west_queue.delete();
        stopped = 1'b1;
        break;
      end
    end
    counter_read(FORCED_SCRUBS, forced_after);
    held_most = held.size();
    lost = last - first + 1 - forwarded;

    // A forced scrub takes one slot of the stream and can cost ig_ready one
    // clk_half edge, so the stream may fall two cycles behind for each.
    if (!stopped) begin
      if (count[NEW_IN] - taken_before != presented)
        fail($sformatf("%0d of %0d presented descriptors were taken", count[NEW_IN] - taken_before, presented));
      if (lost > 2 * (forced_after - forced_before))
        fail($sformatf("%0d descriptors left over %0d cycles, %0d cycles late with %0d forced scrubs",
                       forwarded, last - first + 1, lost, forced_after - forced_before));
      if (ready_low > forced_after - forced_before)
        fail($sformatf("ig_ready low at %0d clk_half edges with %0d forced scrubs", ready_low, forced_after - forced_before));
    end

    // the oldest come back on recirculation credits and find their transmit credits
    returns_before = return_outputs;
    done_before = count[DONE_OUT];
    repeat (SAMPLE_RETURNS) begin
      oldest = held.pop_front();
      push_return(oldest.descriptor);
    end
    wait_cycles(SAMPLE_RETURNS + 40);
    counter_read(PEER_DISCARDS, discards_after);
    if (return_outputs - returns_before != SAMPLE_RETURNS || count[DONE_OUT] - done_before != SAMPLE_RETURNS)
      fail($sformatf("%0d of %0d returns left for their second hop, %0d of them done, with %0d descriptors at the calendar",
                     return_outputs - returns_before, SAMPLE_RETURNS, count[DONE_OUT] - done_before, held.size()));
    if (discards_after != discards_before)
      fail($sformatf("PEER_DISCARDS went from %0d to %0d while the calendar held %0d descriptors",
                     discards_before, discards_after, held.size()));
    $display("burst: %0d descriptors sent in %0d cycles (forced scrubs %0d), at most %0d at the calendar, %0d of them sent back",
             forwarded, last - first + 1, forced_after - forced_before, held_most, SAMPLE_RETURNS);

    // a calendar reset drops the rest, and two credits then let a pair through
    // The task resumes here on a clk_reg edge, so it waits for the monitor to
    // lower cal_peer_up before it asks for the rise.
    tx_refund = 1'b0;
    peer_request = 1'b0;
    wait (cal_peer_up === 1'b0);
    @(negedge clk_core);
    peer_request = 1'b1;
    wait_cycles(40);
    peer_cutoff = -1;
    calendar_keeps = 1'b0;
    if (grants_since_rise != RECIRC_DEPTH)
      fail($sformatf("%0d recirculation credits granted after the calendar reset, expected %0d", grants_since_rise, RECIRC_DEPTH));
    tx_owed = 2;
    wait_cycles(4);
    send_flow(ONE_HOP_FLOW, 2, 40, sent, span);
    if (sent != 2 || span != 1)
      fail($sformatf("%0d of a pair left, %0d cycles apart, on 2 transmit credits after the calendar dropped %0d descriptors, expected 2 back to back",
                     sent, span, held_most - SAMPLE_RETURNS));

    tx_refund = 1'b1;
    tx_owed = 2;
    drain();
    check_counters();
    check_credits_idle();
  endtask

  // Recirculation stream
  // A return in every cycle leaves no slot for a scrub, so 65,535 cycles into the
  // stream the merge forces one and the return of that cycle waits in the buffer.
  // While the stream goes on, each return is then written to the next entry of the
  // ring and read one cycle later, so every entry carries some 300 descriptors.
  // The last 4,200 returns have invalid paths and a time that steps by 2^19 to 2^21
  // ticks, once round the 2^32 wrap, so that every time bit of every entry takes
  // both values and shows unchanged at the output.
  localparam int STREAM_VISITS = 66_000;
  localparam int STREAM_WRAPPED = 4_200;

  int stream_valid[$];
  int stream_invalid[$];
  logic [31:0] stream_time = '0;

  function automatic logic [127:0] stream_descriptor(bit wrapped);
    int flow;
    int length;
    if (wrapped) begin
      stream_time += 32'($urandom_range(32'h0008_0000, 32'h001F_FFFF));
      flow = stream_invalid[$urandom_range(0, stream_invalid.size() - 1)];
      length = $urandom_range(0, 16383);
    end else begin
      stream_time += 32'($urandom_range(1, 31));
      if ($urandom_range(0, 4) == 0) flow = stream_invalid[$urandom_range(0, stream_invalid.size() - 1)];
      else flow = stream_valid[$urandom_range(0, stream_valid.size() - 1)];
      length = pick_length();
    end
    return {stream_time, 14'(length), 10'(flow), 3'($urandom_range(0, 7)), 2'($urandom), 3'($urandom),
            32'($urandom), 32'($urandom)};
  endfunction

  task automatic feed_stream();
    int sent = 0;
    while (sent < STREAM_VISITS + STREAM_WRAPPED) begin
      while (script.size() < 32 && sent < STREAM_VISITS + STREAM_WRAPPED) begin
        push_return(stream_descriptor(sent >= STREAM_VISITS));
        sent++;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_returns(input longint target);
    while (count[RETURNS_IN] < target) @(negedge clk_core);
  endtask

  task automatic run_recirc();
    // flows whose bits take both values, valid and invalid, each written with its
    // partner that differs in bit 1
    int valid_flows[4] = '{10'h0F1, 10'h30C, 10'h155, 10'h2A8};
    int invalid_flows[4] = '{10'h3C0, 10'h03D, 10'h264, 10'h199};
    int hop;
    int stalls;
    logic [31:0] value;
    logic [31:0] data0;
    logic [31:0] data1;
    start_engine();
    setup_traffic(0, 2, 1'b1);
    stream_valid.delete();
    stream_invalid.delete();
    foreach (valid_flows[i]) begin
      table_write(PATH, valid_flows[i], {random_path($urandom_range(1, 6)), random_path($urandom_range(1, 6))});
      stream_valid.push_back(valid_flows[i] & ~2);
      stream_valid.push_back(valid_flows[i] | 2);
    end
    foreach (invalid_flows[i]) begin
      table_write(PATH, invalid_flows[i], {random_path(7), random_path(0)});
      stream_invalid.push_back(invalid_flows[i] & ~2);
      stream_invalid.push_back(invalid_flows[i] | 2);
    end
    stream_invalid.push_back(8);
    stream_invalid.push_back(10);
    setup_generators(8);
    write_register(ADDR_CONTROL, 32'd1);
    hop = hop_pool[0][0];

    calendar_auto = 1'b0;
    stream_time = 32'h7FFF_8000;
    for (int n = 0; n < 32; n++) latency_seen[n] = 0;
    stalls = script_stalls;
    fork
      feed_stream();
      begin
        // the input register alone holds a return
        wait_returns(30_000);
        read_register(ADDR_CREDITS, value);
        if (value[23:16] != 8'd1) fail($sformatf("CREDITS shows an occupancy of %0d before the forced scrub, expected 1", value[23:16]));
        counter_read(FORCED_SCRUBS, value);
        if (value != 32'd0) fail($sformatf("FORCED_SCRUBS is %0d after 30,000 cycles of returns, expected 0", value));

        // one return in the buffer and one in the input register
        wait_returns(65_800);
        counter_read(FORCED_SCRUBS, value);
        if (value != 32'd1) fail($sformatf("FORCED_SCRUBS is %0d after 65,800 cycles of returns, expected 1", value));
        read_register(ADDR_CREDITS, value);
        if (value[23:16] != 8'd2) fail($sformatf("CREDITS shows an occupancy of %0d after the forced scrub, expected 2", value[23:16]));

        // A table command waits for the first slot that no return takes.
        wait_returns(STREAM_VISITS);
        write_register(ADDR_COMMAND, command_word(1'b0, STATE, hop));
        if (count[RETURNS_IN] != STREAM_VISITS + STREAM_WRAPPED || script.size() > 0)
          fail($sformatf("a state read was carried out after %0d of %0d returns", count[RETURNS_IN], STREAM_VISITS + STREAM_WRAPPED));
      end
    join
    if (script_stalls != stalls) fail("returns at one a cycle ran out of recirculation credits");
    read_register(ADDR_DATA0, data0);
    read_register(ADDR_DATA1, data1);
    if ({data1, data0} !== state_table[hop])
      fail($sformatf("state of hop %0d read after the stream is %016h, expected %016h", hop, {data1, data0}, state_table[hop]));
    drain();
    write_register(ADDR_CONTROL, 32'd0);

    // every return after the forced scrub passed through the buffer, one cycle late
    $display("recirc: %0d returns left after 8 cycles and %0d after 9 (through the buffer)", latency_seen[8], latency_seen[9]);
    for (int n = 0; n < 32; n++)
      if (n != 8 && n != 9 && latency_seen[n] != 0) fail($sformatf("%0d returns left after %0d cycles", latency_seen[n], n));
    if (latency_seen[9] < STREAM_WRAPPED) fail($sformatf("only %0d returns passed through the buffer", latency_seen[9]));
    counter_read(FORCED_SCRUBS, value);
    if (value != 32'd1) fail($sformatf("FORCED_SCRUBS is %0d after the stream, expected 1", value));
    counter_read(RECIRC_FULL, value);
    if (value != 32'd0) fail($sformatf("RECIRC_FULL is %0d, expected 0", value));
    check_counters();
    check_credits_idle();
  endtask

  function automatic int scenario_number(string name);
    case (name)
      "workload": return 1;
      "latency": return 2;
      "paths": return 3;
      "drops": return 4;
      "backtoback": return 5;
      "wrap": return 6;
      "service": return 7;
      "registers": return 8;
      "scrub": return 9;
      "resets": return 10;
      "peer": return 11;
      "burst": return 12;
      "recirc": return 13;
      default: return 0;
    endcase
  endfunction

  initial begin
    string scenarios[$];
    int first = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // A run may chain scenarios, as in +test=paths,drops.
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        scenarios.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (scenarios[s]) begin
      if (scenario_number(scenarios[s]) == 0) begin
        fail($sformatf("unknown test %s", scenarios[s]));
        finish_bench();
      end
    end

    foreach (scenarios[s]) begin
      test_number = scenario_number(scenarios[s]);
      case (test_number)
        1: run_workload();
        2: run_latency();
        3, 4, 5, 6: run_cases(scenarios[s]);
        7: run_service();
        8: run_registers();
        9: run_scrub();
        10: run_resets();
        11: run_peer();
        12: run_burst();
        13: run_recirc();
        default: ;
      endcase
    end
    wait_cycles(20);
    $display("%s: %0d outputs checked in %0d clk_core cycles", test_name, outputs, cycle);
    finish_bench();
  end

endmodule
