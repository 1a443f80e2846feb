// Self-checking testbench of tla_top, driven by vectors from model/gen_cases.py and model/gen_stall_cases.py
`timescale 1ns / 1ps

module tla_tb;

  // Case file layout, in 256-bit words
  localparam int WORDS = 'h10000;
  localparam int CMD_BASE = 'h0010;
  localparam int RDO_BASE = 'h1000;
  localparam int DESC_BASE = 'h3000;
  localparam int DESC_MAX = 'h2000;
  localparam int EVT_BASE = 'hB000;
  localparam int EVT_MAX = 'h1000;
  localparam int TEMPLATE_BASE = 'hF000;
  localparam int TEMPLATE_MAX = 'h0400;
  localparam int MAX_RESETS = 32;

  // Commands
  localparam int OP_WAIT = 1;
  localparam int OP_GATE = 2;
  localparam int OP_WAIT_ACCEPT = 3;
  localparam int OP_WAIT_IDLE = 4;
  localparam int OP_EVT_MODE = 5;
  localparam int OP_APB_READ = 6;
  localparam int OP_APB_WRITE = 7;
  localparam int OP_READOUT = 8;
  localparam int OP_CHECK_COUNTERS = 9;
  localparam int OP_CLK_RESET = 10;
  localparam int OP_PCLK_RESET = 11;
  localparam int OP_DRAIN_CHECK = 12;
  localparam int OP_WAIT_READY = 13;
  localparam int OP_FIGURES = 14;
  localparam int OP_PHASE = 15;
  localparam int OP_EXPECT_STALL = 16;
  localparam int OP_BURST = 17;
  localparam int OP_BURST_STOP = 18;
  localparam int OP_EPOCH_CHECK = 19;
  localparam int OP_STALL_CHECK = 20;
  localparam int OP_STALL_READ = 21;
  localparam int OP_WAIT_STALL = 22;
  localparam int OP_STALL_TO = 23;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int EXPECT_ERROR = 1;
  localparam int ERROR_ALLOWED = 2;
  localparam int ACCESS_IN_FLIGHT = 1;
  localparam int READS_IN_RESET = 2;
  localparam int WRITE_IN_FLIGHT = 2;
  localparam int TEST_MODE = 4;
  localparam int RESET_WRITE = 8;
  localparam int NO_FIRST_ACCESS = 16;
  localparam int SHORT_PULSE = 32;
  localparam int AFTER_REQUEST = 64;
  localparam int SETTLE = 128;
  localparam int HOLD_OFFERS = 256;
  localparam int AT_COMPLETION = 512;
  localparam int SETTLE_PCLK = 16;
  localparam int READ_BACK_COMMAND = 1;

  // APB map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_RDO_CMD = 12'h010;
  localparam logic [11:0] REG_RDO_DATA = 12'h014;
  localparam logic [11:0] REG_EVT_COUNT = 12'h040;
  localparam logic [11:0] REG_DESC_COUNT = 12'h060;
  localparam logic [11:0] REG_DESC_STALL = 12'h070;
  localparam logic [31:0] ID_VALUE = 32'h544C_4101;
  localparam logic [31:0] MASK_RDO_CMD = 32'h0000_33FF;

  localparam int QUIET_AFTER_RESET = 128;
  localparam int PROGRESS_LIMIT = 30000;
  localparam int APB_LIMIT = 400;
  localparam int REGISTER_WAIT_LIMIT = 4;
  localparam int READOUT_WAIT_LIMIT = 6;
  localparam real PCLK_PERIOD = 10.0;
  localparam int STALL_WAIT_LIMIT = 30000;
  localparam int FIRST_HOLD = 3000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [3:0] desc_valid = '0;
  logic [191:0] desc_data [4];
  wire [3:0] desc_ready;
  wire evt_valid;
  logic evt_ready = 1'b0;
  wire [63:0] evt_data;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  tla_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc0_valid (desc_valid[0]),
    .desc0_ready (desc_ready[0]),
    .desc0_data  (desc_data[0]),
    .desc1_valid (desc_valid[1]),
    .desc1_ready (desc_ready[1]),
    .desc1_data  (desc_data[1]),
    .desc2_valid (desc_valid[2]),
    .desc2_ready (desc_ready[2]),
    .desc2_data  (desc_data[2]),
    .desc3_valid (desc_valid[3]),
    .desc3_ready (desc_ready[3]),
    .desc3_data  (desc_data[3]),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Vectors
  logic [255:0] vectors [WORDS];
  string test_name = "";
  string case_path = "";
  int seed = 0;
  bit loaded = 1'b0;
  int n_cmd = 0;
  int n_rdo = 0;
  longint max_cycles = 0;
  int n_desc [4];
  int n_evt [4];
  int n_template [4];
  int desc_first [4][MAX_RESETS + 1];
  int evt_first [4][MAX_RESETS + 1];
  int desc_limit [4][MAX_RESETS];
  int link_of [logic [31:0]];

  // Run state
  longint cycle = 0;
  longint last_progress = 0;
  int phase = 0;
  int resets = 0;
  int quiet_left = 0;
  bit checks_on = 1'b0;
  bit release_requested = 1'b0;
  longint release_cycle = 0;
  longint reset_cycle = 0;
  real apb_free_at = -1.0;
  int access_generation = 0;
  real rst_fall_time = 0.0;
  real preset_fall_time = 0.0;

  // Links
  int next_desc [4];
  int gate [4];
  int idle_left [4];
  bit edge_taken [4];
  bit held [4];
  int accept_cycle [4][DESC_MAX];
  int desc_count [4];
  longint first_accept = -1;

  // Stall cycles seen at each desc port, counted from the third rising edge of clk that finds rst_n high
  int rst_high_edges = 0;
  logic [31:0] stall_count [4] = '{default: '0};
  logic [31:0] stall_checked [4] = '{default: '0};
  int stall_run [4] = '{default: 0};

  // Repeated templates
  int burst_left [4];
  int burst_start [4];
  int burst_length [4];
  int burst_index [4];
  bit offer_burst [4];
  int burst_expect [4][4];
  int burst_slot [4][4];

  // Events
  int evt_mode = READY_HIGH;
  int ready_permille = 1000;
  logic [31:0] random_state = 32'h1;
  int next_evt [4][4];
  int evt_count [4];
  bit held_valid = 1'b0;
  logic [63:0] held_data = '0;
  longint head_cycle = 0;
  int max_latency = 0;
  int timed_events = 0;
  int drain_left = 0;
  bit drain_started = 1'b0;

  // APB wait states. The first access after a reset of either domain and the first readout after one are
  // left out, because they may wait for an abandoned request.
  int reset_marks = 0;
  int register_marks = 0;
  int readout_marks = 0;
  int register_wait_max = 0;
  int readout_wait_max = 0;
  int after_reset_wait_max = 0;

  // Last entry read from each table, for the epoch check
  logic [127:0] last_entry [2];
  bit entry_read [2] = '{1'b0, 1'b0};

  // Totals for the closing line
  int total_desc = 0;
  int total_events = 0;
  int total_readouts = 0;
  int total_accesses = 0;

  // Helpers

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, phase %0d, cycle %0d, time %0t)", reason, test_name, phase, cycle,
             $realtime);
    $finish;
  endtask

  function automatic logic [255:0] desc_word(input int link, input int index);
    return vectors[DESC_BASE + link * DESC_MAX + index];
  endfunction

  function automatic logic [255:0] evt_word(input int link, input int index);
    return vectors[EVT_BASE + link * EVT_MAX + index];
  endfunction

  // Template words hold the descriptor in bits 191:0 and its event, if any, in bits 255:192
  function automatic logic [255:0] template_word(input int link, input int index);
    return vectors[TEMPLATE_BASE + link * TEMPLATE_MAX + burst_start[link] + index];
  endfunction

  function automatic bit template_event(input logic [255:0] word, input int lane);
    return word[194:192] != 3'd0 && int'(word[197:196]) == lane;
  endfunction

  function automatic int next_template_event(input int link, input int lane, input int from);
    for (int step = 0; step < burst_length[link]; step++) begin
      int index = (from + step) % burst_length[link];
      if (template_event(template_word(link, index), lane))
        return index;
    end
    return -1;
  endfunction

  function automatic int desc_gap(input int link, input int index);
    logic [255:0] word;
    if (index >= n_desc[link])
      return 0;
    word = desc_word(link, index);
    return int'(word[207:192]);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string event_text(input logic [63:0] value);
    return $sformatf("class %0d dir %0d lane %0d teid %h size %0d time %h", value[2:0], value[3], value[5:4],
                     value[37:6], value[53:38], value[63:54]);
  endfunction

  // Loading

  task automatic load();
    logic [31:0] teid;
    logic [255:0] word;
    for (int i = 0; i < WORDS; i++)
      vectors[i] = '0;
    $readmemh(case_path, vectors);
    n_cmd = int'(vectors[0][31:0]);
    n_rdo = int'(vectors[0][63:32]);
    max_cycles = longint'(vectors[0][95:64]);
    for (int link = 0; link < 4; link++) begin
      n_desc[link] = int'(vectors[1][32 * link +: 32]);
      n_evt[link] = int'(vectors[2][32 * link +: 32]);
      n_template[link] = int'(vectors[3][32 * link +: 32]);
    end
    if (n_cmd == 0)
      fail($sformatf("no commands in %s", case_path));

    for (int link = 0; link < 4; link++) begin
      for (int r = 0; r <= MAX_RESETS; r++) begin
        desc_first[link][r] = n_desc[link];
        evt_first[link][r] = n_evt[link];
      end
      for (int i = n_desc[link] - 1; i >= 0; i--) begin
        word = desc_word(link, i);
        for (int r = 0; r <= int'(word[215:208]); r++)
          desc_first[link][r] = i;
        teid = word[31:0];
        if (link_of.exists(teid) && link_of[teid] != link)
          fail($sformatf("teid %h is on links %0d and %0d", teid, link_of[teid], link));
        link_of[teid] = link;
      end
      for (int i = 0; i < n_template[link]; i++) begin
        teid = vectors[TEMPLATE_BASE + link * TEMPLATE_MAX + i][31:0];
        if (link_of.exists(teid) && link_of[teid] != link)
          fail($sformatf("teid %h is on links %0d and %0d", teid, link_of[teid], link));
        link_of[teid] = link;
      end
      for (int i = n_evt[link] - 1; i >= 0; i--) begin
        word = evt_word(link, i);
        for (int r = 0; r <= int'(word[103:96]); r++)
          evt_first[link][r] = i;
      end
      for (int r = 0; r < MAX_RESETS; r++)
        desc_limit[link][r] = desc_first[link][r + 1];
      next_desc[link] = 0;
      gate[link] = 0;
      idle_left[link] = desc_gap(link, 0);
      edge_taken[link] = 1'b0;
      held[link] = 1'b0;
      desc_count[link] = 0;
      evt_count[link] = 0;
      desc_data[link] = '0;
    end
    stop_all_bursts();
    first_lane_events();
    loaded = 1'b1;
  endtask

  // Events of one link in one lane keep their order, across lanes the order is free

  function automatic int lane_event(input int link, input int lane, input int from);
    logic [255:0] word;
    for (int i = from; i < evt_limit(link); i++) begin
      word = evt_word(link, i);
      if (int'(word[5:4]) == lane)
        return i;
    end
    return evt_limit(link);
  endfunction

  task automatic first_lane_events();
    for (int link = 0; link < 4; link++)
      for (int lane = 0; lane < 4; lane++)
        next_evt[link][lane] = lane_event(link, lane, evt_first[link][resets]);
  endtask

  function automatic bit events_outstanding();
    logic [255:0] word;
    for (int link = 0; link < 4; link++)
      for (int lane = 0; lane < 4; lane++)
        if (burst_expect[link][lane] > 0) begin
          return 1'b1;
        end else if (next_evt[link][lane] < evt_limit(link)) begin
          word = evt_word(link, next_evt[link][lane]);
          if (int'(word[95:64]) < next_desc[link])
            return 1'b1;
        end
    return 1'b0;
  endfunction

  // Clocks

  initial begin : clock_clk
    real period_ns;
    real high_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_edge();
      clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // pclk starts at an odd offset and runs unrelated to clk
  initial begin : clock_pclk
    #3.7;
    forever begin
      pclk_edge();
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Ports as each rising edge finds them, sampled in the same time step just before the edge. A reset
  // that falls in that very time step is left out, because the edge may or may not see it.
  task automatic clk_edge();
    for (int link = 0; link < 4; link++)
      edge_taken[link] = desc_valid[link] && desc_ready[link] === 1'b1;
    if (checks_on && !rst_n && $realtime > rst_fall_time) begin
      if (desc_ready !== 4'b0)
        fail($sformatf("desc ready %b at a rising edge of clk that finds rst_n low", desc_ready));
      if (evt_valid !== 1'b0)
        fail("evt_valid at a rising edge of clk that finds rst_n low");
    end
  endtask

  task automatic pclk_edge();
    if (checks_on && !presetn && $realtime > preset_fall_time && apb_pready !== 1'b0)
      fail("apb_pready at a rising edge of pclk that finds presetn low");
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_high_edges <= rst_n ? rst_high_edges + 1 : 0;
  end

  initial begin : watchdog
    forever begin
      #1000;
      if (loaded && cycle > max_cycles)
        fail($sformatf("watchdog after %0d cycles", max_cycles));
    end
  end

  // Per-cycle work at the falling edge of clk: the outputs of the last rising edge are settled, and the
  // inputs driven here are taken at the next rising edge.

  always @(negedge clk) begin
    if (loaded) begin
      if (release_requested && cycle >= release_cycle) begin
        release_requested = 1'b0;
        rst_n = 1'b1;
        quiet_left = QUIET_AFTER_RESET;
        reset_counts();
      end
      check_ports();
      drive_links();
      count_stalls();
      watch_events();
    end
  end

  task automatic reset_counts();
    for (int link = 0; link < 4; link++)
      desc_count[link] = 0;
    for (int c = 0; c < 4; c++)
      evt_count[c] = 0;
    for (int link = 0; link < 4; link++) begin
      stall_count[link] = '0;
      stall_checked[link] = '0;
      stall_run[link] = 0;
    end
    first_accept = -1;
  endtask

  // Called after drive_links, so the inputs are those of the next rising edge and desc_ready is settled.
  // The reset synchronizer lets the ingress run from the third edge after the release.
  task automatic count_stalls();
    for (int link = 0; link < 4; link++) begin
      if (rst_n && rst_high_edges >= 2 && desc_valid[link] && desc_ready[link] !== 1'b1) begin
        stall_count[link]++;
        stall_run[link]++;
      end else begin
        stall_run[link] = 0;
      end
    end
  endtask

  task automatic check_ports();
    if (!checks_on)
      return;
    if (scan_out !== '0)
      fail($sformatf("scan_out %h while scan_en is low", scan_out));
    if (!rst_n || quiet_left > 0) begin
      if (desc_ready !== 4'b0)
        fail($sformatf("desc ready %b during reset or initialization", desc_ready));
      if (evt_valid !== 1'b0)
        fail("evt_valid during reset or initialization");
    end
    if (quiet_left > 0)
      quiet_left--;
  endtask

  // Transfers are those of the last rising edge, as it found valid and ready
  task automatic drive_links();
    logic [255:0] word;
    for (int link = 0; link < 4; link++) begin
      if (edge_taken[link] && offer_burst[link]) begin
        edge_taken[link] = 1'b0;
        offer_burst[link] = 1'b0;
        if (rst_n)
          held[link] = 1'b0;
        burst_taken(link);
        desc_valid[link] = 1'b0;
      end else if (edge_taken[link]) begin
        edge_taken[link] = 1'b0;
        accept_cycle[link][next_desc[link]] = int'(cycle);
        if (first_accept < 0)
          first_accept = cycle;
        next_desc[link]++;
        desc_count[link]++;
        total_desc++;
        last_progress = cycle;
        desc_valid[link] = 1'b0;
        idle_left[link] = desc_gap(link, next_desc[link]);
      end

      if (!rst_n && !held[link]) begin
        desc_valid[link] = 1'b0;
      end else if (!desc_valid[link] && burst_left[link] != 0) begin
        word = template_word(link, burst_index[link]);
        desc_valid[link] = 1'b1;
        desc_data[link] = word[191:0];
        offer_burst[link] = 1'b1;
        if (burst_left[link] > 0)
          burst_left[link]--;
      end else if (!desc_valid[link] && next_desc[link] < gate[link]
                   && next_desc[link] < desc_limit[link][resets]) begin
        if (idle_left[link] > 0) begin
          idle_left[link]--;
        end else begin
          word = desc_word(link, next_desc[link]);
          desc_valid[link] = 1'b1;
          desc_data[link] = word[191:0];
        end
      end

      // Idle links carry junk, so that data taken without valid shows up
      if (!desc_valid[link])
        desc_data[link] = {next_random(), next_random(), next_random(), next_random(), next_random(),
                           next_random()};
    end
  endtask

  task automatic burst_taken(input int link);
    logic [255:0] word = template_word(link, burst_index[link]);
    for (int lane = 0; lane < 4; lane++)
      if (template_event(word, lane))
        burst_expect[link][lane]++;
    burst_index[link] = (burst_index[link] + 1) % burst_length[link];
    desc_count[link]++;
    total_desc++;
    last_progress = cycle;
  endtask

  // A count of 0 repeats the template until OP_BURST_STOP
  task automatic start_burst(input int link, input int count, input int start, input int length);
    if (length < 1 || start + length > n_template[link])
      fail($sformatf("template words %0d to %0d of link %0d are not in the case file", start,
                     start + length - 1, link));
    if (next_desc[link] < gate[link] && next_desc[link] < desc_limit[link][resets])
      fail($sformatf("burst on link %0d while its own descriptors are still gated", link));
    burst_start[link] = start;
    burst_length[link] = length;
    burst_index[link] = 0;
    burst_left[link] = count == 0 ? -1 : count;
    for (int lane = 0; lane < 4; lane++) begin
      burst_expect[link][lane] = 0;
      burst_slot[link][lane] = next_template_event(link, lane, 0);
    end
  endtask

  task automatic stop_all_bursts();
    for (int link = 0; link < 4; link++) begin
      burst_left[link] = 0;
      offer_burst[link] = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        burst_expect[link][lane] = 0;
    end
  endtask

  task automatic watch_events();
    case (evt_mode)
      READY_HIGH: evt_ready = 1'b1;
      READY_LOW: evt_ready = 1'b0;
      READY_RANDOM: evt_ready = (next_random() % 1000) < ready_permille;
      default: fail($sformatf("evt_ready mode %0d", evt_mode));
    endcase

    if (!rst_n || !checks_on) begin
      held_valid = 1'b0;
      return;
    end

    if (held_valid) begin
      if (evt_valid !== 1'b1)
        fail($sformatf("evt_valid fell before the transfer of %s", event_text(held_data)));
      if (evt_data !== held_data)
        fail($sformatf("evt_data changed from %h to %h while evt_ready was low", held_data, evt_data));
    end else if (evt_valid === 1'b1) begin
      head_cycle = cycle;
    end

    if (evt_valid === 1'b1 && evt_ready) begin
      take_event(evt_data);
      held_valid = 1'b0;
    end else begin
      held_valid = evt_valid === 1'b1;
      held_data = evt_data;
    end

    if (drain_left > 0) begin
      if (evt_valid === 1'b1 && evt_ready) begin
        drain_started = 1'b1;
        drain_left--;
      end else if (drain_started) begin
        fail($sformatf("evt port idle with %0d stalled events still to send", drain_left));
      end
    end
  endtask

  task automatic take_event(input logic [63:0] value);
    logic [255:0] word;
    int link;
    int lane = int'(value[5:4]);
    int index;
    int position;
    if (!link_of.exists(value[37:6]))
      fail($sformatf("event for a teid that no link sent: %s", event_text(value)));
    link = link_of[value[37:6]];
    if (burst_expect[link][lane] > 0) begin
      take_burst_event(link, lane, value);
      return;
    end
    position = next_evt[link][lane];
    if (position >= evt_limit(link))
      fail($sformatf("unexpected event from link %0d: %s", link, event_text(value)));
    word = evt_word(link, position);
    index = int'(word[95:64]);
    if (index >= next_desc[link])
      fail($sformatf("event %s before its descriptor %0d on link %0d was taken", event_text(value), index,
                     link));
    if (value !== word[63:0])
      fail($sformatf("event %0d of link %0d (descriptor %0d): got %s, expected %s", position, link, index,
                     event_text(value), event_text(word[63:0])));
    if (value[2:0] < 1 || value[2:0] > 4)
      fail($sformatf("event class %0d", value[2:0]));
    evt_count[value[2:0] - 1]++;
    if (word[104]) begin
      timed_events++;
      if (int'(head_cycle) - accept_cycle[link][index] > max_latency)
        max_latency = int'(head_cycle) - accept_cycle[link][index];
    end
    next_evt[link][lane] = lane_event(link, lane, position + 1);
    total_events++;
    last_progress = cycle;
  endtask

  task automatic take_burst_event(input int link, input int lane, input logic [63:0] value);
    int slot = burst_slot[link][lane];
    logic [255:0] word = template_word(link, slot);
    if (value !== word[255:192])
      fail($sformatf("event of template word %0d on link %0d: got %s, expected %s", burst_start[link] + slot,
                     link, event_text(value), event_text(word[255:192])));
    burst_expect[link][lane]--;
    burst_slot[link][lane] = next_template_event(link, lane, slot + 1);
    evt_count[value[2:0] - 1]++;
    total_events++;
    last_progress = cycle;
  endtask

  function automatic int evt_limit(input int link);
    return evt_first[link][resets + 1];
  endfunction

  // APB master, driven at the falling edge of pclk and sampled 1 ns before the rising edge

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited = 0;
    int marks = reset_marks;
    bit readout = write && address[11:2] == REG_RDO_CMD[11:2];
    bit timed;
    if ($realtime != apb_free_at)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : next_random();
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_PERIOD / 2.0 - 1.0);
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > APB_LIMIT)
        fail($sformatf("APB %s of %h not completed", write ? "write" : "read", address));
      @(negedge pclk);
      #(PCLK_PERIOD / 2.0 - 1.0);
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail($sformatf("pslverr unknown at %h", address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_at = $realtime;
    total_accesses++;

    // Wait states of accesses that cross to the clk domain
    timed = !error && address[11:2] != REG_ID[11:2] && marks == reset_marks && register_marks == marks
            && (!readout || readout_marks == marks);
    if (timed && readout) begin
      if (waited > READOUT_WAIT_LIMIT)
        fail($sformatf("readout held pready low for %0d pclk cycles", waited));
      readout_wait_max = waited > readout_wait_max ? waited : readout_wait_max;
    end else if (timed) begin
      if (waited > REGISTER_WAIT_LIMIT)
        fail($sformatf("access to %h held pready low for %0d pclk cycles", address, waited));
      register_wait_max = waited > register_wait_max ? waited : register_wait_max;
    end else if (!error) begin
      after_reset_wait_max = waited > after_reset_wait_max ? waited : after_reset_wait_max;
    end
    register_marks = reset_marks;
    if (readout)
      readout_marks = reset_marks;
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expect_data,
                                input logic [31:0] mask, input int flags);
    logic [31:0] data;
    bit error;
    // The 1.0 cases read words 28 to 31 as unmapped, and from release 1.1 they hold DESC_STALL
    if (address[11:4] == REG_DESC_STALL[11:4] && (flags & EXPECT_ERROR)) begin
      stall_read(int'(address[3:2]), int'(address[1:0]), 0);
      return;
    end
    apb_access(1'b0, address, '0, data, error);
    if (flags & EXPECT_ERROR) begin
      if (!error)
        fail($sformatf("read of %h completed without pslverr", address));
    end else if (error) begin
      if (!(flags & ERROR_ALLOWED))
        fail($sformatf("read of %h completed with pslverr", address));
    end else if (((data ^ expect_data) & mask) !== '0) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, expect_data, mask));
    end
  endtask

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] wdata, input int flags);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, address, wdata, ignored, error);
    if ((flags & EXPECT_ERROR) && !error)
      fail($sformatf("write of %h completed without pslverr", address));
    if (!(flags & EXPECT_ERROR) && error)
      fail($sformatf("write of %h completed with pslverr", address));
  endtask

  task automatic readout(input logic [31:0] command, input int start, input int count, input int flags);
    logic [127:0] value;
    logic [255:0] word;
    logic [31:0] data;
    bit found = 1'b0;
    total_readouts++;
    apb_write_check(REG_RDO_CMD, command, 0);
    if (flags & READ_BACK_COMMAND)
      apb_read_check(REG_RDO_CMD, command, MASK_RDO_CMD, 0);
    for (int part = 0; part < 4; part++) begin
      bit error;
      apb_access(1'b0, REG_RDO_DATA + 12'(4 * part), '0, data, error);
      if (error)
        fail($sformatf("RDO_DATA%0d read completed with pslverr", part));
      value[32 * part +: 32] = data;
    end
    if (count < 1 || start + count > n_rdo)
      fail($sformatf("readout values %0d to %0d are not in the case file", start, start + count - 1));
    for (int i = start; i < start + count; i++) begin
      word = vectors[RDO_BASE + i];
      if (((value ^ word[127:0]) & word[255:128]) === '0)
        found = 1'b1;
    end
    last_entry[command[0]] = value;
    entry_read[command[0]] = 1'b1;
    if (!found) begin
      word = vectors[RDO_BASE + start + count - 1];
      fail($sformatf("readout of %s %0d way %0d lane %0d: got %h, expected %h%s",
                     command[0] ? "flow set" : "bearer set", command[0] ? {1'b0, command[8:2]} : command[9:2],
                     command[1], command[13:12], value, word[127:0],
                     count > 1 ? $sformatf(" or one of %0d earlier values", count - 1) : ""));
    end
  endtask

  // The epoch's value is free, only whether a flow's equals its bearer's is checked
  task automatic epoch_check(input bit equal);
    logic [7:0] bearer_epoch = last_entry[0][48:41];
    logic [7:0] flow_epoch = last_entry[1][119:112];
    if (!entry_read[0] || !entry_read[1])
      fail("epoch check before a bearer and a flow readout");
    if (equal && bearer_epoch !== flow_epoch)
      fail($sformatf("bearer epoch %h and flow epoch %h should be equal", bearer_epoch, flow_epoch));
    if (!equal && bearer_epoch === flow_epoch)
      fail($sformatf("bearer epoch %h and flow epoch %h should differ", bearer_epoch, flow_epoch));
  endtask

  task automatic check_counters();
    check_held();
    for (int link = 0; link < 4; link++)
      apb_read_check(REG_DESC_COUNT + 12'(4 * link), desc_count[link], '1, 0);
    for (int c = 0; c < 4; c++)
      apb_read_check(REG_EVT_COUNT + 12'(4 * c), evt_count[c], '1, 0);
    stall_check(0, 0, 0);
  endtask

  task automatic check_held();
    for (int link = 0; link < 4; link++)
      if (held[link])
        fail($sformatf("the descriptor on link %0d at the fall of rst_n was not taken after initialization",
                       link));
  endtask

  // Stall counters

  // The counters trail the ports by a few clk cycles, far less than an access takes to reach the clk
  // domain, so a read is exact as long as the link does not stall while the access is under way
  task automatic stall_read(input int link, input int offset, input int flags);
    logic [31:0] expect_data = stall_count[link];
    logic [11:0] address = REG_DESC_STALL + 12'(4 * link + offset);
    logic [31:0] data;
    bit error;
    int marks = reset_marks;
    apb_access(1'b0, address, '0, data, error);
    if (flags & EXPECT_ERROR) begin
      if (!error)
        fail($sformatf("read of %h completed without pslverr, DESC_STALL%0d %h", address, link, data));
      return;
    end
    if (error)
      fail($sformatf("read of %h completed with pslverr", address));
    if (marks != reset_marks || stall_count[link] !== expect_data)
      fail($sformatf("link %0d stalled or was reset while DESC_STALL%0d was read", link, link));
    if (data !== expect_data)
      fail($sformatf("DESC_STALL%0d read %0d (%h), the port stalled for %0d cycles", link, data, data,
                     expect_data));
  endtask

  // Every word is read, and the links in must_rise must have stalled at least rise cycles since the
  // last check
  task automatic stall_check(input int must_rise, input int rise, input int offset);
    for (int link = 0; link < 4; link++) begin
      stall_read(link, offset, 0);
      if (must_rise[link] && stall_count[link] - stall_checked[link] < 32'(rise))
        fail($sformatf("link %0d stalled for %0d cycles since the last check, expected at least %0d", link,
                       stall_count[link] - stall_checked[link], rise));
      stall_checked[link] = stall_count[link];
    end
  endtask

  task automatic wait_stall(input int links, input int cycles);
    longint start = cycle;
    bit done = 1'b0;
    while (!done) begin
      done = 1'b1;
      for (int link = 0; link < 4; link++)
        if (links[link] && stall_run[link] < cycles)
          done = 1'b0;
      if (!done && cycle - start > STALL_WAIT_LIMIT)
        fail($sformatf("links %b did not all stall for %0d cycles", links[3:0], cycles));
      if (!done)
        @(posedge clk);
    end
  endtask

  // A late carry between the counter's halves shows only while the count is exactly a multiple of 65,536,
  // so the link is stalled until its count lands on target. Each try opens the gate for the next
  // per_try descriptors and holds evt_ready low for a while. The first try measures how many cycles of
  // the hold go uncounted (before the link backs up, less the stall cycles after the release), and the
  // next try's hold makes up the rest.
  task automatic stall_to(input int link, input logic [31:0] target, input int per_try, input int tries);
    int hold = FIRST_HOLD;
    int uncounted = -1;
    logic [31:0] start;
    for (int number = 0; number < tries && stall_count[link] != target; number++) begin
      start = stall_count[link];
      if (uncounted >= 0)
        hold = int'(target - start) + uncounted;
      if (hold < FIRST_HOLD)
        fail($sformatf("link %0d is %0d stall cycles short of %0d, too few for another try", link,
                       target - start, target));
      if (next_desc[link] != gate[link])
        fail($sformatf("link %0d still has gated descriptors before a stall try", link));
      gate[link] += per_try;
      evt_mode = READY_LOW;
      repeat (hold) @(posedge clk);
      evt_mode = READY_HIGH;
      wait_idle(40);
      uncounted = hold - int'(stall_count[link] - start);
    end
    if (stall_count[link] != target)
      fail($sformatf("link %0d stalled for %0d cycles, not the %0d aimed at", link, stall_count[link], target));
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    bit error;
    for (int tries = 0; tries < 200; tries++) begin
      apb_access(1'b0, REG_STATUS, '0, data, error);
      if (!error) begin
        if (data[0] !== 1'b1)
          fail("STATUS read without pslverr shows ready 0");
        return;
      end
    end
    fail("STATUS.ready never read 1");
  endtask

  // Waits

  task automatic wait_progress(input string what);
    @(posedge clk);
    if (cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("nothing moved for %0d cycles while waiting for %s", PROGRESS_LIMIT, what));
  endtask

  task automatic wait_accept(input int link, input int count);
    last_progress = cycle;
    while (next_desc[link] < count)
      wait_progress($sformatf("descriptor %0d on link %0d", count, link));
  endtask

  function automatic bit all_taken();
    for (int link = 0; link < 4; link++)
      if ((next_desc[link] < gate[link] && next_desc[link] < desc_limit[link][resets])
          || burst_left[link] != 0 || offer_burst[link])
        return 1'b0;
    return !events_outstanding();
  endfunction

  task automatic wait_idle(input int quiet);
    int still = 0;
    last_progress = cycle;
    while (still < quiet) begin
      wait_progress("the traffic to drain");
      if (all_taken() && !held_valid && evt_valid !== 1'b1)
        still++;
      else
        still = 0;
    end
  endtask

  task automatic expect_stall();
    for (int link = 0; link < 4; link++)
      if (next_desc[link] < gate[link] && next_desc[link] < desc_limit[link][resets])
        return;
    fail("every gated descriptor was taken, so the stall never reached the desc ports");
  endtask

  // Resets

  // With hold, a link whose burst is on the port keeps offering through the reset, and the word on the
  // port must be taken after the initialization. If the last edge took the word, the next one is offered.
  task automatic assert_clk_reset(input bit hold);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    reset_marks++;
    reset_cycle = cycle;
    resets++;
    if (resets >= MAX_RESETS)
      fail("more clk resets than the case file allows");
    for (int link = 0; link < 4; link++) begin
      if (hold && offer_burst[link]) begin
        held[link] = 1'b1;
        burst_left[link] = edge_taken[link] ? 1 : 0;
      end else begin
        desc_valid[link] = 1'b0;
        edge_taken[link] = 1'b0;
        offer_burst[link] = 1'b0;
        burst_left[link] = 0;
      end
      for (int lane = 0; lane < 4; lane++)
        burst_expect[link][lane] = 0;
      next_desc[link] = desc_first[link][resets];
      idle_left[link] = desc_gap(link, next_desc[link]);
    end
    first_lane_events();
    held_valid = 1'b0;
    drain_left = 0;
    reset_counts();
  endtask

  // rst_n falls fall_ps after a rising edge of clk, or 0.3 ns after a falling edge when fall_ps is 0
  task automatic clk_reset(input int low_cycles, input int flags, input logic [11:0] address,
                           input logic [31:0] wdata, input int fall_ps);
    logic [31:0] data;
    bit error;
    if (flags & TEST_MODE)
      test_mode = 1'b1;

    // rst_n falls while an access waits for the clk domain
    if (flags & ACCESS_IN_FLIGHT) begin
      fork
        begin
          bit in_flight_error;
          logic [31:0] in_flight_data;
          apb_access((flags & RESET_WRITE) != 0, address, wdata, in_flight_data, in_flight_error);
          if (!in_flight_error)
            fail("access under way when rst_n fell completed without pslverr");
        end
        begin
          wait (apb_penable);
          @(posedge pclk);
          #1.0;
          assert_clk_reset((flags & HOLD_OFFERS) != 0);
        end
      join
    end else if (fall_ps > 0) begin
      @(posedge clk);
      #(real'(fall_ps) / 1000.0);
      assert_clk_reset((flags & HOLD_OFFERS) != 0);
    end else begin
      @(negedge clk);
      #0.3;
      assert_clk_reset((flags & HOLD_OFFERS) != 0);
    end

    if (flags & READS_IN_RESET) begin
      apb_access(1'b0, REG_ID, '0, data, error);
      if (!error && data !== ID_VALUE)
        fail($sformatf("ID read %h during rst_n", data));
      apb_access(1'b0, REG_STATUS, '0, data, error);
      if (!error)
        fail("STATUS read during rst_n completed without pslverr");
    end

    // Release at a falling edge of clk, so that the links offer in the first cycle. The wait starts at the
    // next falling edge, because Verilator 5.046 misses the asynchronous reset in the design when a wait on
    // rst_n is evaluated in the time step of its fall.
    release_cycle = reset_cycle + longint'(low_cycles);
    release_requested = 1'b1;
    @(negedge clk);
    wait (rst_n);
    if (!(flags & NO_FIRST_ACCESS)) begin
      apb_access(1'b0, REG_STATUS, '0, data, error);
      if (!error)
        fail("access in the first cycle after rst_n completed without pslverr");
    end
    if (flags & TEST_MODE)
      test_mode = 1'b0;
  endtask

  task automatic watch_completion(input int generation);
    forever begin
      #(PCLK_PERIOD / 2.0 - 1.0);
      if (!presetn || generation != access_generation)
        return;
      if (apb_pready === 1'b1) begin
        @(negedge pclk);
        if (generation == access_generation) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
        return;
      end
      @(negedge pclk);
    end
  endtask

  task automatic pclk_reset(input int low_pclk, input int delay, input int flags, input logic [11:0] address,
                            input logic [31:0] wdata);
    int generation = access_generation;
    if (flags & TEST_MODE)
      test_mode = 1'b1;

    // presetn falls delay clk cycles after the setup edge, during the setup or the access phase, or with
    // AT_COMPLETION after pready rises, inside the pclk cycle that would complete the access
    if (flags & ACCESS_IN_FLIGHT) begin
      if ($realtime != apb_free_at)
        @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = (flags & WRITE_IN_FLIGHT) != 0;
      apb_paddr = address;
      apb_pwdata = wdata;
      fork
        begin
          @(negedge pclk);
          if (presetn && generation == access_generation) begin
            apb_penable = 1'b1;
            watch_completion(generation);
          end
        end
      join_none
      @(posedge pclk);

      // The slave raises its request at the next edge
      if (flags & AFTER_REQUEST)
        @(posedge pclk);
      if (flags & AT_COMPLETION)
        wait (apb_pready === 1'b1);
    end
    repeat (delay) @(negedge clk);
    if (flags & SHORT_PULSE)
      #(real'(low_pclk >> 16) / 1000.0);
    else
      #0.2;
    access_generation++;
    reset_marks++;
    presetn = 1'b0;
    preset_fall_time = $realtime;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;

    // The next access starts in the first pclk cycle after the release. A short pulse is given in ps, with
    // its offset from the falling clk edge in the upper half of low_pclk.
    if (flags & SHORT_PULSE)
      #(real'(low_pclk & 'hFFFF) / 1000.0);
    else
      repeat (low_pclk) @(negedge pclk);
    presetn = 1'b1;
    apb_free_at = $realtime;

    // With SETTLE the host leaves the slave alone long enough for an abandoned access to end either way
    if (flags & SETTLE) begin
      repeat (SETTLE_PCLK) @(negedge pclk);
      apb_free_at = $realtime;
    end
    if (flags & TEST_MODE) begin
      fork
        begin
          repeat (3) @(negedge pclk);
          test_mode = 1'b0;
        end
      join_none
    end
  endtask

  // Figures of the workload

  task automatic figures(input int skip, input int window);
    longint from_cycle = first_accept + longint'(skip);
    longint to_cycle = from_cycle + longint'(window);
    int taken = 0;
    real period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (first_accept < 0)
      fail("no descriptor taken before the rate window");
    for (int link = 0; link < 4; link++) begin
      if (next_desc[link] == 0 || accept_cycle[link][next_desc[link] - 1] < to_cycle)
        fail($sformatf("link %0d ran dry before the end of the rate window", link));
      for (int i = desc_first[link][resets]; i < next_desc[link]; i++)
        if (accept_cycle[link][i] >= from_cycle && accept_cycle[link][i] < to_cycle)
          taken++;
    end
    if (timed_events == 0)
      fail("no event for the latency figure");
    $display("FIGURE lane_rate_permille %0d", (1000 * taken) / (4 * window));
    $display("FIGURE event_latency_cycles %0d", max_latency);
    $display("FIGURE rate_window_start_ns %0d", $rtoi(real'(from_cycle) * period_ns));
    $display("FIGURE rate_window_end_ns %0d", $rtoi(real'(to_cycle) * period_ns));
  endtask

  // Command sequence

  task automatic execute(input logic [255:0] word);
    int op = int'(word[7:0]);
    int select = int'(word[15:8]);
    logic [31:0] a = word[47:16];
    logic [31:0] b = word[79:48];
    logic [31:0] c = word[111:80];
    logic [31:0] d = word[143:112];
    logic [31:0] e = word[175:144];
    case (op)
      OP_WAIT: repeat (int'(a)) @(posedge clk);
      OP_GATE: gate[select] = int'(a);
      OP_WAIT_ACCEPT: wait_accept(select, int'(a));
      OP_WAIT_IDLE: wait_idle(int'(a));
      OP_EVT_MODE: begin
        evt_mode = select;
        ready_permille = int'(a);
      end
      OP_APB_READ: apb_read_check(a[11:0], b, c, int'(d));
      OP_APB_WRITE: apb_write_check(a[11:0], b, int'(d));
      OP_READOUT: readout(a, int'(b), int'(c), int'(d));
      OP_CHECK_COUNTERS: check_counters();
      OP_CLK_RESET: clk_reset(int'(a), int'(b), c[11:0], d, int'(e));
      OP_PCLK_RESET: pclk_reset(int'(a), int'(b), int'(c), d[11:0], e);
      OP_DRAIN_CHECK: begin
        drain_left = int'(a);
        drain_started = 1'b0;
      end
      OP_WAIT_READY: wait_ready();
      OP_FIGURES: figures(int'(a), int'(b));
      OP_PHASE: phase = int'(a);
      OP_EXPECT_STALL: expect_stall();
      OP_BURST: start_burst(select, int'(a), int'(b), int'(c));
      OP_BURST_STOP: burst_left[select] = 0;
      OP_EPOCH_CHECK: epoch_check(a[0]);
      OP_STALL_CHECK: stall_check(select, int'(b), int'(a[1:0]));
      OP_STALL_READ: stall_read(select, int'(a[1:0]), int'(d));
      OP_WAIT_STALL: wait_stall(select, int'(a));
      OP_STALL_TO: stall_to(select, a, int'(b), int'(c));
      default: fail($sformatf("unknown command %0d", op));
    endcase
  endtask

  initial begin : run
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      case_path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
    else
      case_path = $sformatf("tests/cases/%s.hex", test_name);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0193);
    load();

    // Both resets from time zero, presetn released first
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_free_at = $realtime;
    repeat (20) @(negedge clk);
    release_cycle = cycle;
    release_requested = 1'b1;
    checks_on = 1'b1;
    wait (rst_n);

    for (int i = 0; i < n_cmd; i++)
      execute(vectors[CMD_BASE + i]);

    // Nothing may follow the last expected event
    repeat (100) @(posedge clk);
    if (events_outstanding())
      fail("events of taken descriptors are missing at the end");
    check_held();
    stall_check(0, 0, 0);
    $display("checked %0d descriptors, %0d events, %0d readouts, %0d APB accesses", total_desc, total_events,
             total_readouts, total_accesses);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE register_wait_max %0d", register_wait_max);
    $display("FIGURE readout_wait_max %0d", readout_wait_max);
    $display("FIGURE after_reset_wait_max %0d", after_reset_wait_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
