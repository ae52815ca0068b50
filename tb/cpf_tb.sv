// Self-checking top-level testbench of the Lapwing CPF

`define CPF_CLUSTER_PORTS(i) \
    .cl``i``_req_valid(cl_req_valid[i]), \
    .cl``i``_req_flit(cl_req_flit[i]), \
    .cl``i``_req_credit(cl_req_credit[i]), \
    .cl``i``_xfer_valid(cl_xfer_valid[i]), \
    .cl``i``_xfer_tag(cl_xfer_tag[i]), \
    .cl``i``_xfer_addr(cl_xfer_addr[i]), \
    .cl``i``_xfer_words(cl_xfer_words[i]), \
    .cl``i``_xfer_data(cl_xfer_data[i]), \
    .cl``i``_xfer_status(cl_xfer_status[i]), \
    .cl``i``_xfer_error(cl_xfer_error[i]),

`define CPF_COPROCESSOR_PORTS(j) \
    .cp``j``_req_valid(cp_req_valid[j]), \
    .cp``j``_req_flit(cp_req_flit[j]), \
    .cp``j``_req_credit(cp_req_credit[j]), \
    .cp``j``_rsp_valid(cp_rsp_valid[j]), \
    .cp``j``_rsp_flit(cp_rsp_flit[j]), \
    .cp``j``_rsp_credit(cp_rsp_credit[j]),

