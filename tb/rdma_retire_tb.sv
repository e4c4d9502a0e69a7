// ---------------------------------------------------------------------------
// rdma_retire_tb.sv    self-checking testbench of the retirement unit
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rdma_retire_tb;

  import retire_tb_pkg::*;
  import retire_model_pkg::*;

  localparam int          EXPECT_ANY     = -2;
  localparam bit [47:0]   TIME_BASE      = 48'd1_000_000;
  localparam int          INIT_CYCLES    = 256;
  localparam int          STALE_CYCLES   = 875;
  localparam longint      TIME_LAG_NS    = 60;

  // The random-tag rate varies by about 16 from one part of 10,000 cycles to
  // the next, so its figure is taken over ten parts. Over seeds 1 to 9 the
  // figure then spans 836 to 841 (0.6%). The first five parts alone span
  // 1.0%, so the window can't be halved.
  localparam int          SUSTAINED_WINDOW = 10000;
  localparam int          RANDOM_WINDOW    = 100000;
  localparam int          WINDOW_PART      = 10000;

  localparam int          STREAM_OFF     = 0;
  localparam int          STREAM_MIXED   = 1;
  localparam int          STREAM_PEAK    = 2;

  typedef struct {
    int  id;
    bit  config_packet;
    bit  pooled;
    bit  hold;
    bit  wait_free;
    int  after_config;
    int  intent;
  } request_meta_t;

  typedef struct {
    longint      due;
    bit [127:0]  data;
  } scheduled_cpl_t;

  // ---------------------------------------------------------------------------
  // Clocks, resets and time base
  // ---------------------------------------------------------------------------

  real           period_ns;
  bit            clk;
  bit            tsclk;
  bit            rst_n;
  bit            ts_rst_n;
  bit [47:0]     ts_time;
  bit            req_valid;
  bit [255:0]    req_data;
  logic          req_ready;
  bit            cpl_valid;
  bit [127:0]    cpl_data;
  logic          cpl_ready;
  logic          dma_valid;
  logic [255:0]  dma_data;
  bit            dma_ready;
  logic          ack_valid;
  logic [127:0]  ack_data;
  bit            ack_ready;
  bit            scan_en;
  bit [15:0]     scan_in;
  logic [15:0]   scan_out;

  initial begin
    clk       = 0;
    period_ns = 1.1428;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tsclk   = 0;
    ts_time = TIME_BASE;
    forever #3.2 tsclk = ~tsclk;
  end

  // tsclk edge at which each NIC time value was driven
  int            ts_edge_of [bit [31:0]];
  int            ts_edges = 0;

  // steps of the NIC time, modulo 2^48
  bit [47:0]     ts_offset = '0;

  function automatic bit [47:0] nic_time();
    return TIME_BASE + ts_offset + 48'($rtoi($realtime));
  endfunction

  always @(posedge tsclk) begin
    ts_time <= nic_time();
    ts_edge_of[32'(nic_time())] = ts_edges;
    ts_edges++;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  rdma_retire dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tsclk     (tsclk),
    .ts_rst_n  (ts_rst_n),
    .ts_time   (ts_time),
    .req_valid (req_valid),
    .req_data  (req_data),
    .req_ready (req_ready),
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data),
    .cpl_ready (cpl_ready),
    .dma_valid (dma_valid),
    .dma_data  (dma_data),
    .dma_ready (dma_ready),
    .ack_valid (ack_valid),
    .ack_data  (ack_data),
    .ack_ready (ack_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Testbench state
  // ---------------------------------------------------------------------------

  retire_model     model = new();

  string           test_name;
  string           then_list;
  string           then_names [$];
  bit              transcript;
  int              seed;
  longint          watchdog_cycles;
  int              tb_errors;
  longint          cycle;

  // tag pool
  int              free_list  [TAGS];
  int              free_index [TAGS];
  int              free_count;
  int              last_tag;

  // request driver
  bit [255:0]      req_queue      [$];
  request_meta_t   req_meta_queue [$];
  request_meta_t   req_meta_now;
  bit              req_abort;
  int              next_op_id;
  int              next_config_id;

  // DMA engine model
  scheduled_cpl_t  cpl_schedule   [$];
  bit              hold_command   [TAGS];
  bit              held           [TAGS];
  bit [1:0]        held_kind      [TAGS];
  bit              planned        [TAGS];
  int              held_count;
  int              write_latency_min;
  int              write_latency_max;
  int              dma_latency_min;
  int              dma_latency_max;
  int              dma_ready_permille;
  int              ack_ready_permille;
  bit              dma_ready_low;
  bit              ack_ready_low;

  // traffic stream
  int              stream_kind;
  int              stream_qps [$];
  bit              stream_random_tags;
  int              stream_write_pct;
  int              stream_flush_pct;
  int              stream_fence_one_in;
  int              stream_config_one_in;
  bit [23:0]       send_psn [QPS];

  // edge bookkeeping
  longint          reset_low_edge;
  longint          reset_high_edge;
  longint          ready_rise_edge;
  bit              rst_sampled;
  bit              reset_registered;
  bit              dma_pending;
  bit              ack_pending;
  bit [255:0]      dma_previous;
  bit [127:0]      ack_previous;
  longint          req_xfer_edge    [TAGS];
  longint          cpl_xfer_edge    [TAGS];
  longint          dma_present_edge [TAGS];
  longint          first_req_ready_edge;
  longint          first_cpl_ready_edge;
  longint          last_req_xfer;
  longint          last_cpl_xfer;
  longint          last_any_xfer;
  longint          first_cpl_after_reset;
  longint          last_config_xfer;
  longint          last_response_edge;
  int              enable_config_id;
  longint          unknown_edge;
  longint          last_ack_edge [QPS];
  int              last_ack_count [QPS];
  int              ack_count [QPS];
  longint          ack_descriptors;
  longint          fatal_edge;
  int              watch_qp;
  longint          watch_edges [$];
  bit [127:0]      watch_acks [$];
  bit [255:0]      watch_commands [$];
  bit [47:0]       ts_reset_time;

  // measurement window
  longint          window_from;
  longint          window_to;
  longint          window_psns;
  bit              window_full_rate;
  longint          window_misses;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void tb_fail(string text);
    tb_errors++;
    if (tb_errors <= 60)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  task automatic finish_run();
    model.finish_check();
    if (model.errors + tb_errors == 0) begin
      $display("%s: %0d cycles, no errors", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, model.errors + tb_errors);
      $error("%s failed with %0d errors", test_name, model.errors + tb_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Tag pool
  // ---------------------------------------------------------------------------

  function automatic void pool_reset();
    for (int t = 0; t < TAGS; t++) begin
      free_list[t]  = t;
      free_index[t] = t;
    end
    free_count = TAGS;
    last_tag   = TAGS - 1;
  endfunction

  function automatic bit pool_has(int t);
    return t >= 0 && t < TAGS && free_index[t] >= 0;
  endfunction

  function automatic void pool_take(int t);
    int index;
    int moved;
    index = free_index[t];
    moved = free_list[free_count - 1];
    free_list[index]  = moved;
    free_index[moved] = index;
    free_index[t]     = -1;
    free_count--;
  endfunction

  function automatic void pool_give(int t);
    if (pool_has(t))
      return;
    free_list[free_count] = t;
    free_index[t]         = free_count;
    free_count++;
  endfunction

  function automatic int pool_sequential();
    int t;
    if (free_count == 0)
      return -1;
    t = (last_tag + 1) % TAGS;
    while (!pool_has(t))
      t = (t + 1) % TAGS;
    last_tag = t;
    return t;
  endfunction

  function automatic int pool_random();
    if (free_count == 0)
      return -1;
    return free_list[random_below(free_count)];
  endfunction

  // ---------------------------------------------------------------------------
  // Request driver
  // ---------------------------------------------------------------------------

  function automatic int push_request(bit [255:0] d, bit config_packet, bit pooled, bit hold, int intent,
                                     int after_config = -1);
    request_meta_t m;
    m.config_packet = config_packet;
    m.pooled        = pooled;
    m.hold          = hold;
    m.wait_free     = 0;
    m.after_config  = after_config;
    m.intent        = intent;
    if (config_packet) begin
      m.id = next_config_id;
      next_config_id++;
    end else begin
      m.id = next_op_id;
      next_op_id++;
    end
    if (config_packet)
      model.result_done[m.id % RESULTS] = 0;
    req_queue.push_back(d);
    req_meta_queue.push_back(m);
    return m.id;
  endfunction

  function automatic bit [63:0] random_address();
    return random_next();
  endfunction

  // Builds an operation, takes its tag from the pool and queues it. A negative
  // tag takes the next sequential free tag, a negative psn the QP's next PSN.
  // With after_config the operation is offered once that configuration
  // packet has been answered.
  function automatic int issue(bit [3:0] opcode, int qp, bit fence = 0, bit hold = 0,
                               int tag = -1, int intent = 0, int psn = -1, int after_config = -1);
    bit [63:0] address;
    address = random_address();
    return issue_payload(opcode, qp, address, random_next(), fence, hold, tag, intent, psn, after_config);
  endfunction

  function automatic int issue_payload(bit [3:0] opcode, int qp, bit [63:0] address, bit [63:0] operand,
                                       bit fence = 0, bit hold = 0, int tag = -1, int intent = 0,
                                       int psn = -1, int after_config = -1);
    bit          pooled;
    bit [23:0]   p;
    bit [255:0]  d;
    int          id;

    if (tag < 0)
      tag = pool_sequential();
    if (tag < 0) begin
      tb_fail("no free tag for a directed operation");
      return -1;
    end

    pooled = pool_has(tag);
    if (pooled) begin
      pool_take(tag);
      req_xfer_edge[tag]    = -1;
      cpl_xfer_edge[tag]    = -1;
      dma_present_edge[tag] = -1;
    end

    p = psn >= 0 ? psn[23:0] : send_psn[qp];
    if (psn < 0 && intent == 0)
      send_psn[qp] = p + 1;

    d  = make_op(opcode, fence, tag[11:0], qp[8:0], p, address, operand);
    id = push_request(d, 0, pooled, hold, intent, after_config);
    return tag;
  endfunction

  // Queues a WRITE with a busy tag, offered from the edge at which the ACK
  // that frees the tag transfers.
  function automatic void issue_after_free(int qp, int tag);
    request_meta_t m;
    m.config_packet = 0;
    m.pooled        = 0;
    m.hold          = 0;
    m.wait_free     = 1;
    m.after_config  = -1;
    m.intent        = 0;
    m.id            = next_op_id;
    next_op_id++;
    req_queue.push_back(make_op(OP_WRITE, 0, tag[11:0], qp[8:0], send_psn[qp], random_address(), random_next()));
    req_meta_queue.push_back(m);
    send_psn[qp] = send_psn[qp] + 1;
  endfunction

  function automatic bit generate_request(output bit [255:0] d, output request_meta_t m);
    int         tag;
    int         qp;
    int         draw;
    bit [3:0]   opcode;
    bit         fence;

    m.config_packet = 0;
    m.pooled        = 1;
    m.hold          = 0;
    m.wait_free     = 0;
    m.after_config  = -1;
    m.intent        = 0;

    if (stream_config_one_in > 0 && random_below(stream_config_one_in) == 0) begin
      d               = make_cfg(OP_CFG_READ, REG_COALESCE, '0);
      m.config_packet = 1;
      m.pooled        = 0;
      m.id            = next_config_id;
      next_config_id++;
      model.result_done[m.id % RESULTS] = 0;
      return 1;
    end

    tag = stream_random_tags ? pool_random() : pool_sequential();
    if (tag < 0)
      return 0;
    pool_take(tag);
    req_xfer_edge[tag]    = -1;
    cpl_xfer_edge[tag]    = -1;
    dma_present_edge[tag] = -1;

    qp     = stream_qps[random_below(stream_qps.size())];
    draw   = random_below(100);
    opcode = OP_WRITE;
    fence  = 0;
    if (stream_kind == STREAM_MIXED) begin
      if (draw >= stream_write_pct + stream_flush_pct)
        opcode = OP_ATOMIC;
      else if (draw >= stream_write_pct)
        opcode = OP_FLUSH;
      fence = stream_fence_one_in > 0 && random_below(stream_fence_one_in) == 0;
    end

    d    = make_op(opcode, fence, tag[11:0], qp[8:0], send_psn[qp], random_address(), random_next());
    m.id = next_op_id;
    next_op_id++;
    send_psn[qp] = send_psn[qp] + 1;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // DMA engine model
  // ---------------------------------------------------------------------------

  function automatic void schedule_cpl(int tag, bit [1:0] kind, longint due);
    scheduled_cpl_t s;
    s.due  = due;
    s.data = make_cpl(kind, tag[11:0]);
    cpl_schedule.push_back(s);
  endfunction

  function automatic void schedule_raw(bit [127:0] data, longint due);
    scheduled_cpl_t s;
    s.due  = due;
    s.data = data;
    cpl_schedule.push_back(s);
  endfunction

  // Returns a held completion so that it transfers at edge cycle + delay when
  // nothing else is due.
  function automatic void release_cpl(int tag, int delay = 1);
    if (!held[tag]) begin
      tb_fail($sformatf("testbench released tag %0d, which has no completion held", tag));
      return;
    end
    held[tag] = 0;
    held_count--;
    schedule_cpl(tag, held_kind[tag], cycle + delay);
  endfunction

  function automatic void hold(int tag, bit [1:0] kind);
    held[tag]      = 1;
    held_kind[tag] = kind;
    held_count++;
  endfunction

  function automatic void drop_held();
    for (int t = 0; t < TAGS; t++)
      held[t] = 0;
    held_count = 0;
  endfunction

  function automatic int completions_owed();
    return cpl_schedule.size() + (cpl_valid ? 1 : 0) + held_count;
  endfunction

  // ---------------------------------------------------------------------------
  // Edge process
  // ---------------------------------------------------------------------------

  function automatic void after_request(int outcome);
    int          tag;
    bit [3:0]    opcode;
    request_meta_t m;

    m      = req_meta_now;
    tag    = int'(req_data[19:8]);
    opcode = req_data[3:0];

    if (m.config_packet) begin
      last_config_xfer = cycle;
      return;
    end

    if (m.intent != EXPECT_ANY && outcome != m.intent)
      tb_fail($sformatf("request %064h: outcome %0d, the test meant %0d", req_data, outcome, m.intent));

    if (outcome != 0) begin
      if (m.pooled)
        pool_give(tag);
      return;
    end

    if (pool_has(tag))
      pool_take(tag);
    req_xfer_edge[tag] = cycle;
    hold_command[tag]  = 0;

    if (opcode == OP_WRITE) begin
      if (planned[tag]) begin
        planned[tag] = 0;
      end else if (m.hold) begin
        hold(tag, 2'd0);
      end else begin
        schedule_cpl(tag, 2'd0, cycle + random_range(write_latency_min, write_latency_max));
      end
    end else begin
      hold_command[tag] = m.hold;
    end
  endfunction

  function automatic void after_command();
    int        tag;
    bit [1:0]  kind;
    tag  = int'(dma_data[15:4]);
    kind = dma_data[1:0];
    if (tag >= TAGS)
      return;
    if (hold_command[tag]) begin
      hold(tag, kind);
      hold_command[tag] = 0;
    end else begin
      schedule_cpl(tag, kind, cycle + random_range(dma_latency_min, dma_latency_max));
    end
  endfunction

  function automatic void check_outputs(bit rst_now);
    bit quiet_window;

    if (cycle >= 1 && $isunknown({req_ready, cpl_ready, dma_valid, ack_valid, scan_out})) begin
      tb_fail($sformatf("control output unknown: req_ready %b cpl_ready %b dma_valid %b ack_valid %b scan_out %b",
                        req_ready, cpl_ready, dma_valid, ack_valid, scan_out));
      if (unknown_edge < 0)
        unknown_edge = cycle;
    end
    if (dma_valid === 1'b1 && $isunknown(dma_data))
      tb_fail("dma_data unknown while dma_valid is high");
    if (ack_valid === 1'b1 && $isunknown(ack_data))
      tb_fail("ack_data unknown while ack_valid is high");

    quiet_window = cycle > reset_low_edge &&
                   (reset_high_edge < reset_low_edge || cycle <= reset_high_edge + INIT_CYCLES);
    if (quiet_window && (req_ready !== 1'b0 || cpl_ready !== 1'b0 || dma_valid !== 1'b0 || ack_valid !== 1'b0))
      tb_fail($sformatf("handshake active during reset or initialization: req_ready %b cpl_ready %b dma_valid %b ack_valid %b",
                        req_ready, cpl_ready, dma_valid, ack_valid));

    if (reset_high_edge > reset_low_edge && ready_rise_edge < reset_high_edge) begin
      if (req_ready === 1'b1 && cpl_ready === 1'b1)
        ready_rise_edge = cycle;
      else if (cycle == reset_high_edge + INIT_CYCLES + 64)
        tb_fail("ready outputs did not rise within 64 cycles after the initialization");
    end

    if (rst_now && rst_sampled) begin
      if (dma_pending && (dma_valid !== 1'b1 || dma_data !== dma_previous))
        tb_fail("DMA command withdrawn or changed before its transfer");
      if (ack_pending && (ack_valid !== 1'b1 || ack_data !== ack_previous))
        tb_fail("ACK stream descriptor withdrawn or changed before its transfer");
    end

    if (model.fatal && fatal_edge >= 0 && cycle > fatal_edge && dma_valid === 1'b1)
      tb_fail("dma_valid high in the fatal state");
  endfunction

  function automatic void drive_request(bit fired);
    bit [255:0]     d;
    request_meta_t  m;

    if (req_abort) begin
      req_queue.delete();
      req_meta_queue.delete();
      req_valid <= 0;
      req_abort  = 0;
      return;
    end

    if (req_valid && !fired)
      return;

    if (req_queue.size() != 0 && req_meta_queue[0].wait_free && !pool_has(int'(req_queue[0][19:8]))) begin
      req_valid   <= 0;
    end else if (req_queue.size() != 0 && req_meta_queue[0].after_config >= 0 &&
                 !model.result_done[req_meta_queue[0].after_config % RESULTS]) begin
      req_valid   <= 0;
    end else if (req_queue.size() != 0) begin
      d = req_queue.pop_front();
      m = req_meta_queue.pop_front();
      req_meta_now = m;
      req_data    <= d;
      req_valid   <= 1;
    end else if (stream_kind != STREAM_OFF && generate_request(d, m)) begin
      req_meta_now = m;
      req_data    <= d;
      req_valid   <= 1;
    end else begin
      req_valid   <= 0;
    end
  endfunction

  function automatic void drive_completion(bit fired);
    int     best;
    longint due;

    if (cpl_valid && !fired)
      return;

    best = -1;
    due  = 0;
    for (int i = 0; i < cpl_schedule.size(); i++)
      if (cpl_schedule[i].due <= cycle + 1 && (best < 0 || cpl_schedule[i].due < due)) begin
        best = i;
        due  = cpl_schedule[i].due;
      end

    if (best >= 0) begin
      cpl_data  <= cpl_schedule[best].data;
      cpl_valid <= 1;
      cpl_schedule.delete(best);
    end else begin
      cpl_valid <= 0;
    end
  endfunction

  always @(posedge clk) begin : edge_process
    bit  req_fire;
    bit  cpl_fire;
    bit  dma_fire;
    bit  ack_fire;
    bit  rst_now;
    int  outcome;
    int  tag;

    // Until the block has registered rst_n low once, its outputs come from
    // the power-on state and no handshake on them is taken as a transfer.
    model.cycle = cycle;
    rst_now  = rst_n;
    req_fire = reset_registered && req_valid && req_ready === 1'b1;
    cpl_fire = reset_registered && cpl_valid && cpl_ready === 1'b1;
    dma_fire = reset_registered && dma_valid === 1'b1 && dma_ready;
    ack_fire = reset_registered && ack_valid === 1'b1 && ack_ready;

    if (!rst_now && rst_sampled)
      reset_low_edge = cycle;
    if (rst_now && !rst_sampled)
      reset_high_edge = cycle;

    check_outputs(rst_now);

    if (reset_registered && req_ready === 1'b1 && first_req_ready_edge < 0)
      first_req_ready_edge = cycle;
    if (reset_registered && cpl_ready === 1'b1 && first_cpl_ready_edge < 0)
      first_cpl_ready_edge = cycle;

    if (transcript) begin
      if (req_fire)
        $display("TX %0d REQ %064h", cycle, req_data);
      if (cpl_fire)
        $display("TX %0d CPL %032h", cycle, cpl_data);
      if (dma_fire)
        $display("TX %0d DMA %064h", cycle, dma_data);
      if (ack_fire)
        $display("TX %0d ACK %032h", cycle, ack_data);
    end

    if (req_fire || cpl_fire || dma_fire || ack_fire)
      last_any_xfer = cycle;
    if (cpl_fire && first_cpl_after_reset < 0 && cycle > reset_low_edge)
      first_cpl_after_reset = cycle;

    // Completions are taken before requests, and both before the outputs, so
    // that each sees the state of the block before this edge.
    if (cpl_fire) begin
      last_cpl_xfer = cycle;
      tag = int'(cpl_data[15:4]);
      if (tag < TAGS && cpl_xfer_edge[tag] < 0)
        cpl_xfer_edge[tag] = cycle;
      model.on_completion(cpl_data);
    end

    // The transport engine sends no operation between the CFG_WRITE that sets
    // ops_enable and its response, because the block may still discard the
    // operation's completion.
    if (req_fire && req_meta_now.config_packet && req_data[3:0] == OP_CFG_WRITE &&
        req_data[47:32] == REG_CONTROL && req_data[64] && !model.ops_enable)
      enable_config_id = req_meta_now.id;
    else if (req_fire && !req_meta_now.config_packet && enable_config_id >= 0)
      tb_fail($sformatf("operation %064h sent before the response to the CFG_WRITE that set ops_enable", req_data));

    if (req_fire) begin
      last_req_xfer = cycle;
      outcome = model.on_request(req_data, req_meta_now.id);
      after_request(outcome);
    end

    if (reset_registered && dma_valid === 1'b1 && !dma_pending) begin
      tag = int'(dma_data[15:4]);
      if (tag < TAGS)
        dma_present_edge[tag] = cycle;
      model.on_command(dma_data);
    end
    if (dma_fire) begin
      model.on_command_transfer(dma_data);
      after_command();
      if (int'(dma_data[24:16]) == watch_qp)
        watch_commands.push_back(dma_data);
    end

    if (ack_fire) begin
      model.on_ack(ack_data);
      ack_descriptors++;
      if (ack_data[3:0] == T_CFG_WRITE_RSP || ack_data[3:0] == T_CFG_READ_RSP)
        last_response_edge = cycle;
      if (ack_data[3:0] == T_ACK || ack_data[3:0] == T_DRAINED) begin
        last_ack_edge[ack_data[40:32]]  = cycle;
        last_ack_count[ack_data[40:32]] = model.last_count;
        ack_count[ack_data[40:32]]++;
      end
      if (ack_data[3:0] == T_FATAL)
        fatal_edge = cycle;
      if (ack_data[3:0] == T_ACK && int'(ack_data[40:32]) == watch_qp)
        watch_edges.push_back(cycle);
      if ((ack_data[3:0] == T_ACK || ack_data[3:0] == T_NAK) && int'(ack_data[40:32]) == watch_qp)
        watch_acks.push_back(ack_data);
      if (ack_data[3:0] == T_ACK && cycle >= window_from && cycle < window_to)
        window_psns += model.last_count;
    end

    while (model.freed.size() != 0)
      pool_give(model.freed.pop_front());
    if (enable_config_id >= 0 && model.result_done[enable_config_id % RESULTS])
      enable_config_id = -1;

    if (cycle >= window_from && cycle < window_to && window_full_rate)
      if (!(req_fire && cpl_fire && req_ready === 1'b1 && cpl_ready === 1'b1))
        window_misses++;

    // reset drops the block's state
    if (!rst_now && reset_low_edge == cycle) begin
      model.clear();
      enable_config_id = -1;
      if (transcript)
        $display("TX %0d RST", cycle);
    end

    dma_pending  = dma_valid === 1'b1 && !dma_fire && rst_now;
    ack_pending  = ack_valid === 1'b1 && !ack_fire && rst_now;
    dma_previous = dma_data;
    ack_previous = ack_data;
    rst_sampled  = rst_now;
    if (!rst_now)
      reset_registered = 1;

    drive_request(req_fire);
    drive_completion(cpl_fire);
    dma_ready <= !dma_ready_low && (dma_ready_permille >= 1000 || random_below(1000) < dma_ready_permille);
    ack_ready <= !ack_ready_low && (ack_ready_permille >= 1000 || random_below(1000) < ack_ready_permille);

    if (cycle == watchdog_cycles) begin
      tb_fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end

    // nothing after an unknown handshake output can be judged
    if (unknown_edge >= 0 && cycle == unknown_edge + 20)
      finish_run();
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Test tasks
  // ---------------------------------------------------------------------------

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic config_access(bit [3:0] opcode, bit [15:0] register_address, bit [63:0] data,
                               output bit [1:0] status, output bit [63:0] value);
    int id;
    id = push_request(make_cfg(opcode, register_address, data), 1, 0, 0, 0);
    while (!model.result_done[id % RESULTS])
      tick();
    status = model.result_status[id % RESULTS];
    value  = model.result_data[id % RESULTS];
  endtask

  task automatic cfg_write(bit [15:0] register_address, bit [63:0] data, int expect_status = 0);
    bit [1:0]   status;
    bit [63:0]  value;
    config_access(OP_CFG_WRITE, register_address, data, status, value);
    if (expect_status >= 0 && status != expect_status)
      tb_fail($sformatf("write of %016h to register_address %04h answered status %0d, the test meant %0d",
                        data, register_address, status, expect_status));
  endtask

  task automatic cfg_read(bit [15:0] register_address, output bit [63:0] value, input int expect_status = 0);
    bit [1:0] status;
    config_access(OP_CFG_READ, register_address, '0, status, value);
    if (expect_status >= 0 && status != expect_status)
      tb_fail($sformatf("read of register_address %04h answered status %0d, the test meant %0d",
                        register_address, status, expect_status));
  endtask

  task automatic setup_qp(int qp, bit enable, bit [23:0] psn, int expect_status = 0);
    cfg_write(REG_QP_SETUP, make_setup(qp[8:0], enable, psn), expect_status);
    if (expect_status == 0 && enable)
      send_psn[qp] = psn;
  endtask

  task automatic wait_cycles_until(longint target);
    while (cycle < target)
      tick();
  endtask

  function automatic bit idle();
    return (model.busy_count == 0 || model.fatal) && model.responses.size() == 0 &&
           model.rejects.size() == 0 && model.cpl_error_list.size() == 0 &&
           req_queue.size() == 0 && !req_valid && completions_owed() == 0 &&
           dma_valid !== 1'b1 && ack_valid !== 1'b1;
  endfunction

  task automatic wait_idle(int limit = 6000, int quiet = 20);
    longint start;
    int     calm;
    start = cycle;
    calm  = 0;
    while (calm < quiet) begin
      tick();
      calm = idle() ? calm + 1 : 0;
      if (cycle - start > limit) begin
        tb_fail($sformatf("block did not drain within %0d cycles (%0d operations in flight, %0d completions owed)",
                          limit, model.busy_count, completions_owed()));
        return;
      end
    end
  endtask

  task automatic wait_tag_done(int tag, int limit = 4000);
    longint start;
    start = cycle;
    while (req_xfer_edge[tag] < 0 && cycle - start <= limit)
      tick();
    while (model.op_busy[tag]) begin
      tick();
      if (cycle - start > limit) begin
        tb_fail($sformatf("tag %0d not retired within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic check_counters();
    bit [63:0] value;

    cfg_read(REG_RETIRED, value);
    if (value != model.retired && value != model.retired + model.drained)
      tb_fail($sformatf("RETIRED reads %0d, the scoreboard counted %0d acknowledged and %0d drained",
                        value, model.retired, model.drained));
    else if (model.drained != 0)
      note($sformatf("RETIRED %0d with %0d acknowledged and %0d drained", value, model.retired, model.drained));

    cfg_read(REG_REJECTED, value);
    if (value != model.rejected)
      tb_fail($sformatf("REJECTED reads %0d, expected %0d", value, model.rejected));

    cfg_read(REG_CPL_ERRORS, value);
    if (value != model.cpl_errors)
      tb_fail($sformatf("CPL_ERRORS reads %0d, expected %0d", value, model.cpl_errors));

    cfg_read(REG_CPL_DISCARDED, value);
    if (value != model.cpl_discarded)
      tb_fail($sformatf("CPL_DISCARDED reads %0d, expected %0d", value, model.cpl_discarded));
  endtask

  task automatic check_ecc_counters(int corrected, int uncorrectable, int lost);
    bit [63:0] value;
    cfg_read(REG_ECC_CORRECTED, value);
    if (value != corrected)
      tb_fail($sformatf("ECC_CORRECTED reads %0d, expected %0d", value, corrected));
    cfg_read(REG_ECC_UNCORRECTABLE, value);
    if (value != uncorrectable)
      tb_fail($sformatf("ECC_UNCORRECTABLE reads %0d, expected %0d", value, uncorrectable));
    cfg_read(REG_ECC_LOST, value);
    if (value != lost)
      tb_fail($sformatf("ECC_LOST reads %0d, expected %0d", value, lost));
  endtask

  task automatic flush_qps(int qps [$]);
    foreach (qps[i])
      void'(issue(OP_FLUSH, qps[i]));
  endtask

  function automatic void traffic_defaults();
    write_latency_min    = 16;
    write_latency_max    = 64;
    dma_latency_min      = 16;
    dma_latency_max      = 64;
    dma_ready_permille   = 1000;
    ack_ready_permille   = 1000;
    dma_ready_low        = 0;
    ack_ready_low        = 0;
    stream_kind          = STREAM_OFF;
    stream_random_tags   = 0;
    stream_write_pct     = 80;
    stream_flush_pct     = 10;
    stream_fence_one_in  = 256;
    stream_config_one_in = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic wait_init_done();
    bit [63:0] value;
    while (req_ready !== 1'b1)
      tick();
    cfg_read(REG_STATUS, value);
    if (!value[0] || value[1])
      tb_fail($sformatf("STATUS after initialization reads %016h", value));
  endtask

  task automatic bring_up(bit enable_ops = 1);
    tick(8);
    rst_n = 1;
    wait_init_done();
    if (enable_ops)
      cfg_write(REG_CONTROL, 64'h1);
  endtask

  task automatic assert_rst();
    rst_n = 0;
  endtask

  task automatic pulse_ts_rst(int tsclk_cycles);
    @(negedge tsclk);
    ts_rst_n      = 0;
    ts_reset_time = ts_time;
    if (transcript)
      $display("TX %0d TSRST", cycle);
    repeat (tsclk_cycles) @(negedge tsclk);
    ts_rst_n = 1;
  endtask

  initial begin : time_base_reset
    ts_rst_n = 0;
    repeat (8) @(negedge tsclk);
    ts_rst_n = 1;
  end

  // ---------------------------------------------------------------------------
  // Sustained runs
  // ---------------------------------------------------------------------------

  task automatic run_sustained(bit even_qps, bit random_tags, int window);
    longint  start;
    longint  rate;
    longint  counted;
    int      parts [$];
    int      qps [$];

    bring_up();
    for (int i = 0; i < 16; i++)
      qps.push_back(even_qps ? 2 * i : i);
    foreach (qps[i])
      setup_qp(qps[i], 1, i == 3 ? 24'hFFFFFF - random_below(48) : random_next() & 24'hFFFFFF);

    traffic_defaults();
    stream_qps         = qps;
    stream_random_tags = random_tags;
    stream_write_pct   = 90;
    stream_flush_pct   = 5;
    stream_kind        = STREAM_MIXED;
    start              = cycle;
    window_from        = start + 2000;
    window_to          = window_from + window;
    window_psns        = 0;

    // the rate of each part shows the spread within the window
    counted = 0;
    for (longint mark = window_from + WINDOW_PART; mark <= window_to; mark += WINDOW_PART) begin
      wait_cycles_until(mark);
      parts.push_back(int'((window_psns - counted) * 1000 / WINDOW_PART));
      counted = window_psns;
    end
    wait_cycles_until(window_to);
    stream_kind = STREAM_OFF;
    rate = window_psns * 1000 / window;
    if (parts.size() > 1) begin
      string text;
      text = "";
      foreach (parts[i])
        text = {text, $sformatf(" %0d", parts[i])};
      note($sformatf("%0d operations per 1,000 cycles over %0d cycles, parts of %0d cycles:%s",
                     rate, window, WINDOW_PART, text));
    end

    wait_idle(8000);
    check_counters();
    check_ecc_counters(0, 0, 0);
    if (send_psn[qps[3]] >= 24'hFF_FFD0)
      note("PSN of the wrapping QP did not pass 0xFFFFFF");

    if (!even_qps) begin
      $display("FIGURE retire_per_kcycle %0d", rate);
    end else begin
      $display("FIGURE random_retire_per_kcycle %0d", rate);
      if (rate < 800)
        tb_fail($sformatf("random tags on even QPs retired %0d per 1,000 cycles, below 800", rate));
    end
  endtask

  // ---------------------------------------------------------------------------
  // peak
  // ---------------------------------------------------------------------------

  task automatic run_peak();
    longint rate;
    int     qps [$];

    bring_up();
    setup_qp(1, 1, random_next() & 24'hFFFFFF);
    qps.push_back(1);

    traffic_defaults();
    write_latency_min = 32;
    write_latency_max = 32;
    stream_qps        = qps;
    stream_kind       = STREAM_PEAK;
    window_from       = cycle + 500;
    window_to         = window_from + 2000;
    window_psns       = 0;
    window_misses     = 0;
    window_full_rate  = 1;

    wait_cycles_until(window_to);
    stream_kind      = STREAM_OFF;
    window_full_rate = 0;
    rate = window_psns * 1000 / 2000;

    if (window_misses != 0)
      tb_fail($sformatf("%0d cycles of the window without one request and one completion accepted", window_misses));
    wait_idle();
    check_counters();
    $display("FIGURE peak_retire_per_kcycle %0d", rate);
  endtask

  // ---------------------------------------------------------------------------
  // dma_latency
  // ---------------------------------------------------------------------------

  task automatic measure_issue(bit [3:0] opcode, output int cycles);
    int     w;
    int     f;
    int     b;
    longint start;

    w = issue(OP_WRITE, 5, 0, 1);
    f = issue(opcode, 5);
    b = issue(OP_WRITE, 6, 0, 1);
    tick(4);
    release_cpl(b, 2);
    wait_tag_done(b);

    // 20 idle cycles
    while (cycle - last_any_xfer < 20 || dma_valid === 1'b1 || ack_valid === 1'b1)
      tick();

    release_cpl(w, 1);
    start = cycle;
    while (dma_present_edge[f] < 0 && cycle - start < 200)
      tick();
    cycles = dma_present_edge[f] < 0 ? 9999 : int'(dma_present_edge[f] - cpl_xfer_edge[w]);
    wait_idle();
  endtask

  task automatic run_dma_latency();
    int flush_cycles;
    int atomic_cycles;

    bring_up();
    setup_qp(5, 1, 24'h00_0100);
    setup_qp(6, 1, 24'h00_0200);
    traffic_defaults();
    dma_latency_min = 20;
    dma_latency_max = 20;

    measure_issue(OP_FLUSH, flush_cycles);
    measure_issue(OP_ATOMIC, atomic_cycles);
    $display("dma_latency atomic write command %0d cycles after the completion", atomic_cycles);
    if (atomic_cycles > 9)
      tb_fail($sformatf("ATOMIC WRITE command %0d cycles after the completion, above 9", atomic_cycles));
    check_counters();
    $display("FIGURE dma_issue_cycles %0d", flush_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // ordering
  // ---------------------------------------------------------------------------

  // Waits for an operation to transfer and be retired or drained, and fails
  // with the name of the step when it is not.
  task automatic wait_retired(int tag, string what, output bit hung, input int limit = 400);
    longint mark;
    mark = cycle;
    while ((req_xfer_edge[tag] < 0 || model.op_busy[tag]) && cycle < mark + limit)
      tick();
    hung = req_xfer_edge[tag] < 0 || model.op_busy[tag];
    if (hung)
      tb_fail($sformatf("%s: tag %0d not retired within %0d cycles", what, tag, limit));
  endtask

  // Appends Y to QP 7 while its only operation X retires. X completes c
  // cycles after its descriptor and Y transfers k cycles after that
  // completion. Case model_append_at_retire.
  task automatic append_at_retire(int c, int k, bit flush, output bit hung);
    int      x;
    int      y;
    longint  x_edge;
    string   what;

    setup_qp(7, 1, 24'h00_0000);
    x_edge = cycle + 2;
    wait_cycles_until(x_edge - 1);
    x = issue(OP_WRITE, 7, 0, 0, 12);
    planned[x] = 1;
    schedule_cpl(x, 2'd0, x_edge + c);
    wait_cycles_until(x_edge + c + k - 1);
    y = issue(flush ? OP_FLUSH : OP_WRITE, 7, 0, 0, 13);

    what = $sformatf("%s appended %0d cycles after the completion of the tail (%0d after its descriptor)",
                     flush ? "FLUSH" : "WRITE", k, c);
    wait_retired(y, what, hung);
    if (req_xfer_edge[x] != x_edge || cpl_xfer_edge[x] != x_edge + c || req_xfer_edge[y] != x_edge + c + k)
      tb_fail($sformatf("%s ran with X at %0d, its completion at %0d and Y at %0d instead of %0d, %0d and %0d",
                        what, req_xfer_edge[x], cpl_xfer_edge[x], req_xfer_edge[y],
                        x_edge, x_edge + c, x_edge + c + k));
  endtask

  task automatic ordering_append();
    int         delays [4] = '{1, 2, 3, 5};
    bit         hung;
    bit [63:0]  value;

    traffic_defaults();
    write_latency_min = 2;
    write_latency_max = 2;
    dma_latency_min   = 8;
    dma_latency_max   = 8;
    cfg_write(REG_COALESCE, {32'd300, 32'd2});
    hung = 0;
    foreach (delays[i])
      for (int k = 1 - delays[i]; k <= 6 && !hung; k++)
        for (int flush = 0; flush < 2 && !hung; flush++)
          append_at_retire(delays[i], k, flush, hung);
    wait_idle();
    cfg_read(REG_STATUS, value);
    if (value[6:4] != 0)
      tb_fail($sformatf("STATUS shows %0d fences outstanding after the appends", value[6:4]));
    traffic_defaults();
  endtask

  // The successor Y of X on QP 3 completes around the retire of X that
  // makes it head. X retires five edges after its completion. With Y a
  // FLUSH, X completes 2 to 7 cycles after its descriptor instead.
  // Case model_successor_done_late.
  task automatic successor_done_late(int k, bit flush, output bit hung);
    int      x;
    int      y;
    longint  x_edge;
    longint  x_done;
    string   what;

    setup_qp(3, 1, 24'h00_0000);
    x_edge = cycle + 2;
    x_done = x_edge + (flush ? 4 + k : 2);
    wait_cycles_until(x_edge - 1);
    x = issue(OP_WRITE, 3, 0, 0, 4);
    planned[x] = 1;
    schedule_cpl(x, 2'd0, x_done);
    y = issue(flush ? OP_FLUSH : OP_WRITE, 3, 0, !flush, 5);
    if (!flush) begin
      wait_cycles_until(x_done + 5 + k - 1);
      release_cpl(y, 1);
    end

    what = flush ? $sformatf("FLUSH behind a WRITE completed %0d cycles after its descriptor", 4 + k)
                 : $sformatf("WRITE completed %0d cycles from the retire of the WRITE ahead", k);
    wait_retired(y, what, hung);
  endtask

  task automatic ordering_successor();
    bit hung;

    traffic_defaults();
    dma_latency_min = 8;
    dma_latency_max = 8;
    cfg_write(REG_COALESCE, {32'd300, 32'd2});
    hung = 0;
    for (int k = -2; k <= 3 && !hung; k++)
      for (int flush = 0; flush < 2 && !hung; flush++)
        successor_done_late(k, flush, hung);
    wait_idle();
    traffic_defaults();
  endtask

  // WRITE a of QP 1 retires, then b of QP 0 and c of QP 1 complete one cycle
  // apart, so that c looks up the context of QP 1 while b retires in the
  // stage ahead. With one PSN an ACK, the ACK stream shows the retire order.
  // Case model_context_switch_back.
  task automatic ordering_switch_back();
    int      a;
    int      b;
    int      c;
    int      back_to_back;
    bit      hung;
    longint  mark;
    longint  b_ack;
    longint  c_ack;

    traffic_defaults();
    write_latency_min = 2;
    write_latency_max = 2;
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    back_to_back = 0;
    hung = 0;
    for (int k = 0; k < 4 && !hung; k++) begin
      setup_qp(1, 1, 24'h00_0000);
      setup_qp(0, 1, 24'h00_0000);
      a = issue(OP_WRITE, 1, 0, 0, 3);
      wait_retired(a, "first WRITE of QP 1", hung);

      b = issue(OP_WRITE, 0, 0, 1, 0);
      c = issue(OP_WRITE, 1, 0, 1, 3);
      mark = cycle;
      while (req_xfer_edge[c] < 0 && cycle < mark + 100)
        tick();
      wait_cycles_until(req_xfer_edge[c] + 1 + k);
      release_cpl(b, 1);
      release_cpl(c, 2);
      wait_retired(b, $sformatf("WRITE of QP 0 completed %0d cycles after the reused tag", 2 + k), hung);
      wait_retired(c, $sformatf("second WRITE of QP 1 completed %0d cycles after its descriptor", 3 + k), hung);
      b_ack = last_ack_edge[0];
      c_ack = last_ack_edge[1];
      if (c_ack == b_ack + 1)
        back_to_back++;

      void'(issue(OP_WRITE, 1, 0, 0, 5));
      wait_idle();
    end
    note($sformatf("QP 0 and QP 1 retired in consecutive cycles in %0d of 4 runs", back_to_back));
    if (back_to_back == 0)
      tb_fail("the WRITEs of QP 0 and QP 1 never retired in consecutive cycles");
    traffic_defaults();
  endtask

  // A fence that opens an epoch while every older one is empty is free at
  // once. Case model_fence_on_idle_block.
  task automatic ordering_idle_fence();
    int         w;
    int         f;
    bit         hung;
    longint     w_edge;
    bit [63:0]  value;

    traffic_defaults();
    write_latency_min = 3;
    write_latency_max = 3;
    dma_latency_min   = 8;
    dma_latency_max   = 8;
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});

    // nothing ever outstanding
    wait_idle();
    setup_qp(5, 1, 24'h00_0000);
    f = issue(OP_FLUSH, 5, 1, 0, 10);
    wait_retired(f, "fenced FLUSH on an idle block", hung);

    // earlier epoch just emptied
    for (int k = 0; k <= 8 && !hung; k++) begin
      setup_qp(6, 1, 24'h00_0000);
      setup_qp(5, 1, 24'h00_0001);
      w_edge = cycle + 2;
      wait_cycles_until(w_edge - 1);
      w = issue(OP_WRITE, 6, 0, 0, 20);
      planned[w] = 1;
      schedule_cpl(w, 2'd0, w_edge + 4);
      wait_cycles_until(w_edge + 4 + k - 1);
      f = issue(OP_FLUSH, 5, 1, 0, 21);
      wait_retired(f, $sformatf("fenced FLUSH %0d cycles after the completion of the WRITE ahead", k), hung);
      wait_retired(w, "WRITE ahead of the fenced FLUSH", hung);
      if (!hung && last_ack_edge[6] >= last_ack_edge[5])
        tb_fail($sformatf("fenced FLUSH %0d cycles after the completion of the WRITE ahead was acknowledged first", k));
    end

    // fenced WRITE
    setup_qp(5, 1, 24'h00_0000);
    f = issue(OP_WRITE, 5, 1, 0, 30);
    wait_retired(f, "fenced WRITE on an idle block", hung);
    wait_idle();
    cfg_read(REG_STATUS, value);
    if (value[6:4] != 0)
      tb_fail($sformatf("STATUS shows %0d fences outstanding on an idle block", value[6:4]));
    traffic_defaults();
  endtask

  task automatic ordering_fences();
    int         x;
    int         f1;
    int         f2;
    int         f3;
    int         f4;
    int         y;
    int         behind [6];
    int         taken;
    bit         hung;
    longint     mark;
    bit [63:0]  value;

    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    for (int q = 1; q <= 7; q++)
      setup_qp(q, 1, 24'h10_0000 * q);

    // X holds the fences
    x = issue(OP_WRITE, 1, 0, 1);
    void'(issue(OP_WRITE, 2));
    f1 = issue(OP_FLUSH, 2, 1, 1);
    y  = issue(OP_WRITE, 3);
    void'(issue(OP_WRITE, 4));
    f2 = issue(OP_ATOMIC, 4, 1);
    void'(issue(OP_WRITE, 5));
    f3 = issue(OP_WRITE, 5, 1);
    tick(120);

    if (model.op_busy[y])
      tb_fail("WRITE on QP 3 did not retire while the fences waited for QP 1");
    if (dma_present_edge[f1] >= 0 || dma_present_edge[f2] >= 0)
      tb_fail("fenced command issued while an earlier WRITE was outstanding");
    if (!model.op_busy[f3])
      tb_fail("fenced WRITE retired while an earlier WRITE was outstanding");
    cfg_read(REG_STATUS, value);
    if (value[6:4] != 3)
      tb_fail($sformatf("STATUS shows %0d fences outstanding, expected 3", value[6:4]));

    // fourth fence waits at the intake; the queue behind it takes at most
    // four more descriptors, whose completions are accepted meanwhile
    f4 = issue(OP_WRITE, 6, 1);
    foreach (behind[i])
      behind[i] = issue(OP_WRITE, 7);
    tick(80);
    if (req_xfer_edge[f4] < 0)
      tb_fail("fourth fenced operation did not transfer");
    else if (cpl_xfer_edge[f4] < 0)
      tb_fail("completion of the waiting fourth fence was not taken");
    taken = 0;
    foreach (behind[i])
      if (req_xfer_edge[behind[i]] >= 0) begin
        taken++;
        if (cpl_xfer_edge[behind[i]] < 0)
          tb_fail("completion of a WRITE taken behind the fourth fence was not taken");
      end
    if (taken > 4)
      tb_fail($sformatf("%0d descriptors taken behind the waiting fourth fence, at most 4 allowed", taken));
    if (req_ready === 1'b1)
      tb_fail("req_ready high while a fourth fence waits with the intake queue full");

    // the oldest epoch empties while the first fence still waits for its
    // command's completion
    release_cpl(x, 1);
    wait_retired(x, "WRITE ahead of the first fence", hung);
    mark = cycle;
    while (req_xfer_edge[behind[5]] < 0 && cycle < mark + 60)
      tick();
    if (req_xfer_edge[behind[5]] < 0)
      tb_fail("fourth fence still waiting 60 cycles after the oldest epoch was empty");
    if (!model.op_busy[f1])
      tb_fail("first fence retired with the completion of its flush read held");
    while (!held[f1] && cycle < mark + 300)
      tick();
    release_cpl(f1, 1);
    wait_idle();
    if (cpl_xfer_edge[x] < 0 || dma_present_edge[f1] <= cpl_xfer_edge[x])
      tb_fail("first fenced command not issued after the earlier WRITE completed");
    if (dma_present_edge[f2] <= cpl_xfer_edge[f1])
      tb_fail("second fence issued before the first had completed");
    if (req_xfer_edge[behind[5]] <= cpl_xfer_edge[x])
      tb_fail("sixth descriptor behind the fourth fence taken before the WRITE ahead of the first fence was done");
    cfg_write(REG_COALESCE, COALESCE_RESET);
  endtask

  // The first fence opens the oldest epoch on an idle block. Three more
  // fences follow, and the fifth waits until that epoch is empty, which is
  // after the first fence and a later WRITE of its epoch have retired.
  task automatic ordering_fence_epoch();
    int         f1;
    int         late;
    int         f5;
    int         behind [6];
    int         taken;
    bit         hung;
    bit [63:0]  value;

    wait_idle();
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    for (int q = 11; q <= 17; q++)
      setup_qp(q, 1, 24'h00_0000);

    f1   = issue(OP_WRITE, 11, 1, 1);
    late = issue(OP_WRITE, 12, 0, 1);
    void'(issue(OP_WRITE, 13, 1));
    void'(issue(OP_WRITE, 14, 1));
    void'(issue(OP_WRITE, 15, 1));
    tick(100);
    cfg_read(REG_STATUS, value);
    if (value[6:4] != 3)
      tb_fail($sformatf("STATUS shows %0d fences outstanding behind a free first fence, expected 3", value[6:4]));

    f5 = issue(OP_WRITE, 16, 1);
    foreach (behind[i])
      behind[i] = issue(OP_WRITE, 17);
    tick(80);
    taken = 0;
    foreach (behind[i])
      if (req_xfer_edge[behind[i]] >= 0)
        taken++;
    if (req_xfer_edge[f5] < 0 || taken > 4)
      tb_fail($sformatf("fifth fence transferred at %0d with %0d descriptors behind it", req_xfer_edge[f5], taken));

    // the first fence retires, a WRITE of its epoch does not
    release_cpl(f1, 1);
    wait_retired(f1, "first fence", hung);
    tick(40);
    if (req_xfer_edge[behind[5]] >= 0)
      tb_fail("fence stopped waiting when the oldest fence retired, with a WRITE of its epoch in flight");
    release_cpl(late, 1);
    wait_idle();
    if (req_xfer_edge[behind[5]] <= cpl_xfer_edge[late])
      tb_fail("sixth descriptor behind the waiting fence taken before the oldest epoch was empty");
    cfg_write(REG_COALESCE, COALESCE_RESET);
  endtask

  task automatic ordering_qp_order();
    int w1;
    int w2;
    int fl;
    int at;
    int w3;
    int v1;
    int v2;

    setup_qp(9, 1, 24'hFFFFFE);
    setup_qp(10, 1, 24'h000010);

    w1 = issue(OP_WRITE, 9, 0, 1);
    w2 = issue(OP_WRITE, 9);
    fl = issue(OP_FLUSH, 9);
    at = issue(OP_ATOMIC, 9);
    w3 = issue(OP_WRITE, 9);
    v1 = issue(OP_ATOMIC, 10, 0, 1);
    v2 = issue(OP_FLUSH, 10);
    tick(100);
    if (dma_present_edge[fl] >= 0)
      tb_fail("FLUSH command issued before the WRITE ahead of it was placed");
    if (dma_present_edge[v1] < 0)
      tb_fail("ATOMIC WRITE at the head of QP 10 did not issue its command");
    if (dma_present_edge[v2] >= 0)
      tb_fail("FLUSH issued before the ATOMIC WRITE ahead of it completed");

    release_cpl(w1, 1);
    tick(30);
    release_cpl(v1, 1);
    wait_idle();
    if (!(dma_present_edge[fl] > cpl_xfer_edge[w1] && dma_present_edge[at] > cpl_xfer_edge[fl] &&
          last_ack_edge[9] >= cpl_xfer_edge[at]))
      tb_fail("QP 9 did not see placement, then flush, then commit");
    if (dma_present_edge[v2] <= cpl_xfer_edge[v1])
      tb_fail("QP 10 flush issued before its commit completed");
  endtask

  task automatic run_ordering();
    bring_up();
    traffic_defaults();
    ordering_append();
    ordering_successor();
    ordering_switch_back();
    ordering_idle_fence();
    ordering_fences();
    ordering_fence_epoch();
    ordering_qp_order();
    wait_idle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // qp_setup
  // ---------------------------------------------------------------------------

  task automatic run_qp_setup();
    int         t;
    int         held_tag;
    bit [63:0]  value;
    int         others [$];

    bring_up();
    traffic_defaults();
    write_latency_min = 4;
    write_latency_max = 12;
    dma_latency_min   = 4;
    dma_latency_max   = 12;
    cfg_write(REG_COALESCE, {32'd400, 32'd16});
    cfg_read(REG_COALESCE, value);
    if (value != {32'd400, 32'd16})
      tb_fail($sformatf("COALESCE reads %016h after the write", value));

    // re-create a cached QP
    setup_qp(6, 1, 24'h00_01F0);
    for (int i = 0; i < 6; i++)
      void'(issue(OP_WRITE, 6));
    void'(issue(OP_FLUSH, 6));
    wait_idle();
    setup_qp(6, 1, 24'h00_0000);
    for (int i = 0; i < 5; i++)
      void'(issue(OP_WRITE, 6));
    void'(issue(OP_ATOMIC, 6));
    wait_idle();

    // evict QP 6, then reuse it
    for (int q = 100; q < 124; q++) begin
      setup_qp(q, 1, 24'h00_5000 + q);
      others.push_back(q);
    end
    foreach (others[i])
      void'(issue(OP_WRITE, others[i]));
    flush_qps(others);
    wait_idle();
    for (int i = 0; i < 3; i++)
      void'(issue(OP_WRITE, 6));
    void'(issue(OP_FLUSH, 6));
    wait_idle();
    if (send_psn[6] != 24'd10)
      tb_fail("QP 6 PSN bookkeeping lost after its re-creation");

    // set-up while busy
    setup_qp(7, 1, 24'h00_0700);
    held_tag = issue(OP_WRITE, 7, 0, 1);
    tick(10);
    setup_qp(7, 1, 24'h00_0000, 1);
    setup_qp(7, 0, 24'h00_0000, 1);
    void'(issue(OP_WRITE, 7));
    release_cpl(held_tag, 1);
    void'(issue(OP_FLUSH, 7));
    wait_idle();

    // set-up with an ACK pending
    cfg_write(REG_COALESCE, {32'd4000, 32'd16});
    setup_qp(8, 1, 24'h00_0800);
    t = issue(OP_WRITE, 8);
    while (cpl_xfer_edge[t] < 0 || cycle < cpl_xfer_edge[t] + 40)
      tick();
    if (!model.op_busy[t])
      tb_fail("single WRITE was acknowledged before its coalescing timeout");
    setup_qp(8, 1, 24'h00_0000, 1);
    void'(issue(OP_FLUSH, 8));
    wait_idle();
    cfg_write(REG_COALESCE, {32'd400, 32'd16});

    // disable and re-enable
    setup_qp(9, 1, 24'h00_0900);
    setup_qp(9, 0, 24'h00_0000);
    void'(issue(OP_WRITE, 9, 0, 0, -1, REJ_QP));
    wait_idle();
    void'(push_request(make_cfg(OP_CFG_WRITE, REG_QP_SETUP, make_setup(9, 1, 24'h12_3456)), 1, 0, 0, 0));
    send_psn[9] = 24'h12_3456;
    void'(issue(OP_WRITE, 9));
    void'(issue(OP_FLUSH, 9));
    wait_idle();
    void'(push_request(make_cfg(OP_CFG_WRITE, REG_QP_SETUP, make_setup(9, 0, 0)), 1, 0, 0, 0));
    void'(issue(OP_WRITE, 9, 0, 0, -1, REJ_QP));
    wait_idle();

    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // ecc
  // ---------------------------------------------------------------------------

  task automatic read_record(int index, output bit [63:0] record, output bit [63:0] stamp);
    cfg_read(REG_ECC_RECORD + 2 * index, record);
    cfg_read(REG_ECC_TIME + 2 * index, stamp);
  endtask

  task automatic clear_record(int index);
    bit [63:0] record;
    bit [63:0] stamp;
    cfg_write(REG_ECC_RECORD + 2 * index, 64'h1);
    read_record(index, record, stamp);
    if (record != 0)
      tb_fail($sformatf("record %0d reads %016h after its clear", index, record));
  endtask

  // Every valid record in the log must describe the expected event.
  // The block logs every read of a bad word, so one error may leave several
  // records. They are checked and cleared, and their count is returned.
  task automatic expect_records(int low, int high, bit uncorrectable, int memory, int row,
                                int codeword, longint time_low, output int found);
    bit [63:0]  record;
    bit [63:0]  stamp;
    bit [31:0]  now;

    found = 0;
    for (int i = 0; i < RECORDS; i++) begin
      read_record(i, record, stamp);
      if (record == 0)
        continue;
      found++;
      now = ts_time[31:0];
      if (record[31:0] != record_info(uncorrectable, memory))
        tb_fail($sformatf("record %0d information %08h, expected %08h", i, record[31:0],
                          record_info(uncorrectable, memory)));
      if (row >= 0 && record[39:32] != row[7:0])
        tb_fail($sformatf("record %0d row %0d, expected %0d", i, record[39:32], row));
      if (codeword >= 0 && record[40] != codeword[0])
        tb_fail($sformatf("record %0d codeword %0d, expected %0d", i, record[40], codeword));
      if (stamp[63:32] != 0 || stamp[31:0] > now || longint'(stamp[31:0]) < time_low - TIME_LAG_NS)
        tb_fail($sformatf("record %0d timestamp %0d outside %0d to %0d", i, stamp[31:0], time_low - TIME_LAG_NS, now));
      clear_record(i);
    end
    if (found < low || found > high)
      tb_fail($sformatf("%0d records of memory %0d, expected %0d to %0d", found, memory, low, high));
  endtask

  task automatic rob_single(int qp, int tag, int bit_index, int mode);
    cfg_write(REG_INJECT, make_inject(rob_bank(tag), mode, bit_index, 0));
    void'(issue(OP_WRITE, qp, 0, 0, tag));
    wait_idle();
  endtask

  task automatic ecc_walk_sweep(ref int corrected);
    int         walk_bits [20] = '{0, 21, 32, 35, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 58, 63};
    int         b;
    int         tags [10];
    int         found;
    longint     time_low;
    bit [63:0]  value;

    // The link field is bits 55:44 of the ROB word. Every link bit is hit,
    // with a spread of other data and check bits.
    setup_qp(20, 1, 24'hFFFFF8);
    foreach (walk_bits[k]) begin
      b = walk_bits[k];
      time_low = longint'(ts_time[31:0]);
      for (int i = 0; i < 10; i++)
        tags[i] = 80 + i;
      cfg_write(REG_INJECT, make_inject(rob_bank(tags[5]), 1, b, 0));
      for (int i = 0; i < 10; i++)
        void'(issue(OP_WRITE, 20, 0, 1, tags[i]));
      tick(14);
      for (int i = 9; i >= 1; i--)
        release_cpl(tags[i], 10 - i);
      tick(14);
      release_cpl(tags[0], 1);
      void'(issue(OP_FLUSH, 20));
      wait_idle();
      if (k == 0) begin
        cfg_read(REG_INJECT, value);
        if (value != (make_inject(rob_bank(tags[5]), 1, 0, 0) & ~INJECT_MODE))
          tb_fail($sformatf("INJECT reads %016h after the injection", value));
      end
      expect_records(1, 4, 0, rob_bank(tags[5]), rob_row(tags[5]), -1, time_low, found);
      corrected += found;
    end
  endtask

  // Plants an injected error in the context word of QP qp. The set-up of a QP
  // need not write its macro, so the error goes in with the write-back of the
  // QP's cached context: QPs of the other macro fill the context cache, qp
  // retires once, the caller arms INJECT, and more QPs evict qp.
  int context_others [$];

  task automatic prepare_context(int qp, int first_other);
    int q;
    int t;

    context_others.delete();
    q = first_other;
    while (context_others.size() < 24) begin
      if (int'(^q[8:0]) != int'(^qp[8:0]) && q != qp) begin
        context_others.push_back(q);
        setup_qp(q, 1, 24'h00_0100);
      end
      q++;
    end

    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    for (int i = 0; i < 12; i++) begin
      t = issue(OP_WRITE, context_others[i]);
      wait_tag_done(t);
    end
    t = issue(OP_WRITE, qp);
    wait_tag_done(t);
  endtask

  task automatic evict_context(int qp);
    int         t;
    bit [63:0]  value;

    for (int i = 12; i < 24; i++) begin
      t = issue(OP_WRITE, context_others[i]);
      wait_tag_done(t);
    end
    cfg_read(REG_INJECT, value);
    if (value[5:4] != 0)
      tb_fail($sformatf("INJECT still armed (%016h) after QP %0d left the context cache", value, qp));
  endtask

  function automatic bit [63:0] fault_mask(int bits, int first);
    bit [63:0] mask;
    mask = '0;
    for (int i = 0; i < bits; i++)
      mask[(first + i) % 64] = 1'b1;
    return mask;
  endfunction

  // Puts errors of word0_bits and word1_bits bits into the two words of the
  // buffer slot of one ATOMIC WRITE. INJECT reaches one macro a write and both
  // words are written together, so the SRAM model stores the errors, or INJECT
  // stores that of word 1 alone. Each word is a codeword of its own macro and
  // is logged under its own memory, with the slot as its row.
  task automatic buffer_words(int qp, int word0_bits, int word1_bits, bit inject_word1,
                              ref int corrected, ref int uncorrectable);
    bit [63:0]  address;
    bit [63:0]  operand;
    bit [63:0]  record;
    bit [63:0]  stamp;
    bit         failing;
    int         bits [2];
    int         found [2];
    int         row;
    int         word;
    int         head;
    int         atom;
    longint     time_low;
    longint     mark;

    bits[0] = word0_bits;
    bits[1] = word1_bits;
    failing = word0_bits > 1 || word1_bits > 1;
    setup_qp(qp, 1, 24'h00_0100 * qp);
    address = random_address();
    operand = random_next();

    // faults armed until the slot is written
    memory_fault_pkg::clear();
    memory_fault_pkg::data[0]  = operand[56:0];
    memory_fault_pkg::flip[0]  = fault_mask(word0_bits, 11);
    memory_fault_pkg::armed[0] = word0_bits > 0;
    memory_fault_pkg::data[1]  = {1'b0, address[51:3], operand[63:57]};
    memory_fault_pkg::flip[1]  = fault_mask(word1_bits, 37);
    memory_fault_pkg::armed[1] = word1_bits > 0 && !inject_word1;
    if (inject_word1)
      cfg_write(REG_INJECT, make_inject(MEM_ATOMIC + 1, word1_bits, 37, 0));

    time_low = longint'(ts_time[31:0]);
    head = issue(OP_WRITE, qp, 0, 1);
    atom = issue_payload(OP_ATOMIC, qp, address, operand);
    if (failing) begin
      model.qp_nak_expected[qp] = NAK_ATOMIC;
      model.atomic_poisoned_tag = atom;
    end
    void'(issue(OP_WRITE, qp));
    mark = cycle;
    while (req_xfer_edge[atom] < 0 && cycle < mark + 200)
      tick();
    tick(20);
    for (int w = 0; w < 2; w++)
      if (memory_fault_pkg::armed[w] && memory_fault_pkg::hits[w] != 1)
        tb_fail($sformatf("QP %0d: the SRAM model stored %0d faulty copies of buffer word %0d, expected 1",
                          qp, memory_fault_pkg::hits[w], w));
    memory_fault_pkg::clear();

    release_cpl(head, 1);
    wait_idle();
    model.atomic_poisoned_tag = -1;
    if (failing && model.qp_nak_cycle[qp] < 0)
      tb_fail($sformatf("QP %0d: no NAK with buffer word errors of %0d and %0d bits", qp, word0_bits, word1_bits));
    if (!failing && dma_present_edge[atom] < 0)
      tb_fail($sformatf("QP %0d: no command with corrected errors in both buffer words", qp));

    // one record set for each word in error, both on the slot's row
    found[0] = 0;
    found[1] = 0;
    row      = -1;
    for (int i = 0; i < RECORDS; i++) begin
      read_record(i, record, stamp);
      if (record == 0)
        continue;
      word = int'(record[31:24]) - MEM_ATOMIC;
      if (word < 0 || word > 1 || bits[word] == 0) begin
        tb_fail($sformatf("QP %0d: record %0d reads %016h, expected only buffer words with errors", qp, i, record));
      end else begin
        found[word]++;
        if (record[31:0] != record_info(bits[word] > 1, MEM_ATOMIC + word))
          tb_fail($sformatf("QP %0d: record %0d information %08h, expected %08h for a %0d-bit error in word %0d",
                            qp, i, record[31:0], record_info(bits[word] > 1, MEM_ATOMIC + word), bits[word], word));
        if (row >= 0 && record[39:32] != row[7:0])
          tb_fail($sformatf("QP %0d: record %0d row %0d, another record of the slot has row %0d",
                            qp, i, record[39:32], row));
        row = int'(record[39:32]);
        if (stamp[63:32] != 0 || stamp[31:0] > ts_time[31:0] || longint'(stamp[31:0]) < time_low - TIME_LAG_NS)
          tb_fail($sformatf("QP %0d: record %0d timestamp %0d out of range", qp, i, stamp[31:0]));
        if (bits[word] > 1)
          uncorrectable++;
        else
          corrected++;
      end
      clear_record(i);
    end
    for (int w = 0; w < 2; w++)
      if (bits[w] > 0 && (found[w] < 1 || found[w] > 4))
        tb_fail($sformatf("QP %0d: %0d records of buffer word %0d with a %0d-bit error, expected 1 to 4",
                          qp, found[w], w, bits[w]));
  endtask

  task automatic run_ecc();
    int         corrected;
    int         uncorrectable;
    int         found;
    int         tag;
    int         p;
    int         q;
    int         d [$];
    int         fence_tag;
    int         atom;
    int         events;
    longint     time_low;
    longint     mark;
    bit [63:0]  value;
    bit [63:0]  base;
    bit [63:0]  record;
    bit [63:0]  stamp;

    bring_up();
    traffic_defaults();
    write_latency_min = 2;
    write_latency_max = 8;
    dma_latency_min   = 2;
    dma_latency_max   = 8;
    cfg_write(REG_COALESCE, {32'd200, 32'd16});
    corrected     = 0;
    uncorrectable = 0;

    // one-bit ROB errors
    setup_qp(3, 1, 24'h00_0300);
    time_low = longint'(ts_time[31:0]);
    rob_single(3, 11, 17, 1);
    expect_records(1, 4, 0, rob_bank(11), rob_row(11), -1, time_low, found);
    corrected += found;
    ecc_walk_sweep(corrected);
    check_ecc_counters(corrected, 0, 0);

    // one-bit context errors
    for (int codeword = 0; codeword < 2; codeword++) begin
      q = 40 + codeword;
      setup_qp(q, 1, 24'h00_4000);
      prepare_context(q, 100 + 60 * codeword);
      time_low = longint'(ts_time[31:0]);
      cfg_write(REG_INJECT, make_inject(context_memory(q), 1, 9 + 20 * codeword, codeword));
      evict_context(q);
      cfg_write(REG_COALESCE, {32'd200, 32'd16});
      for (int i = 0; i < 4; i++)
        void'(issue(OP_WRITE, q));
      void'(issue(OP_FLUSH, q));
      wait_idle();
      expect_records(1, 4, 0, context_memory(q), context_row(q), codeword, time_low, found);
      corrected += found;
    end

    // one-bit buffer error
    setup_qp(4, 1, 24'h00_0400);
    time_low = longint'(ts_time[31:0]);
    cfg_write(REG_INJECT, make_inject(MEM_ATOMIC, 1, 33, 0));
    void'(issue(OP_WRITE, 4));
    void'(issue(OP_ATOMIC, 4));
    wait_idle();
    expect_records(1, 4, 0, MEM_ATOMIC, -1, -1, time_low, found);
    corrected += found;
    check_ecc_counters(corrected, 0, 0);

    // two-bit context error
    q = 50;
    setup_qp(q, 1, 24'hFFFFFE);
    setup_qp(51, 1, 24'h00_5100);
    setup_qp(52, 1, 24'h00_5200);
    prepare_context(q, 220);
    cfg_write(REG_COALESCE, {32'd200, 32'd16});
    time_low = longint'(ts_time[31:0]);
    cfg_write(REG_INJECT, make_inject(context_memory(q), 2, 30, 0));
    model.qp_nak_expected[q] = NAK_CONTEXT;
    d.push_back(issue(OP_WRITE, q, 0, 1));
    d.push_back(issue(OP_WRITE, q));
    d.push_back(issue(OP_FLUSH, q));
    d.push_back(issue(OP_ATOMIC, q));
    d.push_back(issue(OP_WRITE, q));
    void'(issue(OP_WRITE, 51));
    fence_tag = issue(OP_ATOMIC, 52, 1);
    void'(issue(OP_WRITE, 51));
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    evict_context(q);
    cfg_write(REG_COALESCE, {32'd200, 32'd16});
    release_cpl(d[0], 1);
    wait_idle();
    if (model.qp_nak_cycle[q] < 0)
      tb_fail("no NAK for the uncorrectable QP context word");
    if (dma_present_edge[d[2]] >= 0 || dma_present_edge[d[3]] >= 0)
      tb_fail("disabled QP issued a DMA command");
    if (dma_present_edge[fence_tag] < 0)
      tb_fail("fence behind the disabled QP never issued its command");

    // a QP disabled by an error still takes operations, and drains them
    tag = issue(OP_WRITE, q);
    void'(issue(OP_WRITE, 51));
    wait_idle();
    if (req_xfer_edge[tag] < 0 || last_ack_edge[q] <= req_xfer_edge[tag])
      tb_fail("WRITE sent to the failed QP was not accepted and drained");
    expect_records(1, 4, 1, context_memory(q), context_row(q), 0, time_low, found);
    uncorrectable += found;
    setup_qp(q, 1, 24'h00_0000);
    void'(issue(OP_WRITE, q));
    void'(issue(OP_FLUSH, q));
    wait_idle();

    // two-bit buffer error
    setup_qp(60, 1, 24'h00_6000);
    time_low = longint'(ts_time[31:0]);
    cfg_write(REG_INJECT, make_inject(MEM_ATOMIC, 2, 63, 0));
    void'(issue(OP_WRITE, 60));
    atom = issue(OP_ATOMIC, 60);
    model.qp_nak_expected[60] = NAK_ATOMIC;
    model.atomic_poisoned_tag = atom;
    void'(issue(OP_WRITE, 60));
    void'(issue(OP_WRITE, 51));
    wait_idle();
    model.atomic_poisoned_tag = -1;
    if (model.qp_nak_cycle[60] < 0)
      tb_fail("no NAK for the uncorrectable atomic-buffer word");
    expect_records(1, 4, 1, MEM_ATOMIC, -1, -1, time_low, found);
    uncorrectable += found;
    check_ecc_counters(corrected, uncorrectable, 0);

    // errors in both buffer words, and in word 1 alone
    buffer_words(61, 1, 2, 0, corrected, uncorrectable);
    buffer_words(62, 2, 1, 0, corrected, uncorrectable);
    buffer_words(63, 2, 2, 0, corrected, uncorrectable);
    buffer_words(64, 1, 1, 0, corrected, uncorrectable);
    buffer_words(65, 0, 2, 1, corrected, uncorrectable);
    check_ecc_counters(corrected, uncorrectable, 0);

    // full record log
    cfg_read(REG_ECC_CORRECTED, base);
    events = 0;
    value  = base;
    while (value < base + RECORDS + 1 && events < 40) begin
      rob_single(3, 8 * (events % 32) + 3, events % 57, 1);
      cfg_read(REG_ECC_CORRECTED, value);
      events++;
    end
    corrected = int'(value);
    for (int i = 0; i < RECORDS; i++) begin
      read_record(i, record, stamp);
      if (record[31:0] != record_info(0, 3))
        tb_fail($sformatf("record %0d reads %016h with the log full", i, record));
    end
    check_ecc_counters(corrected, uncorrectable, int'(value - base) - RECORDS);
    clear_record(4);
    rob_single(3, 1003, 2, 1);
    read_record(4, record, stamp);
    if (record[31:0] != record_info(0, 3) || record[39:32] != rob_row(1003))
      tb_fail($sformatf("record 4 reads %016h, expected the new event in the lowest free index", record));
    cfg_read(REG_ECC_CORRECTED, value);
    corrected = int'(value);
    for (int i = 0; i < RECORDS; i++)
      clear_record(i);
    cfg_read(REG_ECC_LOST, base);

    // poisoned ROB word at retire
    setup_qp(70, 1, 24'h00_7000);
    tag = 5 * 8 + 2;
    time_low = longint'(ts_time[31:0]);
    cfg_write(REG_INJECT, make_inject(rob_bank(tag), 2, 40, 0));
    p = issue(OP_WRITE, 70, 0, 1, tag);
    tick(20);
    atom = issue(OP_ATOMIC, 70);
    tick(20);
    model.fatal_tag_expected = p;
    release_cpl(p, 1);
    mark = cycle;
    while (!model.fatal && cycle < mark + 400)
      tick();
    if (!model.fatal)
      tb_fail("no FATAL after the retire of a poisoned ROB word");
    tick(40);
    if (dma_present_edge[atom] >= 0)
      tb_fail("DMA command after the fatal error");

    // fatal state
    cfg_read(REG_STATUS, value);
    if (!value[1])
      tb_fail("STATUS.fatal clear in the fatal state");
    found = 0;
    for (int i = 0; i < RECORDS; i++) begin
      read_record(i, record, stamp);
      if (record[31:0] == record_info(1, rob_bank(tag)) && record[39:32] == rob_row(tag)) begin
        found++;
        if (longint'(stamp[31:0]) < time_low - TIME_LAG_NS || stamp[31:0] > ts_time[31:0])
          tb_fail($sformatf("uncorrectable ROB record timestamp %0d out of range", stamp[31:0]));
      end else if (record != 0) begin
        tb_fail($sformatf("record %0d reads %016h in the fatal state", i, record));
      end
    end
    if (found == 0 || found > 4)
      tb_fail($sformatf("%0d uncorrectable ROB records, expected 1 to 4", found));
    uncorrectable += found;
    check_ecc_counters(corrected, uncorrectable, int'(base));
    void'(issue(OP_WRITE, 70, 0, 0, -1, REJ_FATAL));
    void'(issue(OP_FLUSH, 3, 0, 0, 200, REJ_FATAL));
    schedule_raw(make_cpl(0, 12'hFFF), cycle + 2);
    schedule_raw(make_cpl(0, 12'd7), cycle + 3);
    tick(40);
    check_counters();
    if (dma_valid !== 1'b0)
      tb_fail("dma_valid high in the fatal state");

    // reset leaves the fatal state
    assert_rst();
    tick(8);
    rst_n = 1;
    pool_reset();
    drop_held();
    cpl_schedule.delete();
    wait_init_done();
    check_counters();
    check_ecc_counters(0, 0, 0);
    read_record(0, record, stamp);
    if (record != 0)
      tb_fail("ECC record survived rst_n");
    cfg_write(REG_CONTROL, 64'h1);
    setup_qp(70, 1, 24'h00_0000);
    void'(issue(OP_WRITE, 70));
    void'(issue(OP_ATOMIC, 70));
    wait_idle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // protocol
  // ---------------------------------------------------------------------------

  task automatic run_protocol();
    int         t;
    int         u;
    int         f;
    int         w;
    int         k;
    int         h;
    longint     released;
    bit [63:0]  value;
    bit [15:0]  unlisted [12] = '{16'h0005, 16'h0006, 16'h0007, 16'h000F, 16'h0030, 16'h0031,
                                  16'h0040, 16'h00FF, 16'h0100, 16'h1000, 16'h8000, 16'hFFFF};

    // before ops_enable
    bring_up(0);
    traffic_defaults();
    write_latency_min = 4;
    write_latency_max = 10;
    dma_latency_min   = 4;
    dma_latency_max   = 10;
    void'(issue(OP_WRITE, 0, 0, 0, 5, REJ_DISABLED, 0));
    void'(issue(4'd3, 0, 0, 0, 4095, REJ_DISABLED, 0));
    schedule_raw(make_cpl(0, 12'd5), cycle + 4);
    schedule_raw(make_cpl(0, 12'hFFF), cycle + 5);
    wait_idle();
    cfg_write(REG_CONTROL, 64'h1);
    cfg_read(REG_CONTROL, value);
    if (value != 1)
      tb_fail($sformatf("CONTROL reads %016h", value));

    // refusal precedence
    setup_qp(1, 1, 24'h00_1000);
    setup_qp(2, 1, 24'h00_2000);
    for (int op = 3; op < 16; op++)
      if (op != 8 && op != 9)
        void'(issue(op[3:0], 1, 0, 0, op == 7 ? 4000 : 100 + op, REJ_OPCODE, 0));
    void'(issue(OP_WRITE, 1, 0, 0, 2048, REJ_TAG_RANGE, 0));
    void'(issue(OP_FLUSH, 300, 0, 0, 4095, REJ_TAG_RANGE, 0));
    void'(issue(OP_WRITE, 300, 0, 0, 12, REJ_QP, 0));
    wait_idle();

    // tag busy, then reused
    t = issue(OP_WRITE, 1, 0, 1, 20);
    tick(4);
    void'(issue(OP_WRITE, 1, 0, 0, 20, REJ_TAG_BUSY, 0));
    void'(issue(OP_WRITE, 300, 0, 0, 20, REJ_TAG_BUSY, 0));
    tick(20);
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    req_xfer_edge[20] = -1;
    issue_after_free(2, 20);
    release_cpl(t, 1);
    while (req_xfer_edge[20] < 0)
      tick();
    if (req_xfer_edge[20] != last_ack_edge[1] + 1)
      tb_fail($sformatf("tag reused in the cycle after its ACK was taken at %0d, the ACK transferred at %0d",
                        req_xfer_edge[20], last_ack_edge[1]));
    wait_idle();

    // completion errors
    // The duplicate for u arrives while the held WRITE ahead of it keeps u from
    // retiring, so its tag is certainly still busy.
    h = issue(OP_WRITE, 1, 0, 1);
    u = issue(OP_WRITE, 1, 0, 1);
    w = issue(OP_WRITE, 1, 0, 1);
    f = issue(OP_FLUSH, 1);
    tick(6);
    schedule_raw(make_cpl(1, f[11:0]), cycle + 1);
    schedule_raw(make_cpl(0, 12'd2047), cycle + 2);
    schedule_raw(make_cpl(0, 12'd2048), cycle + 3);
    schedule_raw(make_cpl(0, 12'hFFF), cycle + 4);
    release_cpl(u, 5);
    schedule_raw(make_cpl(0, u[11:0]), cycle + 7);
    tick(12);
    release_cpl(h, 1);
    release_cpl(w, 1);
    while (dma_present_edge[f] < 0)
      tick();
    wait_tag_done(f);
    schedule_raw(make_cpl(1, f[11:0]), cycle + 1);
    schedule_raw(make_cpl(0, u[11:0]), cycle + 2);
    wait_idle();

    // completion racing its descriptor
    k = issue(OP_WRITE, 1, 0, 1);
    schedule_raw(make_cpl(0, k[11:0]), cycle + 1);
    tick(3);
    if (req_xfer_edge[k] != cpl_xfer_edge[k])
      note("completion did not meet its descriptor's transfer edge");
    release_cpl(k, 2);
    wait_idle();

    // coalescing limits
    cfg_write(REG_COALESCE, {32'd2000, 32'd0});
    for (int i = 0; i < 3; i++)
      void'(issue(OP_WRITE, 1));
    wait_idle();
    cfg_read(REG_COALESCE, value);
    if (value != {32'd2000, 32'd0})
      tb_fail($sformatf("COALESCE reads %016h, written with limit 0", value));
    cfg_write(REG_COALESCE, {32'd100000, 32'd4});
    t = issue(OP_WRITE, 1, 0, 1);
    for (int i = 0; i < 11; i++)
      void'(issue(OP_WRITE, 1));
    tick(90);
    released = ack_descriptors;
    release_cpl(t, 1);
    tick(60);
    if (model.busy_count != 0 || ack_descriptors - released != 3 || last_ack_count[1] != 4)
      tb_fail($sformatf("12 WRITEs with limit 4 gave %0d ACKs, last of %0d PSNs, %0d left in flight",
                        ack_descriptors - released, last_ack_count[1], model.busy_count));
    cfg_write(REG_COALESCE, {32'd300, 32'd31});
    for (int i = 0; i < 40; i++)
      void'(issue(OP_WRITE, 1));
    wait_idle();

    // PSN out of sequence
    setup_qp(3, 1, 24'h00_3000);
    void'(issue(OP_WRITE, 3));
    void'(issue(OP_WRITE, 3, 0, 0, -1, 0, 24'h00_3005));
    void'(issue(OP_FLUSH, 3, 0, 0, -1, 0, 24'h00_3006));
    wait_idle();
    setup_qp(3, 1, 24'h00_0000);
    void'(issue(OP_WRITE, 3));
    void'(issue(OP_FLUSH, 3));
    wait_idle();

    // register accesses
    foreach (unlisted[i]) begin
      cfg_write(unlisted[i], random_next(), 2);
      cfg_read(unlisted[i], value, 2);
    end
    cfg_write(REG_STATUS, 64'h0, 2);
    cfg_write(REG_RETIRED, 64'h0, 2);
    cfg_write(REG_ECC_LOST, 64'h0, 2);
    cfg_write(REG_ECC_TIME + 6, 64'h0, 2);
    cfg_write(REG_COALESCE, {32'd1234, 32'd7});
    cfg_read(REG_COALESCE, value);
    if (value != {32'd1234, 32'd7})
      tb_fail($sformatf("COALESCE reads %016h after its write", value));
    cfg_read(REG_STATUS, value);
    cfg_write(REG_INJECT, make_inject(2, 0, 5, 1));
    cfg_read(REG_INJECT, value);
    if (value != make_inject(2, 0, 5, 1))
      tb_fail($sformatf("INJECT reads %016h", value));
    cfg_write(REG_INJECT, 64'h0);

    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // backpressure
  // ---------------------------------------------------------------------------

  task automatic run_backpressure();
    int qps [$];

    bring_up();
    for (int q = 0; q < 16; q++) begin
      qps.push_back(q * 31 % QPS);
      setup_qp(q * 31 % QPS, 1, random_next() & 24'hFFFFFF);
    end
    traffic_defaults();
    write_latency_min    = 1;
    write_latency_max    = 90;
    dma_latency_min      = 1;
    dma_latency_max      = 90;
    stream_qps           = qps;
    stream_fence_one_in  = 40;
    stream_config_one_in = 50;
    stream_write_pct     = 70;
    stream_flush_pct     = 15;
    dma_ready_permille   = 500;
    ack_ready_permille   = 450;
    stream_kind          = STREAM_MIXED;

    tick(1500);
    ack_ready_low = 1;
    tick(250);
    ack_ready_low = 0;
    tick(600);
    dma_ready_low = 1;
    tick(250);
    dma_ready_low = 0;
    tick(600);
    ack_ready_permille = 100;
    tick(400);
    stream_kind        = STREAM_OFF;
    ack_ready_permille = 700;
    wait_idle(10000);
    dma_ready_permille = 1000;
    ack_ready_permille = 1000;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // reset_clk
  // ---------------------------------------------------------------------------

  // A completion that arrives while ops_enable is 0 is discarded, so the
  // transport engine sends its first operation only after the response to
  // the CFG_WRITE that sets ops_enable. Case model_enable_then_write.
  task automatic enable_then_write();
    int         t;
    int         enable_id;
    bit [63:0]  discarded_start;
    bit [63:0]  discarded_disabled;
    bit [63:0]  discarded_enabled;

    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    setup_qp(2, 1, 24'h00_0000);
    cfg_read(REG_CPL_DISCARDED, discarded_start);

    // refused and discarded
    void'(issue(OP_WRITE, 2, 0, 0, 7, REJ_DISABLED, 0));
    schedule_raw(make_cpl(0, 12'd7), cycle + 3);
    wait_idle();
    cfg_read(REG_CPL_DISCARDED, discarded_disabled);
    if (discarded_disabled != discarded_start + 1)
      tb_fail($sformatf("CPL_DISCARDED went from %0d to %0d for one completion while ops_enable was 0",
                        discarded_start, discarded_disabled));

    // WRITE in the cycle after the response, completion in the cycle after it
    write_latency_min = 1;
    write_latency_max = 1;
    enable_id = push_request(make_cfg(OP_CFG_WRITE, REG_CONTROL, 64'h1), 1, 0, 0, 0);
    t = issue(OP_WRITE, 2, 0, 0, 7, 0, -1, enable_id);
    wait_tag_done(t, 400);
    if (req_xfer_edge[t] != last_response_edge + 1 || cpl_xfer_edge[t] != req_xfer_edge[t] + 1)
      tb_fail($sformatf("WRITE behind the enable ran at %0d with its completion at %0d, the response at %0d",
                        req_xfer_edge[t], cpl_xfer_edge[t], last_response_edge));
    cfg_read(REG_CPL_DISCARDED, discarded_enabled);
    if (discarded_enabled != discarded_disabled)
      tb_fail($sformatf("CPL_DISCARDED went from %0d to %0d after ops_enable was set",
                        discarded_disabled, discarded_enabled));
    cfg_write(REG_COALESCE, COALESCE_RESET);
    traffic_defaults();
  endtask

  task automatic run_reset_clk();
    int         qps [$];
    bit [63:0]  value;

    bring_up();
    for (int q = 0; q < 8; q++) begin
      qps.push_back(200 + q);
      setup_qp(200 + q, 1, random_next() & 24'hFFFFFF);
    end
    traffic_defaults();
    stream_qps          = qps;
    stream_kind         = STREAM_MIXED;
    stream_fence_one_in = 32;
    tick(1500);

    // rst_n alone in mid-traffic
    assert_rst();
    tick(4);
    stream_kind = STREAM_OFF;
    req_abort   = 1;
    tick(4);
    for (int t = 0; t < TAGS; t++)
      if (held[t])
        release_cpl(t, 1);
    if (completions_owed() == 0)
      tb_fail("no completion owed across the reset");
    first_req_ready_edge  = -1;
    first_cpl_ready_edge  = -1;
    first_cpl_after_reset = -1;
    rst_n = 1;
    tick();

    // access right after initialization
    void'(push_request(make_cfg(OP_CFG_READ, REG_STATUS, '0), 1, 0, 0, 0));
    while (first_req_ready_edge < 0 || first_cpl_ready_edge < 0)
      tick();
    tick(2);
    if (last_config_xfer != first_req_ready_edge)
      tb_fail($sformatf("read offered through the initialization transferred at %0d, req_ready rose at %0d",
                        last_config_xfer, first_req_ready_edge));
    if (first_cpl_after_reset != first_cpl_ready_edge)
      tb_fail($sformatf("owed completion transferred at %0d, cpl_ready rose at %0d",
                        first_cpl_after_reset, first_cpl_ready_edge));
    note($sformatf("readies rose %0d cycles after rst_n was first sampled high",
                   first_req_ready_edge - reset_high_edge));

    // owed completions discarded
    while (completions_owed() != 0)
      tick();
    wait_idle();
    if (model.cpl_discarded == 0)
      tb_fail("no completion discarded after the reset");
    note($sformatf("%0d completions owed across the reset were discarded", model.cpl_discarded));
    check_counters();
    check_ecc_counters(0, 0, 0);
    cfg_read(REG_CONTROL, value);
    pool_reset();
    enable_then_write();

    // old tags reused
    cfg_write(REG_CONTROL, 64'h1);
    pool_reset();
    foreach (qps[i])
      setup_qp(qps[i], 1, random_next() & 24'hFFFFFF);
    stream_kind = STREAM_MIXED;
    tick(1000);
    stream_kind = STREAM_OFF;
    wait_idle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // reset_ts
  // ---------------------------------------------------------------------------

  // Bank accesses left once nothing retires: the held word, four queue
  // entries of a read and a write-back each, and the write-back register.
  localparam int BANK_SETTLE_CYCLES = 1 + 4 * 2 + 1;

  // Waits until RETIRED counts every accepted operation and STATUS shows no
  // fence outstanding, then lets the bank queues empty. A full ROB retires
  // within the limit at 800 operations per 1,000 cycles.
  task automatic wait_all_retired(int limit = 2 * TAGS);
    bit [63:0]  retired;
    bit [63:0]  status;
    longint     accepted;
    longint     start;

    while (req_valid || req_queue.size() != 0)
      tick();
    accepted = model.retired + model.drained + model.busy_count;
    start    = cycle;
    do begin
      cfg_read(REG_RETIRED, retired);
      cfg_read(REG_STATUS, status);
    end while ((retired[47:0] != accepted || status[6:4] != 0) && cycle < start + limit);
    if (retired[47:0] != accepted || status[6:4] != 0)
      tb_fail($sformatf("RETIRED reads %0d of %0d accepted operations, %0d fences outstanding, after %0d cycles",
                        retired[47:0], accepted, status[6:4], cycle - start));
    tick(BANK_SETTLE_CYCLES);
  endtask

  // Injects a one-bit error into the bank of the next free tag, retires a
  // WRITE there behind a FLUSH, and returns the earliest timestamp among the
  // records left.
  task automatic stamped_event(int bit_index, output bit [31:0] stamp_out, output int records);
    bit [63:0]  record;
    bit [63:0]  stamp;
    int         tag;
    int         bank;
    int         kind;

    // The stream pauses and every accepted operation retires before the
    // injection is armed. A link update still queued in a bank for an earlier
    // operation would otherwise be the next write there and take the error.
    kind        = stream_kind;
    stream_kind = STREAM_OFF;
    wait_all_retired();
    tag  = pool_sequential();
    bank = rob_bank(tag);
    cfg_write(REG_INJECT, make_inject(bank, 1, bit_index, 0));
    void'(issue(OP_WRITE, 43, 0, 0, tag));
    wait_tag_done(issue(OP_FLUSH, 43));
    stream_kind = kind;
    tick(10);

    records   = 0;
    stamp_out = '1;
    for (int i = 0; i < RECORDS; i++) begin
      read_record(i, record, stamp);
      if (record == 0)
        continue;
      if (record[31:0] != record_info(0, bank))
        tb_fail($sformatf("record %0d reads %016h, expected a corrected error in bank %0d", i, record, bank));
      if (stamp[31:0] < stamp_out)
        stamp_out = stamp[31:0];
      records++;
      clear_record(i);
    end
    if (records == 0)
      tb_fail("injected one-bit error left no record");
  endtask

  task automatic run_reset_ts();
    int         qps [$];
    int         p;
    int         records;
    int         corrected;
    longint     ts_low_edge;
    longint     ts_high_edge;
    longint     release_time;
    longint     time_low;
    bit [63:0]  value;
    bit [31:0]  stamps [3];

    bring_up();
    for (int q = 0; q < 8; q++) begin
      qps.push_back(300 + q);
      setup_qp(300 + q, 1, random_next() & 24'hFFFFFF);
    end
    for (int q = 40; q < 44; q++)
      setup_qp(q, 1, 24'h00_4000 + 24'h100 * q);
    cfg_write(REG_COALESCE, {32'd1000000, 32'd16});
    tick(100);
    model.time_known = 1;
    model.time_valid = 1;
    model.time_stale = 0;
    cfg_read(REG_STATUS, value);
    model.time_known = 0;

    traffic_defaults();
    write_latency_min   = 4;
    write_latency_max   = 30;
    stream_qps          = qps;
    stream_write_pct    = 90;
    stream_flush_pct    = 5;
    stream_kind         = STREAM_MIXED;
    corrected           = 0;

    // error with a valid time
    time_low = longint'(ts_time[31:0]);
    stamped_event(3, stamps[0], records);
    corrected += records;
    if (longint'(stamps[0]) < time_low - TIME_LAG_NS || stamps[0] > ts_time[31:0])
      tb_fail($sformatf("timestamp %0d outside %0d to %0d", stamps[0], time_low - TIME_LAG_NS, ts_time[31:0]));

    // pending ACK on QP 40
    p = issue(OP_WRITE, 40);
    while (cpl_xfer_edge[p] < 0 || cycle < cpl_xfer_edge[p] + 30)
      tick();
    if (!model.op_busy[p])
      tb_fail("ACK sent before any coalescing rule applied");

    // ts_rst_n alone in mid-traffic, held for 5.1 us so that it outlasts the
    // second event, whose wait for the backlog to retire can reach about
    // 2,600 cycles with a full ROB
    ts_low_edge   = cycle;
    fork
      pulse_ts_rst(800);
    join_none
    while (model.op_busy[p] && cycle < ts_low_edge + STALE_CYCLES + 300)
      tick();
    if (model.op_busy[p])
      tb_fail("pending ACK not sent while the time base was stale");
    else if (last_ack_edge[40] < ts_low_edge + STALE_CYCLES - 80)
      tb_fail($sformatf("pending ACK sent %0d cycles after ts_rst_n, before the time turned stale",
                        last_ack_edge[40] - ts_low_edge));
    else
      note($sformatf("pending ACK sent %0d cycles after ts_rst_n", last_ack_edge[40] - ts_low_edge));

    cfg_read(REG_STATUS, value);
    if (!value[3])
      tb_fail("STATUS.time_stale clear while the time base is held in reset");

    // no coalescing while stale
    for (int i = 0; i < 4; i++) begin
      p = issue(OP_WRITE, 41);
      while (cpl_xfer_edge[p] < 0 || (model.op_busy[p] && cycle < cpl_xfer_edge[p] + 500))
        tick();
      if (model.op_busy[p])
        tb_fail("WRITE done while stale was not acknowledged within 500 cycles");
      else if (last_ack_count[41] != 1)
        tb_fail($sformatf("ACK while stale covers %0d PSNs", last_ack_count[41]));
    end

    // error while stale
    stamped_event(4, stamps[1], records);
    corrected += records;
    // ts_rst_n is registered at its pin, so one more snapshot, one tsclk
    // cycle (at most 7 ns) newer, may get through.
    if (stamps[1] == 0 || stamps[1] < stamps[0] || stamps[1] > ts_reset_time[31:0] + 7)
      tb_fail($sformatf("timestamp while stale %0d, before the reset %0d, time at the reset %0d",
                        stamps[1], stamps[0], ts_reset_time[31:0]));
    if (ts_rst_n == 1)
      tb_fail("time base reset ended before the stale checks finished");

    // time base recovers
    while (ts_rst_n == 0)
      tick();
    ts_high_edge = cycle;
    release_time = longint'(ts_time);
    do
      cfg_read(REG_STATUS, value);
    while (!(value[2] && !value[3]) && cycle < ts_high_edge + 150);
    if (!(value[2] && !value[3]))
      tb_fail($sformatf("time base not valid %0d cycles after ts_rst_n released", cycle - ts_high_edge));
    else
      note($sformatf("time base valid again within %0d cycles", cycle - ts_high_edge));

    stamped_event(5, stamps[2], records);
    corrected += records;
    if (stamps[2] < stamps[1] || longint'(stamps[2]) < release_time)
      tb_fail($sformatf("timestamp after the time-base reset %0d, released at %0d", stamps[2], release_time));

    // coalescing resumes
    p = issue(OP_WRITE, 42);
    void'(issue(OP_WRITE, 42));
    tick(200);
    if (!model.op_busy[p])
      tb_fail("ACK sent at once after the time base recovered");
    stream_kind = STREAM_OFF;
    tick(100);
    for (int q = 40; q < 44; q++)
      qps.push_back(q);
    flush_qps(qps);
    wait_idle();
    check_ecc_counters(corrected, 0, 0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // drain
  // ---------------------------------------------------------------------------

  // A WRITE sent after its QP has failed and before the NAK is taken must be
  // accepted and drained, because its host write may already have started.
  // Case model_failed_qp_write.
  task automatic drain_failed_qp_write();
    int      second;
    int      found;
    longint  mark;
    longint  time_low;

    write_latency_min = 2;
    write_latency_max = 2;
    setup_qp(9, 1, 24'h00_0000);
    prepare_context(9, 300);
    setup_qp(9, 1, 24'h00_0000);
    time_low = longint'(ts_time[31:0]);
    cfg_write(REG_INJECT, make_inject(context_memory(9), 2, 30, 0));
    evict_context(9);
    model.qp_nak_expected[9] = NAK_CONTEXT;

    // the NAK waits in the block
    ack_ready_low = 1;
    void'(issue(OP_WRITE, 9, 0, 0, 40));
    mark = cycle;
    while (!(ack_valid === 1'b1 && ack_data[3:0] == T_NAK && ack_data[40:32] == 9) && cycle < mark + 300)
      tick();
    if (!(ack_valid === 1'b1 && ack_data[3:0] == T_NAK && ack_data[40:32] == 9))
      tb_fail("no NAK offered for QP 9 after its context word failed");

    second = issue(OP_WRITE, 9, 0, 1, 41);
    while (req_xfer_edge[second] < 0 && cycle < mark + 400)
      tick();
    tick(10);
    ack_ready_low = 0;

    // tag 41 stays busy until its own completion
    tick(5);
    void'(issue(OP_FLUSH, 4, 0, 0, 41, REJ_TAG_BUSY, 0));
    setup_qp(9, 1, 24'h00_0000, 1);
    tick(15);
    release_cpl(second, 1);
    wait_tag_done(second);
    if (last_ack_edge[9] <= cpl_xfer_edge[second])
      tb_fail("WRITE accepted after the failure of QP 9 was not drained after its completion");

    // the drained QP is set up again and reuses the tag
    setup_qp(9, 1, 24'h00_0000);
    void'(issue(OP_WRITE, 9, 0, 0, 41));
    wait_idle();
    expect_records(1, 4, 1, context_memory(9), context_row(9), 0, time_low, found);
    traffic_defaults();
  endtask

  task automatic run_drain();
    int         q;
    int         d [$];
    int         w3;
    int         fence_tag;
    int         found;
    longint     mark;

    bring_up();
    traffic_defaults();
    drain_failed_qp_write();

    write_latency_min = 3;
    write_latency_max = 20;
    dma_latency_min   = 3;
    dma_latency_max   = 20;
    q = 70;
    for (int r = 71; r < 75; r++)
      setup_qp(r, 1, 24'h00_7000 + r);
    setup_qp(q, 1, 24'hFFFFFB);
    prepare_context(q, 100);
    cfg_write(REG_COALESCE, {32'd300, 32'd4});
    cfg_write(REG_INJECT, make_inject(context_memory(q), 2, 50, 1));
    model.qp_nak_expected[q] = NAK_CONTEXT;

    d.push_back(issue(OP_WRITE, q, 0, 1));
    d.push_back(issue(OP_WRITE, q));
    d.push_back(issue(OP_FLUSH, q));
    w3 = issue(OP_WRITE, q, 0, 1);
    d.push_back(w3);
    d.push_back(issue(OP_ATOMIC, q, 1));
    for (int i = 0; i < 6; i++)
      d.push_back(issue(OP_WRITE, q));
    void'(issue(OP_WRITE, 71));
    fence_tag = issue(OP_FLUSH, 72, 1);
    void'(issue(OP_WRITE, 73));
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    evict_context(q);
    cfg_write(REG_COALESCE, {32'd300, 32'd4});
    release_cpl(d[0], 1);

    mark = cycle;
    while (model.qp_nak_cycle[q] < 0 && cycle < mark + 400)
      tick();
    if (model.qp_nak_cycle[q] < 0)
      tb_fail("no NAK for the uncorrectable QP context word");
    tick(150);
    if (!model.op_busy[w3])
      tb_fail("WRITE drained before its own completion");
    if (dma_present_edge[fence_tag] >= 0)
      tb_fail("fence issued before the drained QP's WRITE completed");

    // operations while draining
    setup_qp(q, 1, 24'h00_0000, 1);
    d.push_back(issue(OP_WRITE, q));
    release_cpl(w3, 1);
    wait_idle();
    foreach (d[i])
      if (dma_present_edge[d[i]] >= 0)
        tb_fail($sformatf("disabled QP issued a DMA command for tag %0d", d[i]));
    if (dma_present_edge[fence_tag] < 0)
      tb_fail("fence after the drained QP never issued its command");

    expect_records(1, 4, 1, context_memory(q), context_row(q), 1, 0, found);
    setup_qp(q, 1, 24'h00_0000);
    for (int i = 0; i < 5; i++)
      void'(issue(OP_WRITE, q));
    void'(issue(OP_FLUSH, q));
    wait_idle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Directed helpers
  // ---------------------------------------------------------------------------

  // Waits until every listed operation has transferred and its completion
  // has been taken.
  task automatic wait_completed(int tags [$], string what, int limit = 600);
    longint mark;
    bit     pending;
    mark = cycle;
    pending = 1;
    while (pending && cycle < mark + limit) begin
      pending = 0;
      foreach (tags[i])
        if (req_xfer_edge[tags[i]] < 0 || cpl_xfer_edge[tags[i]] < 0)
          pending = 1;
      if (pending)
        tick();
    end
    if (pending)
      tb_fail($sformatf("%s: completions not taken within %0d cycles", what, limit));
  endtask

  // A free tag of the given bank, searched upward from row.
  function automatic int free_tag_in_bank(int bank, int row = 0);
    for (int i = 0; i < TAGS / BANKS; i++) begin
      int t;
      t = ((row + i) % (TAGS / BANKS)) * BANKS + bank;
      if (pool_has(t))
        return t;
    end
    return -1;
  endfunction

  task automatic expect_time_valid(string what);
    bit [63:0] value;
    model.time_known = 1;
    model.time_valid = 1;
    model.time_stale = 0;
    cfg_read(REG_STATUS, value);
    model.time_known = 0;
    if (!value[2] || value[3])
      tb_fail($sformatf("%s: STATUS %016h, time base not valid", what, value));
  endtask

  // ---------------------------------------------------------------------------
  // coalesce_table
  // ---------------------------------------------------------------------------

  // Pending ACKs of 32 QPs fill the table. The next retire of each QP must
  // merge into its own entry, whichever entry that is, and the FLUSH after
  // it sends one ACK for the three PSNs.
  task automatic run_coalesce_table();
    int qps [$];
    int tags [$];

    bring_up();
    traffic_defaults();
    write_latency_min = 3;
    write_latency_max = 3;
    dma_latency_min   = 3;
    dma_latency_max   = 3;
    cfg_write(REG_COALESCE, {32'd1_000_000, 32'd16});
    for (int i = 0; i < 32; i++) begin
      qps.push_back(200 + 9 * i);
      setup_qp(qps[i], 1, 24'h01_0000 * i + 24'hF0);
    end
    expect_time_valid("coalescing table");

    for (int round = 0; round < 2; round++) begin
      tags.delete();
      foreach (qps[i])
        tags.push_back(issue(OP_WRITE, qps[i]));
      wait_completed(tags, $sformatf("WRITE %0d of every QP", round + 1));
      tick(40);
      foreach (qps[i])
        if (ack_count[qps[i]] != 0)
          tb_fail($sformatf("QP %0d sent an ACK after %0d WRITEs with 32 QPs pending and no rule to send",
                            qps[i], round + 1));
    end

    foreach (qps[i])
      void'(issue(OP_FLUSH, qps[i]));
    wait_idle();
    foreach (qps[i])
      if (ack_count[qps[i]] != 1 || last_ack_count[qps[i]] != 3)
        tb_fail($sformatf("QP %0d sent %0d ACKs, the last of %0d PSNs, for WRITE, WRITE, FLUSH",
                          qps[i], ack_count[qps[i]], last_ack_count[qps[i]]));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // tail_table
  // ---------------------------------------------------------------------------

  // Every QP gets two WRITEs accepted far apart, so that the second is linked
  // through the tail table, and the second completes first. It must wait for
  // the first.
  task automatic run_tail_table();
    localparam int BATCH = 64;
    int         first  [$];
    int         second [$];
    bit [23:0]  psn;

    bring_up();
    traffic_defaults();
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});

    for (int base = 0; base < QPS; base += BATCH) begin
      first.delete();
      second.delete();
      for (int q = base; q < base + BATCH; q++) begin
        psn = random_next() & 24'hFFFFFF;
        void'(push_request(make_cfg(OP_CFG_WRITE, REG_QP_SETUP, make_setup(q[8:0], 1, psn)), 1, 0, 0, 0));
        send_psn[q] = psn;
      end
      for (int q = base; q < base + BATCH; q++)
        first.push_back(issue(OP_WRITE, q, 0, 1));
      for (int q = base; q < base + BATCH; q++)
        second.push_back(issue(OP_WRITE, q, 0, 1));
      while (req_queue.size() != 0 || req_valid)
        tick();
      tick(4);

      foreach (second[i])
        release_cpl(second[i], 1);
      wait_completed(second, $sformatf("second WRITEs of QPs %0d to %0d", base, base + BATCH - 1));
      tick(30);
      foreach (second[i])
        if (!model.op_busy[second[i]])
          tb_fail($sformatf("second WRITE of QP %0d retired before the first", base + i));

      foreach (first[i])
        release_cpl(first[i], 1);
      wait_idle();
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // buffer_slots
  // ---------------------------------------------------------------------------

  // Sixteen QPs each hold 16 FLUSH and ATOMIC WRITE operations behind a WRITE
  // without its completion, which takes all 256 buffer slots. A WRITE behind
  // them is still accepted. The next FLUSH waits for a slot, and the WRITE
  // behind it waits with it.
  task automatic run_buffer_slots();
    int heads [$];
    int marker;
    int extra;
    int late;
    bit hung;

    bring_up();
    traffic_defaults();
    write_latency_min = 4;
    write_latency_max = 4;
    dma_latency_min   = 4;
    dma_latency_max   = 6;
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    for (int q = 0; q < 16; q++)
      setup_qp(420 + q, 1, 24'h00_1000 * q + 24'h7F0);
    for (int q = 440; q < 443; q++)
      setup_qp(q, 1, 24'h00_0000);

    for (int q = 0; q < 16; q++)
      heads.push_back(issue(OP_WRITE, 420 + q, 0, 1));
    for (int i = 0; i < 16; i++)
      for (int q = 0; q < 16; q++)
        void'(issue(i % 2 == 0 ? OP_FLUSH : OP_ATOMIC, 420 + q));

    marker = issue(OP_WRITE, 440);
    wait_retired(marker, "WRITE behind 256 operations that hold buffer slots", hung, 800);

    extra = issue(OP_FLUSH, 441);
    late  = issue(OP_WRITE, 442);
    tick(150);
    if (dma_present_edge[extra] >= 0)
      tb_fail("FLUSH issued its command while 256 operations held every buffer slot");
    if (!model.op_busy[late])
      tb_fail("WRITE behind a FLUSH that waits for a buffer slot was retired");

    foreach (heads[i])
      release_cpl(heads[i], 1 + i);
    wait_idle();
    if (dma_present_edge[extra] < 0)
      tb_fail("FLUSH that waited for a buffer slot never issued its command");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // walk_append
  // ---------------------------------------------------------------------------

  // A chain of eight done WRITEs of QP 31 in one bank is walked, one read a
  // cycle, while a WRITE is appended. The link update of the tail waits in
  // the bank queue behind the walk reads until the walk has read the tail.
  // Each repetition puts nine requests into the bank queue, so four of them
  // place the link update in every queue position.
  task automatic run_walk_append();
    int  chain [$];
    int  tail_bank;
    int  appended;
    bit  hung;

    bring_up();
    traffic_defaults();
    write_latency_min = 2;
    write_latency_max = 2;
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    setup_qp(31, 1, 24'hFF_FFF0);
    hung = 0;

    for (int bank = 0; bank < BANKS && !hung; bank++)
      for (int position = 0; position < 4 && !hung; position++) begin
        chain.delete();
        for (int k = 0; k < 8; k++)
          chain.push_back(issue(OP_WRITE, 31, 0, k == 0, free_tag_in_bank(bank, 16 * position + 2 * k)));
        wait_completed(chain[1:$], "chain behind the held WRITE");
        tick(4);

        release_cpl(chain[0], 1);
        tail_bank = (bank + 1) % BANKS;
        appended  = issue(OP_WRITE, 31, 0, 0, free_tag_in_bank(tail_bank, 100 + position));
        wait_retired(appended, $sformatf("WRITE appended while a chain in bank %0d was walked", bank), hung);
        wait_idle();
      end
    check_ecc_counters(0, 0, 0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // ecc_banks
  // ---------------------------------------------------------------------------

  // Every bank corrects a one-bit error twice: in the read of a link update,
  // and at a retire read, where the word is rewritten while a walk of another
  // QP reads the same bank every cycle. The rewritten word links to a FLUSH,
  // whose command must carry its tag. The 16 events fill the log, and a
  // second pass with the rows and banks inverted refills it.
  task automatic run_ecc_banks();
    int         chain  [$];
    int         memory [RECORDS];
    int         row    [RECORDS];
    longint     time_low [RECORDS];
    int         index;
    int         bank;
    int         first;
    int         linked;
    int         lone;
    int         follower;
    int         bit_index;
    bit         hung;
    bit [63:0]  record;
    bit [63:0]  stamp;

    bring_up();
    traffic_defaults();
    write_latency_min = 2;
    write_latency_max = 2;
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    for (int q = 460; q < 463; q++)
      setup_qp(q, 1, 24'h00_0000);

    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < BANKS; step++) begin
        bank = pass == 0 ? step : BANKS - 1 - step;

        // link update of a word with a one-bit error
        index           = 2 * step;
        row[index]      = ((index * 8'h4B + 8'h96) ^ (pass == 0 ? 8'h00 : 8'hFF)) & 8'hFF;
        memory[index]   = bank;
        time_low[index] = longint'(ts_time[31:0]);
        bit_index       = (5 + 9 * index + 31 * pass) % 64;
        cfg_write(REG_INJECT, make_inject(bank, 1, bit_index, 0));
        first = issue(OP_WRITE, 460, 0, 1, row[index] * BANKS + bank);
        tick(8);
        linked = issue(OP_WRITE, 460, 0, 0, free_tag_in_bank((bank + 1) % BANKS, 200));
        tick(20);
        release_cpl(first, 1);
        wait_retired(linked, $sformatf("WRITE linked to a corrected word in bank %0d", bank), hung);

        // retire read of a word with a one-bit error, beside a walk
        index           = 2 * step + 1;
        row[index]      = ((index * 8'h4B + 8'h96) ^ (pass == 0 ? 8'h00 : 8'hFF)) & 8'hFF;
        memory[index]   = bank;
        chain.delete();
        for (int k = 0; k < 12; k++)
          chain.push_back(issue(OP_WRITE, 461, 0, k == 0, free_tag_in_bank(bank, row[index] + 1 + k)));
        wait_completed(chain[1:$], "walk chain");
        tick(6);
        time_low[index] = longint'(ts_time[31:0]);
        bit_index       = (11 + 13 * index + 17 * pass) % 64;
        cfg_write(REG_INJECT, make_inject(bank, 1, bit_index, 0));
        lone     = issue(OP_WRITE, 462, 0, 1, row[index] * BANKS + bank);
        follower = issue(OP_FLUSH, 462, 0, 0, free_tag_in_bank((bank + 3) % BANKS, 220));
        while (req_xfer_edge[follower] < 0)
          tick();
        tick(10);
        release_cpl(lone, 1);
        release_cpl(chain[0], 2);
        wait_retired(follower, $sformatf("FLUSH linked from a corrected word in bank %0d", bank), hung);
        wait_retired(chain[11], $sformatf("walk of bank %0d beside a corrected word", bank), hung);
      end

      wait_idle();
      for (int i = 0; i < RECORDS; i++) begin
        read_record(i, record, stamp);
        if (record[31:0] != record_info(0, memory[i]) || record[63:32] != 32'(row[i]))
          tb_fail($sformatf("record %0d reads %016h, expected a corrected error of bank %0d row %0d",
                            i, record, memory[i], row[i]));
        if (stamp[63:32] != 0 || stamp[31:0] > ts_time[31:0] || longint'(stamp[31:0]) < time_low[i] - TIME_LAG_NS)
          tb_fail($sformatf("record %0d timestamp %0d before the event at %0d", i, stamp[31:0], time_low[i]));
      end
      check_ecc_counters(RECORDS * (pass + 1), 0, 0);
      for (int i = 0; i < RECORDS; i++)
        cfg_write(REG_ECC_RECORD + 2 * i, 64'h0);
    end
    read_record(0, record, stamp);
    if (record != 0)
      tb_fail($sformatf("record 0 reads %016h after its clear", record));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // pick_order
  // ---------------------------------------------------------------------------

  // Twelve WRITEs of their own QPs take tags in ring order, one a group, each
  // with a FLUSH behind it, and a chain of 32 WRITEs of QP 140 fills the next
  // group. The twelve complete while the chain is walked, so that all are
  // ready when the walk ends. The picker must then take them oldest first.
  // Each pick is seen as the command of the FLUSH behind it, which the walk
  // reaches straight after the WRITE, because the interface leaves the order
  // of ACKs of different QPs free and coalescing may merge them. The search
  // must wrap round from the chain's group to the oldest head, and one that
  // started from any group between the heads would meet a younger head
  // first. The second round starts where the first left off in the ring,
  // again with the chain's group number above the heads'.
  task automatic run_pick_order();
    localparam int HEADS = 12;
    localparam int CHAIN = 32;
    int         heads [$];
    int         flushes [$];
    int         chain [$];
    int         first_group;
    longint     mark;
    bit         hung;

    bring_up();
    traffic_defaults();
    setup_qp(140, 1, 24'h00_0000);
    for (int i = 0; i < HEADS; i++)
      setup_qp(141 + i, 1, 24'h00_1000 * i);
    hung = 0;

    for (int round = 0; round < 2 && !hung; round++) begin
      first_group = round == 0 ? 0 : 15;
      heads.delete();
      flushes.delete();
      chain.delete();
      for (int i = 0; i < HEADS; i++)
        heads.push_back(issue(OP_WRITE, 141 + i, 0, 1, 32 * (first_group + i) + i % BANKS));
      for (int i = 0; i < HEADS; i++)
        flushes.push_back(issue(OP_FLUSH, 141 + i, 0, 1, 32 * (first_group + HEADS + 1) + i));
      for (int k = 0; k < CHAIN; k++)
        chain.push_back(issue(OP_WRITE, 140, 0, 1, 32 * (first_group + HEADS) + k));
      while (req_queue.size() != 0 || req_valid)
        tick();
      tick(4);

      foreach (chain[k])
        if (k != 0)
          release_cpl(chain[k], k);
      wait_completed(chain[1:$], "chain behind its held head");
      tick(4);

      release_cpl(chain[0], 1);
      foreach (heads[i])
        release_cpl(heads[i], 6 + i);
      wait_retired(chain[CHAIN - 1], "end of the walked chain", hung);
      mark = cycle;
      while (dma_present_edge[flushes[HEADS - 1]] < 0 && cycle < mark + 400)
        tick();
      if (hung)
        break;

      foreach (flushes[i])
        if (dma_present_edge[flushes[i]] < 0) begin
          tb_fail($sformatf("round %0d: no command for the FLUSH behind the head in group %0d", round, first_group + i));
          hung = 1;
        end else if (i > 0 && dma_present_edge[flushes[i]] <= dma_present_edge[flushes[i - 1]]) begin
          tb_fail($sformatf("round %0d: head in group %0d picked at %0d, not after the older head in group %0d at %0d",
                            round, first_group + i, dma_present_edge[flushes[i]], first_group + i - 1,
                            dma_present_edge[flushes[i - 1]]));
        end
      foreach (flushes[i])
        if (held[flushes[i]])
          release_cpl(flushes[i], 1 + i);
      wait_idle();
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // link_neighbour
  // ---------------------------------------------------------------------------

  // A chain of eight done WRITEs of QP 150, one in each bank, is walked and
  // must retire one a cycle, the last one too, which has no link. Meanwhile
  // a WRITE of QP 151 is appended, so that the link update of QP 151's tail,
  // another row of the last entry's bank, is read around that entry's
  // retire. A first pass in each bank appends nothing and gives the cycles
  // from the completion to the last ACK of the chain. The append then steps
  // through every offset in that span, so that the sweep moves with the
  // pipeline's timing and always holds the last entry's retire. The ACKs of
  // one QP keep the order of retirement, and with a limit of one PSN each
  // leaves as its retire is merged.
  task automatic run_link_neighbour();
    localparam int CHAIN = 8;
    int      chain [$];
    int      tail;
    int      appended;
    int      span;
    longint  start;
    bit      hung;

    bring_up();
    traffic_defaults();
    write_latency_min = 2;
    write_latency_max = 2;
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    setup_qp(150, 1, 24'h00_0000);
    setup_qp(151, 1, 24'h00_0000);
    watch_qp = 150;
    hung = 0;

    for (int bank = 0; bank < BANKS && !hung; bank++) begin
      span = 0;
      for (int offset = 0; offset <= span && !hung; offset++) begin
        tail = issue(OP_WRITE, 151, 0, 1, free_tag_in_bank(bank, 40));
        chain.delete();
        for (int k = 0; k < CHAIN; k++)
          chain.push_back(issue(OP_WRITE, 150, 0, k == 0, free_tag_in_bank((bank + 1 + k) % BANKS, 8)));
        wait_completed(chain[1:$], "chain behind its held head");
        tick(4);

        watch_edges.delete();
        start = cycle + 1;
        release_cpl(chain[0], 1);
        appended = -1;
        if (offset > 0) begin
          wait_cycles_until(start + offset - 1);
          appended = issue(OP_WRITE, 151, 0, 1, free_tag_in_bank((bank + 4) % BANKS, 48));
        end
        wait_retired(chain[CHAIN - 1], $sformatf("last entry of the chain in bank %0d", bank), hung);
        tick(4);

        if (watch_edges.size() != CHAIN) begin
          tb_fail($sformatf("chain ending in bank %0d sent %0d ACKs for %0d WRITEs", bank, watch_edges.size(), CHAIN));
        end else begin
          if (offset == 0)
            span = int'(watch_edges[CHAIN - 1] - start) + 1;
          for (int k = 1; k < CHAIN; k++)
            if (watch_edges[k] != watch_edges[k - 1] + 1)
              tb_fail($sformatf("chain ending in bank %0d, append %0d cycles after the completion: WRITE %0d retired %0d cycles after the one before",
                                bank, offset, k, watch_edges[k] - watch_edges[k - 1]));
        end
        release_cpl(tail, 1);
        if (appended >= 0)
          release_cpl(appended, 2);
        wait_idle();
      end
      if (bank == 0)
        note($sformatf("appends swept over %0d cycles after the completion", span));
    end
    watch_qp = -1;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // pick_neighbour
  // ---------------------------------------------------------------------------

  // A chain of eight done WRITEs of QP 160 is walked up to a successor that
  // is not done, while the lone WRITE of QP 161 in an odd bank is ready. The
  // pick of QP 161 goes in the cycle in which the walk stops, since neither
  // its bank nor that of the successor holds a link write-back. A WRITE of
  // QP 162 is appended at one offset after another, so that the write-back
  // of its link update waits in the even bank beside the pick, which the
  // chain reads last. The pick is seen as the command of a FLUSH behind the
  // lone WRITE, which the walk reaches next, and must come as many cycles
  // after the completion that starts the chain as without the append. The
  // first pass in each bank appends nothing and sets the span that the
  // offsets sweep, from the completion to that command.
  task automatic run_pick_neighbour();
    localparam int CHAIN = 8;
    int      chain [$];
    int      successor;
    int      lone;
    int      lone_flush;
    int      tail;
    int      appended;
    int      gap;
    int      quiet_gap;
    longint  start;
    longint  mark;
    bit      hung;

    bring_up();
    traffic_defaults();
    write_latency_min = 2;
    write_latency_max = 2;
    cfg_write(REG_COALESCE, {32'd100, 32'd16});
    for (int q = 160; q < 163; q++)
      setup_qp(q, 1, 24'h00_0000);
    hung = 0;

    for (int bank = 1; bank < BANKS && !hung; bank += 2) begin
      quiet_gap = 0;
      for (int offset = 0; offset <= quiet_gap && !hung; offset++) begin
        tail = issue(OP_WRITE, 162, 0, 1, free_tag_in_bank(bank - 1, 40));
        chain.delete();
        for (int k = 0; k < CHAIN; k++)
          chain.push_back(issue(OP_WRITE, 160, 0, k == 0, free_tag_in_bank((bank + k) % BANKS, 8)));
        successor  = issue(OP_WRITE, 160, 0, 1, free_tag_in_bank((bank + 3) % BANKS, 24));
        lone       = issue(OP_WRITE, 161, 0, 1, free_tag_in_bank(bank, 60));
        lone_flush = issue(OP_FLUSH, 161, 0, 1, free_tag_in_bank((bank + 2) % BANKS, 70));
        wait_completed(chain[1:$], "chain behind its held head");
        tick(4);

        start = cycle + 1;
        release_cpl(chain[0], 1);
        release_cpl(lone, 6);
        appended = -1;
        if (offset > 0) begin
          wait_cycles_until(start + offset - 1);
          appended = issue(OP_WRITE, 162, 0, 1, free_tag_in_bank((bank + 4) % BANKS, 48));
        end
        mark = cycle;
        while (dma_present_edge[lone_flush] < 0 && cycle < mark + 400)
          tick();

        if (dma_present_edge[lone_flush] < 0) begin
          tb_fail($sformatf("no command for the FLUSH behind the lone WRITE in bank %0d", bank));
          hung = 1;
        end else begin
          gap = int'(dma_present_edge[lone_flush] - cpl_xfer_edge[chain[0]]);
          if (appended < 0)
            quiet_gap = gap;
          else if (gap != quiet_gap)
            tb_fail($sformatf("lone WRITE in bank %0d picked %0d cycles after the chain's completion with an append %0d cycles after it, %0d without",
                              bank, gap, offset, quiet_gap));
        end
        release_cpl(successor, 1);
        release_cpl(tail, 2);
        if (appended >= 0)
          release_cpl(appended, 3);
        if (held[lone_flush])
          release_cpl(lone_flush, 4);
        wait_idle();
      end
      if (bank == 1)
        note($sformatf("appends swept over %0d cycles after the completion", quiet_gap));
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // time_steps
  // ---------------------------------------------------------------------------

  // Sixteen WRITEs of their own QPs are stored with a one-bit error each and
  // retire three cycles apart, so that their records sample the NIC time
  // more often than it changes. Every timestamp must be a value that ts_time
  // held, and two different ones must be one handshake round trip, three or
  // four tsclk edges, apart. A snapshot takes at least 16 clk cycles, far
  // more than the spacing of the retires, so none can pass unsampled between
  // two neighbouring timestamps.
  task automatic run_time_steps();
    localparam int EVENTS = 16;
    int         tags  [$];
    int         edges [$];
    int         steps [$];
    int         tag;
    bit [63:0]  record;
    bit [63:0]  stamp;

    bring_up();
    traffic_defaults();
    for (int i = 0; i < EVENTS; i++)
      setup_qp(120 + i, 1, 24'h00_0100 * i);
    expect_time_valid("time steps");

    for (int i = 0; i < EVENTS; i++) begin
      tag = free_tag_in_bank(i % BANKS, 4 * i);
      cfg_write(REG_INJECT, make_inject(i % BANKS, 1, 3, 0));
      tags.push_back(issue(OP_WRITE, 120 + i, 0, 1, tag));
      while (req_xfer_edge[tag] < 0)
        tick();
      tick(8);
    end

    foreach (tags[i])
      release_cpl(tags[i], 1 + 3 * i);
    wait_idle();

    for (int i = 0; i < RECORDS; i++) begin
      read_record(i, record, stamp);
      if (record == 0)
        continue;
      if (record[31:0] != record_info(0, record[31:24]) || record[31:24] >= BANKS)
        tb_fail($sformatf("record %0d reads %016h, expected a corrected error of a ROB bank", i, record));
      if (stamp[63:32] != 0 || !ts_edge_of.exists(stamp[31:0]))
        tb_fail($sformatf("record %0d timestamp %0d is no value of ts_time", i, stamp[31:0]));
      else
        edges.push_back(ts_edge_of[stamp[31:0]]);
    end

    edges.sort();
    for (int i = 1; i < edges.size(); i++)
      if (edges[i] != edges[i - 1])
        steps.push_back(edges[i] - edges[i - 1]);
    note($sformatf("%0d records, NIC time steps of %p tsclk edges", edges.size(), steps));
    if (steps.size() == 0)
      tb_fail($sformatf("%0d records all carry one timestamp, so no step of the NIC time was seen", edges.size()));
    foreach (steps[i])
      if (steps[i] < 3 || steps[i] > 4)
        tb_fail($sformatf("NIC time stepped by %0d tsclk edges, not one round trip of the handshake (3 or 4)",
                          steps[i]));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Held pick
  // ---------------------------------------------------------------------------

  // A pick made ready while a chain of another QP is walked waits for the
  // walk to end, because the walk has priority. Each test below builds such
  // a hold from a chain of the walk QP whose entries are done but for the
  // head.
  localparam int HELD_CHAIN   = 12;
  localparam int HELD_WALK_QP = 170;
  localparam int HELD_FILL    = 180;

  int walk_chain [$];

  function automatic void held_defaults();
    traffic_defaults();
    write_latency_min = 2;
    write_latency_max = 2;
    dma_latency_min   = 4;
    dma_latency_max   = 4;
  endfunction

  // The last entry is written with a 2-bit error in its PSN field when
  // poison is set. INJECT is written in both cases, so that a clean pass
  // and a poisoned one send the same requests in the same cycles.
  task automatic queue_walk(bit poison = 0);
    int last;

    walk_chain.delete();
    for (int k = 0; k < HELD_CHAIN - 1; k++)
      walk_chain.push_back(issue(OP_WRITE, HELD_WALK_QP, 0, k == 0));
    while (req_queue.size() != 0 || req_valid)
      tick();
    tick(16);

    last = pool_sequential();
    cfg_write(REG_INJECT, make_inject(rob_bank(last), poison ? 2 : 0, 8, 0));
    walk_chain.push_back(issue(OP_WRITE, HELD_WALK_QP, 0, 0, last));
  endtask

  task automatic walk_ready();
    wait_completed(walk_chain[1:$], "chain of the walk QP behind its held head");
    while (req_queue.size() != 0 || req_valid)
      tick();
    tick(4);
  endtask

  // Cycles from the completion of the chain's head to the chain's last ACK,
  // with one PSN an ACK.
  task automatic walk_span(output int span);
    bit hung;

    queue_walk();
    walk_ready();
    watch_qp = HELD_WALK_QP;
    watch_edges.delete();
    release_cpl(walk_chain[0], 1);
    wait_retired(walk_chain[HELD_CHAIN - 1], "end of the walked chain", hung);
    tick(4);
    span = 3 * HELD_CHAIN;
    if (watch_edges.size() != HELD_CHAIN)
      tb_fail($sformatf("chain of %0d WRITEs sent %0d ACKs", HELD_CHAIN, watch_edges.size()));
    else
      span = int'(watch_edges[HELD_CHAIN - 1] - cpl_xfer_edge[walk_chain[0]]) + 1;
    watch_qp = -1;
    note($sformatf("chain of %0d walked within %0d cycles of its head's completion", HELD_CHAIN, span));
  endtask

  // One WRITE of each of eight QPs in turn leaves no other QP in the context
  // cache, which holds the last eight retired.
  task automatic evict_all();
    int t;
    for (int q = HELD_FILL; q < HELD_FILL + 8; q++) begin
      t = issue(OP_WRITE, q);
      wait_tag_done(t);
    end
  endtask

  // ---------------------------------------------------------------------------
  // held_context
  // ---------------------------------------------------------------------------

  // WRITE A of QP qp completes six cycles before WRITE B behind it, and B
  // completes offset cycles after the head of the walk chain. B is made head
  // when A retires and is held while the chain is walked. The QP's context
  // in the cache is then newer than its macro word, and a copy of that word
  // taken for the held pick would give B a NAK 3, a wrong ACK PSN or a
  // DRAINED.
  task automatic held_behind_retire(int qp, int offset, output bit hung);
    int a;
    int b;
    bit chain_hung;

    queue_walk();
    a = issue(OP_WRITE, qp, 0, 1);
    b = issue(OP_WRITE, qp, 0, 1);
    walk_ready();
    release_cpl(walk_chain[0], 8);
    release_cpl(a, offset + 2);
    release_cpl(b, offset + 8);
    wait_retired(b, $sformatf("WRITE of QP %0d completed %0d cycles after the chain's head", qp, offset), hung);
    wait_retired(walk_chain[HELD_CHAIN - 1], "end of the walked chain", chain_hung);
    hung |= chain_hung;
  endtask

  // QP 171's macro word is left three PSNs behind from the start and QP 172's
  // keeps the disabled word of the initialization. Their PSNs cross bit 22
  // during the sweep, which the ROB word does not hold.
  task automatic run_held_context();
    int qps [2] = '{171, 172};
    int span;
    bit hung;

    bring_up();
    held_defaults();
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    setup_qp(HELD_WALK_QP, 1, 24'h00_0000);
    for (int q = HELD_FILL; q < HELD_FILL + 8; q++)
      setup_qp(q, 1, 24'h00_0100 * (q - HELD_FILL));

    setup_qp(qps[0], 1, 24'h3F_FFF0);
    for (int i = 0; i < 3; i++)
      void'(issue(OP_WRITE, qps[0]));
    wait_idle();
    evict_all();
    setup_qp(qps[1], 1, 24'h7F_FFF8);
    walk_span(span);

    hung = 0;
    foreach (qps[i])
      for (int offset = 0; offset <= span && !hung; offset++)
        held_behind_retire(qps[i], offset, hung);

    // later operations from the cache, from the macro and after a set-up
    foreach (qps[i]) begin
      void'(issue(OP_WRITE, qps[i]));
      void'(issue(OP_WRITE, qps[i]));
      wait_idle();
      evict_all();
      void'(issue(OP_WRITE, qps[i]));
      void'(issue(OP_FLUSH, qps[i]));
      wait_idle();
      setup_qp(qps[i], 1, 24'h12_0000 * (i + 1));
      void'(issue(OP_WRITE, qps[i]));
      void'(issue(OP_WRITE, qps[i]));
      wait_idle();
      evict_all();
      void'(issue(OP_WRITE, qps[i]));
      wait_idle();
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // held_setup
  // ---------------------------------------------------------------------------

  // WRITE B of a QP that is not in the context cache completes two cycles
  // after the chain's head and is held while the chain is walked, so that
  // its context can be read ahead from the macro. The set-ups of three QPs
  // that were never set up transfer back to back from offset cycles after
  // the chain's head completes, and a WRITE of each QP follows the
  // responses. A lost set-up leaves the disabled word of the
  // initialization, and that QP's WRITE drains.
  localparam int SETUP_BURST = 3;

  task automatic setup_beside_hold(int held_qp, int first_idle, int offset, output bit hung);
    int         b;
    int         id;
    int         writes [$];
    bit [23:0]  psn;
    bit         other_hung;
    longint     start;

    queue_walk();
    b = issue(OP_WRITE, held_qp, 0, 1);
    walk_ready();
    start = cycle + 8;
    release_cpl(walk_chain[0], 8);
    release_cpl(b, 10);
    wait_cycles_until(start + offset - 1);

    for (int q = first_idle; q < first_idle + SETUP_BURST; q++) begin
      psn = 24'h40_0000 + 24'(q);
      id  = push_request(make_cfg(OP_CFG_WRITE, REG_QP_SETUP, make_setup(q[8:0], 1, psn)), 1, 0, 0, 0);
      send_psn[q] = psn;
    end
    for (int q = first_idle; q < first_idle + SETUP_BURST; q++)
      writes.push_back(issue(OP_WRITE, q, 0, 0, -1, 0, -1, id));

    foreach (writes[i]) begin
      wait_retired(writes[i], $sformatf("WRITE of QP %0d, set up in a burst %0d cycles after the chain's head",
                                        first_idle + i, offset), other_hung);
      hung |= other_hung;
    end
    wait_retired(b, $sformatf("held WRITE of QP %0d", held_qp), other_hung);
    hung |= other_hung;
    wait_retired(walk_chain[HELD_CHAIN - 1], "end of the walked chain", other_hung);
    hung |= other_hung;
  endtask

  // Every QP of the cache has a changed context whose write-back is owed.
  // The held QPs were set up first and have left the cache. The last pass
  // gives every QP one more WRITE, each read back from its macro.
  task automatic run_held_setup();
    localparam int HELD_FIRST  = 200;
    localparam int SETUP_FIRST = 240;
    localparam int EARLY       = 4;
    int span;
    int count;
    bit hung;

    bring_up();
    held_defaults();
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    setup_qp(HELD_WALK_QP, 1, 24'h00_0000);
    walk_span(span);
    count = span + EARLY + 1;
    if (SETUP_FIRST + SETUP_BURST * count > QPS || HELD_FIRST + count > SETUP_FIRST) begin
      tb_fail($sformatf("a walk of %0d cycles needs more QPs than the sweep has", span));
      return;
    end
    for (int i = 0; i < count; i++)
      setup_qp(HELD_FIRST + i, 1, 24'h00_1000 * i);
    for (int q = HELD_FILL; q < HELD_FILL + 8; q++)
      setup_qp(q, 1, 24'h00_0100 * (q - HELD_FILL));
    evict_all();

    hung = 0;
    for (int i = 0; i < count && !hung; i++)
      setup_beside_hold(HELD_FIRST + i, SETUP_FIRST + SETUP_BURST * i, i - EARLY, hung);

    for (int i = 0; i < count; i++) begin
      void'(issue(OP_WRITE, HELD_FIRST + i));
      for (int k = 0; k < SETUP_BURST; k++)
        void'(issue(OP_WRITE, SETUP_FIRST + SETUP_BURST * i + k));
    end
    for (int q = HELD_FILL; q < HELD_FILL + 8; q++)
      void'(issue(OP_WRITE, q));
    void'(issue(OP_WRITE, HELD_WALK_QP));
    wait_idle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // held_fatal
  // ---------------------------------------------------------------------------

  // WRITE B of QP 176, with a FLUSH behind it, completes offset cycles after
  // the chain's head. The chain's last entry W is written with an
  // uncorrectable error when poison is set. In a clean pass the gap from
  // W's ACK to B's shows whether B waited for the walk's end. In a poisoned
  // pass with the same timing the walk ends in the fatal state, so B must
  // never be acknowledged and the FLUSH must never give its command.
  localparam int FATAL_QP = 176;

  task automatic fatal_beside_hold(int offset, bit poison, output longint gap, output bit hung);
    int         b;
    int         f;
    int         w;
    bit         other_hung;
    longint     mark;
    bit [63:0]  value;

    gap  = 0;
    hung = 0;
    queue_walk(poison);
    w = walk_chain[HELD_CHAIN - 1];
    b = issue(OP_WRITE, FATAL_QP, 0, 1);
    f = issue(OP_FLUSH, FATAL_QP);
    walk_ready();
    if (poison)
      model.fatal_tag_expected = w;
    release_cpl(walk_chain[0], 8);
    release_cpl(b, 8 + offset);

    if (!poison) begin
      wait_retired(w, "end of the walked chain", hung);
      wait_retired(b, $sformatf("WRITE of QP %0d completed %0d cycles after the chain's head", FATAL_QP, offset),
                   other_hung);
      hung |= other_hung;
      gap = last_ack_edge[FATAL_QP] - last_ack_edge[HELD_WALK_QP];
      wait_retired(f, "FLUSH behind the held WRITE", other_hung);
      hung |= other_hung;
      return;
    end

    mark = cycle;
    while (!model.fatal && cycle < mark + 400)
      tick();
    if (!model.fatal) begin
      tb_fail($sformatf("no FATAL for the chain's last entry with a WRITE completed %0d cycles after the head", offset));
      hung = 1;
      return;
    end
    tick(60);
    if (!model.op_busy[b] || ack_count[FATAL_QP] != 0)
      tb_fail($sformatf("WRITE of QP %0d completed %0d cycles after the head was acknowledged after the FATAL",
                        FATAL_QP, offset));
    if (dma_present_edge[f] >= 0)
      tb_fail($sformatf("command of the FLUSH behind the held WRITE (%0d cycles) at %0d, FATAL at %0d",
                        offset, dma_present_edge[f], fatal_edge));
    cfg_read(REG_STATUS, value);
    if (!value[1])
      tb_fail("STATUS.fatal clear after the FATAL");
  endtask

  task automatic fatal_start();
    bring_up();
    held_defaults();
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    setup_qp(HELD_WALK_QP, 1, 24'h00_0000);
    setup_qp(FATAL_QP, 1, 24'h00_0000);
  endtask

  // B went straight after the walk where its ACK followed W's by the
  // smallest gap of the sweep. The poisoned passes take the first and last
  // such offsets and the one between, each after its own reset.
  task automatic run_held_fatal();
    longint gap;
    longint gaps [$];
    longint smallest;
    int     waited [$];
    int     chosen [$];
    bit     hung;

    fatal_start();
    hung = 0;
    for (int offset = 0; offset <= HELD_CHAIN + 6 && !hung; offset++) begin
      fatal_beside_hold(offset, 0, gap, hung);
      gaps.push_back(gap);
    end
    smallest = 0;
    foreach (gaps[i])
      if (gaps[i] > 0 && (smallest == 0 || gaps[i] < smallest))
        smallest = gaps[i];
    foreach (gaps[i])
      if (gaps[i] == smallest && smallest > 0)
        waited.push_back(i);
    note($sformatf("WRITE of QP %0d acknowledged %0d cycles after the chain's last entry for offsets %p",
                   FATAL_QP, smallest, waited));
    if (waited.size() == 0) begin
      tb_fail($sformatf("no offset at which the WRITE of QP %0d waited for the walk", FATAL_QP));
      return;
    end

    chosen.push_back(waited[0]);
    if (waited.size() > 2)
      chosen.push_back(waited[waited.size() / 2]);
    if (waited.size() > 1)
      chosen.push_back(waited[waited.size() - 1]);
    foreach (chosen[i]) begin
      restart();
      fatal_start();
      fatal_beside_hold(chosen[i], 1, gap, hung);
    end

    // the poisoned slot is used again
    restart();
    fatal_start();
    void'(issue(OP_WRITE, FATAL_QP, 0, 0, walk_chain[HELD_CHAIN - 1]));
    void'(issue(OP_FLUSH, FATAL_QP));
    void'(issue(OP_WRITE, HELD_WALK_QP));
    wait_idle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // held_reset
  // ---------------------------------------------------------------------------

  // WRITE B of QP 177 completes two cycles after the chain's head and is
  // held while the chain is walked, and rst_n falls at a point of the hold.
  // B is picked five edges after the head's completion at the earliest, and
  // the chain's last entry is issued at edge 2 plus the chain's length, so
  // the reset steps from the one to the other. Afterwards
  // B's tag serves a new WRITE of the same QP, held beside the chain again,
  // and a short mixed stream follows the last reset. An old held pick
  // surviving the reset would retire a slot that is no longer busy.
  localparam int RESET_QP = 177;

  // The set-ups of eight more QPs push QP 177 out of the context cache, so
  // that its context is read ahead while it is held.
  task automatic reset_start();
    bring_up();
    held_defaults();
    cfg_write(REG_COALESCE, {32'd2000, 32'd1});
    setup_qp(RESET_QP, 1, 24'h00_0000);
    for (int q = HELD_FILL; q < HELD_FILL + 8; q++)
      setup_qp(q, 1, 24'h00_0100 * (q - HELD_FILL));
    setup_qp(HELD_WALK_QP, 1, 24'h00_0000);
  endtask

  task automatic run_held_reset();
    localparam int POINTS = 4;
    localparam int FIRST  = 5;
    localparam int LAST   = 2 + HELD_CHAIN;
    int      b;
    int      offset;
    int      qps [$];
    bit      hung;
    longint  start;

    reset_start();
    for (int point = 0; point < POINTS; point++) begin
      offset = FIRST + (LAST - FIRST) * point / (POINTS - 1);
      queue_walk();
      b = issue(OP_WRITE, RESET_QP, 0, 1);
      walk_ready();
      start = cycle + 2;
      release_cpl(walk_chain[0], 2);
      release_cpl(b, 4);
      wait_cycles_until(start + offset);
      restart();
      reset_start();

      queue_walk();
      b = issue(OP_WRITE, RESET_QP, 0, 1, b);
      walk_ready();
      release_cpl(walk_chain[0], 2);
      release_cpl(b, 4);
      wait_retired(b, $sformatf("WRITE on the tag held across a reset %0d cycles after the chain's head", offset),
                   hung);
      wait_idle();
    end

    for (int q = 0; q < 6; q++)
      qps.push_back(HELD_FILL + q);
    qps.push_back(HELD_WALK_QP);
    qps.push_back(RESET_QP);
    stream_qps  = qps;
    stream_kind = STREAM_MIXED;
    tick(600);
    stream_kind = STREAM_OFF;
    wait_idle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // held_evict
  // ---------------------------------------------------------------------------

  // WRITE B of QP 190, with a FLUSH F behind it, is held beside a walk of 48
  // entries, and its context is read ahead and installed. Eight set-ups then
  // transfer while B is still held. In the kept pass they are of QPs in the
  // cache and install nothing. In the evicted pass they are of QPs never set
  // up, and their installs push QP 190 out. An installed prefetch is not made
  // again, so B misses when the walk ends and F's command comes one cycle
  // later than in the kept pass.
  localparam int EVICT_QP     = 190;
  localparam int EVICT_CACHED = 191;
  localparam int EVICT_FRESH  = 200;
  localparam int EVICT_CHAIN  = 48;
  localparam int EVICT_SETUPS = 8;
  localparam int EVICT_LEAD   = 10;

  // QP 190 is set up first, so the eight set-ups after it leave the walk QP
  // and QPs 191 to 197 in the cache. The prefetch install then takes the
  // entry of QP 191.
  task automatic evict_start();
    bring_up();
    held_defaults();
    cfg_write(REG_COALESCE, {32'd2000, 32'd16});
    setup_qp(EVICT_QP, 1, 24'h00_0000);
    setup_qp(HELD_WALK_QP, 1, 24'h00_0000);
    for (int q = EVICT_CACHED; q < EVICT_CACHED + 7; q++)
      setup_qp(q, 1, 24'h00_0100 * (q - EVICT_CACHED));
  endtask

  task automatic evict_pass(bit evict, output longint gap, output bit hung);
    int         b;
    int         f;
    int         q;
    int         ids [$];
    bit [23:0]  psn;
    bit         other_hung;
    longint     start;
    string      pass;

    pass = evict ? "evicted" : "kept";
    gap  = -1;
    walk_chain.delete();
    for (int k = 0; k < EVICT_CHAIN; k++)
      walk_chain.push_back(issue(OP_WRITE, HELD_WALK_QP, 0, k == 0));
    b = issue(OP_WRITE, EVICT_QP, 0, 1);
    f = issue(OP_FLUSH, EVICT_QP);
    walk_ready();

    start = cycle + 8;
    release_cpl(walk_chain[0], 8);
    release_cpl(b, 10);
    wait_cycles_until(start + EVICT_LEAD);
    for (int i = 0; i < EVICT_SETUPS; i++) begin
      q   = evict ? EVICT_FRESH + i : EVICT_CACHED + 1 + i % 6;
      psn = 24'h20_0000 + 24'(q);
      ids.push_back(push_request(make_cfg(OP_CFG_WRITE, REG_QP_SETUP, make_setup(q[8:0], 1, psn)), 1, 0, 0, 0));
      send_psn[q] = psn;
    end

    wait_retired(f, $sformatf("FLUSH behind the held WRITE, %s pass", pass), hung);
    wait_retired(walk_chain[EVICT_CHAIN - 1], "end of the walked chain", other_hung);
    hung |= other_hung;
    foreach (ids[i])
      if (!model.result_done[ids[i] % RESULTS] || model.result_status[ids[i] % RESULTS] != 0)
        tb_fail($sformatf("set-up %0d of the %s pass not answered with status 0", i, pass));
    if (hung)
      return;

    // The set-ups must fall inside the hold, or the passes compare nothing.
    if (last_response_edge >= last_ack_edge[HELD_WALK_QP])
      tb_fail($sformatf("set-ups of the %s pass answered at %0d, after the walk's last ACK at %0d",
                        pass, last_response_edge, last_ack_edge[HELD_WALK_QP]));
    gap = dma_present_edge[f] - cpl_xfer_edge[walk_chain[0]];
    note($sformatf("%s pass: FLUSH command %0d cycles after the chain's head, set-ups answered by %0d, walk's last ACK at %0d",
                   pass, gap, last_response_edge, last_ack_edge[HELD_WALK_QP]));
    wait_idle();
  endtask

  task automatic run_held_evict();
    longint kept;
    longint evicted;
    bit     hung;

    evict_start();
    evict_pass(0, kept, hung);
    if (hung)
      return;
    restart();
    evict_start();
    evict_pass(1, evicted, hung);
    if (hung)
      return;

    if (evicted != kept + 1)
      tb_fail($sformatf({"held FLUSH of QP %0d gave its command %0d cycles after the chain's head with its context ",
                         "evicted during the hold and %0d with it kept, where a context evicted after its prefetch ",
                         "was installed must miss once and cost one cycle"}, EVICT_QP, evicted, kept));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // append_race
  // ---------------------------------------------------------------------------

  // Every accepted operation must be acknowledged, no tag may stay busy and
  // RETIRED must count every accepted operation.
  task automatic expect_all_acknowledged(string what, int limit = 1500);
    longint     start;
    longint     accepted;
    bit [63:0]  value;
    string      busy;
    int         shown;

    while (req_valid || req_queue.size() != 0)
      tick();
    start = cycle;
    while ((model.busy_count != 0 || completions_owed() != 0) && cycle < start + limit)
      tick();

    if (model.busy_count != 0) begin
      busy  = "";
      shown = 0;
      for (int t = 0; t < TAGS && shown < 6; t++)
        if (model.op_busy[t]) begin
          busy = {busy, $sformatf(" %0d (QP %0d PSN %06h)", t, model.op_qp[t], model.op_psn[t])};
          shown++;
        end
      tb_fail($sformatf("%s: %0d operations still busy %0d cycles after the last request, tags%s",
                        what, model.busy_count, limit, busy));
    end

    accepted = model.retired + model.drained + model.busy_count;
    cfg_read(REG_RETIRED, value);
    if (value[47:0] != accepted || model.drained != 0)
      tb_fail($sformatf("%s: RETIRED reads %0d of %0d accepted operations, %0d drained",
                        what, value[47:0], accepted, model.drained));
  endtask

  // planned WRITEs of one part
  typedef struct {
    int      qp;
    int      tag;
    longint  request_edge;
    longint  cpl_edge;
  } race_write_t;

  race_write_t race_plan [$];

  function automatic void race_write(int qp, int tag, longint request_edge, longint cpl_edge);
    race_write_t w;
    w.qp           = qp;
    w.tag          = tag;
    w.request_edge = request_edge;
    w.cpl_edge     = cpl_edge;
    race_plan.push_back(w);
  endfunction

  // Each WRITE of the plan transfers its descriptor and its completion at
  // the edges planned. A part that ran otherwise fails, because it did not
  // test the case it names.
  task automatic race_play(string what);
    race_write_t sorted [$];

    sorted = race_plan;
    sorted.sort(w) with (w.request_edge);
    foreach (sorted[i]) begin
      wait_cycles_until(sorted[i].request_edge - 1);
      void'(issue(OP_WRITE, sorted[i].qp, 0, 0, sorted[i].tag));
      planned[sorted[i].tag] = 1;
      schedule_cpl(sorted[i].tag, 2'd0, sorted[i].cpl_edge);
    end
    foreach (sorted[i])
      while (cycle <= sorted[i].cpl_edge + 1)
        tick();

    foreach (sorted[i])
      if (req_xfer_edge[sorted[i].tag] != sorted[i].request_edge || cpl_xfer_edge[sorted[i].tag] != sorted[i].cpl_edge)
        tb_fail($sformatf("%s: tag %0d ran with its descriptor at %0d and completion at %0d, planned %0d and %0d",
                          what, sorted[i].tag, req_xfer_edge[sorted[i].tag], cpl_xfer_edge[sorted[i].tag],
                          sorted[i].request_edge, sorted[i].cpl_edge));
    race_plan.delete();
  endtask

  task automatic race_restart();
    restart();
    bring_up();
    traffic_defaults();
    cfg_write(REG_COALESCE, {32'd200, 32'd2});
  endtask

  // QP 113 appends tag 24 in the cycle in which the word of tag 23, its
  // tail, is still held at the intake and tag 23 is offered for retire.
  task automatic race_tail_held();
    longint  c;
    bit      hung;

    setup_qp(346, 1, 24'h12_3400);
    setup_qp(113, 1, 24'hFE_1CEE);
    void'(issue(OP_WRITE, 113, 0, 0, 18));
    void'(issue(OP_WRITE, 113, 0, 0, 19));
    void'(issue(OP_WRITE, 346, 0, 0, 20));
    void'(issue(OP_WRITE, 346, 0, 0, 21));
    for (int t = 18; t < 22; t++)
      wait_tag_done(t);
    void'(issue(OP_WRITE, 346, 0, 1, 22));
    while (req_xfer_edge[22] < 0)
      tick();
    tick(20);

    c = cycle + 4;
    wait_cycles_until(c - 1);
    release_cpl(22, 1);
    race_write(113, 23, c, c + 1);
    race_write(113, 24, c + 1, c + 2);
    race_play("tail held at the intake");

    wait_retired(24, "WRITE PSN fe1cf1 appended as its tail fe1cf0 is read for retire", hung);
    expect_all_acknowledged("tail held at the intake");
  endtask

  // Every tag in bank 0. QP 209 appends P2 and P3 while five WRITEs of
  // three other QPs retire.
  task automatic race_bank_zero();
    longint  t;
    int      others [5] = '{210, 211, 212, 210, 211};
    int      p3;
    bit      hung;

    for (int q = 209; q < 213; q++)
      setup_qp(q, 1, 24'h20_0000 * (q - 208));
    t = cycle + 4;
    for (int i = 0; i < 5; i++)
      race_write(others[i], BANKS * (4 + i), t + 3 + i, t + 5 + i + (i == 4 ? 1 : 0));
    race_write(209, BANKS * 9, t + 8, t + 13);
    race_write(209, BANKS * 10, t + 10, t + 12);
    p3 = BANKS * 11;
    race_write(209, p3, t + 15, t + 17);
    race_play("every tag in bank 0");

    wait_retired(p3, "QP 209 appending with every tag in bank 0", hung);
    expect_all_acknowledged("every tag in bank 0");
  endtask

  // X is the only operation of its QP and completes lag cycles after its
  // descriptor, Y is appended offset cycles after that completion, and a
  // WRITE of another QP in the bank below completes with the descriptor of
  // X. Every combination has a QP pair of its own, so one loss shows alone.
  task automatic race_sweep();
    int     banks  [3];
    int     lags   [2] = '{1, 4};
    int     cases;
    int     x;
    int     y;
    int     z;
    int     tail_qp;
    int     other_qp;
    longint e;
    longint y_edge;
    int     missed;
    int     case_x   [$];
    int     case_y   [$];
    string  case_of  [$];

    banks = '{0, BANKS / 2, BANKS - 1};
    cases = 0;
    foreach (banks[b])
      foreach (lags[l])
        for (int offset = -4; offset <= 4; offset++) begin
          if (lags[l] + offset < 1)
            continue;
          tail_qp  = 256 + cases;
          other_qp = 384 + cases;
          setup_qp(tail_qp, 1, 24'h10_0000 + 24'h100 * cases);
          setup_qp(other_qp, 1, 24'h00_0010 + 24'h100 * cases);
          z = free_tag_in_bank((banks[b] + BANKS - 1) % BANKS, cases);
          x = free_tag_in_bank(banks[b], cases);
          y = free_tag_in_bank((banks[b] + 1) % BANKS, cases);
          void'(issue(OP_WRITE, other_qp, 0, 1, z));
          while (req_xfer_edge[z] < 0)
            tick();
          tick(6);

          e      = cycle + 4;
          y_edge = e + lags[l] + offset;
          wait_cycles_until(e - 1);
          release_cpl(z, 1);
          race_write(tail_qp, x, e, e + lags[l]);

          // one completion an edge
          race_write(tail_qp, y, y_edge, y_edge + 1 == e + lags[l] ? y_edge + 2 : y_edge + 1);
          race_play($sformatf("sweep bank %0d lag %0d offset %0d", banks[b], lags[l], offset));

          case_x.push_back(x);
          case_y.push_back(y);
          case_of.push_back($sformatf("bank %0d, completion %0d after the descriptor, append %0d after the completion",
                                      banks[b], lags[l], offset));
          cases++;
          tick(12);
        end

    tick(400);
    missed = 0;
    foreach (case_y[i])
      if (model.op_busy[case_x[i]] || model.op_busy[case_y[i]]) begin
        missed++;
        tb_fail($sformatf("append sweep, %s: tags %0d and %0d busy %s", case_of[i], case_x[i], case_y[i],
                          model.op_busy[case_x[i]] ? "both" : "for the appended WRITE"));
      end
    note($sformatf("append sweep: %0d of %0d cases lost an operation", missed, cases));
    expect_all_acknowledged("append sweep");
  endtask

  task automatic race_random();
    int qps [$];

    for (int i = 0; i < 16; i++) begin
      qps.push_back(20 + 3 * i);
      setup_qp(20 + 3 * i, 1, random_next() & 24'hFFFFFF);
    end
    write_latency_min   = 1;
    write_latency_max   = 3;
    dma_latency_min     = 1;
    dma_latency_max     = 3;
    stream_qps          = qps;
    stream_random_tags  = 1;
    stream_write_pct    = 90;
    stream_flush_pct    = 5;
    stream_fence_one_in = 0;
    stream_kind         = STREAM_MIXED;
    tick(2000);
    stream_kind = STREAM_OFF;
    expect_all_acknowledged("random run with completions 1 to 3 cycles after the descriptor");
  endtask

  // Each part starts from rst_n, so that an operation lost in one part does
  // not hold up the next.
  task automatic run_append_race();
    bring_up();
    traffic_defaults();
    cfg_write(REG_COALESCE, {32'd200, 32'd2});
    race_tail_held();
    race_restart();
    race_bank_zero();
    race_restart();
    race_sweep();
    race_restart();
    race_random();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // psn_boundary
  // ---------------------------------------------------------------------------

  // Sends the operations of one QP with the PSNs given and checks the PSNs
  // acknowledged in order, the NAK 3 PSNs and the command PSNs.
  task automatic psn_sequence(string what, int qp, bit [23:0] start, bit [23:0] psns [$],
                              bit [3:0] opcodes [$], bit [23:0] naks [$]);
    bit [23:0]  acked [$];
    bit [23:0]  nacked [$];
    bit [23:0]  commanded [$];
    bit [23:0]  expect_commands [$];
    bit [23:0]  first;
    int         count;

    setup_qp(qp, 1, start);
    watch_qp = qp;
    watch_acks.delete();
    watch_commands.delete();
    foreach (psns[i]) begin
      void'(issue(opcodes[i], qp, 0, 0, -1, 0, psns[i]));
      if (opcodes[i] != OP_WRITE)
        expect_commands.push_back(psns[i]);
      tick(random_range(1, 6));
    end
    wait_idle();
    watch_qp = -1;

    foreach (watch_acks[i]) begin
      first = watch_acks[i][87:64];
      if (watch_acks[i][3:0] == T_NAK) begin
        if (watch_acks[i][7:4] == NAK_SEQUENCE)
          nacked.push_back(first);
        continue;
      end
      count = psn_span(first, watch_acks[i][111:88]);
      for (int k = 0; k < count && k < 64; k++)
        acked.push_back(psn_add(first, k));
    end
    foreach (watch_commands[i])
      commanded.push_back(watch_commands[i][55:32]);

    if (acked != psns)
      tb_fail($sformatf("%s: ACKs cover PSNs %p, expected %p", what, acked, psns));
    if (nacked != naks)
      tb_fail($sformatf("%s: NAK 3 for PSNs %p, expected %p", what, nacked, naks));
    if (commanded != expect_commands)
      tb_fail($sformatf("%s: commands carry PSNs %p, expected %p", what, commanded, expect_commands));
  endtask

  task automatic run_psn_boundary();
    bring_up();
    traffic_defaults();
    write_latency_min = 2;
    write_latency_max = 40;
    dma_latency_min   = 2;
    dma_latency_max   = 40;

    // gap of three up to 0x400000, then in sequence
    psn_sequence("gap to 0x400000", 71, 24'h3F_FFFA,
                 '{24'h3F_FFFA, 24'h3F_FFFB, 24'h3F_FFFC, 24'h40_0000, 24'h40_0001, 24'h40_0002,
                   24'h40_0003, 24'h40_0004, 24'h40_0005},
                 '{OP_WRITE, OP_WRITE, OP_WRITE, OP_FLUSH, OP_WRITE, OP_WRITE,
                   OP_WRITE, OP_ATOMIC, OP_WRITE},
                 '{24'h40_0000});

    // same gap with a WRITE at 0x400000
    psn_sequence("WRITE after a gap to 0x400000", 72, 24'h3F_FFFA,
                 '{24'h3F_FFFA, 24'h3F_FFFB, 24'h3F_FFFC, 24'h40_0000, 24'h40_0001, 24'h40_0002,
                   24'h40_0003},
                 '{OP_WRITE, OP_WRITE, OP_WRITE, OP_WRITE, OP_WRITE, OP_WRITE, OP_FLUSH},
                 '{24'h40_0000});

    // repeat of 0xFFFFFF where 0x000000 is expected
    psn_sequence("repeat of 0xFFFFFF", 73, 24'h00_0000,
                 '{24'hFF_FFFF, 24'h00_0000, 24'h00_0001, 24'h00_0002, 24'h00_0003},
                 '{OP_WRITE, OP_WRITE, OP_WRITE, OP_FLUSH, OP_WRITE},
                 '{24'hFF_FFFF});

    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // time_wrap
  // ---------------------------------------------------------------------------

  localparam longint WRAP_LEAD_NS = 4000;

  // Waits for the ACK of one WRITE of the QP, which only the time-out can
  // send, and checks its edge against the time-out from the completion.
  task automatic expect_timeout_ack(string what, int qp, int tag, longint timeout_ns);
    longint  due;
    longint  late;
    longint  early;

    // The time inside the block lags by up to 60 ns, the table is scanned
    // once in 32 cycles and the retire follows the completion within 12.
    due   = longint'(real'(timeout_ns) / period_ns);
    early = longint'(real'(TIME_LAG_NS) / period_ns);
    late  = early + 40 + 12;
    while (cpl_xfer_edge[tag] < 0 || (model.op_busy[tag] && cycle < cpl_xfer_edge[tag] + due + 3000))
      tick();
    if (model.op_busy[tag])
      tb_fail($sformatf("%s: no ACK within %0d cycles of the completion", what, due + 3000));
    else if (last_ack_edge[qp] < cpl_xfer_edge[tag] + due - early ||
             last_ack_edge[qp] > cpl_xfer_edge[tag] + due + late)
      tb_fail($sformatf("%s: ACK %0d cycles after the completion, the time-out of %0d ns allows %0d to %0d",
                        what, last_ack_edge[qp] - cpl_xfer_edge[tag], timeout_ns, due - early, due + late));
    else
      note($sformatf("%s: ACK %0d cycles after the completion", what, last_ack_edge[qp] - cpl_xfer_edge[tag]));
  endtask

  // The NIC time counts from 2^48 - 4,000 ns through its wrap to 0.
  task automatic run_time_wrap();
    longint     wrap_edge;
    longint     time_low;
    bit [31:0]  stamp;
    bit [63:0]  value;
    int         records;
    int         p;
    int         last;

    // The step is made with rst_n low, so the block never sees the earlier
    // time and the step is not a restart from a lower value.
    ts_offset = 48'(-WRAP_LEAD_NS) - nic_time() + ts_offset;
    tick(100);
    bring_up();
    traffic_defaults();
    write_latency_min = 4;
    write_latency_max = 4;
    for (int q = 80; q < 84; q++)
      setup_qp(q, 1, 24'h00_1000 * q);
    setup_qp(43, 1, 24'h00_4300);
    cfg_write(REG_COALESCE, {32'd2000, 32'd16});
    expect_time_valid("before the NIC time wraps");

    // time-out running across the wrap
    while (nic_time() < 48'hFFFF_FFFF_FFFF - 48'd1500)
      tick();
    wrap_edge = cycle + longint'(real'(49'h1_0000_0000_0000 - 49'(nic_time())) / period_ns);
    p = issue(OP_WRITE, 80);
    expect_timeout_ack("time-out started 1,500 ns before the wrap", 80, p, 2000);

    // fresh after the stale limit
    wait_cycles_until(wrap_edge + STALE_CYCLES + 200);
    expect_time_valid($sformatf("%0d cycles after the NIC time wrapped", cycle - wrap_edge));

    // coalescing and time-out after the wrap
    p    = issue(OP_WRITE, 81);
    last = issue(OP_WRITE, 81);
    expect_timeout_ack("time-out after the wrap", 81, p, 2000);
    wait_tag_done(last, 200);
    if (ack_count[81] != 1 || last_ack_count[81] != 2)
      tb_fail($sformatf("two WRITEs after the wrap sent %0d ACKs, the last for %0d PSNs, not one for both",
                        ack_count[81], last_ack_count[81]));

    // timestamps after the wrap
    time_low = longint'(ts_time[31:0]);
    stamped_event(3, stamp, records);
    if (records == 0 || longint'(stamp) < time_low - TIME_LAG_NS || stamp > ts_time[31:0])
      tb_fail($sformatf("ECC timestamp %0d after the wrap, NIC time %0d to %0d", stamp, time_low - TIME_LAG_NS,
                        ts_time[31:0]));
    check_ecc_counters(records, 0, 0);

    // a source restarting 1 ms lower is still refused
    ts_offset = ts_offset - 48'd1_000_000;
    tick(STALE_CYCLES + 100);
    cfg_read(REG_STATUS, value);
    if (!value[3])
      tb_fail($sformatf("STATUS %016h after the NIC time went back by 1 ms, not stale", value));
    wait_idle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // time_jump
  // ---------------------------------------------------------------------------

  // One WRITE retires with its ACK pending, then the NIC time steps forward
  // past the time-out. The ACK must leave within one scan of the table once
  // the block has the new time.
  task automatic jump_after_retire(int qp, bit [31:0] timeout_ns, bit [47:0] step_ns);
    longint  step_edge;
    int      limit;
    int      p;

    cfg_write(REG_COALESCE, {timeout_ns, 32'd16});
    p = issue(OP_WRITE, qp);
    while (cpl_xfer_edge[p] < 0 || cycle < cpl_xfer_edge[p] + 200)
      tick();
    if (!model.op_busy[p]) begin
      tb_fail($sformatf("time-out %0d ns: ACK sent before the NIC time stepped", timeout_ns));
      return;
    end

    step_edge = cycle;
    ts_offset = ts_offset + step_ns;
    limit     = int'(real'(TIME_LAG_NS) / period_ns) + 40;
    while (model.op_busy[p] && cycle < step_edge + 3000)
      tick();
    if (model.op_busy[p])
      tb_fail($sformatf("time-out %0d ns, NIC time stepped by %0d ns: no ACK within 3000 cycles",
                        timeout_ns, step_ns));
    else if (last_ack_edge[qp] > step_edge + limit)
      tb_fail($sformatf("time-out %0d ns, NIC time stepped by %0d ns: ACK %0d cycles after the step, limit %0d",
                        timeout_ns, step_ns, last_ack_edge[qp] - step_edge, limit));
    else
      note($sformatf("time-out %0d ns, step %0d ns: ACK %0d cycles after the step",
                     timeout_ns, step_ns, last_ack_edge[qp] - step_edge));
  endtask

  task automatic run_time_jump();
    bring_up();
    traffic_defaults();
    write_latency_min = 4;
    write_latency_max = 4;
    setup_qp(90, 1, 24'h00_9000);
    setup_qp(91, 1, 24'h00_9100);
    expect_time_valid("before the steps");

    jump_after_retire(90, 32'd2000, 48'h1_0000_0000 + 48'd1000);
    jump_after_retire(91, 32'hFFFF_F000, 48'hFFFF_F000 + 48'd5000);
    expect_time_valid("after the steps");

    // an ACK still held by the long time-out leaves under the short one
    cfg_write(REG_COALESCE, COALESCE_RESET);
    wait_idle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // fence_latency
  // ---------------------------------------------------------------------------

  // A FLUSH or ATOMIC WRITE waits for one WRITE, whose completion is held
  // 150 cycles. A WRITE of its own QP retires first, so that its context is
  // warm. Edges are counted as in dma_latency.
  task automatic measure_fenced(bit [3:0] opcode, int writer_qp, int fenced_qp, bit fence, output int cycles);
    int      w;
    int      f;
    int      b;
    longint  start;

    b = issue(OP_WRITE, fenced_qp, 0, 1);
    w = issue(OP_WRITE, writer_qp, 0, 1);
    f = issue(opcode, fenced_qp, fence);
    tick(4);
    release_cpl(b, 2);
    while (req_xfer_edge[f] < 0 || model.op_busy[b])
      tick();
    start = req_xfer_edge[f];

    while (cycle < start + 150 || cycle - last_any_xfer < 20 || dma_valid === 1'b1 || ack_valid === 1'b1)
      tick();
    if (dma_present_edge[f] >= 0)
      tb_fail($sformatf("tag %0d gave its command before the WRITE it waits for completed", f));

    release_cpl(w, 1);
    start = cycle;
    while (dma_present_edge[f] < 0 && cycle - start < 200)
      tick();
    cycles = dma_present_edge[f] < 0 ? 9999 : int'(dma_present_edge[f] - cpl_xfer_edge[w]);
    wait_idle();
  endtask

  task automatic run_fence_latency();
    bit [3:0]  opcodes [2] = '{OP_FLUSH, OP_ATOMIC};
    string     names   [2] = '{"FLUSH", "ATOMIC WRITE"};
    int        writers [3] = '{95, 96, 96};
    bit        fences  [3] = '{1, 1, 0};
    string     cases   [3] = '{"fenced, freed by a WRITE of another QP", "fenced, behind a WRITE of its QP",
                               "behind a WRITE of its QP"};
    int        cycles;

    bring_up();
    setup_qp(95, 1, 24'h00_0950);
    setup_qp(96, 1, 24'h00_0960);
    cfg_write(REG_COALESCE, {32'd200, 32'd16});
    traffic_defaults();
    dma_latency_min = 20;
    dma_latency_max = 20;

    foreach (opcodes[i])
      foreach (cases[k]) begin
        measure_fenced(opcodes[i], writers[k], 96, fences[k], cycles);
        $display("fence_latency %s %s: command %0d cycles after the completion", names[i], cases[k], cycles);
        if (cycles > 9)
          tb_fail($sformatf("%s %s: command %0d cycles after the completion, above 9", names[i], cases[k], cycles));
      end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  function automatic longint watchdog_for(string name);
    case (name)
      "workload":     return 40000;
      "random_even":  return 30000 + RANDOM_WINDOW;
      "backpressure": return 30000;
      "ecc":          return 60000;
      "tail_table":   return 12000;
      default:        return 25000;
    endcase
  endfunction

  task automatic run_named(string name);
    case (name)
      "workload":        run_sustained(0, 0, SUSTAINED_WINDOW);
      "random_even":     run_sustained(1, 1, RANDOM_WINDOW);
      "peak":            run_peak();
      "dma_latency":     run_dma_latency();
      "ordering":        run_ordering();
      "qp_setup":        run_qp_setup();
      "ecc":             run_ecc();
      "protocol":        run_protocol();
      "backpressure":    run_backpressure();
      "reset_clk":       run_reset_clk();
      "reset_ts":        run_reset_ts();
      "drain":           run_drain();
      "coalesce_table":  run_coalesce_table();
      "tail_table":      run_tail_table();
      "buffer_slots":    run_buffer_slots();
      "walk_append":     run_walk_append();
      "ecc_banks":       run_ecc_banks();
      "pick_order":      run_pick_order();
      "time_steps":      run_time_steps();
      "link_neighbour":  run_link_neighbour();
      "pick_neighbour":  run_pick_neighbour();
      "held_context":    run_held_context();
      "held_setup":      run_held_setup();
      "held_fatal":      run_held_fatal();
      "held_reset":      run_held_reset();
      "held_evict":      run_held_evict();
      "append_race":     run_append_race();
      "psn_boundary":    run_psn_boundary();
      "time_wrap":       run_time_wrap();
      "time_jump":       run_time_jump();
      "fence_latency":   run_fence_latency();
      default:           tb_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +then= takes one test or several separated by commas.
  function automatic void split_names(string text, ref string names [$]);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > from)
          names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // A second test of the run starts from rst_n, with the testbench state of
  // a fresh run.
  task automatic restart();
    assert_rst();
    tick(2);

    // Return the NIC time to its base while rst_n is low, and let several
    // snapshots pass, so that the block starts from the new time.
    if (ts_offset != 0) begin
      ts_offset = '0;
      tick(100);
    end
    pool_reset();
    drop_held();
    cpl_schedule.delete();
    traffic_defaults();
    fatal_edge = -1;
    for (int q = 0; q < QPS; q++) begin
      send_psn[q]       = '0;
      last_ack_edge[q]  = -1;
      last_ack_count[q] = 0;
      ack_count[q]      = 0;
    end
  endtask

  initial begin : main
    rst_n                = 0;
    req_valid            = 0;
    cpl_valid            = 0;
    dma_ready            = 1;
    ack_ready            = 1;
    scan_en              = 0;
    scan_in              = '0;
    req_abort            = 0;
    cycle                = 0;
    tb_errors            = 0;
    next_op_id           = 0;
    next_config_id       = 0;
    reset_low_edge       = -1;
    reset_high_edge      = -1;
    ready_rise_edge      = -1;
    rst_sampled          = 1;
    reset_registered     = 0;
    dma_pending          = 0;
    ack_pending          = 0;
    first_req_ready_edge = -1;
    first_cpl_ready_edge = -1;
    last_req_xfer        = -1;
    last_cpl_xfer        = -1;
    last_config_xfer     = -1;
    last_response_edge   = -1;
    enable_config_id     = -1;
    unknown_edge         = -1;
    ack_descriptors      = 0;
    fatal_edge           = -1;
    watch_qp             = -1;
    window_from          = -1;
    window_to            = -1;
    window_psns          = 0;
    window_full_rate     = 0;
    window_misses        = 0;
    pool_reset();
    traffic_defaults();
    memory_fault_pkg::clear();
    held_count            = 0;
    last_any_xfer         = -1;
    first_cpl_after_reset = -1;
    for (int t = 0; t < TAGS; t++) begin
      held[t]             = 0;
      planned[t]          = 0;
      hold_command[t]     = 0;
      req_xfer_edge[t]    = -1;
      cpl_xfer_edge[t]    = -1;
      dma_present_edge[t] = -1;
    end
    for (int q = 0; q < QPS; q++) begin
      send_psn[q]       = '0;
      last_ack_edge[q]  = -1;
      last_ack_count[q] = 0;
      ack_count[q]      = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    transcript = $test$plusargs("transcript");
    random_seed(seed);
    if (transcript)
      $display("TX 0 TSRST");

    if ($value$plusargs("then=%s", then_list))
      split_names(then_list, then_names);
    watchdog_cycles = watchdog_for(test_name);
    foreach (then_names[i])
      watchdog_cycles += watchdog_for(then_names[i]);

    run_named(test_name);
    foreach (then_names[i]) begin
      wait_idle(8000);
      restart();
      test_name = then_names[i];
      run_named(test_name);
    end

    wait_idle(8000);
    finish_run();
  end

endmodule
