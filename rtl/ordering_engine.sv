// ---------------------------------------------------------------------------
// ordering_engine.sv    retire pipeline, context cache and fences
// ---------------------------------------------------------------------------

module ordering_engine
  import rdma_retire_pkg::*;
#(
  parameter int BANKS     = 8,
  parameter int SLOT_BITS = $clog2(ROB_ROWS * BANKS)
) (
  input  logic                  clk,
  input  logic                  rst_n_q,
  input  logic                  scan_en,

  // picker
  input  logic                  pick_valid,
  input  logic [SLOT_BITS-1:0]  pick_tag,
  output logic                  pick_take,

  // readiness of the next entry of a walk
  output logic [SLOT_BITS-1:0]  ready_query_tag,
  input  logic                  ready_query,

  // ROB banks
  output logic                  walk_read,
  output logic [TAG_WIDTH-1:0]  walk_tag,
  output logic                  walk_taken,
  output logic                  pick_read,
  output logic [TAG_WIDTH-1:0]  read_pick_tag,
  input  logic [BANKS-1:0]      write_back_pending,
  input  logic [BANKS-1:0][2:0] queue_count,
  input  logic [1:0]            forward_valid,
  input  logic [1:0][CODE_BITS-1:0] forward_codeword,
  input  logic [1:0]            override_valid,
  input  logic [1:0][TAG_WIDTH-1:0] override_link,
  input  logic [CODE_BITS-1:0]  read_codeword,
  input  logic [CODE_BITS-1:0]  pick_codeword,
  output logic [TAG_WIDTH-1:0]  query_tag,
  input  logic                  query_queued,
  input  logic                  query_in_flight,
  output logic [TAG_WIDTH-1:0]  wait_tag,
  input  logic                  wait_released,
  output logic                  scrub_valid,
  output logic [TAG_WIDTH-1:0]  scrub_tag,
  input  logic                  scrub_ready,

  // slot status
  output logic                  clear_valid,
  output logic                  clear_busy,
  output logic [SLOT_BITS-1:0]  clear_tag,
  output logic                  head_set_valid,
  output logic [SLOT_BITS-1:0]  head_set_tag,

  // request intake
  input  logic                  link_target_valid,
  input  logic [TAG_WIDTH-1:0]  link_target_tag,
  output logic [QP_WIDTH-1:0]   tail_check_qp,
  output logic [TAG_WIDTH-1:0]  tail_check_tag,
  input  logic                  tail_check_match,
  output logic                  tail_clear_valid,
  output logic [QP_WIDTH-1:0]   tail_clear_qp,
  input  logic [1:0]            oldest_epoch,
  input  logic                  oldest_last,
  output logic                  epoch_release_valid,
  output logic [1:0]            epoch_release,
  output logic                  slot_free_valid,
  output logic [7:0]            slot_free,
  input  logic                  setup_valid,
  input  logic [QP_WIDTH-1:0]   setup_qp,
  input  logic [PSN_WIDTH-1:0]  setup_psn,
  input  logic                  setup_enable,
  output logic                  setup_done,
  input  logic [QP_WIDTH-1:0]   busy_query_qp,
  output logic                  busy_query,

  // atomic buffer
  output logic [7:0]            issued_query_slot,
  input  logic                  issued_query,
  output logic                  buffer_read_valid,
  output logic [7:0]            buffer_read_slot,
  input  logic [63:0]           buffer_operand,
  input  logic [48:0]           buffer_address,
  input  logic                  buffer_uncorrectable,
  output logic                  issued_set_valid,
  output logic [7:0]            issued_set_slot,

  // DMA command
  output logic                  command_valid,
  input  logic                  command_ready,
  output logic [3:0]            command_kind,
  output logic [TAG_WIDTH-1:0]  command_tag,
  output logic [QP_WIDTH-1:0]   command_qp,
  output logic [PSN_WIDTH-1:0]  command_psn,
  output logic [48:0]           command_address,
  output logic [63:0]           command_operand,

  // QP context macros
  output logic                  context_valid,
  output logic                  context_write,
  output logic [QP_WIDTH-1:0]   context_qp,
  output qp_context_t           context_write_data,
  input  qp_context_t           context_read_data,
  input  logic                  context_corrected,
  input  logic                  context_uncorrectable,
  output logic                  context_taken,

  // ACK coalescer
  output logic                  retire_valid,
  input  logic                  retire_ready,
  output logic [QP_WIDTH-1:0]   retire_qp,
  output logic [PSN_WIDTH-1:0]  retire_psn,
  output logic                  retire_drained,
  output logic                  retire_send_now,
  output logic                  nak_valid,
  input  logic                  nak_ready,
  output logic [QP_WIDTH-1:0]   nak_qp,
  output logic [PSN_WIDTH-1:0]  nak_psn,
  output logic [3:0]            nak_syndrome,
  output logic                  fatal_valid,
  input  logic                  fatal_ready,
  output logic [TAG_WIDTH-1:0]  fatal_tag,

  // ECC event of a retire read
  output logic                  event_valid,
  output logic                  event_uncorrectable,
  output logic [3:0]            event_memory,
  output logic [7:0]            event_row,

  output logic                  fatal
);

  localparam int ENTRIES     = CACHE_ENTRIES;
  localparam int ENTRY_BITS  = $clog2(ENTRIES);
  localparam int EVENT_DEPTH = 8;
  localparam int EVENT_BITS  = $clog2(EVENT_DEPTH);
  localparam int BANK_BITS   = $clog2(BANKS);

  typedef struct packed {
    logic                 retire;
    logic                 drained;
    logic                 send_now;
    logic                 nak;
    logic [3:0]           syndrome;
    logic                 fatal;
    logic [QP_WIDTH-1:0]  qp;
    logic [PSN_WIDTH-1:0] psn;
    logic [TAG_WIDTH-1:0] tag;
  } event_t;

  // fields of the word that P3 uses
  typedef struct packed {
    logic [TAG_WIDTH-1:0] link;
    logic [7:0]           slot;
    logic                 fence;
    logic [1:0]           opcode;
    logic [QP_WIDTH-1:0]  qp;
    logic [1:0]           epoch;
  } p3_fields_t;

  function automatic logic is_command(logic [1:0] opcode);
    is_command = (opcode == ROB_FLUSH) | (opcode == ROB_ATOMIC_WRITE);
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_of(logic [TAG_WIDTH-1:0] tag);
    bank_of = BANK_BITS'(tag % TAG_WIDTH'(BANKS));
  endfunction

  logic fatal_q;
  logic p0_allow;
  logic p2_fatal;

  // ---------------------------------------------------------------------------
  // P1 stage registers
  // ---------------------------------------------------------------------------

  logic                 p1_valid_q;
  logic                 p1_walk_q;
  logic [TAG_WIDTH-1:0] p1_tag_q;
  logic [1:0]                 p1_forward_q;
  logic [1:0][CODE_BITS-1:0]  p1_forward_codeword_q;
  logic [1:0]                 p1_override_q;
  logic [1:0][TAG_WIDTH-1:0]  p1_override_link_q;
  logic                 p1_stalled_q;
  logic                 p1_read_sent_q;
  logic [CODE_BITS-1:0] p1_held_codeword_q;

  // ---------------------------------------------------------------------------
  // P2 stage registers
  // ---------------------------------------------------------------------------

  logic                  p2_valid_q;
  logic [TAG_WIDTH-1:0]  p2_tag_q;
  logic [CODE_BITS-1:0]  p2_codeword_q;
  rob_word_t             p2_word_q;
  qp_context_t           p2_context_q;
  logic [ENTRY_BITS-1:0] p2_entry_q;
  logic                  p2_issued_q;
  logic                  p2_walked_q;
  logic                  p2_late_link_q;

  // ---------------------------------------------------------------------------
  // P3 stage registers
  // ---------------------------------------------------------------------------

  logic                  p3_valid_q;
  logic                  p3_retire_q;
  logic                  p3_issue_q;
  logic                  p3_replay_q;
  logic                  p3_fatal_q;
  logic                  p3_drained_q;
  logic                  p3_nak_q;
  logic                  p3_follow_q;
  logic [TAG_WIDTH-1:0]  p3_tag_q;
  p3_fields_t            p3_word_q;
  logic [PSN_WIDTH-1:0]  p3_psn_q;
  logic [ENTRY_BITS-1:0] p3_entry_q;

  // ---------------------------------------------------------------------------
  // Context cache state
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]                   cache_valid_q;
  logic [ENTRIES-1:0]                   cache_dirty_q;
  logic [ENTRIES-1:0][QP_WIDTH-1:0]     cache_qp;
  qp_context_t [ENTRIES-1:0]            cache_context;

  // ---------------------------------------------------------------------------
  // P0, issue
  // ---------------------------------------------------------------------------

  // The walk follows the raw link of the word in P1 and so takes the retire
  // read from the picker. It stops where the entry in P1 will not retire at
  // once (an unissued command, a fence that is not free, a context miss) and
  // before a successor that is not done.
  //
  // The successor's ready look-up arrives too late for the macro pins, so
  // the read of the successor is sent without it, and the look-up only
  // chooses which read P1 takes. A pick is read beside it in another bank
  // and dropped if the walk goes. It waits a cycle when it needs the walk's
  // bank, or a bank with a link write-back, which a run of dropped picks
  // would otherwise hold off. Once its QP has been seen, a held pick also
  // waits while its bank's queue is not empty, because repeating its read
  // for the whole walk would stall the intake on that queue. It is then read
  // in the cycle after the walk ends.
  //
  // An offer that P1 does not take is kept in the held pick rather than
  // given back, and is read before the picker's next offer. Its QP, seen at
  // the first read beside a walk, lets the context macro be read while the
  // walk goes on, so the held pick seldom misses the context cache.
  //
  // A parked entry whose epoch is free is read ahead of the held pick.
  rob_word_t            p1_word;
  logic [CODE_BITS-1:0] p1_codeword;
  logic                 p1_port;
  logic                 p1_has_link;
  logic                 p1_stop;
  logic                 p1_context_hit;
  logic                 p1_stall;
  logic                 walk_send;
  logic                 walk_go;
  logic                 held_valid_q;
  logic [TAG_WIDTH-1:0] held_tag_q;
  logic                 held_go;
  logic                 park_ready;
  logic [TAG_WIDTH-1:0] park_tag;
  logic [1:0]           free_epoch;
  logic                 owned_valid;
  logic [TAG_WIDTH-1:0] owned_tag;
  logic                 held_qp_valid_q;
  logic                 source_valid;
  logic [TAG_WIDTH-1:0] source_tag;
  logic [BANK_BITS-1:0] pick_bank;
  logic [BANKS-1:0]     pick_bank_busy;
  logic                 pick_blocked;
  logic                 pick_go;

  assign p1_port = p1_walk_q ? 1'(READ_WALK) : 1'(READ_PICK);

  always_comb begin
    if (p1_stalled_q) begin
      p1_codeword = p1_held_codeword_q;
    end else if (p1_forward_q[p1_port]) begin
      p1_codeword = p1_forward_codeword_q[p1_port];
    end else begin
      p1_codeword = read_codeword;
    end
    p1_word = rob_word_t'(p1_codeword[DATA_BITS-1:0]);
    if (p1_override_q[p1_port]) begin
      p1_word.link = p1_override_link_q[p1_port];
    end
  end

  assign p1_has_link = p1_word.link != LINK_NONE;
  assign p1_stop     = (is_command(p1_word.opcode) & ~issued_query)
                     | (p1_word.fence & (p1_word.epoch != free_epoch));

  assign ready_query_tag   = SLOT_BITS'(p1_word.link);
  assign issued_query_slot = p1_word.slot;

  assign walk_send    = p1_valid_q & p1_has_link & p1_context_hit & ~p1_stop & p0_allow;
  assign walk_go      = walk_send & ready_query;
  assign owned_valid  = park_ready | held_valid_q;
  assign owned_tag    = park_ready ? park_tag : held_tag_q;
  assign source_valid = owned_valid | pick_valid;
  assign source_tag   = owned_valid ? owned_tag : TAG_WIDTH'(pick_tag);
  assign pick_bank    = bank_of(source_tag);
  assign pick_blocked = walk_send & ((bank_of(p1_word.link) == pick_bank) | pick_bank_busy[pick_bank]);
  assign pick_read    = source_valid & p0_allow & ~p1_stall & ~pick_blocked;
  assign pick_go      = pick_read & ~walk_go;
  assign held_go      = pick_go & ~park_ready;
  assign pick_take    = pick_valid & ~held_valid_q & ~fatal_q;

  assign read_pick_tag = source_tag;

  // banks that a pick beside the walk leaves alone, from registers only
  for (genvar b = 0; b < BANKS; b++) begin : g_pick_bank
    assign pick_bank_busy[b] = write_back_pending[b] | (held_qp_valid_q & (queue_count[b] != '0));
  end

  // held pick
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= (pick_take | held_valid_q) & ~held_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      held_tag_q <= TAG_WIDTH'(pick_tag);
    end
  end

  assign walk_read  = walk_send;
  assign walk_tag   = p1_word.link;
  assign walk_taken = walk_go;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      p1_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= walk_go | pick_go | p1_stall;
    end
  end

  // Forwarding results of both read ports are registered and P1 selects
  // them by p1_walk_q, which keeps the walk decision off these registers.
  // The forwarded word is used only in the cycle after the read, while an
  // override stays with a stalled entry.
  always_ff @(posedge clk) begin
    p1_forward_q          <= forward_valid;
    p1_forward_codeword_q <= forward_codeword;
  end

  always_ff @(posedge clk) begin
    if (!p1_stall) begin
      p1_walk_q          <= walk_go;
      p1_tag_q           <= walk_go ? p1_word.link : source_tag;
      p1_override_q      <= override_valid;
      p1_override_link_q <= override_link;
    end
  end

  // ---------------------------------------------------------------------------
  // P1, word
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]    p1_hit;
  logic                  p1_same_qp;
  logic [ENTRY_BITS-1:0] p1_hit_entry;
  qp_context_t           p1_cached;
  qp_context_t           p1_context;
  logic [ENTRY_BITS-1:0] p1_entry;
  logic                  p1_live;
  logic                  p1_miss;
  logic                  p1_fill;
  logic                  p1_read;
  logic                  p2_follow;
  qp_context_t           p2_context_next;
  qp_context_t           fill_context;
  logic [ENTRY_BITS-1:0] victim;

  always_comb begin
    p1_hit_entry = '0;
    p1_cached    = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      p1_hit[i] = cache_valid_q[i] & (cache_qp[i] == p1_word.qp);
      if (p1_hit[i]) begin
        p1_hit_entry = ENTRY_BITS'(i);
        p1_cached    = p1_cached | cache_context[i];
      end
    end
  end

  // The context of a successor in the same QP comes from the retire in P2,
  // which closes the one-cycle update loop. A walk never misses, since its
  // entry shares the QP of the one retiring in P2.
  assign p1_same_qp     = p2_valid_q & (p2_word_q.qp == p1_word.qp);
  assign p1_live        = p1_valid_q & (p1_stalled_q | ~p1_walk_q | p2_follow);
  assign p1_fill        = p1_stalled_q & p1_read_sent_q;
  assign p1_context_hit = p1_same_qp | (|p1_hit) | p1_fill;
  assign p1_miss        = p1_live & ~p1_stalled_q & ~p1_same_qp & ~(|p1_hit);
  assign p1_stall       = p1_miss | (p1_stalled_q & ~p1_read_sent_q);

  always_comb begin
    if (p1_fill) begin
      p1_context = fill_context;
      p1_entry   = victim;
    end else if (p1_same_qp) begin
      p1_context = p2_context_next;
      p1_entry   = p2_entry_q;
    end else begin
      p1_context = p1_cached;
      p1_entry   = p1_hit_entry;
    end
  end

  // On a miss the word is held for a cycle while the context, read from its
  // macro in the first cycle, is installed.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      p1_stalled_q   <= 1'b0;
      p1_read_sent_q <= 1'b0;
    end else begin
      p1_stalled_q   <= p1_stall & ~fatal_q;
      p1_read_sent_q <= p1_stall & p1_read;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_miss) begin
      p1_held_codeword_q <= p1_codeword;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      p2_valid_q <= 1'b0;
    end else begin
      p2_valid_q <= p1_live & ~p1_stall & ~fatal_q & ~p2_fatal;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid_q) begin
      p2_tag_q      <= p1_tag_q;
      p2_codeword_q <= p1_codeword;
      p2_word_q     <= p1_word;
      p2_context_q  <= p1_context;
      p2_entry_q    <= p1_entry;
      p2_issued_q    <= issued_query;
      p2_walked_q    <= walk_go;
      p2_late_link_q <= p1_stalled_q & query_in_flight;
    end
  end

  // ---------------------------------------------------------------------------
  // P2, retire
  // ---------------------------------------------------------------------------

  logic                 p2_corrected;
  logic                 p2_uncorrectable;
  logic                 p2_clean;
  logic                 p2_enabled;
  logic                 p2_park_needed;
  logic                 p2_issue_needed;
  logic                 p2_finish;
  logic                 p2_link_none;
  logic                 p2_link_pending;
  logic                 p2_link_in_flight;
  logic                 p2_link_unseen;
  logic                 p2_scrub;
  logic                 p2_retire;
  logic                 p2_link_wait;
  logic                 p2_issue;
  logic                 p2_command_wait;
  logic                 p2_park;
  logic                 p2_replay;
  logic [PSN_WIDTH-1:0] p2_full_psn;
  logic                 p2_psn_match;
  logic                 p2_low_below;
  logic                 p2_psn_below;
  logic                 p2_distance_sign;
  logic                 p2_block_up;
  logic                 p2_block_down;
  logic                 p2_psn_carry;
  logic [1:0]           p2_block;
  logic [1:0]           p2_block_next;
  logic                 command_free;
  logic                 link_wait_valid_q;
  logic                 command_wait_valid_q;
  logic [EPOCHS-1:0]    park_valid_q;

  secded_decode u_decode (
    .codeword      (p2_codeword_q),
    .data          (),
    .corrected     (p2_corrected),
    .uncorrectable (p2_uncorrectable),
    .syndrome      ()
  );

  assign p2_link_none      = p2_word_q.link == LINK_NONE;
  assign p2_link_pending   = query_queued | (link_target_valid & (link_target_tag == p2_tag_q));
  assign p2_link_in_flight = query_in_flight | p2_late_link_q;

  // An entry without a link that is no longer its QP's tail has a link on
  // its way that neither query shows. It is read again rather than retired,
  // so that its successor is never lost.
  assign tail_check_qp  = p2_word_q.qp;
  assign tail_check_tag = p2_tag_q;
  assign p2_link_unseen = ~tail_check_match;

  // A held entry waits a cycle longer for P2, in which a link update of its
  // slot can be read and formed unseen. P2 is empty then, so the held entry
  // takes the query.
  assign query_tag = p1_stalled_q ? p1_tag_q : p2_tag_q;

  // precedence: fatal, rewrite, drain, park, issue pass, link wait, retire
  assign p2_fatal        = p2_valid_q & p2_uncorrectable;
  assign p2_scrub        = p2_valid_q & ~p2_uncorrectable & p2_corrected;
  assign p2_clean        = p2_valid_q & ~p2_uncorrectable & ~p2_corrected;
  assign p2_enabled      = p2_context_q.enable;
  assign p2_park_needed  = p2_enabled & p2_word_q.fence & (p2_word_q.epoch != free_epoch);
  assign p2_issue_needed = p2_enabled & ~p2_park_needed & is_command(p2_word_q.opcode) & ~p2_issued_q;
  assign p2_finish       = p2_clean & ~p2_park_needed & ~p2_issue_needed;

  // An entry without a link whose link update is still queued waits for it.
  // One whose update is being formed now, or whose link is unseen, is simply
  // read again later.
  assign p2_retire       = p2_finish & ~(p2_link_none & (p2_link_pending | p2_link_in_flight | p2_link_unseen));
  assign p2_link_wait    = ((p2_finish & p2_link_none & p2_link_pending & ~p2_link_in_flight) | p2_scrub)
                         & ~link_wait_valid_q;
  assign p2_issue        = p2_clean & p2_issue_needed & command_free;
  assign p2_command_wait = p2_clean & p2_issue_needed & ~command_free & ~command_wait_valid_q;
  assign p2_park         = p2_clean & p2_park_needed & ~park_valid_q[p2_word_q.epoch];
  assign p2_replay       = p2_valid_q & ~p2_fatal & ~p2_retire & ~p2_link_wait & ~p2_issue
                         & ~p2_command_wait & ~p2_park;

  // A walked entry in P1 follows a P2 entry that has a link, for which the
  // retire needs no link check, so those checks stay off the P1 path.
  assign p2_follow       = p2_finish & ~p2_link_none;

  // full PSN
  // The word holds PSN bits 21:0, and the full PSN is the one nearest the
  // expected PSN. Bit 21 of the 22-bit distance comes from one 21-bit compare,
  // and the candidate high bits are formed beside it, so that the loop adds
  // only the compare and a select to the increment.
  assign p2_psn_match     = p2_word_q.psn == p2_context_q.next_psn[ROB_PSN_WIDTH-1:0];
  assign p2_low_below     = p2_word_q.psn[ROB_PSN_WIDTH-2:0] < p2_context_q.next_psn[ROB_PSN_WIDTH-2:0];
  assign p2_distance_sign = p2_word_q.psn[ROB_PSN_WIDTH-1] ^ p2_context_q.next_psn[ROB_PSN_WIDTH-1] ^ p2_low_below;
  assign p2_psn_below     = (p2_word_q.psn[ROB_PSN_WIDTH-1] == p2_context_q.next_psn[ROB_PSN_WIDTH-1])
                          ? p2_low_below : p2_context_q.next_psn[ROB_PSN_WIDTH-1];
  assign p2_block_up      = p2_psn_below & ~p2_distance_sign;
  assign p2_block_down    = ~p2_psn_below & p2_distance_sign;
  assign p2_psn_carry     = &p2_word_q.psn;

  always_comb begin
    logic [1:0] high;
    high = p2_context_q.next_psn[PSN_WIDTH-1:ROB_PSN_WIDTH];
    if (p2_block_up) begin
      p2_block      = high + 2'd1;
      p2_block_next = high + 2'd1 + 2'(p2_psn_carry);
    end else if (p2_block_down) begin
      p2_block      = high - 2'd1;
      p2_block_next = high - 2'd1 + 2'(p2_psn_carry);
    end else begin
      p2_block      = high;
      p2_block_next = high + 2'(p2_psn_carry);
    end
  end

  assign p2_full_psn = {p2_block, p2_word_q.psn};

  // context update
  always_comb begin
    p2_context_next          = p2_context_q;
    p2_context_next.next_psn = {p2_block_next, p2_word_q.psn + 1'b1};
  end

  assign tail_clear_valid = p2_retire & p2_link_none;
  assign tail_clear_qp    = p2_word_q.qp;

  // buffer read of an issue pass
  assign buffer_read_valid = p2_issue;
  assign buffer_read_slot  = p2_word_q.slot;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fatal_q <= 1'b0;
    end else if (p2_fatal) begin
      fatal_q <= 1'b1;
    end
  end

  assign fatal = fatal_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      p3_valid_q  <= 1'b0;
      p3_retire_q <= 1'b0;
      p3_issue_q  <= 1'b0;
      p3_replay_q <= 1'b0;
      p3_fatal_q  <= 1'b0;
    end else begin
      p3_valid_q  <= p2_retire | p2_issue | p2_replay | p2_fatal;
      p3_retire_q <= p2_retire;
      p3_issue_q  <= p2_issue;
      p3_replay_q <= p2_replay;
      p3_fatal_q  <= p2_fatal;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid_q) begin
      p3_drained_q <= ~p2_enabled;
      p3_nak_q     <= p2_enabled & ~p2_psn_match;
      p3_follow_q  <= p2_walked_q;
      p3_tag_q     <= p2_tag_q;
      p3_word_q    <= '{link: p2_word_q.link, slot: p2_word_q.slot, fence: p2_word_q.fence,
                        opcode: p2_word_q.opcode, qp: p2_word_q.qp, epoch: p2_word_q.epoch};
      p3_psn_q     <= p2_full_psn;
      p3_entry_q   <= p2_entry_q;
    end
  end

  // ---------------------------------------------------------------------------
  // P3, status, command and events
  // ---------------------------------------------------------------------------

  logic p3_command_sent;
  logic p3_buffer_failed;
  logic p3_head_needed;

  assign p3_command_sent  = p3_issue_q & ~buffer_uncorrectable;
  assign p3_buffer_failed = p3_issue_q & buffer_uncorrectable;

  // A command path that takes a push now may be full next cycle.
  assign command_free = command_ready & ~p3_issue_q;

  assign command_valid   = p3_command_sent;
  assign command_kind    = {2'b00, p3_word_q.opcode};
  assign command_tag     = p3_tag_q;
  assign command_qp      = p3_word_q.qp;
  assign command_psn     = p3_psn_q;
  assign command_address = buffer_address;
  assign command_operand = buffer_operand;

  assign issued_set_valid = p3_command_sent;
  assign issued_set_slot  = p3_word_q.slot;

  // A FLUSH or ATOMIC WRITE whose buffer word failed keeps done set, so that
  // it is picked again and drains once its QP is disabled.
  assign clear_valid = p3_retire_q | p3_command_sent;
  assign clear_busy  = p3_retire_q;
  assign clear_tag   = SLOT_BITS'(p3_tag_q);

  assign epoch_release_valid = p3_retire_q;
  assign epoch_release       = p3_word_q.epoch;
  assign slot_free_valid     = p3_retire_q & is_command(p3_word_q.opcode);
  assign slot_free           = p3_word_q.slot;

  assign p3_head_needed = (p3_retire_q & (p3_word_q.link != LINK_NONE) & ~p3_follow_q)
                        | p3_issue_q | p3_replay_q;

  // ---------------------------------------------------------------------------
  // Waiting entries
  // ---------------------------------------------------------------------------

  logic [TAG_WIDTH-1:0]            link_wait_tag_q;
  logic                            link_wait_scrub_q;
  logic                            link_wait_released_q;
  logic [SLOT_BITS-1:0]            command_wait_tag_q;
  logic [EPOCHS-1:0][TAG_WIDTH-1:0] park_tag_q;
  logic [EPOCHS-1:0][QP_WIDTH-1:0]  park_qp_q;
  logic                            link_wait_release;
  logic                            command_wait_release;

  // link wait, also used while a corrected word is rewritten
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      link_wait_valid_q    <= 1'b0;
      link_wait_scrub_q    <= 1'b0;
      link_wait_released_q <= 1'b0;
    end else if (p2_link_wait) begin
      link_wait_valid_q    <= 1'b1;
      link_wait_scrub_q    <= p2_scrub;
      link_wait_released_q <= 1'b0;
    end else begin
      if (link_wait_release) begin
        link_wait_valid_q <= 1'b0;
      end
      if ((scrub_valid & scrub_ready) | wait_released) begin
        link_wait_scrub_q <= 1'b0;
      end
      if (wait_released) begin
        link_wait_released_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p2_link_wait) begin
      link_wait_tag_q <= p2_tag_q;
    end
  end

  assign wait_tag    = link_wait_tag_q;
  assign scrub_valid = link_wait_valid_q & link_wait_scrub_q & ~wait_released;
  assign scrub_tag   = link_wait_tag_q;

  // command path busy at the issue pass
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      command_wait_valid_q <= 1'b0;
    end else if (p2_command_wait) begin
      command_wait_valid_q <= 1'b1;
    end else if (command_wait_release) begin
      command_wait_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_command_wait) begin
      command_wait_tag_q <= SLOT_BITS'(p2_tag_q);
    end
  end

  // Early release of an epoch
  //
  // The retire of the last operation of the oldest epoch frees the next one
  // two cycles before the intake's pointer moves. The oldest epoch is closed
  // then, so the pointer moves at least that far, and the early view is
  // dropped as soon as it does.
  logic [1:0] next_epoch;
  logic       p2_epoch_last;
  logic       fill_epoch_last;
  logic       epoch_freed;
  logic       ahead_q;
  logic [1:0] ahead_from_q;
  logic [1:0] park_epoch;

  assign next_epoch    = oldest_epoch + 2'd1;
  assign p2_epoch_last = p2_valid_q & (p2_word_q.epoch == oldest_epoch) & oldest_last
                       & ~(is_command(p2_word_q.opcode) & ~p2_issued_q);
  assign epoch_freed   = p2_retire & p2_epoch_last;
  assign free_epoch    = ahead_q ? ahead_from_q + 2'd1 : oldest_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ahead_q <= 1'b0;
    end else begin
      ahead_q <= epoch_freed | (ahead_q & (oldest_epoch == ahead_from_q));
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_freed) begin
      ahead_from_q <= oldest_epoch;
    end
  end

  // Parked entry offered to P0. While the oldest epoch's last operation is in
  // P2, the next epoch's entry is read before that retire is known, and P2
  // checks its fence again. An operation filling its context after a miss
  // reaches P2 in the next cycle, so its raw word gives the same hint a cycle
  // earlier.
  rob_word_t fill_word;

  assign fill_word       = rob_word_t'(p1_held_codeword_q[DATA_BITS-1:0]);
  assign fill_epoch_last = p1_fill & (fill_word.epoch == oldest_epoch) & oldest_last & ~is_command(fill_word.opcode);

  assign park_epoch = (p2_epoch_last | fill_epoch_last) ? next_epoch : free_epoch;
  assign park_ready = park_valid_q[park_epoch];
  assign park_tag   = park_tag_q[park_epoch];

  // fenced entries, one per epoch
  for (genvar e = 0; e < EPOCHS; e++) begin : g_park
    logic [TAG_WIDTH-1:0] tag_q;
    logic [QP_WIDTH-1:0]  qp_q;
    logic                 load;
    logic                 release_entry;

    assign load          = p2_park & (p2_word_q.epoch == 2'(e));
    assign release_entry = pick_go & park_ready & (park_epoch == 2'(e));

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        park_valid_q[e] <= 1'b0;
      end else if (load) begin
        park_valid_q[e] <= 1'b1;
      end else if (release_entry) begin
        park_valid_q[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        tag_q <= p2_tag_q;
        qp_q  <= p2_word_q.qp;
      end
    end

    assign park_tag_q[e] = tag_q;
    assign park_qp_q[e]  = qp_q;
  end

  // head port: P3 first, then released entries
  always_comb begin
    link_wait_release    = 1'b0;
    command_wait_release = 1'b0;
    head_set_valid       = 1'b1;
    head_set_tag         = SLOT_BITS'(p3_retire_q ? p3_word_q.link : p3_tag_q);
    if (!p3_head_needed) begin
      if (link_wait_valid_q & (link_wait_released_q | wait_released)) begin
        link_wait_release = 1'b1;
        head_set_tag      = SLOT_BITS'(link_wait_tag_q);
      end else if (command_wait_valid_q & command_free) begin
        command_wait_release = 1'b1;
        head_set_tag         = command_wait_tag_q;
      end else begin
        head_set_valid = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events to the ACK coalescer
  // ---------------------------------------------------------------------------

  event_t [EVENT_DEPTH-1:0] event_q;
  logic [EVENT_BITS-1:0]    event_head_q;
  logic [EVENT_BITS:0]      event_count_q;
  event_t                   p3_event;
  event_t                   fill_event;
  logic                     p3_event_valid;
  logic                     fill_event_valid;
  logic [EVENT_BITS-1:0]    fill_event_index;
  logic                     event_pop;
  event_t                   head_event;
  logic                     head_valid;
  logic [2:0]               in_flight;

  always_comb begin
    p3_event          = '0;
    p3_event.retire   = p3_retire_q;
    p3_event.drained  = p3_drained_q;
    p3_event.send_now = is_command(p3_word_q.opcode) | p3_word_q.fence;
    p3_event.nak      = (p3_retire_q & p3_nak_q) | p3_buffer_failed;
    p3_event.syndrome = p3_buffer_failed ? NAK_BUFFER_ECC : NAK_PSN_SEQUENCE;
    p3_event.fatal    = p3_fatal_q;
    p3_event.qp       = p3_word_q.qp;
    p3_event.psn      = p3_psn_q;
    p3_event.tag      = p3_tag_q;
  end

  assign p3_event_valid   = p3_retire_q | p3_fatal_q | p3_buffer_failed;
  assign fill_event_index = event_head_q + EVENT_BITS'(event_count_q) + EVENT_BITS'(p3_event_valid);

  for (genvar k = 0; k < EVENT_DEPTH; k++) begin : g_event
    logic   load_p3;
    logic   load_fill;
    event_t entry_q;

    assign load_p3   = p3_event_valid & (event_head_q + EVENT_BITS'(event_count_q) == EVENT_BITS'(k));
    assign load_fill = fill_event_valid & (fill_event_index == EVENT_BITS'(k));

    always_ff @(posedge clk) begin
      if (load_p3) begin
        entry_q <= p3_event;
      end else if (load_fill) begin
        entry_q <= fill_event;
      end
    end

    assign event_q[k] = entry_q;
  end

  assign head_event = event_q[event_head_q];
  assign head_valid = event_count_q != '0;

  // A NAK and the retire behind it go out together, which the coalescer
  // orders NAK first.
  assign nak_valid    = head_valid & head_event.nak & (~head_event.retire | retire_ready);
  assign retire_valid = head_valid & head_event.retire & (~head_event.nak | nak_ready);
  assign fatal_valid  = head_valid & head_event.fatal;
  assign event_pop    = (nak_valid & nak_ready) | (retire_valid & retire_ready) | (fatal_valid & fatal_ready);

  assign nak_qp          = head_event.qp;
  assign nak_psn         = head_event.psn;
  assign nak_syndrome    = head_event.syndrome;
  assign retire_qp       = head_event.qp;
  assign retire_psn      = head_event.psn;
  assign retire_drained  = head_event.drained;
  assign retire_send_now = head_event.send_now;
  assign fatal_tag       = head_event.tag;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      event_head_q  <= '0;
      event_count_q <= '0;
    end else begin
      event_head_q  <= event_head_q + EVENT_BITS'(event_pop);
      event_count_q <= event_count_q + (EVENT_BITS + 1)'(p3_event_valid)
                     + (EVENT_BITS + 1)'(fill_event_valid) - (EVENT_BITS + 1)'(event_pop);
    end
  end

  // Every entry in P1 to P3 may add one event, and the fill one more, so a
  // read is issued only while the queue has room for all of them.
  assign in_flight = 3'(p1_valid_q) + 3'(p2_valid_q) + 3'(p3_valid_q);
  assign p0_allow  = ~fatal_q & ((EVENT_BITS + 1)'(event_count_q) + (EVENT_BITS + 1)'(in_flight)
                                 + (EVENT_BITS + 1)'(2) <= (EVENT_BITS + 1)'(EVENT_DEPTH));

  // QP still owning an event, for QP set-up
  always_comb begin
    busy_query = (p2_valid_q & (p2_word_q.qp == busy_query_qp))
               | (p3_valid_q & (p3_word_q.qp == busy_query_qp));
    for (int k = 0; k < EVENT_DEPTH; k++) begin
      if (({1'b0, EVENT_BITS'(k) - event_head_q} < event_count_q) & (event_q[k].qp == busy_query_qp)) begin
        busy_query = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context cache
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]              setup_hit;
  logic                            setup_hit_any;
  logic                            setup_go;
  logic                            setup_install;
  logic                            setup_direct;
  qp_context_t                     setup_context;
  logic                            install;
  logic [QP_WIDTH-1:0]             install_qp;
  qp_context_t                     install_context;
  logic                            install_dirty;
  logic [ENTRIES-1:0]              in_use;
  logic [ENTRIES-1:0]              recent;
  logic [ENTRIES-1:0][ENTRIES-1:0] newer_q;
  logic                            fill_failed;

  // A picked entry reads its context macro in its first P1 cycle, since a
  // miss shows too late to start the read then.
  assign p1_read = (p1_valid_q & ~p1_walk_q & ~p1_stalled_q) | (p1_stalled_q & ~p1_read_sent_q);

  // victim: a free entry, else the least recently retired one that no
  // operation in P2 or P3 uses
  assign in_use = (p2_valid_q ? ENTRIES'(1) << p2_entry_q : '0)
                | (p3_valid_q ? ENTRIES'(1) << p3_entry_q : '0);

  always_comb begin
    victim = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!in_use[i] & (&(~newer_q[i] | in_use | (ENTRIES'(1) << i)))) begin
        victim = ENTRY_BITS'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!cache_valid_q[i] & !in_use[i]) begin
        victim = ENTRY_BITS'(i);
      end
    end
  end

  // An uncorrectable context is rewritten clean with the QP disabled. Its
  // PSN takes bits 23:22 from the raw word, the best guess left.
  logic [PSN_WIDTH-1:0] failed_psn;

  assign fill_failed = p1_fill & context_uncorrectable;
  assign failed_psn  = {context_read_data.next_psn[PSN_WIDTH-1:ROB_PSN_WIDTH], p1_word.psn};

  always_comb begin
    if (context_uncorrectable) begin
      fill_context = '{error: 1'b1, enable: 1'b0, next_psn: failed_psn};
    end else begin
      fill_context = context_read_data;
    end
  end

  // QP set-up, in a cycle free of a picked entry in P1 and of a fill
  always_comb begin
    setup_hit_any = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      setup_hit[i]  = cache_valid_q[i] & (cache_qp[i] == setup_qp);
      setup_hit_any = setup_hit_any | setup_hit[i];
    end
  end

  assign setup_context = '{error: 1'b0, enable: setup_enable, next_psn: setup_psn};
  assign setup_go      = setup_valid & ~p1_read & ~p1_stalled_q;
  assign setup_direct  = setup_go & setup_hit_any;
  assign setup_install = setup_go & ~setup_hit_any;
  assign setup_done    = setup_go;

  // ---------------------------------------------------------------------------
  // Context prefetch of the held pick and the next parked entry
  // ---------------------------------------------------------------------------

  // The QP is taken from the raw word of the held pick's read beside a walk,
  // so an error in it costs a useless prefetch and nothing else. The context
  // is read in a cycle in which the macro is idle and installed in the next
  // cycle, unless P1 holds a picked entry, whose cache entry and macro access
  // must not move under it. A prefetch that could not be installed is tried
  // again.
  //
  // A walked entry that misses (a QP bit in error) reads the macro in its
  // stalled cycle, so the install waits then too. Otherwise the victim's
  // write-back would be dropped for the read, and the fill that follows could
  // give the QP a second entry.
  //
  // Without a held pick, the entry parked in the epoch after the free one is
  // prefetched instead, and again whenever its context has been evicted, so
  // that it hits when its epoch is freed. Its QP is registered first to keep
  // the epoch selection off the macro pins.
  logic                held_seen_q;
  logic [QP_WIDTH-1:0] held_qp_q;
  logic [1:0]          waiting_epoch;
  logic                waiting_valid_q;
  logic [QP_WIDTH-1:0] waiting_qp_q;
  logic                prefetch_wanted;
  logic [QP_WIDTH-1:0] prefetch_qp;
  logic                prefetch_cached;
  logic                prefetch_done_q;
  logic                prefetch_sent_q;
  logic                prefetch_held_q;
  logic [QP_WIDTH-1:0] prefetch_qp_q;
  logic                prefetch_read;
  logic                prefetch_install;
  logic                p1_picked;
  rob_word_t           seen_word;

  assign p1_picked = p1_valid_q & ~p1_walk_q;
  assign seen_word = rob_word_t'(p1_forward_q[READ_PICK] ? p1_forward_codeword_q[READ_PICK][DATA_BITS-1:0]
                                                         : pick_codeword[DATA_BITS-1:0]);

  assign waiting_epoch = free_epoch + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      held_seen_q     <= 1'b0;
      held_qp_valid_q <= 1'b0;
      waiting_valid_q <= 1'b0;
      prefetch_done_q <= 1'b0;
      prefetch_sent_q <= 1'b0;
    end else begin
      held_seen_q     <= pick_read & walk_go & ~park_ready & ~held_qp_valid_q;
      waiting_valid_q <= park_valid_q[waiting_epoch];
      held_qp_valid_q <= held_valid_q & ~held_go & (held_qp_valid_q | held_seen_q);
      prefetch_sent_q <= prefetch_read;
      if (~held_qp_valid_q | (prefetch_sent_q & ~prefetch_install)) begin
        prefetch_done_q <= 1'b0;
      end else if (prefetch_read) begin
        prefetch_done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_seen_q) begin
      held_qp_q <= seen_word.qp;
    end
  end

  always_ff @(posedge clk) begin
    waiting_qp_q <= park_qp_q[waiting_epoch];
  end

  always_ff @(posedge clk) begin
    if (prefetch_read) begin
      prefetch_held_q <= held_qp_valid_q;
      prefetch_qp_q   <= prefetch_qp;
    end
  end

  assign prefetch_wanted = held_qp_valid_q | waiting_valid_q;
  assign prefetch_qp     = held_qp_valid_q ? held_qp_q : waiting_qp_q;

  always_comb begin
    prefetch_cached = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (cache_valid_q[i] & (cache_qp[i] == prefetch_qp)) begin
        prefetch_cached = 1'b1;
      end
    end
  end

  assign prefetch_read    = prefetch_wanted & ~prefetch_done_q & ~prefetch_cached & ~p1_read & ~install;
  assign prefetch_install = prefetch_sent_q & (held_valid_q | ~prefetch_held_q) & ~p1_picked & ~p1_stalled_q
                          & ~setup_go & ~context_corrected & ~context_uncorrectable;

  // install of a fill, a set-up or a prefetch, with write-back of a dirty
  // victim
  assign install         = p1_fill | setup_install | prefetch_install;
  assign install_qp      = p1_fill ? p1_word.qp : (setup_install ? setup_qp : prefetch_qp_q);
  assign install_context = p1_fill ? fill_context : (setup_install ? setup_context : context_read_data);
  assign install_dirty   = setup_install | context_corrected | context_uncorrectable;

  assign context_valid      = p1_read | prefetch_read | (install & cache_valid_q[victim] & cache_dirty_q[victim]);
  assign context_write      = ~p1_read & ~prefetch_read;
  assign context_qp         = p1_read ? p1_word.qp : (prefetch_read ? prefetch_qp : cache_qp[victim]);
  assign context_write_data = cache_context[victim];

  assign context_taken    = p1_fill;
  assign fill_event_valid = fill_failed;

  always_comb begin
    fill_event          = '0;
    fill_event.nak      = 1'b1;
    fill_event.syndrome = NAK_CONTEXT_ECC;
    fill_event.qp       = p1_word.qp;
    fill_event.psn      = failed_psn;
  end

  // cache entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_cache
    logic                update;
    logic                disable_entry;
    logic                direct;
    logic                fill;
    logic                entry_clock;
    logic [QP_WIDTH-1:0] qp_q;
    qp_context_t         context_q;

    assign update        = p2_retire & (p2_entry_q == ENTRY_BITS'(i));
    assign disable_entry = p3_buffer_failed & (p3_entry_q == ENTRY_BITS'(i));
    assign direct        = setup_direct & setup_hit[i];
    assign fill          = install & (victim == ENTRY_BITS'(i));

    clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (update | disable_entry | direct | fill),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (fill) begin
        qp_q      <= install_qp;
        context_q <= install_context;
      end else if (direct) begin
        context_q <= setup_context;
      end else if (update) begin
        context_q <= p2_context_next;
      end else begin
        context_q.enable <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        cache_valid_q[i] <= 1'b0;
        cache_dirty_q[i] <= 1'b0;
      end else if (fill) begin
        cache_valid_q[i] <= 1'b1;
        cache_dirty_q[i] <= install_dirty;
      end else if (update | disable_entry | direct) begin
        cache_dirty_q[i] <= 1'b1;
      end
    end

    assign cache_qp[i]      = qp_q;
    assign cache_context[i] = context_q;
    assign recent[i]        = update | fill;
  end

  // newer_q[i][j] is set when entry i was used after entry j. A fill counts
  // as the newer of two entries used in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      newer_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (i == j) begin
            newer_q[i][j] <= 1'b0;
          end else if (recent[i] & recent[j]) begin
            newer_q[i][j] <= install & (victim == ENTRY_BITS'(i));
          end else if (recent[i]) begin
            newer_q[i][j] <= 1'b1;
          end else if (recent[j]) begin
            newer_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ECC event of a retire read
  // ---------------------------------------------------------------------------

  logic                 event_valid_q;
  logic                 event_uncorrectable_q;
  logic [TAG_WIDTH-1:0] event_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      event_valid_q <= 1'b0;
    end else begin
      event_valid_q <= p2_valid_q & (p2_corrected | p2_uncorrectable);
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid_q) begin
      event_uncorrectable_q <= p2_uncorrectable;
      event_tag_q           <= p2_tag_q;
    end
  end

  assign event_valid         = event_valid_q;
  assign event_uncorrectable = event_uncorrectable_q;
  assign event_memory        = MEM_ROB_BASE + 4'(event_tag_q % TAG_WIDTH'(BANKS));
  assign event_row           = 8'(event_tag_q / TAG_WIDTH'(BANKS));

endmodule