module cpf_tb;

  // Sizes and cycle counts
  localparam int CLUSTERS = 8;
  localparam int COPROCESSORS = 8;
  localparam int PORTS = CLUSTERS + COPROCESSORS;
  localparam int TAGS = 128;
  localparam int INGRESS_DEPTH = 8;
  localparam int COPROCESSOR_DEPTH = 8;
  localparam int EGRESS_CREDIT_LIMIT = 15;
  localparam int ANNOUNCE_DELAY = 8;
  localparam int REQUEST_LATENCY = 5;
  localparam int RESPONSE_LATENCY = 6;
  localparam int CREDIT_TO_FLIT = 2;
  localparam int FLIT_TO_CREDIT = 2;
  localparam int SCAN_SLOT = 17;
  localparam int TIMEOUT_EARLIEST = 127 * 32 + 1;
  localparam int TIMEOUT_LATEST = 128 * 32 + 128 * SCAN_SLOT;
  localparam int FIRST_JUDGED_CYCLE = 4;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int STUCK_LIMIT = 3000;
  localparam int IRQ_SETTLE = 6;
  localparam int APB_COMPLETION_LIMIT = 8;
  localparam int APB_HANG_LIMIT = 64;
  localparam int BIST_BUSY_CYCLES = 778;

  // Error types
  localparam logic [3:0] DUPLICATE_TAG = 4'd1;
  localparam logic [3:0] BAD_WORD_COUNT = 4'd2;
  localparam logic [3:0] REQUEST_OVERRUN = 4'd3;
  localparam logic [3:0] RESPONSE_OVERRUN = 4'd4;
  localparam logic [3:0] UNKNOWN_TAG = 4'd5;
  localparam logic [3:0] PARITY_ERROR = 4'd6;
  localparam logic [3:0] TIMEOUT = 4'd7;
  localparam logic [3:0] CREDIT_OVERFLOW = 4'd8;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h008;
  localparam logic [11:0] LOG_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] LOG_HEAD_ADDRESS = 12'h010;
  localparam logic [11:0] LOG_CONTROL_ADDRESS = 12'h014;
  localparam logic [11:0] INJECT_ADDRESS = 12'h018;
  localparam logic [11:0] BIST_CONTROL_ADDRESS = 12'h01C;
  localparam logic [11:0] BIST_STATUS_ADDRESS = 12'h020;
  localparam logic [11:0] STATUS_ADDRESS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4350_4601;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0100;
  localparam logic [31:0] BIST_BUSY = 32'h0000_0001;
  localparam logic [31:0] BIST_DONE = 32'h0000_0002;
  localparam logic [31:0] BIST_REFUSED = 32'h0000_0004;

  // Scoreboard tag states
  localparam int FREE = 0;
  localparam int SENT = 1;
  localparam int DELIVERED = 2;
  localparam int ANSWERED = 3;
  localparam int RESERVED = 4;
  localparam int QUEUED = 5;

  // Traffic patterns
  localparam int IDLE = 0;
  localparam int UNIFORM = 1;
  localparam int PERMUTATION = 2;
  localparam int HOTSPOT = 3;
  localparam int FIXED = 4;
  localparam int BURST = 5;

  // Burst schedule: cluster i sends BURST_LENGTH flits back to back in slot i of every BURST_PERIOD cycles
  localparam int BURST_PERIOD = 128;
  localparam int BURST_LENGTH = 16;

  // Streams that ignore the traffic pattern
  localparam int NO_STREAM = 0;
  localparam int OVERRUN_STREAM = 1;
  localparam int BAD_COUNT_STREAM = 2;

  // Tag choice
  localparam int RANDOM_TAG = 0;
  localparam int LOWEST_TAG = 1;

  // Coprocessor credit return
  localparam int FAST = 0;
  localparam int SLOW = 1;

  // Directed request kinds
  localparam int NORMAL = 0;
  localparam int DUPLICATE = 1;
  localparam int BAD_COUNT = 2;
  localparam int OVERRUN = 3;

  // APB master states
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  typedef struct packed {
    logic [63:0] flit;
    logic [1:0] kind;
    logic probe;
    logic lost;
    logic without_credit;
    logic [7:0] group;
    logic [31:0] at_cycle;
  } request_t;

  typedef struct packed {
    logic [75:0] flit;
    logic without_credit;
    logic [31:0] at_cycle;
  } response_t;

  typedef struct packed {
    logic [31:0] due;
    logic [2:0] cluster;
    logic [6:0] index;
  } answer_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [2:0] port;
    logic [9:0] tag;
    logic [31:0] found;
  } error_t;

  // Cluster i sends to PERMUTATION_TARGET[i] on path PERMUTATION_PATH[i] and meets no other cluster
  localparam int PERMUTATION_TARGET [CLUSTERS] = '{0, 1, 4, 5, 2, 3, 6, 7};
  localparam int PERMUTATION_PATH [CLUSTERS] = '{0, 1, 0, 1, 0, 1, 0, 1};

  // Design ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic cl_req_valid [CLUSTERS];
  logic [63:0] cl_req_flit [CLUSTERS];
  logic cl_req_credit [CLUSTERS];
  logic cl_xfer_valid [CLUSTERS];
  logic [6:0] cl_xfer_tag [CLUSTERS];
  logic [7:0] cl_xfer_addr [CLUSTERS];
  logic [1:0] cl_xfer_words [CLUSTERS];
  logic [63:0] cl_xfer_data [CLUSTERS];
  logic [1:0] cl_xfer_status [CLUSTERS];
  logic cl_xfer_error [CLUSTERS];
  logic cp_req_valid [COPROCESSORS];
  logic [63:0] cp_req_flit [COPROCESSORS];
  logic cp_req_credit [COPROCESSORS];
  logic cp_rsp_valid [COPROCESSORS];
  logic [75:0] cp_rsp_flit [COPROCESSORS];
  logic cp_rsp_credit [COPROCESSORS];
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cpf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    `CPF_CLUSTER_PORTS(0)
    `CPF_CLUSTER_PORTS(1)
    `CPF_CLUSTER_PORTS(2)
    `CPF_CLUSTER_PORTS(3)
    `CPF_CLUSTER_PORTS(4)
    `CPF_CLUSTER_PORTS(5)
    `CPF_CLUSTER_PORTS(6)
    `CPF_CLUSTER_PORTS(7)
    `CPF_COPROCESSOR_PORTS(0)
    `CPF_COPROCESSOR_PORTS(1)
    `CPF_COPROCESSOR_PORTS(2)
    `CPF_COPROCESSOR_PORTS(3)
    `CPF_COPROCESSOR_PORTS(4)
    `CPF_COPROCESSOR_PORTS(5)
    `CPF_COPROCESSOR_PORTS(6)
    `CPF_COPROCESSOR_PORTS(7)
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  real period_ns;
  logic [63:0] random_state;
  int cycle;
  realtime cycle_time;
  int pclk_cycle;
  int failures;
  int stop_cycle;
  int watchdog_cycle;
  int trace_cluster;

  // Core reset
  bit core_reset_requested;
  int core_reset_length;
  int core_reset_start;
  int core_reset_end;
  int rst_n_rise_cycle;
  int planned_reset_end;

  // Cluster models
  int cluster_credits [CLUSTERS];
  int cluster_reset_end [CLUSTERS];
  int cluster_delta [CLUSTERS];
  int cluster_mode [CLUSTERS];
  int cluster_load [CLUSTERS];
  int cluster_target [CLUSTERS];
  int cluster_policy [CLUSTERS];
  int cluster_junk_cycle [CLUSTERS];
  bit cluster_pulse [CLUSTERS];
  bit tag_allowed [CLUSTERS][TAGS];
  request_t requests [CLUSTERS][$];
  int hotspot_first;
  int hotspot_second;
  int burst_base;
  int cluster_stream [CLUSTERS];
  bit stream_paused;

  // Scoreboard
  int tag_state [CLUSTERS][TAGS];
  logic [63:0] tag_flit [CLUSTERS][TAGS];
  int tag_sent [CLUSTERS][TAGS];
  int tag_answered [CLUSTERS][TAGS];
  int tag_progress [CLUSTERS][TAGS];
  int tag_freed [CLUSTERS][TAGS];
  logic [63:0] tag_data [CLUSTERS][TAGS];
  logic [1:0] tag_status [CLUSTERS][TAGS];
  bit tag_parity [CLUSTERS][TAGS];
  bit tag_probe [CLUSTERS][TAGS];
  bit tag_lost [CLUSTERS][TAGS];
  int tag_group [CLUSTERS][TAGS];
  int tag_order [CLUSTERS][TAGS];
  int tag_answer_order [CLUSTERS][TAGS];
  int send_order [CLUSTERS][2][COPROCESSORS];
  int arrival_order [CLUSTERS][2][COPROCESSORS];
  int answer_order [CLUSTERS][2][COPROCESSORS];
  int transfer_order [CLUSTERS][2][COPROCESSORS];
  bit stuck_reported;

  // Coprocessor models
  int cp_reset_end [COPROCESSORS];
  int cp_delta [COPROCESSORS];
  int cp_response_credits [COPROCESSORS];
  int cp_egress_credits [COPROCESSORS];
  bit cp_counted [COPROCESSORS][4];
  bit cp_pulse [COPROCESSORS];
  int cp_credit_mode [COPROCESSORS];
  int cp_slow_min [COPROCESSORS];
  int cp_slow_max [COPROCESSORS];
  int cp_latency_min [COPROCESSORS];
  int cp_latency_max [COPROCESSORS];
  bit cp_hold [COPROCESSORS];
  int cp_announce_start [COPROCESSORS];
  int cp_announce_left [COPROCESSORS];
  int cp_extra_pulses [COPROCESSORS];
  int cp_explicit_pulse [COPROCESSORS];
  int cp_junk_pulse_first [COPROCESSORS];
  int cp_junk_pulse_last [COPROCESSORS];
  int cp_junk_flit_cycle [COPROCESSORS];
  int cp_delivered [COPROCESSORS];
  bit cp_watch [COPROCESSORS];
  int cp_watch_cycle [COPROCESSORS];
  bit cp_watch_seen [COPROCESSORS];
  int credit_due [COPROCESSORS][$];
  answer_t answers [COPROCESSORS][$];
  answer_t parked [COPROCESSORS][$];
  response_t responses [COPROCESSORS][$];
  int probe_latency;
  bit cp_unknown_stream [COPROCESSORS];

  // Port checks
  int announce_allowance [PORTS];
  int expected_pulse [PORTS][$];
  bit strict_credit_timing;
  bit strict_reset_values;
  bit full_rate_window;
  bit bist_quiet;
  int quiet_violation;
  int group_arrival [CLUSTERS][16];
  int transfers [CLUSTERS];
  bit measuring;
  int measured_requests [COPROCESSORS];
  int measured_transfers [CLUSTERS];
  int order_pairs;

  // INJECT as last written
  bit inject_known [CLUSTERS];
  bit inject_value [CLUSTERS];

  // Expected error records
  error_t expected_errors [$];

  // APB master
  int apb_state;
  bit apb_pending;
  bit apb_write_request;
  logic [11:0] apb_address_request;
  logic [31:0] apb_data_request;
  logic [31:0] apb_read_data;
  bit apb_error;
  bit apb_cut;
  int apb_access_first;
  int apb_start_cycle;
  int apb_end_cycle;
  bit apb_reset_requested;
  int apb_reset_length;
  int apb_reset_fall;
  int apb_reset_rise;
  bit apb_accessed;
  bit irq_known;
  bit irq_value;
  int irq_settle;
  int irq_zero_first;
  int irq_zero_last;

  // Start cycle of a BIST_CONTROL write, in cycles after the first clk rising edge of its access phase
  int start_cycle_offset;

  // Clocks
  initial begin
    period_ns = 0.83334;
    if ($value$plusargs("period_ns=%f", period_ns)) $display("clk period %0.5f ns", period_ns);
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // Random numbers
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // Failures
  function automatic void fail(string message);
    failures++;
    if (failures <= 12) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (stop_cycle == NEVER) stop_cycle = cycle + 24;
  endfunction

  function automatic void end_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test %s: %0d failed checks", test_name, failures);
    $finish;
  endfunction

  function automatic string state_name(int state);
    case (state)
      FREE: return "free";
      SENT: return "sent, not yet at its coprocessor";
      DELIVERED: return "at its coprocessor, no response yet";
      ANSWERED: return "answered, transfer due";
      RESERVED: return "reserved";
      default: return "queued for sending";
    endcase
  endfunction

  // Partner and reset state
  function automatic bit in_core_reset();
    return cycle >= core_reset_start && cycle <= core_reset_end;
  endfunction

  function automatic bit cluster_active(int i);
    return cycle >= cluster_reset_end[i];
  endfunction

  function automatic bit coprocessor_active(int j);
    return cycle >= cp_reset_end[j];
  endfunction

  // Error records
  function automatic void add_error(logic [3:0] kind, int port, logic [9:0] tag);
    error_t record;
    record.kind = kind;
    record.port = 3'(port);
    record.tag = tag;
    record.found = cycle;
    expected_errors.push_back(record);
  endfunction

  function automatic logic [31:0] record_word(error_t record);
    return {1'b1, 13'd0, record.tag, 1'b0, record.port, record.kind};
  endfunction

  function automatic int record_source(logic [3:0] kind, logic [2:0] port);
    case (kind)
      DUPLICATE_TAG, BAD_WORD_COUNT, REQUEST_OVERRUN: return int'(port);
      UNKNOWN_TAG, PARITY_ERROR, TIMEOUT: return 8 + int'(port);
      RESPONSE_OVERRUN: return 16 + int'(port);
      CREDIT_OVERFLOW: return 24 + int'(port);
      default: return -1;
    endcase
  endfunction

  // Core reset entry and release, in the model's own cycle terms
  function automatic void enter_core_reset();
    core_reset_end = NEVER;
    for (int i = 0; i < CLUSTERS; i++) begin
      cluster_reset_end[i] = NEVER;
      cluster_credits[i] = 0;
      cluster_stream[i] = NO_STREAM;
      requests[i].delete();
      inject_known[i] = 1'b1;
      inject_value[i] = 1'b0;
      for (int index = 0; index < TAGS; index++) begin
        tag_state[i][index] = FREE;
        tag_freed[i][index] = cycle;
        tag_lost[i][index] = 1'b0;
        tag_probe[i][index] = 1'b0;
        tag_group[i][index] = 0;
        tag_parity[i][index] = 1'b0;
      end
      for (int path = 0; path < 2; path++) begin
        for (int j = 0; j < COPROCESSORS; j++) begin
          send_order[i][path][j] = 0;
          arrival_order[i][path][j] = 0;
          answer_order[i][path][j] = 0;
          transfer_order[i][path][j] = 0;
        end
      end
    end
    for (int j = 0; j < COPROCESSORS; j++) begin
      cp_reset_end[j] = NEVER;
      cp_response_credits[j] = 0;
      cp_egress_credits[j] = 0;
      cp_announce_left[j] = 0;
      cp_extra_pulses[j] = 0;
      cp_unknown_stream[j] = 1'b0;
      credit_due[j].delete();
      answers[j].delete();
      parked[j].delete();
      responses[j].delete();
      for (int k = 0; k < 4; k++) cp_counted[j][k] = 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      announce_allowance[port] = 0;
      expected_pulse[port].delete();
    end
    expected_errors.delete();
    irq_known = 1'b0;
  endfunction

  function automatic void release_core_reset(int end_cycle);
    core_reset_end = end_cycle;
    for (int i = 0; i < CLUSTERS; i++) cluster_reset_end[i] = core_reset_end + cluster_delta[i];
    for (int j = 0; j < COPROCESSORS; j++) begin
      cp_reset_end[j] = core_reset_end + cp_delta[j];
      cp_announce_start[j] = cp_reset_end[j] + ANNOUNCE_DELAY;
      cp_announce_left[j] = COPROCESSOR_DEPTH;
    end
  endfunction

  function automatic void control_core_reset();
    if (core_reset_requested) begin
      core_reset_requested = 1'b0;
      rst_n = 1'b0;
      core_reset_start = cycle + 3;
      rst_n_rise_cycle = cycle + core_reset_length;
      planned_reset_end = rst_n_rise_cycle + 2;

      // Low at one edge only, the reset still lasts two cycles
      if (core_reset_length == 1) planned_reset_end++;
    end
    if (cycle == core_reset_start) enter_core_reset();
    if (rst_n === 1'b0 && cycle == rst_n_rise_cycle) rst_n = 1'b1;

    // The shortest resets rise before the model enters them, and are released right after
    if (core_reset_end == NEVER && cycle >= rst_n_rise_cycle && cycle >= core_reset_start) release_core_reset(planned_reset_end);
  endfunction

  // Outputs while the core is in reset
  function automatic void check_data_outputs_zero();
    for (int i = 0; i < CLUSTERS; i++) begin
      if (cl_xfer_tag[i] !== 7'd0 || cl_xfer_addr[i] !== 8'd0 || cl_xfer_words[i] !== 2'd0 || cl_xfer_data[i] !== 64'd0 ||
          cl_xfer_status[i] !== 2'd0 || cl_xfer_error[i] !== 1'b0)
        fail($sformatf("cl%0d_xfer fields are not at their reset value 0 (tag %h addr %h words %h data %h status %h error %h)", i,
                       cl_xfer_tag[i], cl_xfer_addr[i], cl_xfer_words[i], cl_xfer_data[i], cl_xfer_status[i], cl_xfer_error[i]));
    end
    for (int j = 0; j < COPROCESSORS; j++) begin
      if (cp_req_flit[j] !== 64'd0) fail($sformatf("cp%0d_req_flit is %h, not its reset value 0", j, cp_req_flit[j]));
    end
  endfunction

  function automatic void check_outputs_in_reset();
    for (int i = 0; i < CLUSTERS; i++) begin
      if (cl_req_credit[i] !== 1'b0) fail($sformatf("cl%0d_req_credit is %b while the core is in reset", i, cl_req_credit[i]));
      if (cl_xfer_valid[i] !== 1'b0) fail($sformatf("cl%0d_xfer_valid is %b while the core is in reset", i, cl_xfer_valid[i]));
    end
    for (int j = 0; j < COPROCESSORS; j++) begin
      if (cp_req_valid[j] !== 1'b0) fail($sformatf("cp%0d_req_valid is %b while the core is in reset", j, cp_req_valid[j]));
      if (cp_rsp_credit[j] !== 1'b0) fail($sformatf("cp%0d_rsp_credit is %b while the core is in reset", j, cp_rsp_credit[j]));
    end
    if (strict_reset_values) check_data_outputs_zero();
  endfunction

  // Credit pulse rules shared by the request and response ingress ports
  function automatic void check_credit_port(int port, bit pulse, string name);
    int offset;
    offset = cycle - core_reset_end;
    if (pulse && offset >= 1 && offset < ANNOUNCE_DELAY) begin
      if (announce_allowance[port] > 0) announce_allowance[port]--;
      else fail($sformatf("%s pulsed %0d cycles after the core reset ended, before the announcement at cycle %0d", name, offset,
                          ANNOUNCE_DELAY));
    end
    if (!pulse && offset >= ANNOUNCE_DELAY && offset < ANNOUNCE_DELAY + INGRESS_DEPTH)
      fail($sformatf("%s missing in announcement cycle %0d after the core reset (expected %0d pulses from cycle %0d)", name, offset,
                     INGRESS_DEPTH, ANNOUNCE_DELAY));
    if (strict_credit_timing) begin
      while (expected_pulse[port].size() > 0 && expected_pulse[port][0] < cycle) begin
        fail($sformatf("%s: no pulse in cycle %0d, %0d cycles after its flit", name, expected_pulse[port][0], FLIT_TO_CREDIT));
        void'(expected_pulse[port].pop_front());
      end
      if (pulse) begin
        if (expected_pulse[port].size() > 0 && expected_pulse[port][0] == cycle) void'(expected_pulse[port].pop_front());
        else fail($sformatf("%s pulsed with no flit %0d cycles earlier and no contention", name, FLIT_TO_CREDIT));
      end
    end
  endfunction

  // Transfer port check against the scoreboard
  function automatic void check_transfer(int i);
    int index;
    int latency;
    int path;
    int destination;
    logic [63:0] flit;
    logic expected_error;
    logic [7:0] expected_addr;
    logic [1:0] expected_words;
    logic [63:0] expected_data;
    logic [1:0] expected_status;

    index = int'(cl_xfer_tag[i]);
    if (i == trace_cluster) $display("trace %0d: cl%0d transfer for tag %0d", cycle, i, index);
    if (tag_state[i][index] != ANSWERED) begin
      fail($sformatf("cl%0d_xfer_valid for tag %0d, whose request is %s", i, index, state_name(tag_state[i][index])));
      return;
    end
    flit = tag_flit[i][index];
    path = (index >> 1) & 1;
    destination = int'(flit[63:61]);

    if (tag_parity[i][index]) begin
      expected_error = 1'b1;
      expected_addr = 8'd0;
      expected_words = 2'd0;
      expected_data = 64'd0;
      expected_status = 2'd0;
      add_error(PARITY_ERROR, i, {3'(i), 7'(index)});
    end else begin
      expected_error = 1'b0;
      expected_addr = flit[45:38];
      expected_words = flit[37:36];
      expected_data = tag_data[i][index];
      expected_status = tag_status[i][index];
    end
    if (cl_xfer_error[i] !== expected_error || cl_xfer_addr[i] !== expected_addr || cl_xfer_words[i] !== expected_words ||
        cl_xfer_data[i] !== expected_data || cl_xfer_status[i] !== expected_status)
      fail($sformatf("cl%0d transfer of tag %0d: expected error %0d addr %02h words %0d data %016h status %0d, seen error %0d addr %02h words %0d data %016h status %0d",
                     i, index, expected_error, expected_addr, expected_words, expected_data, expected_status, cl_xfer_error[i],
                     cl_xfer_addr[i], cl_xfer_words[i], cl_xfer_data[i], cl_xfer_status[i]));

    latency = cycle - tag_answered[i][index];
    if (tag_probe[i][index] && latency != RESPONSE_LATENCY)
      fail($sformatf("cl%0d tag %0d: response latency %0d cycles without contention, expected exactly %0d", i, index, latency,
                     RESPONSE_LATENCY));
    if (latency < RESPONSE_LATENCY)
      fail($sformatf("cl%0d tag %0d: response latency %0d cycles, below the pipeline's %0d", i, index, latency, RESPONSE_LATENCY));

    if (tag_answer_order[i][index] != transfer_order[i][path][destination])
      fail($sformatf("cl%0d path %0d: response %0d from cp%0d reached the transfer port, expected response %0d first", i, path,
                     tag_answer_order[i][index], destination, transfer_order[i][path][destination]));
    transfer_order[i][path][destination] = tag_answer_order[i][index] + 1;

    tag_state[i][index] = FREE;
    tag_freed[i][index] = cycle;
    transfers[i]++;
    if (measuring) measured_transfers[i]++;
    if (bist_quiet && quiet_violation == NEVER) quiet_violation = cycle;
  endfunction

  // Coprocessor accepts a request
  function automatic void insert_credit_due(int j, int due);
    int position;
    position = credit_due[j].size();
    while (position > 0 && credit_due[j][position - 1] > due) position--;
    credit_due[j].insert(position, due);
  endfunction

  function automatic void insert_answer(int j, answer_t answer);
    int position;
    position = answers[j].size();
    while (position > 0 && answers[j][position - 1].due > answer.due) position--;
    answers[j].insert(position, answer);
  endfunction

  function automatic void accept_request(int j, int cluster, int index);
    answer_t answer;
    int latency;
    if (cp_credit_mode[j] == SLOW) insert_credit_due(j, cycle + random_range(cp_slow_min[j], cp_slow_max[j]));
    else insert_credit_due(j, cycle + 1);
    latency = tag_probe[cluster][index] ? probe_latency : random_range(cp_latency_min[j], cp_latency_max[j]);
    answer.due = cycle + latency;
    answer.cluster = 3'(cluster);
    answer.index = 7'(index);
    if (tag_lost[cluster][index]) parked[j].push_back(answer);
    else insert_answer(j, answer);
  endfunction

  // Coprocessor port check against the scoreboard
  function automatic void check_request(int j);
    logic [63:0] flit;
    int cluster;
    int index;
    int path;
    int latency;

    flit = cp_req_flit[j];
    cluster = int'(flit[60:58]);
    index = int'(flit[57:51]);
    path = (index >> 1) & 1;
    cp_delivered[j]++;
    if (measuring) measured_requests[j]++;
    if (cluster == trace_cluster)
      $display("trace %0d: cp%0d receives cluster %0d tag %0d, request %0d, flit %016h", cycle, j, cluster, index,
               tag_order[cluster][index], flit);
    if (bist_quiet && quiet_violation == NEVER) quiet_violation = cycle;

    if (int'(flit[63:61]) != j) fail($sformatf("cp%0d_req_flit %016h names coprocessor %0d", j, flit, flit[63:61]));
    if (tag_state[cluster][index] != SENT) begin
      fail($sformatf("cp%0d_req_valid with flit %016h: cluster %0d tag %0d is %s", j, flit, cluster, index,
                     state_name(tag_state[cluster][index])));
      return;
    end
    if (flit !== tag_flit[cluster][index])
      fail($sformatf("cp%0d_req_flit for cluster %0d tag %0d: expected %016h, seen %016h", j, cluster, index, tag_flit[cluster][index],
                     flit));

    if (tag_order[cluster][index] != arrival_order[cluster][path][j])
      fail($sformatf("cp%0d: request %0d of cluster %0d on path %0d arrived, expected request %0d first", j, tag_order[cluster][index],
                     cluster, path, arrival_order[cluster][path][j]));
    arrival_order[cluster][path][j] = tag_order[cluster][index] + 1;

    latency = cycle - tag_sent[cluster][index];
    if (tag_probe[cluster][index] && latency != REQUEST_LATENCY)
      fail($sformatf("cp%0d: request latency %0d cycles from cluster %0d without contention, expected exactly %0d", j, latency, cluster,
                     REQUEST_LATENCY));
    if (latency < REQUEST_LATENCY)
      fail($sformatf("cp%0d: request latency %0d cycles, below the pipeline's %0d", j, latency, REQUEST_LATENCY));

    if (tag_group[cluster][index] > 0) group_arrival[cluster][tag_group[cluster][index] - 1] = cycle;
    tag_state[cluster][index] = DELIVERED;
    tag_progress[cluster][index] = cycle;
    if (coprocessor_active(j)) accept_request(j, cluster, index);
  endfunction

  // Observation of every port, once per cycle
  function automatic void observe_clusters();
    for (int i = 0; i < CLUSTERS; i++) begin
      bit pulse;
      pulse = cl_req_credit[i] === 1'b1;
      check_credit_port(i, pulse, $sformatf("cl%0d_req_credit", i));
      if (bist_quiet && pulse && quiet_violation == NEVER) quiet_violation = cycle;
      cluster_pulse[i] = pulse && cluster_active(i);
      if (cl_xfer_valid[i] === 1'b1) check_transfer(i);
    end
  endfunction

  function automatic void observe_coprocessors();
    for (int j = 0; j < COPROCESSORS; j++) begin
      bit counted;
      bit flit_valid;
      bit pulse;
      int next;

      counted = cp_counted[j][(cycle - 2) & 3];
      flit_valid = cp_req_valid[j] === 1'b1;

      if (cp_watch[j]) begin
        if (flit_valid && cycle != cp_watch_cycle[j])
          fail($sformatf("cp%0d_req_valid in cycle %0d, expected only in cycle %0d, %0d cycles after the returned credit", j, cycle,
                         cp_watch_cycle[j], CREDIT_TO_FLIT));
        if (cycle == cp_watch_cycle[j]) begin
          if (flit_valid) cp_watch_seen[j] = 1'b1;
          else fail($sformatf("cp%0d: no flit %0d cycles after the returned credit, with one waiting", j, CREDIT_TO_FLIT));
        end
      end

      // Egress credit counter as the coprocessor sees it
      if (flit_valid && cp_egress_credits[j] + int'(counted) == 0)
        fail($sformatf("cp%0d_req_valid with no credit: every credit the coprocessor returned has been used", j));
      next = cp_egress_credits[j] + int'(counted) - int'(flit_valid);
      if (next > EGRESS_CREDIT_LIMIT) begin
        next = EGRESS_CREDIT_LIMIT;
        add_error(CREDIT_OVERFLOW, j, 10'd0);
      end
      if (next < 0) next = 0;
      cp_egress_credits[j] = next;

      if (full_rate_window && !flit_valid) fail($sformatf("cp%0d_req_valid low in the full-rate window", j));
      if (flit_valid) check_request(j);

      pulse = cp_rsp_credit[j] === 1'b1;
      check_credit_port(CLUSTERS + j, pulse, $sformatf("cp%0d_rsp_credit", j));
      cp_pulse[j] = pulse && coprocessor_active(j);
    end
  endfunction

  // Request generation
  function automatic int choose_destination(int i);
    int draw;
    case (cluster_mode[i])
      PERMUTATION, FIXED: return cluster_target[i];
      HOTSPOT: begin
        draw = random_range(0, 99);
        if (draw < 40) return hotspot_first;
        if (draw < 70) return hotspot_second;
        return random_range(0, COPROCESSORS - 1);
      end
      default: return random_range(0, COPROCESSORS - 1);
    endcase
  endfunction

  function automatic int choose_tag(int i);
    int start;
    int index;
    start = cluster_policy[i] == LOWEST_TAG ? 0 : random_range(0, TAGS - 1);
    for (int k = 0; k < TAGS; k++) begin
      index = (start + k) % TAGS;
      if (tag_allowed[i][index] && tag_state[i][index] == FREE && tag_freed[i][index] < cycle) return index;
    end
    return -1;
  endfunction

  function automatic logic [63:0] make_flit(int destination, int index, int words);
    return {3'(destination), 3'(random32()), 7'(index), 5'(random32()), 8'(random32()), 2'(words), 36'(random64())};
  endfunction

  function automatic void record_request(int i, logic [63:0] flit, bit probe, bit lost, int group);
    int index;
    int path;
    int destination;
    index = int'(flit[57:51]);
    path = (index >> 1) & 1;
    destination = int'(flit[63:61]);
    if (tag_state[i][index ^ 1] == SENT && tag_flit[i][index ^ 1][63:61] == flit[63:61]) order_pairs++;
    tag_state[i][index] = SENT;
    tag_flit[i][index] = {flit[63:61], 3'(i), flit[57:0]};
    tag_sent[i][index] = cycle;
    tag_progress[i][index] = cycle;
    tag_probe[i][index] = probe;
    tag_lost[i][index] = lost;
    tag_group[i][index] = group;
    tag_parity[i][index] = inject_value[i];
    tag_order[i][index] = send_order[i][path][destination];
    send_order[i][path][destination]++;
    if (i == trace_cluster)
      $display("trace %0d: cl%0d sends tag %0d to cp%0d, request %0d on path %0d, flit %016h", cycle, i, index, destination,
               tag_order[i][index], path, flit);
    if (probe && strict_credit_timing) expected_pulse[i].push_back(cycle + FLIT_TO_CREDIT);
  endfunction

  function automatic bit directed_ready(int i, request_t request);
    int index;
    index = int'(request.flit[57:51]);
    if (!request.without_credit && cluster_credits[i] <= 0) return 1'b0;
    if (int'(request.kind) == DUPLICATE) return 1'b1;
    return tag_state[i][index] == QUEUED && tag_freed[i][index] < cycle;
  endfunction

  function automatic void send_directed(int i, request_t request);
    int index;
    index = int'(request.flit[57:51]);
    case (int'(request.kind))
      NORMAL: begin
        record_request(i, request.flit, request.probe, request.lost, int'(request.group));
        cluster_credits[i]--;
      end
      DUPLICATE: begin
        if (tag_state[i][index] == FREE || tag_state[i][index] == QUEUED || tag_state[i][index] == RESERVED)
          fail($sformatf("testbench: duplicate of cluster %0d tag %0d sent while the tag is not outstanding", i, index));
        add_error(DUPLICATE_TAG, i, {3'(i), 7'(index)});
        cluster_credits[i]--;
        if (request.probe && strict_credit_timing) expected_pulse[i].push_back(cycle + FLIT_TO_CREDIT);
      end
      BAD_COUNT: begin
        tag_state[i][index] = FREE;
        tag_freed[i][index] = cycle;
        add_error(BAD_WORD_COUNT, i, {3'(i), 7'(index)});
        cluster_credits[i]--;
        if (request.probe && strict_credit_timing) expected_pulse[i].push_back(cycle + FLIT_TO_CREDIT);
      end
      default: begin
        tag_state[i][index] = FREE;
        tag_freed[i][index] = cycle;
        add_error(REQUEST_OVERRUN, i, {3'(i), 7'(index)});
      end
    endcase
  endfunction

  function automatic bit in_burst(int i);
    return cycle >= burst_base && ((cycle - burst_base) % BURST_PERIOD) / BURST_LENGTH == i;
  endfunction

  // A flit without credit in every cycle until the first credit pulse, or a bad word count on every credit
  function automatic void stream_step(int i, output bit valid, output logic [63:0] flit);
    int index;
    valid = 1'b0;
    flit = random64();
    if (cluster_stream[i] == OVERRUN_STREAM && cluster_pulse[i]) begin
      cluster_stream[i] = NO_STREAM;
      return;
    end
    if (stream_paused) return;
    index = random_range(0, TAGS - 1);
    if (cluster_stream[i] == OVERRUN_STREAM) begin
      flit = make_flit(cluster_target[i], index, 1);
      valid = 1'b1;
      add_error(REQUEST_OVERRUN, i, {3'(i), 7'(index)});
    end else if (cluster_credits[i] > 0) begin
      for (int k = 0; k < TAGS && tag_state[i][index] != FREE; k++) index = (index + 1) % TAGS;
      flit = make_flit(cluster_target[i], index, 3 * random_range(0, 1));
      valid = 1'b1;
      add_error(BAD_WORD_COUNT, i, {3'(i), 7'(index)});
      cluster_credits[i]--;
    end
  endfunction

  function automatic void drive_clusters();
    for (int i = 0; i < CLUSTERS; i++) begin
      bit valid;
      logic [63:0] flit;
      int index;
      int destination;
      valid = 1'b0;
      flit = random64();
      if (cluster_active(i) && inject_known[i]) begin
        if (requests[i].size() > 0 && requests[i][0].at_cycle <= cycle) begin
          if (directed_ready(i, requests[i][0])) begin
            valid = 1'b1;
            flit = requests[i][0].flit;
            send_directed(i, requests[i].pop_front());
          end
        end else if (cluster_stream[i] != NO_STREAM) begin
          stream_step(i, valid, flit);
        end else if (cluster_mode[i] == BURST) begin
          if (in_burst(i)) begin
            index = choose_tag(i);
            if (cluster_credits[i] > 0 && index >= 0) begin
              flit = make_flit(cluster_target[i], index, random_range(1, 2));
              valid = 1'b1;
              record_request(i, flit, 1'b0, 1'b0, 0);
              cluster_credits[i]--;
            end else fail($sformatf("testbench: cluster %0d missed a burst cycle (credits %0d, free tag %0d)", i, cluster_credits[i], index));
          end
        end else if (cluster_mode[i] != IDLE && cluster_credits[i] > 0 && random_range(0, 99) < cluster_load[i]) begin
          index = choose_tag(i);
          if (index >= 0) begin
            destination = choose_destination(i);
            flit = make_flit(destination, index, random_range(1, 2));
            valid = 1'b1;
            record_request(i, flit, 1'b0, 1'b0, 0);
            cluster_credits[i]--;
          end
        end
      end
      if (cycle == cluster_junk_cycle[i]) begin
        valid = 1'b1;
        flit = make_flit(random_range(0, COPROCESSORS - 1), random_range(0, TAGS - 1), 1);
      end
      if (full_rate_window && !valid)
        fail($sformatf("cluster %0d could not send in the full-rate window (credits %0d)", i, cluster_credits[i]));
      cl_req_valid[i] = valid;
      cl_req_flit[i] = flit;

      if (cluster_pulse[i]) begin
        cluster_credits[i]++;
        if (cluster_credits[i] > INGRESS_DEPTH)
          fail($sformatf("cl%0d_req_credit gave the cluster %0d credits, more than the %0d ingress entries", i, cluster_credits[i],
                         INGRESS_DEPTH));
      end
      cluster_pulse[i] = 1'b0;
    end
  endfunction

  // Coprocessor responses and credits
  function automatic void send_answer(int j, answer_t answer, output logic [75:0] flit);
    int cluster;
    int index;
    int path;
    cluster = int'(answer.cluster);
    index = int'(answer.index);
    path = (index >> 1) & 1;
    if (tag_state[cluster][index] != DELIVERED)
      fail($sformatf("testbench: cp%0d answering cluster %0d tag %0d, which is %s", j, cluster, index, state_name(tag_state[cluster][index])));
    tag_data[cluster][index] = random64();
    tag_status[cluster][index] = 2'(random32());
    tag_state[cluster][index] = ANSWERED;
    tag_answered[cluster][index] = cycle;
    tag_progress[cluster][index] = cycle;
    tag_answer_order[cluster][index] = answer_order[cluster][path][j];
    answer_order[cluster][path][j]++;
    flit = {3'(cluster), 7'(index), tag_data[cluster][index], tag_status[cluster][index]};
    if (cluster == trace_cluster) $display("trace %0d: cp%0d answers cluster %0d tag %0d", cycle, j, cluster, index);
    if (tag_probe[cluster][index] && strict_credit_timing) expected_pulse[CLUSTERS + j].push_back(cycle + FLIT_TO_CREDIT);
  endfunction

  function automatic void drive_coprocessors();
    for (int j = 0; j < COPROCESSORS; j++) begin
      bit pulse;
      bit valid;
      logic [75:0] flit;
      pulse = 1'b0;
      if (coprocessor_active(j)) begin
        if (cp_announce_left[j] > 0 && cycle >= cp_announce_start[j]) begin
          pulse = 1'b1;
          cp_announce_left[j]--;
        end else if (cp_explicit_pulse[j] == cycle) begin
          pulse = 1'b1;
          if (credit_due[j].size() > 0) void'(credit_due[j].pop_front());
        end else if (cp_extra_pulses[j] > 0) begin
          pulse = 1'b1;
          cp_extra_pulses[j]--;
        end else if (!cp_hold[j] && credit_due[j].size() > 0 && credit_due[j][0] <= cycle) begin
          pulse = 1'b1;
          void'(credit_due[j].pop_front());
        end
      end
      if (cycle >= cp_junk_pulse_first[j] && cycle <= cp_junk_pulse_last[j]) pulse = 1'b1;
      cp_req_credit[j] = pulse;
      cp_counted[j][cycle & 3] = pulse && cycle >= core_reset_end;

      valid = 1'b0;
      flit = {random64(), 12'(random32())};
      if (coprocessor_active(j)) begin
        if (responses[j].size() > 0 && responses[j][0].at_cycle <= cycle) begin
          if (responses[j][0].without_credit || cp_response_credits[j] > 0) begin
            response_t response;
            response = responses[j].pop_front();
            valid = 1'b1;
            flit = response.flit;
            if (response.without_credit) add_error(RESPONSE_OVERRUN, j, flit[75:66]);
            else begin
              cp_response_credits[j]--;
              add_error(UNKNOWN_TAG, int'(flit[75:73]), flit[75:66]);
            end
          end
        end else if (cp_response_credits[j] > 0 && answers[j].size() > 0 && answers[j][0].due <= cycle) begin
          send_answer(j, answers[j].pop_front(), flit);
          valid = 1'b1;
          cp_response_credits[j]--;
        end else if (cp_unknown_stream[j] && cp_response_credits[j] > 0) begin
          flit = {3'(j), 7'(random32()), random64(), 2'(random32())};
          valid = 1'b1;
          cp_response_credits[j]--;
          add_error(UNKNOWN_TAG, j, flit[75:66]);
        end
      end
      if (cycle == cp_junk_flit_cycle[j]) begin
        valid = 1'b1;
        flit = {random64(), 12'(random32())};
      end
      cp_rsp_valid[j] = valid;
      cp_rsp_flit[j] = flit;

      if (cp_pulse[j]) begin
        cp_response_credits[j]++;
        if (cp_response_credits[j] > INGRESS_DEPTH)
          fail($sformatf("cp%0d_rsp_credit gave the coprocessor %0d credits, more than the %0d ingress entries", j,
                         cp_response_credits[j], INGRESS_DEPTH));
      end
      cp_pulse[j] = 1'b0;
    end
  endfunction

  function automatic void find_stuck_tags();
    if (stuck_reported) return;
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int index = 0; index < TAGS; index++) begin
        if ((tag_state[i][index] == SENT || tag_state[i][index] == DELIVERED || tag_state[i][index] == ANSWERED) &&
            !tag_lost[i][index] && cycle - tag_progress[i][index] > STUCK_LIMIT && !stuck_reported) begin
          fail($sformatf("cluster %0d tag %0d is %s since cycle %0d", i, index, state_name(tag_state[i][index]),
                         tag_progress[i][index]));
          stuck_reported = 1'b1;
        end
      end
    end
  endfunction

  // Models and checks act on the falling edge, half a cycle away from the edge the design samples on
  always @(negedge clk) begin
    cycle = cycle + 1;
    cycle_time = $realtime;
    control_core_reset();
    if (cycle >= FIRST_JUDGED_CYCLE) begin
      if (in_core_reset()) check_outputs_in_reset();
      else begin
        observe_clusters();
        observe_coprocessors();
        if (strict_reset_values) check_data_outputs_zero();
      end
    end
    drive_clusters();
    drive_coprocessors();
    scan_en = 1'b0;
    scan_in = 16'(random32());
    if ((cycle & 255) == 0) find_stuck_tags();
    if (cycle >= watchdog_cycle) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      end_run();
    end
    if (cycle >= stop_cycle) end_run();
  end

  // APB master and the checks of the pclk outputs
  function automatic void apb_drive_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = random32() % 2 == 0;
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
  endfunction

  function automatic void apb_complete();
    apb_read_data = apb_prdata;
    apb_error = apb_pslverr === 1'b1;
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr unknown at completion");
    apb_cut = 1'b0;
    apb_end_cycle = cycle;
    apb_accessed = 1'b1;
    if (pclk_cycle - apb_access_first > APB_COMPLETION_LIMIT && pclk_cycle - APB_COMPLETION_LIMIT > apb_reset_rise + 2)
      fail($sformatf("APB access to %03h completed %0d pclk cycles after its first access-phase cycle, limit %0d", apb_address_request,
                     pclk_cycle - apb_access_first, APB_COMPLETION_LIMIT));
    apb_pending = 1'b0;
    apb_state = APB_IDLE;
  endfunction

  function automatic void apb_master_step();
    bit judged;
    judged = pclk_cycle >= 4 && !(pclk_cycle >= apb_reset_fall && pclk_cycle <= apb_reset_fall + 2);
    if (presetn === 1'b0) begin
      if (apb_state != APB_IDLE || apb_pending) begin
        apb_cut = 1'b1;
        apb_pending = 1'b0;
      end
      apb_state = APB_IDLE;
      apb_drive_idle();
      if (judged && apb_pready !== 1'b0) fail("apb_pready is not 0 during the APB reset");
      return;
    end
    case (apb_state)
      APB_SETUP: begin
        if (judged && apb_pready !== 1'b0) fail("apb_pready in the setup phase of an access");
        apb_penable = 1'b1;
        apb_access_first = pclk_cycle;
        apb_state = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (apb_pready === 1'b1) apb_complete();
        else if (pclk_cycle - apb_access_first > APB_HANG_LIMIT) begin
          fail($sformatf("APB access to %03h got no apb_pready in %0d pclk cycles", apb_address_request, APB_HANG_LIMIT));
          apb_cut = 1'b1;
          apb_pending = 1'b0;
          apb_state = APB_IDLE;
        end
      end
      default: begin
        if (judged && apb_pready !== 1'b0) fail("apb_pready outside the completion cycle of an access");
        if (apb_pending) begin
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = apb_write_request;
          apb_paddr = apb_address_request;
          apb_pwdata = apb_write_request ? apb_data_request : random32();
          apb_start_cycle = cycle;
          apb_state = APB_SETUP;
        end else apb_drive_idle();
      end
    endcase
  endfunction

  function automatic void check_apb_outputs();
    if (strict_reset_values && !apb_accessed && pclk_cycle >= 4 && apb_state == APB_IDLE) begin
      if (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0 || apb_pready !== 1'b0 || apb_irq !== 1'b0)
        fail($sformatf("APB outputs not at reset value 0 before any access: prdata %h pslverr %b pready %b irq %b", apb_prdata,
                       apb_pslverr, apb_pready, apb_irq));
    end
    if (pclk_cycle >= irq_zero_first && pclk_cycle <= irq_zero_last && apb_irq !== 1'b0)
      fail("apb_irq is not 0 during the APB reset");
    if (irq_known && pclk_cycle >= irq_settle && apb_irq !== irq_value)
      fail($sformatf("apb_irq is %b, expected %b", apb_irq, irq_value));
  endfunction

  always @(negedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
    if (apb_reset_requested) begin
      apb_reset_requested = 1'b0;
      presetn = 1'b0;
      apb_reset_fall = pclk_cycle;
      apb_reset_rise = pclk_cycle + apb_reset_length;
      irq_zero_first = pclk_cycle + 3;
      irq_zero_last = apb_reset_rise + 2;
      irq_known = 1'b0;
    end else if (presetn === 1'b0 && pclk_cycle == apb_reset_rise) presetn = 1'b1;
    apb_master_step();
    check_apb_outputs();
  end

  // Sequencer steps wait on rising edges, so they never race the models
  // An access that an APB reset will cut, so nothing waits for its completion
  task automatic begin_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    while (apb_pending) @(posedge pclk);
    apb_write_request = write;
    apb_address_request = address;
    apb_data_request = data;
    apb_cut = 1'b0;
    apb_pending = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            output bit error, output bit cut);
    while (apb_pending) @(posedge pclk);
    apb_write_request = write;
    apb_address_request = address;
    apb_data_request = data;
    apb_cut = 1'b0;
    apb_pending = 1'b1;
    while (apb_pending) @(posedge pclk);
    read_data = apb_read_data;
    error = apb_error;
    cut = apb_cut;
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      ID_ADDRESS: return "ID";
      CONTROL_ADDRESS: return "CONTROL";
      IRQ_ENABLE_ADDRESS: return "IRQ_ENABLE";
      LOG_STATUS_ADDRESS: return "LOG_STATUS";
      LOG_HEAD_ADDRESS: return "LOG_HEAD";
      LOG_CONTROL_ADDRESS: return "LOG_CONTROL";
      INJECT_ADDRESS: return "INJECT";
      BIST_CONTROL_ADDRESS: return "BIST_CONTROL";
      BIST_STATUS_ADDRESS: return "BIST_STATUS";
      STATUS_ADDRESS: return "STATUS";
      default: return $sformatf("address %03h", address);
    endcase
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit cut;
    apb_access(1'b0, address, 32'd0, value, error, cut);
    if (cut) fail($sformatf("read of %s was cut", register_name(address)));
    else if (error) fail($sformatf("read of %s ended with apb_pslverr", register_name(address)));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    bit cut;
    apb_access(1'b1, address, value, ignored, error, cut);
    if (cut) fail($sformatf("write of %s was cut", register_name(address)));
    else if (error) fail($sformatf("write of %08h to %s ended with apb_pslverr", value, register_name(address)));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (bits %08h)", register_name(address), value, expected, mask));
  endtask

  task automatic check_slave_error(input bit write, input logic [11:0] address, input string why);
    logic [31:0] value;
    bit error;
    bit cut;
    apb_access(write, address, 32'hffff_ffff, value, error, cut);
    if (!error || cut) fail($sformatf("%s of %03h ended without apb_pslverr (%s)", write ? "write" : "read", address, why));
  endtask

  task automatic expect_irq(input bit value);
    irq_value = value;
    irq_settle = pclk_cycle + IRQ_SETTLE;
    irq_known = 1'b1;
  endtask

  task automatic forget_irq();
    irq_known = 1'b0;
  endtask

  task automatic set_inject(input logic [7:0] value);
    for (int i = 0; i < CLUSTERS; i++) if (value[i] != inject_value[i]) inject_known[i] = 1'b0;
    write_register(INJECT_ADDRESS, {24'd0, value});
    for (int i = 0; i < CLUSTERS; i++) begin
      inject_value[i] = value[i];
      inject_known[i] = 1'b1;
    end
  endtask

  task automatic core_reset(input int length);
    core_reset_length = length;
    core_reset_requested = 1'b1;
    while (core_reset_requested) @(posedge clk);
  endtask

  task automatic apb_reset(input int length);
    apb_reset_length = length;
    apb_reset_requested = 1'b1;
    while (apb_reset_requested) @(posedge pclk);
  endtask

  // Traffic set-up
  function automatic void allow_all_tags(int i);
    for (int index = 0; index < TAGS; index++) tag_allowed[i][index] = 1'b1;
  endfunction

  function automatic void allow_path(int i, int path);
    for (int index = 0; index < TAGS; index++) tag_allowed[i][index] = ((index >> 1) & 1) == path;
  endfunction

  function automatic void allow_threads(int i, int count);
    for (int index = 0; index < TAGS; index++) tag_allowed[i][index] = (index >> 1) < count;
  endfunction

  function automatic void set_traffic(int mode, int load, int policy);
    for (int i = 0; i < CLUSTERS; i++) begin
      cluster_mode[i] = mode;
      cluster_load[i] = load;
      cluster_policy[i] = policy;
      if (mode == PERMUTATION) begin
        cluster_target[i] = PERMUTATION_TARGET[i];
        allow_path(i, PERMUTATION_PATH[i]);
      end else allow_all_tags(i);
    end
  endfunction

  function automatic void stop_traffic();
    for (int i = 0; i < CLUSTERS; i++) cluster_mode[i] = IDLE;
  endfunction

  function automatic void set_coprocessors(int mode, int latency_min, int latency_max);
    for (int j = 0; j < COPROCESSORS; j++) begin
      cp_credit_mode[j] = mode;
      cp_latency_min[j] = latency_min;
      cp_latency_max[j] = latency_max;
      cp_hold[j] = 1'b0;
    end
  endfunction

  // A tag freed in this cycle counts, since a queued request is sent no earlier than the next cycle
  function automatic int find_free_tag(int i, int path);
    for (int index = 0; index < TAGS; index++) begin
      if (tag_state[i][index] == FREE && tag_freed[i][index] <= cycle && (path < 0 || ((index >> 1) & 1) == path)) return index;
    end
    return -1;
  endfunction

  function automatic void queue_request(int i, logic [63:0] flit, int kind, bit probe, bit lost, bit without_credit, int group,
                                        int at_cycle);
    request_t request;
    request.flit = flit;
    request.kind = 2'(kind);
    request.probe = probe;
    request.lost = lost;
    request.without_credit = without_credit;
    request.group = 8'(group);
    request.at_cycle = at_cycle;
    if (kind != DUPLICATE) begin
      if (tag_state[i][int'(flit[57:51])] != FREE)
        fail($sformatf("testbench: cluster %0d tag %0d queued while %s", i, flit[57:51], state_name(tag_state[i][int'(flit[57:51])])));
      tag_state[i][int'(flit[57:51])] = QUEUED;
    end
    requests[i].push_back(request);
  endfunction

  // Step k of a schedule in which the eight clusters never meet. The four clusters of a stage-1 element take its four
  // outputs in turn, and the four flits that reach a stage-2 element go to its four coprocessors.
  function automatic int spread_path(int i, int k);
    return ((i % 4 + k) % 4) & 1;
  endfunction

  function automatic int spread_destination(int i, int k);
    int output_select;
    output_select = (i % 4 + k) % 4;
    return 4 * (output_select >> 1) + (2 * (i / 4) + (output_select & 1) + k) % 4;
  endfunction

  function automatic void reserve_path(int path, bit reserve);
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int index = 0; index < TAGS; index++) begin
        if (((index >> 1) & 1) == path) begin
          if (reserve && tag_state[i][index] == FREE) tag_state[i][index] = RESERVED;
          if (!reserve && tag_state[i][index] == RESERVED) tag_state[i][index] = FREE;
        end
      end
    end
  endfunction

  // Unknown-tag responses from every coprocessor until its credits stay used up, with P2 held by the BIST
  task automatic fill_response_paths();
    int sent [COPROCESSORS];
    int quiet;
    int count;
    for (int j = 0; j < COPROCESSORS; j++) sent[j] = 0;
    quiet = 0;
    count = 0;
    while (quiet < 30 && count < 400) begin
      quiet++;
      for (int j = 0; j < COPROCESSORS; j++) begin
        if (responses[j].size() == 0 && cp_response_credits[j] > 0) begin
          queue_response(j, {3'(j), 7'(4 * (sent[j] % 31))}, 1'b0);
          sent[j]++;
        end
        if (responses[j].size() != 0 || cp_response_credits[j] != 0) quiet = 0;
      end
      wait_cycles(1);
      count++;
    end
    if (quiet < 30) fail("testbench: the response paths never filled");
  endtask

  // A directed request on a free tag, returning the tag index
  function automatic int send_request(int i, int destination, int path, int words);
    int index;
    index = find_free_tag(i, path);
    if (index < 0) begin
      fail($sformatf("testbench: cluster %0d has no free tag", i));
      return 0;
    end
    queue_request(i, make_flit(destination, index, words), NORMAL, 1'b0, 1'b0, 1'b0, 0, 0);
    return index;
  endfunction

  function automatic void queue_response_at(int j, logic [9:0] tag, int at_cycle);
    response_t response;
    response.flit = {tag, random64(), 2'(random32())};
    response.without_credit = 1'b0;
    response.at_cycle = at_cycle;
    responses[j].push_back(response);
  endfunction

  function automatic void queue_response(int j, logic [9:0] tag, bit without_credit);
    response_t response;
    response.flit = {tag, random64(), 2'(random32())};
    response.without_credit = without_credit;
    response.at_cycle = 0;
    responses[j].push_back(response);
  endfunction

  // A free tag while traffic runs: the sequencer takes it on a rising edge, before the traffic model can
  task automatic wait_free_tag(input int i, input int path, output int index);
    int deadline;
    deadline = cycle + 400;
    index = find_free_tag(i, path);
    while (index < 0 && cycle < deadline) begin
      @(posedge clk);
      index = find_free_tag(i, path);
    end
    if (index < 0) fail($sformatf("testbench: cluster %0d found no free tag", i));
  endtask

  task automatic wait_requests_sent(input int limit);
    int deadline;
    bit pending;
    deadline = cycle + limit;
    do begin
      pending = 1'b0;
      for (int i = 0; i < CLUSTERS; i++) if (requests[i].size() > 0) pending = 1'b1;
      for (int j = 0; j < COPROCESSORS; j++) if (responses[j].size() > 0) pending = 1'b1;
      if (pending) @(posedge clk);
    end while (pending && cycle < deadline);
    if (pending) fail("testbench: directed flits still unsent");
  endtask

  task automatic wait_tag_state(input int i, input int index, input int state, input int limit);
    int deadline;
    deadline = cycle + limit;
    while (tag_state[i][index] != state && cycle < deadline) @(posedge clk);
    if (tag_state[i][index] != state)
      fail($sformatf("cluster %0d tag %0d is %s after %0d cycles, expected %s", i, index, state_name(tag_state[i][index]), limit,
                     state_name(state)));
  endtask

  function automatic bit all_retired();
    for (int i = 0; i < CLUSTERS; i++) begin
      if (requests[i].size() > 0) return 1'b0;
      for (int index = 0; index < TAGS; index++) begin
        if (tag_state[i][index] == SENT || tag_state[i][index] == DELIVERED || tag_state[i][index] == ANSWERED ||
            tag_state[i][index] == QUEUED)
          return 1'b0;
      end
    end
    for (int j = 0; j < COPROCESSORS; j++) if (responses[j].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  // Stop the clusters and wait for every request to end in a transfer
  task automatic drain(input int limit);
    int deadline;
    stop_traffic();
    for (int j = 0; j < COPROCESSORS; j++) cp_hold[j] = 1'b0;
    deadline = cycle + limit;
    while (!all_retired() && cycle < deadline) @(posedge clk);
    if (!all_retired()) begin
      for (int i = 0; i < CLUSTERS; i++) begin
        for (int index = 0; index < TAGS; index++) begin
          if (tag_state[i][index] == SENT || tag_state[i][index] == DELIVERED || tag_state[i][index] == ANSWERED) begin
            fail($sformatf("cluster %0d tag %0d still %s at the end of the drain (sent in cycle %0d)", i, index,
                           state_name(tag_state[i][index]), tag_sent[i][index]));
            break;
          end
        end
      end
    end
    wait_cycles(40);
  endtask

  task automatic check_credits_restored();
    for (int i = 0; i < CLUSTERS; i++) begin
      if (cluster_credits[i] != INGRESS_DEPTH)
        fail($sformatf("cluster %0d holds %0d request credits when idle, expected %0d", i, cluster_credits[i], INGRESS_DEPTH));
    end
    for (int j = 0; j < COPROCESSORS; j++) begin
      if (cp_response_credits[j] != INGRESS_DEPTH)
        fail($sformatf("cp%0d holds %0d response credits when idle, expected %0d", j, cp_response_credits[j], INGRESS_DEPTH));
    end
  endtask

  // Read out the error log and match it against the expected records. In strict mode every record comes in order and
  // none is lost. Otherwise the records of one source keep their order and the overflow count makes up the rest.
  task automatic check_log(input bit strict);
    logic [31:0] status;
    logic [31:0] record;
    int held;
    int overflow;
    int expected;
    int position;
    int source;
    int cursor [32];
    bit found;

    for (int s = 0; s < 32; s++) cursor[s] = 0;
    read_register(LOG_STATUS_ADDRESS, status);
    held = int'(status[3:0]);
    overflow = int'(status[15:8]);
    expected = expected_errors.size();
    if ((status & ~32'h0000_ff0f) != 0 || held > 8) fail($sformatf("LOG_STATUS reads %08h", status));
    if (held > 8) held = 8;

    for (int n = 0; n < held; n++) begin
      read_register(LOG_HEAD_ADDRESS, record);
      write_register(LOG_CONTROL_ADDRESS, 32'd1);
      if (strict) begin
        if (n >= expected) fail($sformatf("log record %0d is %08h, no further record expected", n, record));
        else if (record !== record_word(expected_errors[n]))
          fail($sformatf("log record %0d is %08h, expected %08h", n, record, record_word(expected_errors[n])));
      end else begin
        source = record_source(record[3:0], record[6:4]);
        found = 1'b0;
        if (source >= 0) begin
          for (position = cursor[source]; position < expected && !found; position++) begin
            if (record_source(expected_errors[position].kind, expected_errors[position].port) == source &&
                record === record_word(expected_errors[position])) begin
              found = 1'b1;
              cursor[source] = position + 1;
            end
          end
        end
        if (!found) fail($sformatf("log record %0d is %08h, which no expected error of its source matches in order", n, record));
      end
    end

    if (strict) begin
      if (held != expected || overflow != 0)
        fail($sformatf("log held %0d records with overflow count %0d, expected %0d records and no overflow", held, overflow, expected));
    end else begin
      if (held + overflow != expected && !(overflow == 255 && held + overflow < expected))
        fail($sformatf("log held %0d records with overflow count %0d, expected %0d errors in all", held, overflow, expected));
    end
    check_register(LOG_STATUS_ADDRESS, {16'd0, 8'(overflow), 8'd0}, 32'hffff_ffff);
    check_register(LOG_HEAD_ADDRESS, 32'd0, 32'hffff_ffff);
    if (overflow != 0) begin
      write_register(LOG_CONTROL_ADDRESS, 32'd2);
      check_register(LOG_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);
    end
    expected_errors.delete();
  endtask

  task automatic bist_start_and_wait(input logic [7:0] expected_pass);
    write_register(BIST_CONTROL_ADDRESS, 32'd1);
    wait_bist_end(expected_pass);
  endtask

  task automatic wait_bist_end(input logic [7:0] expected_pass);
    logic [31:0] status;
    int poll_start;
    int last_busy;
    int deadline;
    quiet_violation = NEVER;
    bist_quiet = 1'b1;
    last_busy = -1;
    deadline = cycle + 4000;
    do begin
      poll_start = cycle;
      read_register(BIST_STATUS_ADDRESS, status);
      if (status[0]) begin
        last_busy = poll_start;
        if ((status & 32'hffff_00ff) != BIST_BUSY) fail($sformatf("BIST_STATUS reads %08h while busy", status));
        if (quiet_violation < last_busy)
          fail($sformatf("activity in cycle %0d while the BIST was still busy (a later poll read busy)", quiet_violation));
      end
    end while (status[0] && cycle < deadline);
    bist_quiet = 1'b0;
    if (last_busy < 0) fail("BIST_STATUS never read busy after a start on an idle block");
    if (status !== {16'd0, expected_pass, 8'h02})
      fail($sformatf("BIST_STATUS reads %08h at the end, expected %08h", status, {16'd0, expected_pass, 8'h02}));
  endtask

  // Initial state of every model
  task automatic configure_defaults();
    cycle = 0;
    cycle_time = 0.0;
    pclk_cycle = 0;
    failures = 0;
    stop_cycle = NEVER;
    watchdog_cycle = 60000;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_requested = 1'b0;
    core_reset_start = FIRST_JUDGED_CYCLE;
    core_reset_end = NEVER;
    rst_n_rise_cycle = 40;
    planned_reset_end = 42;
    hotspot_first = 0;
    hotspot_second = 1;
    burst_base = 0;
    stream_paused = 1'b0;
    probe_latency = 3;
    strict_credit_timing = 1'b0;
    strict_reset_values = 1'b0;
    full_rate_window = 1'b0;
    bist_quiet = 1'b0;
    quiet_violation = NEVER;
    measuring = 1'b0;
    order_pairs = 0;
    stuck_reported = 1'b0;
    for (int i = 0; i < CLUSTERS; i++) begin
      cluster_credits[i] = 0;
      cluster_reset_end[i] = NEVER;
      cluster_delta[i] = 0;
      cluster_mode[i] = IDLE;
      cluster_load[i] = 100;
      cluster_target[i] = PERMUTATION_TARGET[i];
      cluster_policy[i] = RANDOM_TAG;
      cluster_junk_cycle[i] = -1;
      cluster_stream[i] = NO_STREAM;
      cluster_pulse[i] = 1'b0;
      transfers[i] = 0;
      measured_transfers[i] = 0;
      inject_known[i] = 1'b1;
      inject_value[i] = 1'b0;
      allow_all_tags(i);
      for (int index = 0; index < TAGS; index++) begin
        tag_state[i][index] = FREE;
        tag_freed[i][index] = 0;
        tag_lost[i][index] = 1'b0;
        tag_probe[i][index] = 1'b0;
        tag_group[i][index] = 0;
        tag_parity[i][index] = 1'b0;
        tag_sent[i][index] = 0;
        tag_answered[i][index] = 0;
        tag_progress[i][index] = 0;
        tag_order[i][index] = 0;
        tag_answer_order[i][index] = 0;
        tag_flit[i][index] = 64'd0;
        tag_data[i][index] = 64'd0;
        tag_status[i][index] = 2'd0;
      end
      for (int path = 0; path < 2; path++) begin
        for (int j = 0; j < COPROCESSORS; j++) begin
          send_order[i][path][j] = 0;
          arrival_order[i][path][j] = 0;
          answer_order[i][path][j] = 0;
          transfer_order[i][path][j] = 0;
        end
      end
      cl_req_valid[i] = 1'b0;
      cl_req_flit[i] = 64'd0;
    end
    for (int j = 0; j < COPROCESSORS; j++) begin
      cp_reset_end[j] = NEVER;
      cp_delta[j] = 0;
      cp_response_credits[j] = 0;
      cp_egress_credits[j] = 0;
      cp_pulse[j] = 1'b0;
      cp_credit_mode[j] = FAST;
      cp_slow_min[j] = 4;
      cp_slow_max[j] = 24;
      cp_latency_min[j] = 1;
      cp_latency_max[j] = 1;
      cp_hold[j] = 1'b0;
      cp_announce_start[j] = NEVER;
      cp_announce_left[j] = 0;
      cp_extra_pulses[j] = 0;
      cp_explicit_pulse[j] = -1;
      cp_junk_pulse_first[j] = NEVER;
      cp_junk_pulse_last[j] = -1;
      cp_junk_flit_cycle[j] = -1;
      cp_unknown_stream[j] = 1'b0;
      cp_delivered[j] = 0;
      cp_watch[j] = 1'b0;
      cp_watch_cycle[j] = -1;
      cp_watch_seen[j] = 1'b0;
      measured_requests[j] = 0;
      for (int k = 0; k < 4; k++) cp_counted[j][k] = 1'b0;
      cp_req_credit[j] = 1'b0;
      cp_rsp_valid[j] = 1'b0;
      cp_rsp_flit[j] = 76'd0;
    end
    for (int port = 0; port < PORTS; port++) announce_allowance[port] = 0;
    for (int i = 0; i < CLUSTERS; i++) for (int k = 0; k < 16; k++) group_arrival[i][k] = -1;
    apb_state = APB_IDLE;
    apb_pending = 1'b0;
    apb_cut = 1'b0;
    apb_error = 1'b0;
    apb_read_data = 32'd0;
    apb_access_first = 0;
    apb_reset_requested = 1'b0;
    apb_reset_length = 4;
    apb_reset_fall = 0;
    apb_reset_rise = 4;
    apb_accessed = 1'b0;
    irq_known = 1'b0;
    irq_value = 1'b0;
    irq_settle = 0;
    irq_zero_first = NEVER;
    irq_zero_last = -1;
    start_cycle_offset = -1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 16'd0;
  endtask

  // Both resets released, every credit announced
  task automatic start_up();
    while (core_reset_end == NEVER || cycle < core_reset_end + 2 * ANNOUNCE_DELAY + INGRESS_DEPTH + 12) @(posedge clk);
    while (presetn !== 1'b1 || pclk_cycle < apb_reset_rise + 3) @(posedge pclk);
    expect_irq(1'b0);
    check_credits_restored();
  endtask

  task automatic finish_checks();
    drain(4000);
    check_credits_restored();
    check_log(1'b0);
  endtask

  // With a response waiting at P2 in every cycle the scanner takes exactly one cycle in 17
  function automatic void check_scan_slot(int i, int count, int window);
    int lowest;
    int highest;
    lowest = window - (window + SCAN_SLOT - 1) / SCAN_SLOT;
    highest = window - window / SCAN_SLOT;
    if (count < lowest || count > highest)
      fail($sformatf("cl%0d: %0d transfers in %0d cycles with P2 never empty, expected %0d to %0d (one cycle in %0d for the scanner)", i,
                     count, window, lowest, highest, SCAN_SLOT));
  endfunction

  // Sustained workload, uniform destinations
  task automatic run_throughput();
    int window;
    int requests_total;
    int transfers_total;
    int request_permille;
    int transfer_permille;
    int figure;
    window = 3000;
    set_coprocessors(FAST, 1, 1);
    set_traffic(UNIFORM, 100, RANDOM_TAG);
    wait_cycles(300);
    for (int k = 0; k < 8; k++) begin
      measured_requests[k] = 0;
      measured_transfers[k] = 0;
    end
    measuring = 1'b1;
    wait_cycles(window);
    measuring = 1'b0;
    requests_total = 0;
    transfers_total = 0;
    for (int k = 0; k < 8; k++) begin
      requests_total += measured_requests[k];
      transfers_total += measured_transfers[k];
    end
    request_permille = requests_total * 1000 / (COPROCESSORS * window);
    transfer_permille = transfers_total * 1000 / (CLUSTERS * window);
    figure = request_permille < transfer_permille ? request_permille : transfer_permille;
    $display("throughput: %0d request flits and %0d transfers in %0d cycles (%0d and %0d per port per 1000 cycles)", requests_total,
             transfers_total, window, request_permille, transfer_permille);
    $display("FIGURE throughput_permille %0d", figure);
    if (figure < 850) fail($sformatf("throughput %0d flits per port per 1000 cycles, below 850", figure));
    finish_checks();
  endtask

  // Power workload, every port full
  task automatic run_peak();
    int window;
    window = 1500;
    set_coprocessors(FAST, 1, 1);
    set_traffic(PERMUTATION, 100, RANDOM_TAG);
    wait_cycles(100);
    for (int k = 0; k < 8; k++) begin
      measured_requests[k] = 0;
      measured_transfers[k] = 0;
    end
    measuring = 1'b1;
    $display("FIGURE peak_window_start_ns %0d", int'($realtime));
    wait_cycles(window);
    $display("FIGURE peak_window_end_ns %0d", int'($realtime));
    measuring = 1'b0;
    for (int k = 0; k < 8; k++) begin
      $display("peak: cp%0d %0d request flits, cl%0d %0d transfers in %0d cycles", k, measured_requests[k], k, measured_transfers[k],
               window);
      if (measured_requests[k] * 10 < window * 9)
        fail($sformatf("peak workload not reached on port %0d: %0d requests in %0d cycles", k, measured_requests[k], window));
      check_scan_slot(k, measured_transfers[k], window);
    end
    finish_checks();
  endtask

  // Latency bounds, the full-rate credit loop, slow credit return and the egress credit limit
  task automatic run_latency();
    int base;
    int index;
    int earlier [COPROCESSORS];

    // Latency probes, one at a time
    set_coprocessors(FAST, 1, 1);
    strict_credit_timing = 1'b1;
    base = cycle + 4;
    for (int k = 0; k < 128; k++) begin
      index = (((k >> 3) & 7) << 4) | ((k >> 6) << 1) | (k & 1);
      queue_request(k % 8, make_flit((k >> 3) % 8, index, 1 + (k & 1)), NORMAL, 1'b1, 1'b0, 1'b0, 0, base + 6 * k);
    end
    base = base + 6 * 128 + 20;
    for (int i = 0; i < CLUSTERS; i++) begin
      index = find_free_tag(i, -1);
      queue_request(i, make_flit(i, index, (i % 2 == 1) ? 3 : 0), BAD_COUNT, 1'b1, 1'b0, 1'b0, 0, base + 6 * i);
    end
    wait_requests_sent(2000);
    drain(500);
    strict_credit_timing = 1'b0;
    check_log(1'b1);

    // Full rate without contention
    set_traffic(PERMUTATION, 100, RANDOM_TAG);
    wait_cycles(40);
    for (int i = 0; i < CLUSTERS; i++) measured_transfers[i] = 0;
    measuring = 1'b1;
    full_rate_window = 1'b1;
    wait_cycles(200);
    full_rate_window = 1'b0;
    measuring = 1'b0;
    for (int i = 0; i < CLUSTERS; i++) check_scan_slot(i, measured_transfers[i], 200);
    drain(1000);

    // Returned credit to waiting flit
    for (int j = 0; j < COPROCESSORS; j++) begin
      cp_hold[j] = 1'b1;
      earlier[j] = cp_delivered[j];
      for (int k = 0; k < COPROCESSOR_DEPTH + 1; k++) void'(send_request(j, j, -1, 1));
    end
    wait_cycles(80);
    base = cycle + 4;
    for (int j = 0; j < COPROCESSORS; j++) begin
      if (cp_delivered[j] - earlier[j] != COPROCESSOR_DEPTH)
        fail($sformatf("cp%0d received %0d flits on its %0d credits", j, cp_delivered[j] - earlier[j], COPROCESSOR_DEPTH));
      cp_watch_seen[j] = 1'b0;
      cp_watch_cycle[j] = base + 4 * j + CREDIT_TO_FLIT;
      cp_explicit_pulse[j] = base + 4 * j;
      cp_watch[j] = 1'b1;
    end
    wait_cycles(4 * COPROCESSORS + 20);
    for (int j = 0; j < COPROCESSORS; j++) begin
      cp_watch[j] = 1'b0;
      if (!cp_watch_seen[j]) fail($sformatf("cp%0d: the waiting flit did not follow the returned credit", j));
    end
    drain(1000);

    // Slow credit return
    set_coprocessors(SLOW, 1, 10);
    set_traffic(UNIFORM, 100, RANDOM_TAG);
    wait_cycles(400);
    drain(2000);
    set_coprocessors(FAST, 1, 1);

    // Egress credit overflow
    cp_extra_pulses[5] = COPROCESSOR_DEPTH;
    wait_cycles(30);
    cp_hold[5] = 1'b1;
    earlier[5] = cp_delivered[5];
    for (int k = 0; k < EGRESS_CREDIT_LIMIT + 1; k++) void'(send_request(5, 5, -1, 2));
    wait_cycles(100);
    if (cp_delivered[5] - earlier[5] != EGRESS_CREDIT_LIMIT)
      fail($sformatf("cp5 received %0d flits after 16 credits with one above the limit, expected %0d", cp_delivered[5] - earlier[5],
                     EGRESS_CREDIT_LIMIT));
    cp_hold[5] = 1'b0;
    finish_checks();
  endtask

  // Order per cluster, path and coprocessor under contention, which includes the order of each thread
  task automatic run_ordering();
    int base;
    int lookup;
    int meetings;
    set_coprocessors(FAST, 1, 40);
    cp_credit_mode[0] = SLOW;
    cp_slow_min[0] = 1;
    cp_slow_max[0] = 6;
    hotspot_first = 0;
    hotspot_second = 1;
    set_traffic(HOTSPOT, 100, RANDOM_TAG);
    for (int i = 0; i < CLUSTERS; i++) allow_threads(i, 4);
    wait_cycles(400);
    cp_hold[1] = 1'b1;
    wait_cycles(100);
    cp_hold[1] = 1'b0;
    wait_cycles(700);

    // Every cluster to one coprocessor, tags reused at once
    set_coprocessors(FAST, 1, 8);
    for (int i = 0; i < CLUSTERS; i++) begin
      cluster_mode[i] = FIXED;
      cluster_target[i] = 2;
      cluster_policy[i] = LOWEST_TAG;
      allow_threads(i, 2);
    end
    wait_cycles(400);
    $display("ordering: %0d requests sent while the same thread had one in flight to the same coprocessor", order_pairs);
    if (order_pairs < 200) fail($sformatf("only %0d same-thread pairs in flight, the ordering check is too weak", order_pairs));
    drain(2000);

    // A release and an allocation in one cycle leave every other tag as it was. Each cluster keeps 32 requests
    // outstanding, and for each kept tag a response to the free tag one group bit away is looked up in the cycle in
    // which another tag of the kept tag's group is allocated. The clusters take turns cycle by cycle, so no two flits
    // meet and every lookup and check falls in its planned cycle. Four passes for each group bit cover every tag.
    set_coprocessors(FAST, 1, 1);
    for (int bit_index = 3; bit_index < 7; bit_index++) begin
      for (int pass = 0; pass < 4; pass++) begin
        for (int i = 0; i < CLUSTERS; i++) begin
          for (int k = 0; k < TAGS; k++)
            if (kept_in_pass(k, bit_index, pass)) queue_request(i, make_flit(i, k, 1 + k % 2), NORMAL, 1'b0, 1'b1, 1'b0, 0, 0);
        end
        wait_requests_sent(400);
        wait_cycles(20);
        base = cycle + 20;
        for (int i = 0; i < CLUSTERS; i++) begin
          meetings = 0;
          for (int k = 0; k < TAGS; k++) begin
            if (kept_in_pass(k, bit_index, pass)) begin
              lookup = base + 8 * meetings + i;
              queue_response_at(i, {3'(i), 7'(k ^ (1 << bit_index))}, lookup - 5);
              queue_request(i, make_flit(i, (k & ~7) | ((k + 2) & 7), 1), NORMAL, 1'b0, 1'b1, 1'b0, 0, lookup - 1);
              meetings++;
            end
          end
        end
        wait_requests_sent(600);
        wait_cycles(40);
        release_lost();
        drain(1000);
      end
    end
    finish_checks();
  endtask

  // In a pass, the kept tags of a group pair one bit apart, with the tags two above them free for allocation and the
  // tags one bit away free for the unknown responses
  function automatic bit kept_in_pass(int index, int bit_index, int pass);
    int low;
    low = index % 8;
    if (((index >> bit_index) & 1) == 0) return low == 2 * pass || low == 2 * pass + 1;
    return low == (2 * pass + 4) % 8 || low == (2 * pass + 5) % 8;
  endfunction

  // Every logged error, the record contents, the interrupt and the log overflow
  task automatic run_errors();
    int index;
    int count;
    int quiet;
    int earlier;
    int unknown;
    int started;
    int mark;
    int overrun_tag [CLUSTERS];
    logic [31:0] status;
    logic [31:0] record;
    bit present [9];

    set_coprocessors(FAST, 1, 20);
    cp_latency_min[6] = 300;
    cp_latency_max[6] = 300;
    write_register(IRQ_ENABLE_ADDRESS, 32'h001);

    // Duplicate tag of an outstanding request
    index = send_request(1, 6, -1, 1);
    wait_tag_state(1, index, DELIVERED, 100);
    queue_request(1, make_flit(2, index, 2), DUPLICATE, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_cycles(40);

    // Duplicate in the cycle right after the original
    index = find_free_tag(2, -1);
    queue_request(2, make_flit(6, index, 1), NORMAL, 1'b0, 1'b0, 1'b0, 0, cycle + 2);
    queue_request(2, make_flit(3, index, 1), DUPLICATE, 1'b0, 1'b0, 1'b0, 0, cycle + 3);
    wait_cycles(40);

    // Word counts 0 and 3
    index = find_free_tag(3, -1);
    queue_request(3, make_flit(1, index, 0), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_cycles(40);
    queue_request(3, make_flit(1, index, 1), NORMAL, 1'b0, 1'b0, 1'b0, 0, 0);
    index = find_free_tag(4, -1);
    queue_request(4, make_flit(0, index, 3), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_cycles(40);

    // Duplicate with a bad word count
    index = send_request(5, 6, -1, 2);
    wait_tag_state(5, index, DELIVERED, 100);
    queue_request(5, make_flit(4, index, 3), DUPLICATE, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_cycles(40);

    // Response with a tag that is not outstanding
    index = find_free_tag(6, -1);
    tag_state[6][index] = RESERVED;
    queue_response(3, {3'd6, 7'(index)}, 1'b0);
    wait_cycles(60);
    tag_state[6][index] = FREE;

    // Parity error from INJECT, and the freed tag reused
    set_inject(8'h80);
    index = send_request(7, 1, -1, 2);
    wait_tag_state(7, index, DELIVERED, 100);
    set_inject(8'h00);
    wait_tag_state(7, index, FREE, 200);
    queue_request(7, make_flit(1, index, 1), NORMAL, 1'b0, 1'b0, 1'b0, 0, cycle + 1);
    wait_tag_state(7, index, FREE, 200);
    wait_cycles(40);

    // Request overrun behind a full path
    cp_hold[5] = 1'b1;
    earlier = cp_delivered[5];
    count = 0;
    quiet = 0;
    while (quiet < 30 && count < 300) begin
      if (requests[0].size() == 0 && cluster_credits[0] > 0) void'(send_request(0, 5, 0, 1));
      wait_cycles(1);
      count++;
      if (cluster_credits[0] == 0 && requests[0].size() == 0) quiet++;
      else quiet = 0;
    end
    if (cluster_credits[0] != 0) fail($sformatf("cluster 0 holds %0d credits with its path blocked", cluster_credits[0]));
    if (cp_delivered[5] - earlier != COPROCESSOR_DEPTH)
      fail($sformatf("cp5 received %0d flits on its %0d credits", cp_delivered[5] - earlier, COPROCESSOR_DEPTH));
    index = find_free_tag(0, 0);
    queue_request(0, make_flit(5, index, 1), OVERRUN, 1'b0, 1'b0, 1'b1, 0, 0);
    wait_cycles(20);
    cp_hold[5] = 1'b0;
    wait_cycles(100);

    // With eight records held a ninth is lost, and the overflow enable alone raises the interrupt
    check_register(LOG_STATUS_ADDRESS, 32'h0000_0008, 32'hffff_ffff);
    forget_irq();
    index = find_free_tag(3, -1);
    queue_request(3, make_flit(2, index, 0), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_cycles(60);
    expect_irq(1'b1);
    wait_pclk(IRQ_SETTLE + 2);
    check_register(LOG_STATUS_ADDRESS, 32'h0000_0108, 32'hffff_ffff);

    // Each type enable against the records held
    for (int kind = 1; kind <= 8; kind++) present[kind] = 1'b0;
    for (int n = 0; n < 8; n++) present[expected_errors[n].kind] = 1'b1;
    for (int kind = 1; kind <= 8; kind++) begin
      forget_irq();
      write_register(IRQ_ENABLE_ADDRESS, 32'd1 << kind);
      expect_irq(present[kind]);
      wait_pclk(IRQ_SETTLE + 2);
    end
    forget_irq();
    write_register(IRQ_ENABLE_ADDRESS, 32'h001);
    expect_irq(1'b1);
    wait_pclk(IRQ_SETTLE + 2);
    forget_irq();
    write_register(LOG_CONTROL_ADDRESS, 32'd2);
    expect_irq(1'b0);
    wait_pclk(IRQ_SETTLE + 2);

    // Writes to the read-only log registers change nothing
    write_register(LOG_HEAD_ADDRESS, 32'hffff_ffff);
    write_register(LOG_STATUS_ADDRESS, 32'hffff_ffff);
    check_register(LOG_STATUS_ADDRESS, 32'h0000_0008, 32'hffff_ffff);
    void'(expected_errors.pop_back());
    check_log(1'b1);
    write_register(LOG_CONTROL_ADDRESS, 32'd1);
    check_register(LOG_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);

    // Credit overflow record
    cp_extra_pulses[4] = COPROCESSOR_DEPTH;
    wait_cycles(40);
    forget_irq();
    write_register(IRQ_ENABLE_ADDRESS, 32'h100);
    expect_irq(1'b1);
    wait_pclk(IRQ_SETTLE + 2);
    forget_irq();
    write_register(IRQ_ENABLE_ADDRESS, 32'h001);
    expect_irq(1'b0);
    check_log(1'b1);
    drain(1000);

    // Credit overflow records of the other coprocessors, one per source in any order
    for (int j = 0; j < COPROCESSORS; j++) if (j != 4) cp_extra_pulses[j] = COPROCESSOR_DEPTH;
    wait_cycles(40);
    check_log(1'b0);
    drain(1000);

    // A response to the one free tag of a full tag table is unknown
    for (int j = 0; j < COPROCESSORS; j++) begin
      cp_latency_min[j] = 300;
      cp_latency_max[j] = 300;
    end
    for (int i = 0; i < CLUSTERS; i++) begin
      unknown = (37 * i + 5) % TAGS;
      for (int k = 0; k < TAGS; k++) begin
        if (k != unknown) queue_request(i, make_flit((k + i) % 8, k, 1 + k % 2), NORMAL, 1'b0, 1'b0, 1'b0, 0, 0);
      end
    end
    wait_requests_sent(400);
    wait_cycles(40);
    for (int i = 0; i < CLUSTERS; i++) begin
      unknown = (37 * i + 5) % TAGS;
      count = 0;
      for (int k = 0; k < TAGS; k++) if (tag_state[i][k] == SENT || tag_state[i][k] == DELIVERED) count++;
      if (count != TAGS - 1) fail($sformatf("testbench: %0d tags of cluster %0d outstanding for the full-table case", count, i));
      tag_state[i][unknown] = RESERVED;
      queue_response((i + 3) % 8, {3'(i), 7'(unknown)}, 1'b0);
    end
    wait_cycles(60);
    for (int i = 0; i < CLUSTERS; i++) tag_state[i][(37 * i + 5) % TAGS] = FREE;
    drain(1500);
    set_coprocessors(FAST, 1, 20);
    check_log(1'b0);

    // Request overrun on every cluster outside the BIST, each dropped tag reused afterwards
    for (int j = 0; j < COPROCESSORS; j++) cp_hold[j] = 1'b1;
    count = 0;
    quiet = 0;
    while (quiet < 30 && count < 400) begin
      quiet++;
      for (int i = 0; i < CLUSTERS; i++) begin
        if (requests[i].size() == 0 && cluster_credits[i] > 0) void'(send_request(i, i, 0, 1));
        if (requests[i].size() != 0 || cluster_credits[i] != 0) quiet = 0;
      end
      wait_cycles(1);
      count++;
    end
    for (int i = 0; i < CLUSTERS; i++) begin
      overrun_tag[i] = find_free_tag(i, 1);
      queue_request(i, make_flit((i + 4) % 8, overrun_tag[i], 1), OVERRUN, 1'b0, 1'b0, 1'b1, 0, 0);
    end
    wait_requests_sent(100);
    wait_cycles(20);
    for (int j = 0; j < COPROCESSORS; j++) cp_hold[j] = 1'b0;
    drain(1500);
    for (int i = 0; i < CLUSTERS; i++)
      queue_request(i, make_flit((i + 4) % 8, overrun_tag[i], 2), NORMAL, 1'b0, 1'b0, 1'b0, 0, 0);
    drain(500);
    check_log(1'b0);

    // Parity error on every tag RAM
    set_inject(8'hff);
    for (int i = 0; i < CLUSTERS; i++) begin
      index = send_request(i, 1, -1, 1 + i % 2);
      wait_tag_state(i, index, DELIVERED, 100);
    end
    set_inject(8'h00);
    drain(1000);
    check_log(1'b0);

    // Every ingress buffer filled and overrun while the BIST holds requests and responses, then the dropped tags reused
    write_register(IRQ_ENABLE_ADDRESS, 32'h000);
    expect_irq(1'b0);
    reserve_path(0, 1'b1);
    write_register(BIST_CONTROL_ADDRESS, 32'd1);
    fill_response_paths();
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int k = 0; k < INGRESS_DEPTH; k++) void'(send_request(i, random_range(0, 7), 1, 2 - (i + k) % 2));
    end
    wait_requests_sent(200);
    wait_cycles(30);
    for (int i = 0; i < CLUSTERS; i++) begin
      if (cp_response_credits[i] != 0 || cluster_credits[i] != 0)
        fail($sformatf("with the BIST holding everything, cp%0d holds %0d credits and cluster %0d holds %0d", i,
                       cp_response_credits[i], i, cluster_credits[i]));
      queue_response(i, {3'(i), 7'd124}, 1'b1);
      overrun_tag[i] = find_free_tag(i, 1);
      queue_request(i, make_flit(random_range(0, 7), overrun_tag[i], 2), OVERRUN, 1'b0, 1'b0, 1'b1, 0, 0);
    end
    wait_requests_sent(100);
    do begin
      read_register(BIST_STATUS_ADDRESS, status);
    end while (status[0]);
    if (status !== 32'h0000_ff02) fail($sformatf("BIST_STATUS reads %08h after the run, expected 0000ff02", status));
    drain(1000);
    wait_cycles(100);
    reserve_path(0, 1'b0);
    for (int i = 0; i < CLUSTERS; i++)
      queue_request(i, make_flit(random_range(0, 7), overrun_tag[i], 1), NORMAL, 1'b0, 1'b0, 1'b0, 0, 0);
    drain(500);
    forget_irq();
    write_register(IRQ_ENABLE_ADDRESS, 32'h010);
    expect_irq(1'b1);
    wait_pclk(IRQ_SETTLE + 2);
    forget_irq();
    write_register(IRQ_ENABLE_ADDRESS, 32'h000);
    expect_irq(1'b0);
    check_log(1'b0);

    // Pop and overflow clear in one write
    for (int k = 0; k < 9; k++) begin
      index = find_free_tag(2, -1);
      queue_request(2, make_flit(0, index, 3), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
      wait_cycles(30);
    end
    check_register(LOG_STATUS_ADDRESS, 32'h0000_0108, 32'hffff_ffff);
    write_register(LOG_CONTROL_ADDRESS, 32'd3);
    check_register(LOG_STATUS_ADDRESS, 32'h0000_0007, 32'hffff_ffff);
    void'(expected_errors.pop_front());
    void'(expected_errors.pop_back());
    check_log(1'b1);

    // Overflow count saturation
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int k = 0; k < 40; k++) begin
        index = find_free_tag(i, -1);
        queue_request(i, make_flit(k % 8, index, 3 * (k % 2)), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
      end
    end
    wait_requests_sent(400);
    wait_cycles(60);
    check_register(LOG_STATUS_ADDRESS, 32'h0000_ff08, 32'hffff_ffff);
    check_log(1'b0);

    // Every tag index against every index one bit away, at the lookup and at the check. In each half the tags with an
    // even, then an odd, number of ones are kept outstanding, every other tag gets a response, which is unknown, and
    // then every other tag is allocated and completed.
    set_coprocessors(FAST, 1, 20);
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < CLUSTERS; i++) begin
        for (int k = 0; k < TAGS; k++)
          if ($countones(k) % 2 == half) queue_request(i, make_flit((i + k) % 8, k, 1 + k % 2), NORMAL, 1'b0, 1'b1, 1'b0, 0, 0);
      end
      wait_requests_sent(600);
      wait_cycles(40);
      for (int i = 0; i < CLUSTERS; i++) begin
        for (int k = 0; k < TAGS; k++) begin
          if ($countones(k) % 2 != half) begin
            tag_state[i][k] = RESERVED;
            queue_response((i + k) % 8, {3'(i), 7'(k)}, 1'b0);
          end
        end
      end
      wait_requests_sent(600);
      wait_cycles(40);
      for (int i = 0; i < CLUSTERS; i++) begin
        for (int k = 0; k < TAGS; k++) begin
          if (tag_state[i][k] == RESERVED) begin
            tag_state[i][k] = FREE;
            queue_request(i, make_flit((i + 2 * k) % 8, k, 2 - k % 2), NORMAL, 1'b0, 1'b0, 1'b0, 0, 0);
          end
        end
      end
      wait_requests_sent(600);
      release_lost();
      drain(2000);
    end

    // The unknown responses came from eight coprocessors, so their order in the log is free. The log holds eight of
    // the first half, and the count of the 1,016 others is saturated.
    check_register(LOG_STATUS_ADDRESS, 32'h0000_ff08, 32'hffff_ffff);
    for (int n = 0; n < 8; n++) begin
      read_register(LOG_HEAD_ADDRESS, record);
      write_register(LOG_CONTROL_ADDRESS, 32'd1);
      if (record[31:18] !== 14'h2000 || record[7] !== 1'b0 || record[3:0] !== UNKNOWN_TAG || record[17:15] !== record[6:4] ||
          $countones(record[14:8]) % 2 != 1)
        fail($sformatf("log record %08h, expected an unknown response to a tag with an odd number of ones", record));
    end
    write_register(LOG_CONTROL_ADDRESS, 32'd2);
    check_register(LOG_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);
    expected_errors.delete();

    // A check drop and an overrun found together by one request ingress. Cluster 1 fills its ingress with requests
    // held by the BIST, the oldest two with bad word counts, and then sends a flit without credit in every cycle until
    // its first credit returns, so the overruns around the two drops meet them. The log stays full, so every record
    // found after the overflow clear, the ones lost where two meet included, must show in the overflow count.
    write_register(BIST_CONTROL_ADDRESS, 32'd1);
    started = cycle;
    index = find_free_tag(1, -1);
    queue_request(1, make_flit(1, index, 0), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
    index = find_free_tag(1, -1);
    queue_request(1, make_flit(1, index, 3), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
    for (int k = 0; k < INGRESS_DEPTH - 2; k++) void'(send_request(1, 1, -1, 1 + k % 2));
    wait_requests_sent(100);
    cluster_target[1] = 1;
    cluster_stream[1] = OVERRUN_STREAM;

    // The march lasts at least 768 cycles from the start cycle, which is at most 96 cycles before the write completed
    wait_until_cycle(started + 450);
    stream_paused = 1'b1;
    wait_cycles(10);
    write_register(LOG_CONTROL_ADDRESS, 32'd2);
    wait_cycles(10);
    if (cluster_stream[1] != OVERRUN_STREAM) fail("testbench: the BIST ended before the overflow clear");
    mark = expected_errors.size();
    stream_paused = 1'b0;
    while (cluster_stream[1] == OVERRUN_STREAM && cycle < started + 2000) @(posedge clk);
    $display("errors: %0d overruns after the overflow clear, the last in cycle %0d", expected_errors.size() - mark, cycle - 1);
    do read_register(BIST_STATUS_ADDRESS, status); while (status[0]);
    if (status !== 32'h0000_ff02) fail($sformatf("BIST_STATUS reads %08h after the run, expected 0000ff02", status));
    drain(1000);
    count = expected_errors.size() - mark + 2;
    check_register(LOG_STATUS_ADDRESS, {16'd0, 8'(count), 8'd8}, 32'hffff_ffff);
    begin
      error_t kept [$];
      error_t drops [$];
      for (int n = 0; n < mark; n++) begin
        if (expected_errors[n].kind == REQUEST_OVERRUN && kept.size() < 8) kept.push_back(expected_errors[n]);
        else if (expected_errors[n].kind == BAD_WORD_COUNT) drops.push_back(expected_errors[n]);
      end
      for (int n = mark; n < expected_errors.size(); n++) kept.push_back(expected_errors[n]);
      foreach (drops[n]) kept.push_back(drops[n]);
      expected_errors = kept;
    end
    check_log(1'b0);
    finish_checks();
  endtask

  function automatic logic [31:0] timeout_record(int i, int index);
    return {1'b1, 13'd0, 3'(i), 7'(index), 1'b0, 3'(i), TIMEOUT};
  endfunction

  function automatic void release_lost();
    answer_t answer;
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int index = 0; index < TAGS; index++) begin
        if (tag_lost[i][index]) tag_progress[i][index] = cycle;
        tag_lost[i][index] = 1'b0;
      end
    end
    for (int j = 0; j < COPROCESSORS; j++) begin
      while (parked[j].size() > 0) begin
        answer = parked[j].pop_front();
        answer.due = cycle + 1;
        insert_answer(j, answer);
      end
    end
  endfunction

  // Timeout under continuous response traffic, so that every scanner has to take its slot from P2
  task automatic run_timeout();
    int lost [2 * CLUSTERS];
    int checked [2 * CLUSTERS];
    int seen [2 * CLUSTERS];
    bit late [2 * CLUSTERS];
    int cluster;
    bit waiting;
    int previous_start;
    int poll_start;
    int poll_end;
    int deadline;
    int held;
    int start;
    int spacing;
    int found [TAGS];
    int first_check [CLUSTERS];
    int last_check [CLUSTERS];
    int earliest;
    int latest;
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] record;
    bit matched;

    write_register(CONTROL_ADDRESS, 32'd0);
    set_coprocessors(FAST, 1, 1);
    set_traffic(PERMUTATION, 100, RANDOM_TAG);
    wait_cycles(100);

    // Two requests per cluster whose responses are kept back, the second after the first has surely timed out, so that
    // a timeout marks no other tag. Cluster 5's first one carries a bad parity bit, which the scan ignores.
    for (int k = 0; k < 2 * CLUSTERS; k++) begin
      cluster = k % CLUSTERS;
      if (k == CLUSTERS) wait_until_cycle(checked[0] + 2500);
      if (k == 5) begin
        cluster_mode[5] = IDLE;
        set_inject(8'h20);
      end
      wait_free_tag(cluster, PERMUTATION_PATH[cluster], lost[k]);
      queue_request(cluster, make_flit(PERMUTATION_TARGET[cluster], lost[k], 1 + k % 2), NORMAL, 1'b0, 1'b1, 1'b0, 0, 0);
      wait_tag_state(cluster, lost[k], DELIVERED, 200);
      checked[k] = tag_sent[cluster][lost[k]] + 1;
      if (k == 5) begin
        set_inject(8'h00);
        cluster_mode[5] = PERMUTATION;
      end
      seen[k] = 0;
      late[k] = 1'b0;
    end

    // Poll the log, taking every record, until every timeout is in
    deadline = checked[2 * CLUSTERS - 1] + TIMEOUT_LATEST + 400;
    previous_start = cycle;
    do begin
      poll_start = cycle;
      read_register(LOG_STATUS_ADDRESS, status);
      poll_end = cycle;
      held = int'(status[3:0]);
      for (int n = 0; n < held; n++) begin
        read_register(LOG_HEAD_ADDRESS, record);
        write_register(LOG_CONTROL_ADDRESS, 32'd1);
        matched = 1'b0;
        for (int k = 0; k < 2 * CLUSTERS; k++) begin
          if (seen[k] == 0 && record === timeout_record(k % CLUSTERS, lost[k])) begin
            matched = 1'b1;
            seen[k] = poll_end;
            $display("timeout: cluster %0d tag %0d logged between %0d and %0d cycles after its check", k % CLUSTERS, lost[k],
                     previous_start - checked[k], poll_end - checked[k]);
            if (poll_end - checked[k] < TIMEOUT_EARLIEST)
              fail($sformatf("TIMEOUT of cluster %0d tag %0d within %0d cycles of its check, earliest %0d", k % CLUSTERS, lost[k],
                             poll_end - checked[k], TIMEOUT_EARLIEST));
          end
        end
        if (!matched) fail($sformatf("log record %08h while waiting for the timeouts", record));
      end
      waiting = 1'b0;
      for (int k = 0; k < 2 * CLUSTERS; k++) begin
        if (seen[k] == 0) begin
          waiting = 1'b1;
          if (!late[k] && poll_start - checked[k] > TIMEOUT_LATEST + 20) begin
            fail($sformatf("no TIMEOUT for cluster %0d tag %0d %0d cycles after its check, latest %0d", k % CLUSTERS, lost[k],
                           poll_start - checked[k], TIMEOUT_LATEST));
            late[k] = 1'b1;
          end
        end
      end
      previous_start = poll_start;
    end while (waiting && cycle < deadline);

    // One record per allocation, then the late responses are delivered, the parity one as an error
    stop_traffic();
    wait_cycles(600);
    check_register(LOG_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);
    release_lost();
    drain(1000);
    check_log(1'b1);

    // With TIMER_SHIFT 1 the stamp ticks every 64 cycles. Every tag of every cluster is kept back, one cluster after
    // another, and each cluster's 128 timeouts must all be counted, none of them before 127 * 64 + 1 cycles.
    write_register(CONTROL_ADDRESS, 32'd1);
    spacing = 800;
    start = cycle + 10;
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int k = 0; k < TAGS; k++)
        queue_request(i, make_flit((k + i) % 8, k, 1 + k % 2), NORMAL, 1'b0, 1'b1, 1'b0, 0, start + spacing * i);
    end
    for (int i = 0; i < CLUSTERS; i++) begin
      wait_until_cycle(start + spacing * i + 127 * 64 - 80);
      check_register(LOG_STATUS_ADDRESS, i == 0 ? 32'h0000_0000 : 32'h0000_0008, 32'hffff_ffff);
      wait_until_cycle(start + spacing * i + 128 * 64 + 400);
      read_register(LOG_STATUS_ADDRESS, status);
      if (status !== (i == 0 ? 32'h0000_7808 : 32'h0000_8008))
        fail($sformatf("LOG_STATUS reads %08h after the timeouts of cluster %0d, expected %08h (every tag counted once)", status, i,
                       i == 0 ? 32'h0000_7808 : 32'h0000_8008));
      write_register(LOG_CONTROL_ADDRESS, 32'd2);
    end
    for (int k = 0; k < TAGS; k++) found[k] = 0;
    for (int n = 0; n < 8; n++) begin
      read_register(LOG_HEAD_ADDRESS, record);
      write_register(LOG_CONTROL_ADDRESS, 32'd1);
      if (record[31:18] !== 14'h2000 || record[17:15] !== 3'd0 || record[7:0] !== {4'd0, TIMEOUT} || found[record[14:8]] != 0)
        fail($sformatf("log record %08h, expected a TIMEOUT of cluster 0 with a tag not seen before", record));
      found[record[14:8]] = 1;
    end
    release_lost();
    drain(2000);

    // With TIMER_SHIFT 2 the stamp ticks every 128 cycles. Cluster i keeps back tag 8g + i of every group g, and three
    // ticks later every other tag of the group but 8g + (i + 3) % 8, so the first timeout of a group is marked while
    // the rest of the group is young, and each of the others must still be logged later. The clusters take turns
    // 1,400 cycles apart, so that the log counts each cluster's 112 timeouts on their own.
    write_register(CONTROL_ADDRESS, 32'd2);
    set_coprocessors(FAST, 1, 1);
    spacing = 1400;
    start = cycle + 20;
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int g = 0; g < 16; g++)
        queue_request(i, make_flit(i, 8 * g + i, 1 + g % 2), NORMAL, 1'b0, 1'b1, 1'b0, 0, start + spacing * i);
      for (int g = 0; g < 16; g++) begin
        for (int k = 0; k < 8; k++) begin
          if (k != i && k != (i + 3) % 8)
            queue_request(i, make_flit(i, 8 * g + k, 1 + k % 2), NORMAL, 1'b0, 1'b1, 1'b0, 0, start + spacing * i + 400);
        end
      end
    end
    wait_requests_sent(spacing * CLUSTERS + 1000);
    for (int i = 0; i < CLUSTERS; i++) begin
      first_check[i] = NEVER;
      last_check[i] = 0;
      for (int index = 0; index < TAGS; index++) begin
        if (tag_lost[i][index]) begin
          if (tag_sent[i][index] + 1 < first_check[i]) first_check[i] = tag_sent[i][index] + 1;
          if (tag_sent[i][index] + 1 > last_check[i]) last_check[i] = tag_sent[i][index] + 1;
        end
      end
    end

    // Each cluster's P2 is busy for 16 cycles in its own slot of every 128, with the remaining tag of each group. The
    // scanner then advances in the other 112 cycles, so a sweep takes at most 160 cycles.
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int index = 0; index < TAGS; index++) tag_allowed[i][index] = index % 8 == (i + 3) % 8;
      cluster_target[i] = i;
      cluster_policy[i] = LOWEST_TAG;
    end
    burst_base = cycle + 8;
    for (int i = 0; i < CLUSTERS; i++) cluster_mode[i] = BURST;

    for (int i = 0; i < CLUSTERS; i++) begin
      earliest = first_check[i] + 127 * 128 + 1;
      latest = last_check[i] + 128 * 128 + 2 * BURST_PERIOD;
      wait_until_cycle(earliest - 160);
      check_register(LOG_STATUS_ADDRESS, i == 0 ? 32'h0000_0000 : 32'h0000_0008, 32'hffff_ffff);
      if (cycle >= earliest) fail($sformatf("testbench: the LOG_STATUS read before the first timeout of cluster %0d ended late", i));
      wait_until_cycle(latest);
      read_register(LOG_STATUS_ADDRESS, status);
      expected = i == 0 ? 32'h0000_6808 : 32'h0000_7008;
      $display("timeout: cluster %0d at TIMER_SHIFT 2, LOG_STATUS %08h at %0d cycles after the last check", i, status,
               cycle - last_check[i]);
      if (status !== expected)
        fail($sformatf("LOG_STATUS reads %08h after the TIMER_SHIFT 2 timeouts of cluster %0d, expected %08h (112 timeouts)", status, i,
                       expected));
      write_register(LOG_CONTROL_ADDRESS, 32'd2);
    end
    stop_traffic();
    wait_cycles(100);
    for (int k = 0; k < TAGS; k++) found[k] = 0;
    for (int n = 0; n < 8; n++) begin
      read_register(LOG_HEAD_ADDRESS, record);
      write_register(LOG_CONTROL_ADDRESS, 32'd1);
      if (record[31:18] !== 14'h2000 || record[17:15] !== 3'd0 || record[7:0] !== {4'd0, TIMEOUT} || record[10:8] === 3'd3 ||
          found[record[14:8]] != 0)
        fail($sformatf("log record %08h, expected a TIMEOUT of a kept tag of cluster 0 not seen before", record));
      found[record[14:8]] = 1;
    end
    release_lost();
    drain(2000);
    write_register(CONTROL_ADDRESS, 32'd0);
    finish_checks();
  endtask

  // Reset values, read and write behaviour, decode
  task automatic run_registers();
    logic [31:0] patterns [4];
    int index;
    patterns[0] = 32'hffff_ffff;
    patterns[1] = 32'h5555_5555;
    patterns[2] = 32'haaaa_aaaa;
    patterns[3] = 32'h0000_0000;

    check_register(ID_ADDRESS, ID_VALUE, 32'hffff_ffff);
    check_register(CONTROL_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(IRQ_ENABLE_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(LOG_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(LOG_HEAD_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(LOG_CONTROL_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(INJECT_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(BIST_CONTROL_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(BIST_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(STATUS_ADDRESS, STATUS_IDLE, 32'hffff_ffff);

    // Read and write fields
    for (int k = 0; k < 4; k++) begin
      write_register(CONTROL_ADDRESS, patterns[k]);
      check_register(CONTROL_ADDRESS, patterns[k] & 32'h0000_000f, 32'hffff_ffff);
      write_register(IRQ_ENABLE_ADDRESS, patterns[k]);
      check_register(IRQ_ENABLE_ADDRESS, patterns[k] & 32'h0000_01ff, 32'hffff_ffff);
      set_inject(8'(patterns[k]));
      check_register(INJECT_ADDRESS, patterns[k] & 32'h0000_00ff, 32'hffff_ffff);
    end

    // Read-only registers ignore writes, write-only ones read 0
    write_register(CONTROL_ADDRESS, 32'h0000_0003);
    write_register(IRQ_ENABLE_ADDRESS, 32'h0000_01aa);
    set_inject(8'h0f);
    write_register(ID_ADDRESS, 32'h0000_0000);
    write_register(LOG_STATUS_ADDRESS, 32'hffff_ffff);
    write_register(LOG_HEAD_ADDRESS, 32'hffff_ffff);
    write_register(BIST_STATUS_ADDRESS, 32'hffff_ffff);
    write_register(STATUS_ADDRESS, 32'h0000_0000);
    write_register(LOG_CONTROL_ADDRESS, 32'h0000_0003);
    write_register(BIST_CONTROL_ADDRESS, 32'h0000_0000);
    check_register(ID_ADDRESS, ID_VALUE, 32'hffff_ffff);
    check_register(LOG_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(LOG_HEAD_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(BIST_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(STATUS_ADDRESS, STATUS_IDLE, 32'hffff_ffff);
    check_register(LOG_CONTROL_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(BIST_CONTROL_ADDRESS, 32'd0, 32'hffff_ffff);

    // Unmapped addresses and aliases of mapped ones
    check_slave_error(1'b0, 12'h028, "unmapped");
    check_slave_error(1'b1, 12'h02c, "unmapped");
    check_slave_error(1'b0, 12'h03c, "unmapped");
    check_slave_error(1'b1, 12'h030, "unmapped");
    check_slave_error(1'b1, CONTROL_ADDRESS | 12'h040, "alias of CONTROL");
    check_slave_error(1'b1, IRQ_ENABLE_ADDRESS | 12'h080, "alias of IRQ_ENABLE");
    check_slave_error(1'b1, INJECT_ADDRESS | 12'h100, "alias of INJECT");
    check_slave_error(1'b1, BIST_CONTROL_ADDRESS | 12'h200, "alias of BIST_CONTROL");
    check_slave_error(1'b1, LOG_CONTROL_ADDRESS | 12'h400, "alias of LOG_CONTROL");
    check_slave_error(1'b1, CONTROL_ADDRESS | 12'h800, "alias of CONTROL");
    check_slave_error(1'b0, ID_ADDRESS | 12'h800, "alias of ID");
    check_slave_error(1'b0, STATUS_ADDRESS | 12'h040, "alias of STATUS");
    check_slave_error(1'b0, 12'hffc, "unmapped");
    check_slave_error(1'b1, CONTROL_ADDRESS | 12'h001, "misaligned");
    check_slave_error(1'b0, ID_ADDRESS | 12'h002, "misaligned");
    check_slave_error(1'b1, IRQ_ENABLE_ADDRESS | 12'h003, "misaligned");
    check_register(CONTROL_ADDRESS, 32'h0000_0003, 32'hffff_ffff);
    check_register(IRQ_ENABLE_ADDRESS, 32'h0000_01aa, 32'hffff_ffff);
    check_register(INJECT_ADDRESS, 32'h0000_000f, 32'hffff_ffff);
    check_register(BIST_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);
    set_inject(8'h00);
    write_register(IRQ_ENABLE_ADDRESS, 32'h0000_0000);

    // STATUS bits
    set_coprocessors(FAST, 1, 1);
    cp_latency_min[2] = 400;
    cp_latency_max[2] = 400;
    index = send_request(3, 2, -1, 1);
    wait_tag_state(3, index, DELIVERED, 100);
    wait_cycles(10);
    check_register(STATUS_ADDRESS, 32'h0000_0108, 32'hffff_ffff);
    cp_hold[4] = 1'b1;
    for (int k = 0; k < 30; k++) void'(send_request(1, 4, 0, 1));
    wait_cycles(60);
    void'(send_request(6, 4, 1, 1));
    wait_cycles(30);
    check_register(STATUS_ADDRESS, 32'h0000_004a, 32'hffff_ffff);
    cp_hold[4] = 1'b0;
    drain(1000);
    cp_latency_min[2] = 200;
    cp_latency_max[2] = 200;
    for (int i = 0; i < CLUSTERS; i++) void'(send_request(i, 2, -1, 1));
    wait_cycles(60);
    check_register(STATUS_ADDRESS, 32'h0000_01ff, 32'hffff_ffff);
    finish_checks();
    check_register(STATUS_ADDRESS, STATUS_IDLE, 32'hffff_ffff);
  endtask

  // A BIST start with one ingress busy from before the access phase of the write until after its completion
  task automatic refused_start(input int port, input logic [31:0] status_before);
    int earlier_records;
    int found;
    earlier_records = expected_errors.size();
    if (port < CLUSTERS) begin
      cluster_target[port] = port;
      cluster_stream[port] = BAD_COUNT_STREAM;
    end else cp_unknown_stream[port - CLUSTERS] = 1'b1;
    wait_cycles(6);
    write_register(BIST_CONTROL_ADDRESS, 32'd1);
    wait_cycles(6);
    if (port < CLUSTERS) cluster_stream[port] = NO_STREAM;
    else cp_unknown_stream[port - CLUSTERS] = 1'b0;
    wait_cycles(80);
    check_register(BIST_STATUS_ADDRESS, status_before | BIST_REFUSED, 32'hffff_ffff);
    found = expected_errors.size() - earlier_records;
    if (found < 20) fail($sformatf("testbench: only %0d flits from port %0d around the refused start", found, port));
    check_register(LOG_STATUS_ADDRESS, {16'd0, 8'(found), 8'd8}, 32'hffff_ffff);
    write_register(LOG_CONTROL_ADDRESS, 32'd2);
    while (expected_errors.size() > earlier_records) void'(expected_errors.pop_back());
  endtask

  // Bench cycle of the first clk rising edge from now on. A clk falling edge at this very time may not be counted yet,
  // so the time since the last count decides rather than the level of clk.
  function automatic int next_clk_rise();
    return $realtime - cycle_time < period_ns / 2.0 ? cycle : cycle + 1;
  endfunction

  // A write of BIST_CONTROL.start in three steps: up to its setup phase, up to the first pclk rising edge of its
  // access phase, and to its completion. The handshake is left a few pclk cycles to return to idle first, so that
  // the core performs the write a fixed number of clk edges after that pclk edge, whatever the phase of the clocks.
  task automatic begin_bist_start(output int setup);
    wait_pclk(4);
    begin_access(1'b1, BIST_CONTROL_ADDRESS, 32'd1);
    while (apb_state != APB_SETUP) @(posedge pclk);
    setup = cycle;
  endtask

  task automatic reach_access_phase(output int first_rise);
    while (apb_state != APB_ACCESS) @(posedge pclk);
    first_rise = next_clk_rise();
  endtask

  task automatic end_bist_start();
    while (apb_pending) @(posedge pclk);
    if (apb_error) fail("write of BIST_CONTROL ended with apb_pslverr");
  endtask

  // A stream of requests, one per cycle, across a start on an idle block. The requests on the pins up to the start
  // cycle are checked at once and reach their coprocessor in exactly REQUEST_LATENCY cycles, the later ones are held
  // back, and the start is refused. The last prompt request gives the start cycle.
  task automatic find_start_cycle(input int i);
    int setup;
    int first_rise;
    int tags [16];
    int sent;
    int last_prompt;
    int first_held;
    bit prompt;

    begin_bist_start(setup);
    for (int k = 0; k < 16; k++) begin
      group_arrival[i][k] = -1;
      tags[k] = find_free_tag(i, -1);
      queue_request(i, make_flit(i, tags[k], 1 + k % 2), NORMAL, 1'b0, 1'b0, 1'b0, k + 1, setup + 4 + k);
    end
    reach_access_phase(first_rise);
    end_bist_start();
    check_register(BIST_STATUS_ADDRESS, 32'h0000_ff06, 32'hffff_ffff);
    drain(500);

    last_prompt = -1;
    first_held = NEVER;
    for (int k = 0; k < 16; k++) begin
      sent = tag_sent[i][tags[k]];
      prompt = group_arrival[i][k] - sent == REQUEST_LATENCY;
      if (prompt && sent > last_prompt) last_prompt = sent;
      if (!prompt && sent < first_held) first_held = sent;
    end
    $display("bist: requests from cycle %0d on held back, start cycle %0d clk edges after the access phase began", first_held,
             last_prompt - first_rise + 1);
    if (last_prompt < 0 || first_held != last_prompt + 1)
      fail($sformatf("testbench: no start cycle found (last prompt request in cycle %0d, first held one in cycle %0d)", last_prompt,
                     first_held));
    start_cycle_offset = last_prompt - first_rise;
  endtask

  // A start on an idle block with one request on the pins at a given cycle from the start cycle. A request up to the
  // start cycle is checked at once and the start refused, and a later one is held back until the march has ended.
  // Either way its transfer has its own address and word count, which the scoreboard checks.
  task automatic start_beside_request(input int i, input int index, input logic [7:0] address, input int words, input int offset);
    logic [63:0] flit;
    int setup;
    int first_rise;
    int start;
    int latency;

    flit = make_flit(i, index, words);
    flit[45:38] = address;
    group_arrival[i][0] = -1;
    begin_bist_start(setup);
    reach_access_phase(first_rise);
    start = first_rise + start_cycle_offset;
    queue_request(i, flit, NORMAL, 1'b0, 1'b0, 1'b0, 1, start + offset);
    end_bist_start();
    if (offset <= 0) check_register(BIST_STATUS_ADDRESS, 32'h0000_ff06, 32'hffff_ffff);
    else wait_bist_end(8'hff);
    wait_tag_state(i, index, FREE, 200);

    latency = group_arrival[i][0] - tag_sent[i][index];
    $display("bist: cluster %0d tag %0d on the pins %0d cycles from the start cycle, at its coprocessor %0d cycles later", i, index,
             tag_sent[i][index] - start, latency);
    if (tag_sent[i][index] != start + offset)
      fail($sformatf("testbench: cluster %0d tag %0d sent in cycle %0d, planned for %0d", i, index, tag_sent[i][index], start + offset));
    if (offset <= 0 && latency != REQUEST_LATENCY)
      fail($sformatf("request on the pins %0d cycles from the start cycle reached its coprocessor after %0d cycles, expected %0d", offset,
                     latency, REQUEST_LATENCY));
    if (offset > 0 && group_arrival[i][0] - start <= BIST_BUSY_CYCLES)
      fail($sformatf("request held back by the BIST reached its coprocessor %0d cycles after the start cycle, while the BIST was busy",
                     group_arrival[i][0] - start));
    check_register(STATUS_ADDRESS, STATUS_IDLE, 32'hffff_ffff);
  endtask

  // BIST over APB, with requests sent during the march
  task automatic run_bist();
    int index;
    int probe;
    int base;

    // A start with a tag outstanding is refused, and nothing is held back
    set_coprocessors(FAST, 1, 1);
    cp_latency_min[2] = 400;
    cp_latency_max[2] = 400;
    index = send_request(3, 2, -1, 1);
    wait_tag_state(3, index, DELIVERED, 100);
    write_register(BIST_CONTROL_ADDRESS, 32'd1);
    check_register(BIST_STATUS_ADDRESS, BIST_REFUSED, 32'hffff_ffff);
    check_register(STATUS_ADDRESS, 32'h0000_0108, 32'hffff_ffff);
    probe = find_free_tag(0, -1);
    queue_request(0, make_flit(1, probe, 1), NORMAL, 1'b1, 1'b0, 1'b0, 0, 0);
    wait_tag_state(0, probe, FREE, 100);
    if (tag_state[3][index] != DELIVERED) fail("testbench: the refused start was not checked with a tag outstanding");
    drain(1000);
    cp_latency_min[2] = 1;
    cp_latency_max[2] = 1;

    // A full ingress buffer of requests per cluster during the march, on routes that never meet, so that each cluster's
    // requests reach their coprocessors one per cycle in arrival order. A second start while busy is ignored.
    for (int i = 0; i < CLUSTERS; i++) for (int k = 0; k < 16; k++) group_arrival[i][k] = -1;
    write_register(BIST_CONTROL_ADDRESS, 32'd1);
    quiet_violation = NEVER;
    bist_quiet = 1'b1;
    base = cycle + 1;
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int k = 0; k < INGRESS_DEPTH; k++) begin
        index = find_free_tag(i, spread_path(i, k));
        queue_request(i, make_flit(spread_destination(i, k), index, 1 + (i + k) % 2), NORMAL, 1'b0, 1'b0, 1'b0, k + 1, base + k);
      end
    end
    write_register(BIST_CONTROL_ADDRESS, 32'd1);
    begin
      logic [31:0] status;
      int last_busy;
      int poll_start;
      last_busy = -1;
      do begin
        poll_start = cycle;
        read_register(BIST_STATUS_ADDRESS, status);
        if (status[0]) begin
          last_busy = poll_start;
          if ((status & 32'hffff_00ff) != BIST_BUSY) fail($sformatf("BIST_STATUS reads %08h while busy", status));
        end
      end while (status[0]);
      bist_quiet = 1'b0;
      if (last_busy < 0) fail("BIST_STATUS never read busy after a start on an idle block");
      if (quiet_violation < last_busy) fail($sformatf("activity in cycle %0d while the BIST was busy", quiet_violation));
      if (status !== 32'h0000_ff02) fail($sformatf("BIST_STATUS reads %08h at the end, expected 0000ff02", status));
    end
    drain(500);
    for (int i = 0; i < CLUSTERS; i++) begin
      $display("bist: held requests of cluster %0d reached their coprocessors in cycles %0d to %0d", i, group_arrival[i][0],
               group_arrival[i][INGRESS_DEPTH - 1]);
      for (int k = 1; k < INGRESS_DEPTH; k++) begin
        if (group_arrival[i][k] != group_arrival[i][0] + k)
          fail($sformatf("held request %0d of cluster %0d reached its coprocessor in cycle %0d, expected %0d (one per cycle in arrival order)",
                         k, i, group_arrival[i][k], group_arrival[i][0] + k));
      end
    end

    // One request around the start cycle on an otherwise idle block: in the cycle before, in the start cycle itself
    // (twice with a fresh tag, once with a tag whose last request had another address and word count), and in the
    // cycle after. Tags from 100 up have not been used since the march, so their tag RAM words are still 0.
    find_start_cycle(0);
    start_beside_request(1, 127, 8'h3c, 2, -1);
    start_beside_request(2, 126, 8'hc3, 2, 0);
    queue_request(4, {3'd4, 3'd0, 7'd100, 5'd9, 8'h5a, 2'd1, 36'h1_2345_6789}, NORMAL, 1'b0, 1'b0, 1'b0, 0, 0);
    drain(500);
    start_beside_request(4, 100, 8'ha5, 2, 0);
    start_beside_request(5, 125, 8'h81, 1, 0);
    start_beside_request(6, 124, 8'h7e, 2, 1);

    // RAM 3 made to fail; held requests include a duplicate and both bad word counts
    set_inject(8'h08);
    write_register(BIST_CONTROL_ADDRESS, 32'd1);
    for (int i = 0; i < CLUSTERS; i++) begin
      int first;
      int bad;
      first = find_free_tag(i, -1);
      queue_request(i, make_flit(random_range(0, 7), first, 1), NORMAL, 1'b0, 1'b0, 1'b0, 0, 0);
      queue_request(i, make_flit(random_range(0, 7), first, 2), DUPLICATE, 1'b0, 1'b0, 1'b0, 0, 0);
      bad = find_free_tag(i, -1);
      queue_request(i, make_flit(random_range(0, 7), bad, 0), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
      bad = find_free_tag(i, -1);
      queue_request(i, make_flit(random_range(0, 7), bad, 3), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
      void'(send_request(i, random_range(0, 7), -1, 2));
    end
    begin
      logic [31:0] status;
      do read_register(BIST_STATUS_ADDRESS, status); while (status[0]);
      if (status !== 32'h0000_f702) fail($sformatf("BIST_STATUS reads %08h with INJECT 08, expected 0000f702", status));
    end
    drain(500);
    set_inject(8'h00);
    check_log(1'b0);

    // Starts refused while one ingress holds entries and no tag is outstanding, first each request ingress with a bad
    // word count on every credit, then each response ingress with a response to a free tag on every credit. The log is
    // kept full, so that every record of a case shows in the overflow count.
    for (int k = 0; k < 8; k++) begin
      index = find_free_tag(0, -1);
      queue_request(0, make_flit(k, index, 0), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
    end
    wait_requests_sent(200);
    wait_cycles(40);
    check_register(LOG_STATUS_ADDRESS, 32'h0000_0008, 32'hffff_ffff);
    for (int port = 0; port < PORTS; port++) refused_start(port, 32'h0000_f702);
    check_log(1'b0);

    // Every RAM but RAM 3 made to fail
    set_inject(8'hf7);
    bist_start_and_wait(8'h08);
    set_inject(8'h00);
    check_register(BIST_STATUS_ADDRESS, 32'h0000_0802, 32'hffff_ffff);
    finish_checks();
  endtask

  // Core reset alone in mid-traffic, with the partners leaving reset up to eight cycles apart
  task automatic run_core_reset();
    logic [31:0] value;
    bit error;
    bit cut;
    int index;
    int earlier [COPROCESSORS];
    int pending_at_reset;
    int offset;
    int first_error;
    int last_success;
    logic [31:0] expected_control;
    logic [31:0] control;
    int stale [CLUSTERS][COPROCESSOR_DEPTH + 1];

    set_coprocessors(FAST, 1, 20);
    for (int j = 3; j < COPROCESSORS; j += 3) begin
      cp_latency_min[j] = 150;
      cp_latency_max[j] = 300;
    end
    set_traffic(UNIFORM, 70, LOWEST_TAG);
    wait_cycles(300);
    write_register(CONTROL_ADDRESS, 32'h7);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1ff);
    forget_irq();
    wait_free_tag(7, -1, index);
    queue_request(7, make_flit(0, index, 0), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_cycles(60);
    expect_irq(1'b1);
    wait_cycles(200);

    // Reset A stops the traffic, and the partners leave reset from 8 cycles before to 8 cycles after the block
    cluster_delta = '{-8, 8, 0, 3, -5, 8, -1, 1};
    cp_delta = '{8, -8, 2, -3, 0, 5, -8, 7};
    pending_at_reset = 0;
    for (int j = 0; j < COPROCESSORS; j++) pending_at_reset += answers[j].size();
    $display("core reset: %0d responses pending at the coprocessors", pending_at_reset);
    if (pending_at_reset < 10) fail("too few responses pending at the core reset to show that stale ones are discarded");
    stop_traffic();
    forget_irq();
    core_reset(200);
    wait_until_cycle(core_reset_start + 1);
    cluster_junk_cycle[2] = core_reset_start + 5;
    cluster_junk_cycle[3] = planned_reset_end - 1;
    cp_junk_pulse_first[6] = planned_reset_end - 2;
    cp_junk_pulse_last[6] = planned_reset_end - 1;
    cp_junk_flit_cycle[6] = planned_reset_end - 1;

    // A flit on the pins in the first cycle out of reset, from a cluster already out of reset, sent ahead of its credit
    index = 9;
    queue_request(4, make_flit(1, index, 2), NORMAL, 1'b1, 1'b0, 1'b1, 0, planned_reset_end);
    announce_allowance[4] = 1;
    wait_until_cycle(core_reset_start + 10);
    apb_access(1'b0, ID_ADDRESS, 32'd0, value, error, cut);
    if (!error) fail("APB read during the core reset ended without apb_pslverr");
    apb_access(1'b1, CONTROL_ADDRESS, 32'h9, value, error, cut);
    if (!error) fail("APB write during the core reset ended without apb_pslverr");
    if (cycle >= planned_reset_end) fail("testbench: the APB accesses outlasted the core reset");

    // An APB access in the first cycle after the reset ends
    wait_until_cycle(planned_reset_end);
    write_register(CONTROL_ADDRESS, 32'h5);
    check_register(CONTROL_ADDRESS, 32'h5, 32'hffff_ffff);
    check_register(IRQ_ENABLE_ADDRESS, 32'h0, 32'hffff_ffff);
    check_register(INJECT_ADDRESS, 32'h0, 32'hffff_ffff);
    check_register(BIST_STATUS_ADDRESS, 32'h0, 32'hffff_ffff);
    check_register(LOG_STATUS_ADDRESS, 32'h0, 32'hffff_ffff);
    expect_irq(1'b0);
    wait_tag_state(4, index, FREE, 200);
    wait_cycles(60);
    check_credits_restored();

    // Each egress holds exactly the eight credits its coprocessor announced
    for (int j = 0; j < COPROCESSORS; j++) begin
      cp_hold[j] = 1'b1;
      earlier[j] = cp_delivered[j];
      for (int k = 0; k < COPROCESSOR_DEPTH + 2; k++) void'(send_request(j, j, -1, 1));
    end
    wait_cycles(80);
    for (int j = 0; j < COPROCESSORS; j++) begin
      if (cp_delivered[j] - earlier[j] != COPROCESSOR_DEPTH)
        fail($sformatf("cp%0d received %0d flits on its %0d credits after the core reset", j, cp_delivered[j] - earlier[j],
                       COPROCESSOR_DEPTH));
      cp_hold[j] = 1'b0;
    end
    drain(1000);

    // Every port back to full rate
    set_coprocessors(FAST, 1, 1);
    set_traffic(PERMUTATION, 100, RANDOM_TAG);
    wait_cycles(40);
    full_rate_window = 1'b1;
    wait_cycles(200);
    full_rate_window = 1'b0;
    drain(1000);
    check_credits_restored();

    // Reset B in full traffic, with accesses around the end of the reset and long-latency coprocessors again
    for (int i = 0; i < CLUSTERS; i++) cluster_delta[i] = random_range(-8, 8);
    for (int j = 0; j < COPROCESSORS; j++) cp_delta[j] = random_range(-8, 8);
    set_coprocessors(FAST, 1, 20);
    for (int j = 3; j < COPROCESSORS; j += 3) begin
      cp_latency_min[j] = 150;
      cp_latency_max[j] = 300;
    end
    set_traffic(UNIFORM, 80, LOWEST_TAG);
    wait_cycles(300);
    forget_irq();
    core_reset(150);
    expected_control = 32'h0;
    wait_until_cycle(planned_reset_end - 45);
    for (int k = 0; k < 3; k++) begin
      apb_access(1'b1, CONTROL_ADDRESS, 32'ha + k, value, error, cut);
      $display("core reset: write of CONTROL ended in cycle %0d, %0d cycles after the reset, with apb_pslverr %0d", cycle,
               cycle - planned_reset_end, error);
      if (!error) expected_control = 32'ha + k;
      if (error && apb_start_cycle > planned_reset_end) fail("a write that started after the core reset ended got apb_pslverr");
    end
    check_register(CONTROL_ADDRESS, expected_control, 32'hffff_ffff);
    expect_irq(1'b0);
    wait_cycles(500);

    // Reset C while the BIST holds requests and responses in every buffer
    drain(1000);
    set_coprocessors(FAST, 1, 1);
    reserve_path(0, 1'b1);
    write_register(BIST_CONTROL_ADDRESS, 32'd1);
    fill_response_paths();
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int k = 0; k < INGRESS_DEPTH; k++) void'(send_request(i, random_range(0, 7), 1, 1 + k % 2));
    end
    wait_requests_sent(200);
    wait_cycles(20);
    forget_irq();
    core_reset(40);
    wait_until_cycle(planned_reset_end + 2 * ANNOUNCE_DELAY + INGRESS_DEPTH + 12);
    check_credits_restored();
    check_register(BIST_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(STATUS_ADDRESS, STATUS_IDLE, 32'hffff_ffff);
    expect_irq(1'b0);

    // No request is held back after the reset
    for (int i = 0; i < CLUSTERS; i++) begin
      index = find_free_tag(i, PERMUTATION_PATH[i]);
      queue_request(i, make_flit(PERMUTATION_TARGET[i], index, 2), NORMAL, 1'b1, 1'b0, 1'b0, 0, cycle + 2 + 8 * i);
    end
    drain(500);

    // An APB write whose core side falls around the end of a core reset, moved by one core cycle from one try to the
    // next. A write that ends with apb_pslverr has no effect and one without it takes effect. A write whose access
    // phase starts after the reset has ended must not fail, and once the reset ends late enough for a write to fail,
    // every later end makes it fail too.
    forget_irq();
    first_error = NEVER;
    last_success = -1;
    for (int shift = 0; shift < 22; shift++) begin
      @(posedge pclk);
      core_reset(43 + shift);
      wait_pclk(3);
      offset = planned_reset_end - cycle;
      value = 32'(shift % 15 + 1);
      apb_access(1'b1, CONTROL_ADDRESS, value, control, error, cut);
      wait_until_cycle(planned_reset_end + 2 * ANNOUNCE_DELAY + INGRESS_DEPTH + 12);
      read_register(CONTROL_ADDRESS, control);
      $display("core reset: CONTROL write with the reset ending %0d cycles after its setup phase, apb_pslverr %0d, CONTROL %0h", offset,
               error, control);
      if (cut) fail("testbench: the CONTROL write at the end of the core reset was cut");
      if (error && control !== 32'd0) fail($sformatf("CONTROL reads %08h after a write that ended with apb_pslverr", control));
      if (!error && control !== value) fail($sformatf("CONTROL reads %08h after a write of %08h that ended without apb_pslverr", control, value));
      if (error && offset < 12) fail($sformatf("a write whose access phase started after the core reset ended got apb_pslverr (%0d)", offset));
      if (error && offset < first_error) first_error = offset;
      if (!error && offset > last_success) last_success = offset;
    end
    if (first_error == NEVER || last_success < 0) fail("testbench: the CONTROL writes never crossed the end of the core reset");
    if (last_success > first_error)
      fail($sformatf("a write with the reset ending %0d cycles after its setup phase failed, one with %0d did not", first_error,
                     last_success));
    check_credits_restored();
    expect_irq(1'b0);

    // Reset D, the shortest core reset, while the BIST holds a full ingress buffer on every cluster. A flit in the
    // first cycle after it is checked at once. The coprocessors leave reset eight cycles ahead of the block, so that
    // their credits are in the egress counters when the flits reach them.
    for (int i = 0; i < CLUSTERS; i++) cluster_delta[i] = 0;
    for (int j = 0; j < COPROCESSORS; j++) cp_delta[j] = -ANNOUNCE_DELAY;
    write_register(BIST_CONTROL_ADDRESS, 32'd1);
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int k = 0; k < INGRESS_DEPTH; k++) void'(send_request(i, random_range(0, 7), -1, 1 + k % 2));
    end
    wait_requests_sent(200);
    wait_cycles(20);
    forget_irq();
    core_reset(2);
    wait_until_cycle(core_reset_start + 1);
    for (int i = 0; i < CLUSTERS; i++) begin
      index = find_free_tag(i, PERMUTATION_PATH[i]);
      queue_request(i, make_flit(PERMUTATION_TARGET[i], index, 1 + i % 2), NORMAL, 1'b1, 1'b0, 1'b1, 0, planned_reset_end);
      announce_allowance[i] = 1;
    end
    wait_until_cycle(planned_reset_end + 2 * ANNOUNCE_DELAY + INGRESS_DEPTH + 12);
    check_credits_restored();
    check_register(BIST_STATUS_ADDRESS, 32'd0, 32'hffff_ffff);
    check_register(STATUS_ADDRESS, STATUS_IDLE, 32'hffff_ffff);
    expect_irq(1'b0);
    drain(500);

    // Reset E, with rst_n low across one clk edge only. Each coprocessor holds eight requests unanswered and returns no
    // credit, so one more request of each cluster waits at its egress. The coprocessors discard those eight with the
    // reset, and every tag is free after it: the waiting request's tag is sent again in the first cycle out of reset
    // and one of the other eight later, and both must complete with no error record.
    for (int i = 0; i < CLUSTERS; i++) cluster_delta[i] = 0;
    for (int j = 0; j < COPROCESSORS; j++) begin
      cp_delta[j] = 0;
      cp_hold[j] = 1'b1;
      cp_latency_min[j] = 300;
      cp_latency_max[j] = 300;
    end
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int k = 0; k <= COPROCESSOR_DEPTH; k++) stale[i][k] = send_request(i, i, 0, 1 + k % 2);
    end
    wait_requests_sent(200);
    wait_cycles(40);
    for (int i = 0; i < CLUSTERS; i++) begin
      if (tag_state[i][stale[i][COPROCESSOR_DEPTH]] != SENT || tag_state[i][stale[i][0]] != DELIVERED)
        fail($sformatf("testbench: cluster %0d has no request waiting at its egress before reset E", i));
    end
    check_register(STATUS_ADDRESS, 32'h0000_01ff, 32'hffff_ffff);
    forget_irq();
    core_reset(1);
    wait_until_cycle(core_reset_start + 1);
    set_coprocessors(FAST, 1, 1);
    for (int i = 0; i < CLUSTERS; i++) begin
      queue_request(i, make_flit(i, stale[i][COPROCESSOR_DEPTH], 2), NORMAL, 1'b0, 1'b0, 1'b1, 0, planned_reset_end);
      announce_allowance[i] = 1;
      queue_request(i, make_flit((i + 3) % 8, stale[i][0], 1), NORMAL, 1'b0, 1'b0, 1'b0, 0, planned_reset_end + 40);
    end
    wait_until_cycle(planned_reset_end + 2 * ANNOUNCE_DELAY + INGRESS_DEPTH + 12);
    drain(500);
    check_credits_restored();
    check_register(STATUS_ADDRESS, STATUS_IDLE, 32'hffff_ffff);
    check_log(1'b1);
    expect_irq(1'b0);
    finish_checks();
  endtask

  // APB reset alone in mid-access
  task automatic run_apb_reset();
    logic [31:0] value;
    logic [31:0] control_allowed [2];
    logic [31:0] enable_allowed [2];
    error_t record;
    int earlier [CLUSTERS];
    bit error;
    bit cut;

    set_coprocessors(FAST, 1, 20);
    set_traffic(UNIFORM, 60, RANDOM_TAG);
    cluster_mode[6] = IDLE;
    cluster_mode[7] = IDLE;
    write_register(CONTROL_ADDRESS, 32'h3);
    write_register(IRQ_ENABLE_ADDRESS, 32'h004);
    set_inject(8'hc0);
    forget_irq();
    queue_request(6, make_flit(2, 17, 0), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_cycles(60);
    record = expected_errors[0];
    expect_irq(1'b1);
    wait_pclk(IRQ_SETTLE + 2);
    control_allowed[0] = 32'h3;
    control_allowed[1] = 32'h3;
    enable_allowed[0] = 32'h004;
    enable_allowed[1] = 32'h004;

    for (int cut_case = 0; cut_case < 4; cut_case++) begin
      for (int i = 0; i < CLUSTERS; i++) earlier[i] = transfers[i];
      forget_irq();
      case (cut_case)
        0: begin
          enable_allowed[1] = 32'h006;
          begin_access(1'b1, IRQ_ENABLE_ADDRESS, 32'h006);
          while (apb_state != APB_ACCESS) @(posedge pclk);
          wait_pclk(1);
          apb_reset(4);
        end
        1: begin
          control_allowed[1] = 32'h5;
          begin_access(1'b1, CONTROL_ADDRESS, 32'h5);
          while (apb_state != APB_SETUP) @(posedge pclk);
          apb_reset(5);
        end
        2: begin
          begin_access(1'b0, LOG_STATUS_ADDRESS, 32'h0);
          while (apb_state != APB_ACCESS) @(posedge pclk);
          wait_pclk(3);
          apb_reset(4);
        end
        default: apb_reset(10);
      endcase
      while (apb_pending) @(posedge pclk);
      if (apb_state != APB_IDLE) fail("testbench: the cut access did not end");
      while (presetn !== 1'b1) @(posedge pclk);
      for (int i = 0; i < 6; i++) begin
        if (transfers[i] == earlier[i]) fail($sformatf("cluster %0d had no transfer during the APB reset", i));
      end

      // Even cases have the access phase in the first pclk cycle out of reset, odd ones the setup phase
      if (cut_case % 2 == 1) wait_pclk(1);

      // The access in the first cycle after the reset
      read_register(CONTROL_ADDRESS, value);
      if (value !== control_allowed[0] && value !== control_allowed[1])
        fail($sformatf("CONTROL reads %08h after the APB reset, expected %08h or %08h", value, control_allowed[0], control_allowed[1]));
      control_allowed[0] = value;
      control_allowed[1] = value;
      $display("APB reset case %0d: CONTROL reads %08h after the reset", cut_case, value);
      read_register(IRQ_ENABLE_ADDRESS, value);
      if (value !== enable_allowed[0] && value !== enable_allowed[1])
        fail($sformatf("IRQ_ENABLE reads %08h after the APB reset, expected %08h or %08h", value, enable_allowed[0], enable_allowed[1]));
      enable_allowed[0] = value;
      enable_allowed[1] = value;
      $display("APB reset case %0d: IRQ_ENABLE reads %08h after the reset", cut_case, value);
      check_register(INJECT_ADDRESS, 32'h0000_00c0, 32'hffff_ffff);
      check_register(LOG_STATUS_ADDRESS, 32'h0000_0001, 32'hffff_ffff);
      check_register(LOG_HEAD_ADDRESS, record_word(record), 32'hffff_ffff);
      expect_irq(1'b1);
      wait_pclk(IRQ_SETTLE + 2);
    end

    // Record popped, interrupt falls
    forget_irq();
    write_register(LOG_CONTROL_ADDRESS, 32'd1);
    expect_irq(1'b0);
    expected_errors.delete();
    set_inject(8'h00);
    wait_pclk(IRQ_SETTLE + 2);
    finish_checks();
  endtask

  // Every output at its reset value, through a core reset and an APB reset with no traffic
  task automatic run_reset_values();
    wait_cycles(50);
    core_reset(30);
    wait_until_cycle(planned_reset_end + 2 * ANNOUNCE_DELAY + INGRESS_DEPTH + 12);
    check_credits_restored();
    apb_reset(6);
    while (presetn !== 1'b1) @(posedge pclk);
    wait_pclk(4);
    expect_irq(1'b0);
    wait_pclk(IRQ_SETTLE + 2);
    check_register(ID_ADDRESS, ID_VALUE, 32'hffff_ffff);
    check_register(STATUS_ADDRESS, STATUS_IDLE, 32'hffff_ffff);
    check_credits_restored();
    check_log(1'b1);
  endtask

  // Random mix of traffic patterns, coprocessor behaviour, isolated errors and register accesses
  task automatic run_mixed();
    int index;
    int choice;
    int target;
    logic [31:0] control;
    for (int segment = 0; segment < 6; segment++) begin
      for (int i = 0; i < CLUSTERS; i++) begin
        choice = random_range(0, 9);
        cluster_mode[i] = choice < 4 ? UNIFORM : choice < 7 ? HOTSPOT : choice < 9 ? PERMUTATION : IDLE;
        cluster_load[i] = random_range(30, 100);
        cluster_policy[i] = random_range(0, 1);
        cluster_target[i] = PERMUTATION_TARGET[i];
        if (cluster_mode[i] == PERMUTATION) allow_path(i, PERMUTATION_PATH[i]);
        else allow_all_tags(i);
      end
      hotspot_first = random_range(0, 7);
      hotspot_second = random_range(0, 7);
      for (int j = 0; j < COPROCESSORS; j++) begin
        choice = random_range(0, 9);
        cp_credit_mode[j] = choice < 6 ? FAST : SLOW;
        cp_slow_min[j] = 1;
        cp_slow_max[j] = random_range(2, 30);
        choice = random_range(0, 9);
        cp_latency_min[j] = choice < 5 ? 1 : choice < 8 ? 5 : 100;
        cp_latency_max[j] = choice < 5 ? 5 : choice < 8 ? 40 : 200;
        cp_hold[j] = 1'b0;
      end
      wait_cycles(150);

      // One isolated error
      choice = random_range(0, 2);
      target = random_range(0, CLUSTERS - 1);
      if (choice == 0) begin
        index = find_free_tag(target, -1);
        if (index >= 0) queue_request(target, make_flit(random_range(0, 7), index, random_range(0, 1) * 3), BAD_COUNT, 1'b0, 1'b0, 1'b0, 0, 0);
      end else if (choice == 1) begin
        index = find_free_tag(target, -1);
        if (index >= 0) begin
          tag_state[target][index] = RESERVED;
          queue_response(random_range(0, 7), {3'(target), 7'(index)}, 1'b0);
        end
      end else begin
        cp_latency_min[7] = 150;
        cp_latency_max[7] = 200;
        index = send_request(target, 7, -1, 1);
        wait_tag_state(target, index, DELIVERED, 400);
        queue_request(target, make_flit(random_range(0, 7), index, random_range(1, 2)), DUPLICATE, 1'b0, 1'b0, 1'b0, 0, 0);
      end

      // Register traffic and a short credit hold
      control = 32'(random_range(0, 15));
      write_register(CONTROL_ADDRESS, control);
      check_register(ID_ADDRESS, ID_VALUE, 32'hffff_ffff);
      check_register(CONTROL_ADDRESS, control, 32'hffff_ffff);
      target = random_range(0, 7);
      cp_hold[target] = 1'b1;
      wait_cycles(60);
      cp_hold[target] = 1'b0;
      wait_cycles(200);
      for (int i = 0; i < CLUSTERS; i++)
        for (int k = 0; k < TAGS; k++) if (tag_state[i][k] == RESERVED) tag_state[i][k] = FREE;
    end
    finish_checks();
  endtask

  // Test selection
  initial begin
    int seed;
    configure_defaults();
    random_state = 64'h2545_f491_4f6c_dd1d;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ {32'(seed), 32'(seed) * 32'h9e37_79b9};
    if (!$value$plusargs("test=%s", test_name)) test_name = "throughput";
    if (!$value$plusargs("trace=%d", trace_cluster)) trace_cluster = -1;
    case (test_name)
      "throughput": watchdog_cycle = 12000;
      "timeout": watchdog_cycle = 70000;
      "errors": watchdog_cycle = 40000;
      "ordering", "bist", "core_reset": watchdog_cycle = 30000;
      "mixed": begin
        watchdog_cycle = 20000;
        for (int i = 0; i < CLUSTERS; i++) cluster_delta[i] = random_range(-8, 8);
        for (int j = 0; j < COPROCESSORS; j++) cp_delta[j] = random_range(-8, 8);
      end
      "reset_values": strict_reset_values = 1'b1;
      default: watchdog_cycle = 16000;
    endcase
    $display("test %s", test_name);
    start_up();
    case (test_name)
      "throughput": run_throughput();
      "peak": run_peak();
      "latency": run_latency();
      "ordering": run_ordering();
      "errors": run_errors();
      "timeout": run_timeout();
      "registers": run_registers();
      "bist": run_bist();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "reset_values": run_reset_values();
      "mixed": run_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s ended at cycle %0d", test_name, cycle);
    end_run();
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog: simulated time limit reached");
    $finish;
  end

endmodule
