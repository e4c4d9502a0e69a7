// ---------------------------------------------------------------------------
// retire_model.sv    port-level reference model and scoreboard
// ---------------------------------------------------------------------------

package retire_model_pkg;

  import retire_tb_pkg::*;

  localparam int RESULTS = 1024;

  typedef struct {
    bit [3:0]   kind;
    bit [15:0]  register_address;
    bit [3:0]   statuses;
    bit [63:0]  data;
    bit [63:0]  mask;
    int         id;
    bit         deferred;
    bit [63:0]  setup;
  } response_t;

  typedef struct {
    bit [11:0]  tag;
    bit [3:0]   syndrome;
    bit [8:0]   qp;
    bit [23:0]  psn;
  } reject_t;

  typedef struct {
    bit [11:0]  tag;
    bit [15:0]  syndromes;
  } cpl_error_t;

  class retire_model;

    // ---------------------------------------------------------------------------
    // Block state
    // ---------------------------------------------------------------------------

    longint     cycle;
    int         errors;
    bit         ops_enable;
    bit         fatal;
    bit [63:0]  coalesce;
    bit [63:0]  inject;
    bit         time_known;
    bit         time_valid;
    bit         time_stale;

    longint     retired;
    longint     drained;
    longint     rejected;
    longint     cpl_errors;
    longint     cpl_discarded;

    // ---------------------------------------------------------------------------
    // Queue pairs
    // ---------------------------------------------------------------------------

    bit         qp_enabled          [QPS];
    bit         qp_draining         [QPS];
    bit         qp_setup_pending    [QPS];
    bit         qp_sequence_unknown [QPS];
    bit [23:0]  qp_arrival_psn      [QPS];
    bit [3:0]   qp_nak_expected     [QPS];
    int         qp_head             [QPS];
    int         qp_tail             [QPS];
    int         qp_count            [QPS];
    longint     qp_nak_cycle        [QPS];
    bit [23:0]  qp_bad_psn          [QPS][$];

    // ---------------------------------------------------------------------------
    // Operations by tag
    // ---------------------------------------------------------------------------

    bit         op_busy          [TAGS];
    int         op_next          [TAGS];
    bit [3:0]   op_code          [TAGS];
    bit         op_fenced        [TAGS];
    bit [8:0]   op_qp            [TAGS];
    bit [23:0]  op_psn           [TAGS];
    bit [63:0]  op_address       [TAGS];
    bit [63:0]  op_operand       [TAGS];
    longint     op_sequence      [TAGS];
    longint     op_cpl_cycle     [TAGS];
    longint     op_command_cycle [TAGS];
    longint     op_command_xfer  [TAGS];
    longint     op_epoch         [TAGS];

    longint     next_sequence;
    longint     current_epoch;
    int         busy_count;
    int         fenced_busy;
    int         fatal_tag_expected;
    int         stalled_fence;
    int         stalled_behind;
    int         atomic_poisoned_tag;

    // ---------------------------------------------------------------------------
    // Expected descriptors and results
    // ---------------------------------------------------------------------------

    response_t   responses      [$];
    reject_t     rejects        [$];
    cpl_error_t  cpl_error_list [$];
    int          freed          [$];

    bit          result_done    [RESULTS];
    bit [1:0]    result_status  [RESULTS];
    bit [63:0]   result_data    [RESULTS];

    int          last_count;

    function new();
      errors = 0;
      cycle  = 0;
      clear();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 60)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // ---------------------------------------------------------------------------
    // Reset
    // ---------------------------------------------------------------------------

    function void clear();
      ops_enable          = 0;
      fatal               = 0;
      coalesce            = COALESCE_RESET;
      inject              = '0;
      time_known          = 0;
      time_valid          = 0;
      time_stale          = 0;
      retired             = 0;
      drained             = 0;
      rejected            = 0;
      cpl_errors          = 0;
      cpl_discarded       = 0;
      next_sequence       = 0;
      current_epoch       = 0;
      busy_count          = 0;
      fenced_busy         = 0;
      fatal_tag_expected  = -1;
      atomic_poisoned_tag = -1;
      stalled_fence       = -1;
      stalled_behind      = 0;

      for (int q = 0; q < QPS; q++) begin
        qp_enabled[q]          = 0;
        qp_draining[q]         = 0;
        qp_setup_pending[q]    = 0;
        qp_sequence_unknown[q] = 0;
        qp_arrival_psn[q]      = '0;
        qp_nak_expected[q]     = '0;
        qp_head[q]             = -1;
        qp_tail[q]             = -1;
        qp_count[q]            = 0;
        qp_nak_cycle[q]        = -1;
        qp_bad_psn[q].delete();
      end

      for (int t = 0; t < TAGS; t++) begin
        op_busy[t]          = 0;
        op_next[t]          = -1;
        op_cpl_cycle[t]     = -1;
        op_command_cycle[t] = -1;
        op_command_xfer[t]  = -1;
      end

      for (int i = 0; i < RESULTS; i++)
        result_done[i] = 0;

      responses.delete();
      rejects.delete();
      cpl_error_list.delete();
      freed.delete();
    endfunction

    // ---------------------------------------------------------------------------
    // Operation state queries
    // ---------------------------------------------------------------------------

    function int effective_limit();
      int limit;
      limit = int'(coalesce[4:0]);
      if (limit == 0)
        limit = 1;
      if (limit > 16)
        limit = 16;
      return limit;
    endfunction

    // A FLUSH or ATOMIC WRITE whose command was never issued drains without a
    // completion once its QP is disabled.
    function bit drains_unissued(int tag);
      bit [8:0] q;
      q = op_qp[tag];
      return op_code[tag] != OP_WRITE && op_command_xfer[tag] < 0 &&
             (qp_draining[q] || qp_nak_expected[q] != 0);
    endfunction

    function bit completed(int tag);
      return op_cpl_cycle[tag] >= 0 && op_cpl_cycle[tag] < cycle;
    endfunction

    function bit ready(int tag);
      return completed(tag) || drains_unissued(tag);
    endfunction

    // The tag of a done operation whose earlier operations are all done may
    // already be free: the block frees it at the retire, before the ACK.
    function bit retire_possible(int tag);
      int t;
      if (!completed(tag))
        return 0;
      t = qp_head[op_qp[tag]];
      while (t >= 0 && t != tag) begin
        if (!ready(t))
          return 0;
        t = op_next[t];
      end
      return 1;
    endfunction

    // Epochs are counted without wrapping. A fence four epochs ahead of the
    // oldest one waits at acceptance until that epoch is empty. The block may
    // already have retired or drained the ready operations at the head of a
    // QP, before their ACK or DRAINED descriptor is sent, so those don't hold
    // the fence.
    //
    // Epochs never fall along a QP's list, so the first operation that is not
    // ready decides for its QP. This walks each QP once, where a search by tag
    // walked a list for every busy tag and took half the bench's run time.
    function bit fence_waits(int tag);
      longint  oldest;
      int      t;
      oldest = op_epoch[tag] - 4;
      for (int q = 0; q < QPS; q++) begin
        t = qp_head[q];
        if (t < 0 || op_epoch[t] > oldest)
          continue;
        while (t >= 0 && ready(t))
          t = op_next[t];
        if (t >= 0 && t != tag && op_epoch[t] <= oldest)
          return 1;
      end
      return 0;
    endfunction

    function bit qp_all_ready(int q);
      int t;
      t = qp_head[q];
      while (t >= 0) begin
        if (!ready(t))
          return 0;
        t = op_next[t];
      end
      return 1;
    endfunction

    function void check_fence(int tag, string where);
      for (int t = 0; t < TAGS; t++)
        if (op_busy[t] && op_sequence[t] < op_sequence[tag] && !ready(t))
          fail($sformatf("%s of fenced tag %0d (QP %0d PSN %06h) before earlier tag %0d (QP %0d PSN %06h) was done",
                         where, tag, op_qp[tag], op_psn[tag], t, op_qp[t], op_psn[t]));
    endfunction

    // ---------------------------------------------------------------------------
    // Completion stream
    // ---------------------------------------------------------------------------

    function void on_completion(bit [127:0] c);
      int tag;
      tag = int'(c[15:4]);

      if (fatal || !ops_enable) begin
        cpl_discarded++;
        return;
      end

      if (tag >= TAGS)
        expect_cpl_error(tag, CPE_TAG_RANGE);
      else if (!op_busy[tag])
        expect_cpl_error(tag, CPE_NOT_BUSY);
      else if (op_cpl_cycle[tag] >= 0 && retire_possible(tag))
        expect_cpl_error(tag, CPE_UNEXPECTED, CPE_NOT_BUSY);
      else if (op_cpl_cycle[tag] >= 0)
        expect_cpl_error(tag, CPE_UNEXPECTED);
      else if (op_code[tag] != OP_WRITE && op_command_xfer[tag] < 0)
        expect_cpl_error(tag, CPE_UNEXPECTED);
      else
        op_cpl_cycle[tag] = cycle;
    endfunction

    function void expect_cpl_error(int tag, bit [3:0] syndrome, bit [3:0] other = 0);
      cpl_error_t e;
      e.tag       = tag[11:0];
      e.syndromes = '0;
      e.syndromes[syndrome] = 1'b1;
      if (other != 0)
        e.syndromes[other] = 1'b1;
      cpl_error_list.push_back(e);
      cpl_errors++;
    endfunction

    // ---------------------------------------------------------------------------
    // Request stream
    // ---------------------------------------------------------------------------

    // Returns 0 for an accepted operation, the REJECT syndrome for a refused
    // one and -1 for a configuration packet.
    function int on_request(bit [255:0] d, int id);
      bit [3:0]   opcode;
      int         tag;
      bit [8:0]   q;
      bit [23:0]  psn;
      bit [3:0]   syndrome;
      reject_t    r;

      opcode = d[3:0];
      check_intake_stall(d);
      if (opcode == OP_CFG_WRITE || opcode == OP_CFG_READ) begin
        on_config(d, id);
        return -1;
      end

      tag = int'(d[19:8]);
      q   = d[40:32];
      psn = d[87:64];

      if (fatal)
        syndrome = REJ_FATAL;
      else if (!ops_enable)
        syndrome = REJ_DISABLED;
      else if (opcode > OP_ATOMIC)
        syndrome = REJ_OPCODE;
      else if (tag >= TAGS)
        syndrome = REJ_TAG_RANGE;
      else if (op_busy[tag])
        syndrome = REJ_TAG_BUSY;
      else if (!qp_enabled[q] && !qp_draining[q])
        syndrome = REJ_QP;
      else
        syndrome = 0;

      if (syndrome == REJ_TAG_BUSY && retire_possible(tag))
        fail($sformatf("testbench reused tag %0d after its retire could have freed it, before its ACK", tag));
      if (qp_setup_pending[q] && (syndrome == 0 || syndrome == REJ_QP))
        fail($sformatf("testbench sent an operation for QP %0d while its set-up was unresolved", q));

      if (syndrome != 0) begin
        r.tag      = d[19:8];
        r.syndrome = syndrome;
        r.qp       = q;
        r.psn      = psn;
        rejects.push_back(r);
        rejected++;
        return int'(syndrome);
      end

      psn = full_psn(qp_arrival_psn[q], psn);

      op_busy[tag]          = 1;
      op_next[tag]          = -1;
      op_code[tag]          = opcode;
      op_fenced[tag]        = d[4];
      op_qp[tag]            = q;
      op_psn[tag]           = psn;
      op_address[tag]       = d[159:96];
      op_operand[tag]       = d[223:160];
      op_sequence[tag]      = next_sequence;
      op_cpl_cycle[tag]     = -1;
      op_command_cycle[tag] = -1;
      op_command_xfer[tag]  = -1;

      if (qp_tail[q] >= 0)
        op_next[qp_tail[q]] = tag;
      else
        qp_head[q] = tag;
      qp_tail[q] = tag;
      qp_count[q]++;
      busy_count++;
      next_sequence++;

      // a drained operation has no PSN check
      if (psn != qp_arrival_psn[q] && !qp_draining[q] && qp_nak_expected[q] == 0)
        qp_bad_psn[q].push_back(psn);
      qp_arrival_psn[q] = psn + 1;

      if (op_fenced[tag]) begin
        current_epoch++;
        fenced_busy++;
      end
      op_epoch[tag] = current_epoch;
      if (op_fenced[tag] && fence_waits(tag)) begin
        stalled_fence  = tag;
        stalled_behind = 0;
      end
      return 0;
    endfunction

    // The ROB word keeps PSN bits 21:0 only. The full PSN is the one nearest
    // the expected PSN with those bits, which is exact for a gap below 2^21.
    function bit [23:0] full_psn(bit [23:0] expected, bit [23:0] psn);
      bit [21:0] difference;
      difference = psn[21:0] - expected[21:0];
      return expected + {{2{difference[21]}}, difference};
    endfunction

    // The intake queue takes at most four descriptors behind a waiting
    // fourth fence.
    function void check_intake_stall(bit [255:0] d);
      if (stalled_fence < 0)
        return;
      if (!op_busy[stalled_fence] || !fence_waits(stalled_fence)) begin
        stalled_fence = -1;
        stalled_behind = 0;
      end
      else begin
        stalled_behind++;
        if (stalled_behind > 4)
          fail($sformatf("descriptor %064h is the %0dth taken behind the waiting fourth fence (tag %0d)",
                         d, stalled_behind, stalled_fence));
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Configuration packets
    // ---------------------------------------------------------------------------

    function void on_config(bit [255:0] d, int id);
      response_t  r;
      bit [15:0]  register_address;
      bit [63:0]  data;
      bit         write;

      register_address = d[47:32];
      data     = d[127:64];
      write    = d[3:0] == OP_CFG_WRITE;

      r.kind     = write ? T_CFG_WRITE_RSP : T_CFG_READ_RSP;
      r.register_address = register_address;
      r.statuses = 4'b0001;
      r.data     = '0;
      r.mask     = '1;
      r.id       = id;
      r.deferred = 0;
      r.setup    = '0;

      if (write) begin
        if (register_address == REG_CONTROL)
          ops_enable = data[0];
        else if (register_address == REG_COALESCE)
          coalesce = data & COALESCE_MASK;
        else if (register_address == REG_INJECT)
          inject = data & INJECT_MASK;
        else if (register_address == REG_QP_SETUP)
          predict_setup(data, r);
        else if (register_address >= REG_ECC_RECORD && register_address < REG_ECC_RECORD + 2 * RECORDS && register_address[0] == 0)
          r.statuses = 4'b0001;
        else
          r.statuses = 4'b0100;
      end else begin
        predict_read(register_address, r);
      end
      responses.push_back(r);
    endfunction

    function void predict_read(bit [15:0] register_address, ref response_t r);
      case (register_address)
        REG_CONTROL: begin
          r.data = {63'b0, ops_enable};
        end
        REG_STATUS: begin
          r.data[0] = 1'b1;
          r.data[1] = fatal;
          r.data[2] = time_valid;
          r.data[3] = time_stale;
          if (!time_known)
            r.mask[3:2] = 2'b00;
          if (fenced_busy != 0)
            r.mask[6:4] = 3'b000;
        end
        REG_COALESCE: begin
          r.data = coalesce;
        end
        REG_INJECT: begin
          r.data = inject;
          r.mask = ~INJECT_MODE;
        end
        REG_QP_SETUP: begin
          r.statuses = 4'b0101;
          r.mask     = '0;
        end
        REG_RETIRED, REG_REJECTED, REG_CPL_ERRORS, REG_CPL_DISCARDED: begin
          r.mask = 64'hFFFF_0000_0000_0000;
        end
        REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_ECC_LOST: begin
          r.mask = 64'hFFFF_FFFF_FFFF_0000;
        end
        default: begin
          if (register_address >= REG_ECC_RECORD && register_address < REG_ECC_RECORD + 2 * RECORDS) begin
            if (register_address[0] == 0)
              r.mask = 64'hFFFF_FE00_0000_0000;
            else
              r.mask = 64'hFFFF_FFFF_0000_0000;
          end else begin
            r.statuses = 4'b0100;
          end
        end
      endcase
    endfunction

    function void predict_setup(bit [63:0] data, ref response_t r);
      bit [8:0] q;
      q = data[8:0];

      if (qp_setup_pending[q]) begin
        fail($sformatf("testbench sent a second set-up of QP %0d while the first was unresolved", q));
        r.statuses = 4'b0011;
        return;
      end

      if (qp_count[q] == 0 && qp_nak_expected[q] == 0) begin
        apply_setup(data);
        r.statuses = 4'b0001;
      end else if (!qp_all_ready(q) || qp_nak_expected[q] != 0) begin
        r.statuses = 4'b0010;
      end else begin
        r.statuses = 4'b0011;
        r.deferred = 1;
        r.setup    = data;
        qp_setup_pending[q] = 1;
      end
    endfunction

    function void apply_setup(bit [63:0] data);
      bit [8:0] q;
      q = data[8:0];
      qp_enabled[q]          = data[16];
      qp_draining[q]         = 0;
      qp_arrival_psn[q]      = data[63:40];
      qp_sequence_unknown[q] = 0;
      qp_bad_psn[q].delete();
    endfunction

    function void on_response(bit [127:0] a);
      response_t  r;
      bit [1:0]   status;
      bit [63:0]  data;
      int         slot;

      if (responses.size() == 0) begin
        fail($sformatf("configuration response with no packet outstanding: %032h", a));
        return;
      end
      r      = responses.pop_front();
      status = a[49:48];
      data   = a[127:64];
      slot   = r.id % RESULTS;

      if (a[3:0] != r.kind || a[47:32] != r.register_address)
        fail($sformatf("response %032h, expected type %0d for register_address %04h", a, r.kind, r.register_address));
      if (a[31:4] != 0 || a[63:50] != 0)
        fail($sformatf("response %032h has reserved bits set", a));
      if (!r.statuses[status])
        fail($sformatf("register_address %04h answered status %0d, expected one of %04b", r.register_address, status, r.statuses));
      if (r.kind == T_CFG_WRITE_RSP || status != ST_DONE) begin
        if (data != 0)
          fail($sformatf("register_address %04h response carries data %016h, expected 0", r.register_address, data));
      end else if ((data & r.mask) != (r.data & r.mask)) begin
        fail($sformatf("register_address %04h read %016h, expected %016h under mask %016h",
                       r.register_address, data, r.data, r.mask));
      end

      if (r.deferred) begin
        qp_setup_pending[r.setup[8:0]] = 0;
        if (status == ST_DONE)
          apply_setup(r.setup);
      end

      if (r.id >= 0) begin
        result_done[slot]   = 1;
        result_status[slot] = status;
        result_data[slot]   = data;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // DMA command stream
    // ---------------------------------------------------------------------------

    function void on_command(bit [255:0] d);
      int          tag;
      int          t;
      bit [8:0]    q;
      bit [255:0]  expected;

      tag = int'(d[15:4]);
      if (fatal)
        fail($sformatf("DMA command %064h in the fatal state", d));
      if (tag >= TAGS || !op_busy[tag] || op_code[tag] == OP_WRITE) begin
        fail($sformatf("DMA command %064h for no FLUSH or ATOMIC WRITE in flight", d));
        return;
      end
      if (op_command_cycle[tag] >= 0) begin
        fail($sformatf("second DMA command for tag %0d", tag));
        return;
      end
      op_command_cycle[tag] = cycle;
      q = op_qp[tag];

      expected = make_dma(op_code[tag] == OP_FLUSH ? 4'd1 : 4'd2, tag[11:0], q, op_psn[tag],
                          op_address[tag], op_operand[tag]);
      if (d != expected)
        fail($sformatf("DMA command %064h, expected %064h", d, expected));
      if (qp_draining[q])
        fail($sformatf("DMA command for tag %0d of disabled QP %0d", tag, q));
      if (tag == atomic_poisoned_tag)
        fail($sformatf("DMA command for tag %0d after an uncorrectable atomic-buffer word", tag));

      t = qp_head[q];
      while (t >= 0 && t != tag) begin
        if (!completed(t))
          fail($sformatf("DMA command for tag %0d (QP %0d PSN %06h) before earlier PSN %06h was done",
                         tag, q, op_psn[tag], op_psn[t]));
        t = op_next[t];
      end

      if (op_fenced[tag])
        check_fence(tag, "DMA command");
    endfunction

    function void on_command_transfer(bit [255:0] d);
      int tag;
      tag = int'(d[15:4]);
      if (tag < TAGS && op_busy[tag])
        op_command_xfer[tag] = cycle;
    endfunction

    // ---------------------------------------------------------------------------
    // ACK stream
    // ---------------------------------------------------------------------------

    function void on_ack(bit [127:0] a);
      bit [3:0] kind;
      kind       = a[3:0];
      last_count = 0;

      if (kind <= T_FATAL && (a[31:20] != 0 || a[63:41] != 0 || a[127:112] != 0))
        fail($sformatf("ACK stream descriptor %032h has reserved bits set", a));

      case (kind)
        T_ACK:            cover_range(a, 0);
        T_DRAINED:        cover_range(a, 1);
        T_NAK:            on_nak(a);
        T_REJECT:         on_reject(a);
        T_CPL_ERROR:      on_cpl_error(a);
        T_FATAL:          on_fatal(a);
        T_CFG_WRITE_RSP:  on_response(a);
        T_CFG_READ_RSP:   on_response(a);
        default:          fail($sformatf("ACK stream descriptor of unknown type: %032h", a));
      endcase
    endfunction

    function void cover_range(bit [127:0] a, bit is_drained);
      bit [8:0]   q;
      bit [23:0]  first;
      bit [23:0]  last;
      int         count;
      int         tag;
      int         next_tag;
      string      name;

      q     = a[40:32];
      first = a[87:64];
      last  = a[111:88];
      count = psn_span(first, last);
      name  = is_drained ? "DRAINED" : "ACK";
      last_count = count;

      if (is_drained && !qp_draining[q])
        fail($sformatf("DRAINED %032h for QP %0d, which was not disabled by an error", a, q));
      if (!is_drained && qp_draining[q])
        fail($sformatf("ACK %032h for QP %0d after its disable", a, q));
      if (count > effective_limit())
        fail($sformatf("%s covers %0d PSNs, above the coalescing limit %0d", name, count, effective_limit()));
      if (count > qp_count[q]) begin
        fail($sformatf("%s %032h covers %0d PSNs but QP %0d has %0d in flight", name, a, count, q, qp_count[q]));
        count = qp_count[q];
      end

      tag = qp_head[q];
      for (int i = 0; i < count; i++) begin
        if (op_psn[tag] != psn_add(first, i))
          fail($sformatf("%s %032h: PSN %06h of QP %0d is next in order", name, a, op_psn[tag], q));

        if (is_drained ? !ready(tag) : !completed(tag))
          fail($sformatf("%s covers tag %0d (QP %0d PSN %06h) before its completion", name, tag, q, op_psn[tag]));
        if (!is_drained && op_code[tag] != OP_WRITE && op_command_xfer[tag] < 0)
          fail($sformatf("ACK covers tag %0d (QP %0d PSN %06h) with no DMA command", tag, q, op_psn[tag]));
        if ((op_code[tag] != OP_WRITE || op_fenced[tag]) && i != count - 1)
          fail($sformatf("%s %032h merges past the %s at PSN %06h", name, a,
                         op_code[tag] == OP_FLUSH ? "FLUSH" : op_code[tag] == OP_ATOMIC ? "ATOMIC WRITE" : "fenced WRITE",
                         op_psn[tag]));
        if (op_fenced[tag])
          check_fence(tag, name);

        next_tag     = op_next[tag];
        op_busy[tag] = 0;
        op_next[tag] = -1;
        freed.push_back(tag);
        busy_count--;
        if (op_fenced[tag])
          fenced_busy--;
        qp_count[q]--;
        tag = next_tag;
      end

      qp_head[q] = tag;
      if (tag < 0)
        qp_tail[q] = -1;

      if (is_drained)
        drained += count;
      else
        retired += count;
    endfunction

    function void on_nak(bit [127:0] a);
      bit [8:0]   q;
      bit [3:0]   syndrome;
      bit [23:0]  psn;
      int         index;

      q        = a[40:32];
      syndrome = a[7:4];
      psn      = a[87:64];

      if (syndrome == NAK_SEQUENCE) begin
        index = -1;
        for (int i = 0; i < qp_bad_psn[q].size(); i++)
          if (qp_bad_psn[q][i] == psn && index < 0)
            index = i;
        if (index < 0 && !qp_sequence_unknown[q])
          fail($sformatf("NAK out of sequence %032h for an operation that was in sequence", a));
        if (index >= 0)
          qp_bad_psn[q].delete(index);
        qp_sequence_unknown[q] = 1;
        return;
      end

      if (syndrome != NAK_CONTEXT && syndrome != NAK_ATOMIC) begin
        fail($sformatf("NAK with unknown syndrome: %032h", a));
        return;
      end
      if (qp_nak_expected[q] != syndrome) begin
        fail($sformatf("unexpected NAK %032h for QP %0d", a, q));
        return;
      end
      if (qp_count[q] == 0) begin
        fail($sformatf("NAK %032h for QP %0d with nothing in flight", a, q));
      end else begin
        if (op_psn[qp_head[q]] != psn)
          fail($sformatf("NAK %032h names PSN %06h, but the oldest operation not acknowledged is %06h",
                         a, psn, op_psn[qp_head[q]]));
        if (syndrome == NAK_ATOMIC && op_code[qp_head[q]] == OP_WRITE)
          fail($sformatf("NAK for an atomic-buffer word names a WRITE: %032h", a));
      end
      qp_nak_expected[q] = 0;
      qp_enabled[q]      = 0;
      qp_draining[q]     = 1;
      qp_nak_cycle[q]    = cycle;
      qp_bad_psn[q].delete();
    endfunction

    function void on_reject(bit [127:0] a);
      int index;
      index = -1;
      for (int i = 0; i < rejects.size() && index < 0; i++)
        if (rejects[i].tag == a[19:8] && rejects[i].syndrome == a[7:4] &&
            rejects[i].qp == a[40:32] && rejects[i].psn == a[87:64])
          index = i;
      if (index < 0)
        fail($sformatf("unexpected REJECT %032h", a));
      else
        rejects.delete(index);
    endfunction

    function void on_cpl_error(bit [127:0] a);
      int index;
      index = -1;
      for (int i = 0; i < cpl_error_list.size() && index < 0; i++)
        if (cpl_error_list[i].tag == a[19:8] && cpl_error_list[i].syndromes[a[7:4]])
          index = i;
      if (index < 0)
        fail($sformatf("unexpected CPL_ERROR %032h", a));
      else
        cpl_error_list.delete(index);
    endfunction

    function void on_fatal(bit [127:0] a);
      int tag;
      tag = int'(a[19:8]);
      if (fatal_tag_expected < 0 || tag != fatal_tag_expected)
        fail($sformatf("unexpected FATAL %032h", a));
      else if (!op_busy[tag] || !completed(tag))
        fail($sformatf("FATAL for tag %0d, which was not ready to retire", tag));
      fatal              = 1;
      fatal_tag_expected = -1;
    endfunction

    // ---------------------------------------------------------------------------
    // End of run
    // ---------------------------------------------------------------------------

    function void finish_check();
      if (!fatal && busy_count != 0) begin
        int shown;
        shown = 0;
        fail($sformatf("%0d operations were never retired or drained", busy_count));
        for (int t = 0; t < TAGS && shown < 8; t++)
          if (op_busy[t]) begin
            fail($sformatf("  tag %0d QP %0d PSN %06h opcode %0d completion %0d command %0d",
                           t, op_qp[t], op_psn[t], op_code[t], op_cpl_cycle[t], op_command_xfer[t]));
            shown++;
          end
      end
      if (responses.size() != 0)
        fail($sformatf("%0d configuration packets were never answered", responses.size()));
      if (rejects.size() != 0)
        fail($sformatf("%0d REJECT descriptors never arrived, first for tag %0d syndrome %0d",
                       rejects.size(), rejects[0].tag, rejects[0].syndrome));
      if (cpl_error_list.size() != 0)
        fail($sformatf("%0d CPL_ERROR descriptors never arrived, first for tag %0d syndromes %04h",
                       cpl_error_list.size(), cpl_error_list[0].tag, cpl_error_list[0].syndromes));
      if (fatal_tag_expected >= 0)
        fail($sformatf("FATAL for tag %0d never arrived", fatal_tag_expected));
      for (int q = 0; q < QPS; q++) begin
        if (qp_nak_expected[q] != 0)
          fail($sformatf("NAK syndrome %0d for QP %0d never arrived", qp_nak_expected[q], q));
        if (qp_bad_psn[q].size() != 0 && !fatal)
          fail($sformatf("NAK out of sequence for QP %0d PSN %06h never arrived", q, qp_bad_psn[q][0]));
      end
    endfunction

  endclass

endpackage
