-- ---------------------------------------------------------------------------
-- messages.m    message model of ordering, fences and tags
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  QP_COUNT    : 2;
  OPS_PER_QP  : 3;
  TAG_COUNT   : 5;
  EPOCH_COUNT : 4;
  SLOT_COUNT  : 2;
  QUEUE_DEPTH : 2;
  READY_DEPTH : QP_COUNT;
  STALE_MAX   : 2;

type
  qp_t       : scalarset(QP_COUNT);
  tag_t      : scalarset(TAG_COUNT);
  psn_t      : 0..OPS_PER_QP;
  count_t    : 0..OPS_PER_QP;
  epoch_t    : 0..EPOCH_COUNT - 1;
  kind_t     : enum { WRITE, COMMAND };        -- COMMAND: FLUSH or ATOMIC WRITE
  packet_t   : enum { OPERATION, QP_SETUP, QP_DISABLE, OPS_ENABLE };
  context_t  : enum { QP_OFF, QP_ON, QP_ERROR };
  where_t    : enum { WAITING, QUEUED, PARKED };
  scenario_t : enum { MIXED, FENCED, RESET };
  enable_t   : enum { NOT_SENT, SENT, ANSWERED };

  -- fields from psn on are written at acceptance
  entry_t : record
    qp       : qp_t;
    kind     : kind_t;
    fence    : boolean;
    done     : boolean;
    own      : boolean;
    accepted : boolean;
    psn      : psn_t;
    epoch    : epoch_t;
    issued   : boolean;
    where    : where_t;
    before   : array[tag_t] of boolean;
  end;

  packet_entry_t : record
    packet : packet_t;
    qp     : qp_t;
    tag    : tag_t;
  end;

  context_entry_t : record
    state : context_t;
    next  : psn_t;
  end;

  ack_entry_t : record
    first   : psn_t;
    retired : count_t;
    failed  : boolean;
    drained : count_t;
  end;

  park_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  requester_qp_t : record
    up     : boolean;
    failed : boolean;
    budget : count_t;
    next   : psn_t;
    acked  : psn_t;
  end;

  requester_tag_t : record
    owned : boolean;
    qp    : qp_t;
    psn   : psn_t;
  end;

  dma_entry_t : record
    live  : boolean;
    stale : 0..STALE_MAX;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- retirement unit
  enabled     : boolean;
  fatal       : boolean;
  context     : array[qp_t] of context_entry_t;
  busy        : array[tag_t] of boolean;
  rob         : array[tag_t] of entry_t;
  queue       : array[0..QUEUE_DEPTH - 1] of packet_entry_t;
  queue_count : 0..QUEUE_DEPTH;
  ready       : array[0..READY_DEPTH - 1] of tag_t;
  ready_count : 0..READY_DEPTH;
  current     : epoch_t;
  oldest      : epoch_t;
  outstanding : array[epoch_t] of 0..TAG_COUNT;
  park        : array[epoch_t] of park_t;
  slots_used  : 0..SLOT_COUNT;
  ack         : array[qp_t] of ack_entry_t;

  -- transport engine
  requester     : array[qp_t] of requester_qp_t;
  requester_tag : array[tag_t] of requester_tag_t;
  enable        : enable_t;
  fatal_seen    : boolean;

  -- DMA engine
  dma : array[tag_t] of dma_entry_t;

  -- scenario limits
  scenario            : scenario_t;
  tag_limit           : 0..TAG_COUNT;
  fences_left         : 0..QP_COUNT * OPS_PER_QP;
  ops_left            : 0..QP_COUNT * OPS_PER_QP;
  resets_left         : 0..1;
  fatal_left          : 0..1;
  context_errors_left : 0..1;
  disables_left       : 0..1;

  -- toggled in the final state only
  rest : boolean;

-- ===========================================================================
-- Queries
-- ===========================================================================

function in_order(t: tag_t; q: qp_t): boolean;
begin
  return busy[t] & rob[t].accepted & rob[t].qp = q & rob[t].psn = context[q].next;
end;

function has_head(q: qp_t): boolean;
begin
  return exists t: tag_t do in_order(t, q) end;
end;

function head(q: qp_t): tag_t;
begin
  for t: tag_t do
    if in_order(t, q) then
      return t;
    end;
  end;
  error "head looked up on an empty QP";
end;

function eligible(t: tag_t): boolean;
begin
  if rob[t].where != WAITING then
    return false;
  end;
  if rob[t].kind = WRITE then
    return rob[t].done;
  end;
  return !rob[t].issued | rob[t].done;
end;

function fence_free(t: tag_t): boolean;
begin
  return forall u: tag_t do !rob[t].before[u] end;
end;

function qp_idle(q: qp_t): boolean;
begin
  return !(exists t: tag_t do busy[t] & rob[t].accepted & rob[t].qp = q end)
       & ack[q].retired = 0 & ack[q].drained = 0 & !ack[q].failed;
end;

-- An operation for a QP disabled by an error is accepted and drained, so that
-- its tag stays busy until its host write has completed.
function refused(t: tag_t): boolean;
begin
  return fatal | !enabled | context[rob[t].qp].state = QP_OFF;
end;

-- An operation waits at acceptance for a fourth epoch or a buffer slot.
function waits(t: tag_t): boolean;
begin
  if refused(t) then
    return false;
  end;
  if rob[t].fence & (current + 1) % EPOCH_COUNT = oldest then
    return true;
  end;
  return rob[t].kind != WRITE & slots_used = SLOT_COUNT;
end;

function config_queued(q: qp_t): boolean;
begin
  return exists i: 0..QUEUE_DEPTH - 1 do
    i < queue_count & queue[i].packet != OPERATION & queue[i].packet != OPS_ENABLE
    & queue[i].qp = q
  end;
end;

function tags_owned(): 0..TAG_COUNT;
var n: 0..TAG_COUNT;
begin
  n := 0;
  for t: tag_t do
    if requester_tag[t].owned then
      n := n + 1;
    end;
  end;
  return n;
end;

function requester_idle(q: qp_t): boolean;
begin
  return !(exists t: tag_t do requester_tag[t].owned & requester_tag[t].qp = q end);
end;

function dma_idle(): boolean;
begin
  return forall t: tag_t do !dma[t].live & dma[t].stale = 0 end;
end;

function quiescent(): boolean;
begin
  return dma_idle() & queue_count = 0
       & (forall t: tag_t do !busy[t] & !requester_tag[t].owned end)
       & (forall q: qp_t do
            ack[q].retired = 0 & ack[q].drained = 0 & !ack[q].failed
          end);
end;

-- ===========================================================================
-- Ordering engine
-- ===========================================================================

procedure push_ready(t: tag_t);
begin
  assert ready_count < READY_DEPTH "ready queue overflow";
  ready[ready_count] := t;
  ready_count := ready_count + 1;
  rob[t].where := QUEUED;
end;

procedure update_ready(q: qp_t);
var t: tag_t;
begin
  if has_head(q) then
    t := head(q);
    if eligible(t) then
      push_ready(t);
    end;
  end;
end;

procedure advance_epochs();
var t: tag_t;
begin
  while oldest != current & outstanding[oldest] = 0 do
    oldest := (oldest + 1) % EPOCH_COUNT;
  end;

  -- release the parked fence
  if park[oldest].valid then
    t := park[oldest].tag;
    park[oldest].valid := false;
    undefine park[oldest].tag;
    rob[t].where := WAITING;
    push_ready(t);
  end;
end;

procedure release(t: tag_t);
begin
  assert !dma[t].live "tag released with its DMA request outstanding";
  outstanding[rob[t].epoch] := outstanding[rob[t].epoch] - 1;
  if rob[t].kind != WRITE then
    slots_used := slots_used - 1;
  end;
  busy[t] := false;
  undefine rob[t];

  -- fence bookkeeping
  for u: tag_t do
    if busy[u] & rob[u].accepted & rob[u].fence then
      rob[u].before[t] := false;
    end;
  end;
end;

procedure note_ack(q: qp_t; psn: psn_t);
begin
  if ack[q].retired = 0 & ack[q].drained = 0 then
    ack[q].first := psn;
  end;
end;

procedure retire(t: tag_t);
var q: qp_t;
begin
  q := rob[t].qp;
  assert rob[t].psn = context[q].next "retire out of PSN order";
  assert rob[t].done "retire without a completion";
  assert rob[t].own "operation completed by a completion of an earlier use of its tag";
  assert !rob[t].fence | fence_free(t) "fenced operation retired before an earlier operation";

  note_ack(q, rob[t].psn);
  ack[q].retired := ack[q].retired + 1;
  context[q].next := context[q].next + 1;
  release(t);
  update_ready(q);
  advance_epochs();
end;

procedure drain(t: tag_t);
var q: qp_t;
begin
  q := rob[t].qp;
  assert rob[t].psn = context[q].next "drain out of PSN order";

  note_ack(q, rob[t].psn);
  ack[q].drained := ack[q].drained + 1;
  context[q].next := context[q].next + 1;
  release(t);
  update_ready(q);
  advance_epochs();
end;

procedure issue_command(t: tag_t);
begin
  assert rob[t].psn = context[rob[t].qp].next "command issued behind an earlier operation";
  assert !rob[t].fence | fence_free(t) "fenced command issued before an earlier operation retired";
  assert !dma[t].live "second command for one tag";

  dma[t].live := true;
  rob[t].issued := true;
end;

-- ===========================================================================
-- Reset state
-- ===========================================================================

procedure reset_unit();
begin
  enabled := false;
  fatal := false;
  for q: qp_t do
    context[q].state := QP_OFF;
    context[q].next := 0;
    undefine ack[q].first;
    ack[q].retired := 0;
    ack[q].failed := false;
    ack[q].drained := 0;
  end;
  for t: tag_t do
    busy[t] := false;
    undefine rob[t];
  end;
  undefine queue;
  queue_count := 0;
  undefine ready;
  ready_count := 0;
  current := 0;
  oldest := 0;
  for e: epoch_t do
    outstanding[e] := 0;
    park[e].valid := false;
    undefine park[e].tag;
  end;
  slots_used := 0;
end;

procedure forget_requests();
begin
  for q: qp_t do
    requester[q].up := false;
    requester[q].failed := false;
    requester[q].next := 0;
    requester[q].acked := 0;
  end;
  for t: tag_t do
    requester_tag[t].owned := false;
    undefine requester_tag[t].qp;
    undefine requester_tag[t].psn;
  end;
  enable := NOT_SENT;
  fatal_seen := false;
end;

ruleset world: scenario_t do
  startstate "after reset"
  begin
    reset_unit();
    forget_requests();
    for q: qp_t do
      requester[q].budget := OPS_PER_QP;
    end;
    for t: tag_t do
      dma[t].live := false;
      dma[t].stale := 0;
    end;
    rest := false;

    -- limits of each scenario
    scenario := world;
    switch world
      case MIXED:
        tag_limit := TAG_COUNT - 1;
        ops_left := QP_COUNT * OPS_PER_QP;
        fences_left := 1;
        resets_left := 0;
        fatal_left := 0;
        context_errors_left := 1;
        disables_left := 0;
      case FENCED:
        tag_limit := TAG_COUNT;
        ops_left := TAG_COUNT;
        fences_left := EPOCH_COUNT;
        resets_left := 0;
        fatal_left := 0;
        context_errors_left := 0;
        disables_left := 0;
      case RESET:
        tag_limit := TAG_COUNT - 1;
        ops_left := QP_COUNT * OPS_PER_QP;
        fences_left := 0;
        resets_left := 1;
        fatal_left := 1;
        context_errors_left := 0;
        disables_left := 1;
    end;
  end;
end;

-- ===========================================================================
-- Transport engine
-- ===========================================================================

procedure enqueue(packet: packet_t);
begin
  queue[queue_count].packet := packet;
  queue_count := queue_count + 1;
end;

-- A WRITE sent behind the packet that enables operations would lose its
-- completion if the completion came first, so the transport engine waits for
-- the response. Only the reset scenario sends operations before the enable.
-- A tag is reused with at most one stale completion pending.
ruleset q: qp_t; t: tag_t; kind: kind_t; fence: boolean do
  rule "send operation"
    queue_count < QUEUE_DEPTH
    & requester[q].budget > 0 & requester[q].up & !requester[q].failed
    & !requester_tag[t].owned
    & ops_left > 0 & (!fence | fences_left > 0)
    & (enable = ANSWERED | (enable = NOT_SENT & scenario = RESET))
    & !config_queued(q)
    & dma[t].stale < STALE_MAX
    & tags_owned() < tag_limit
  ==>
  begin
    requester[q].budget := requester[q].budget - 1;
    ops_left := ops_left - 1;
    if fence then
      fences_left := fences_left - 1;
    end;
    requester_tag[t].owned := true;
    requester_tag[t].qp := q;

    -- tag stage
    if busy[t] then
      error "descriptor with a busy tag";
    end;
    busy[t] := true;
    rob[t].qp := q;
    rob[t].kind := kind;
    rob[t].fence := fence;
    rob[t].done := false;
    rob[t].own := false;
    rob[t].accepted := false;
    queue[queue_count].tag := t;
    queue[queue_count].qp := q;
    enqueue(OPERATION);

    -- The host write starts after the transfer, and the busy bit is set in
    -- the cycle after it, so the write's completion always finds the tag busy.
    if kind = WRITE then
      assert !dma[t].live "second host write for one tag";
      dma[t].live := true;
    end;
  end;
end;

ruleset q: qp_t do
  rule "send set-up"
    queue_count < QUEUE_DEPTH & !fatal_seen
    & (!requester[q].up | requester[q].failed) & requester_idle(q)
    & !config_queued(q)
  ==>
  begin
    queue[queue_count].qp := q;
    enqueue(QP_SETUP);
  end;

  rule "send disable"
    queue_count < QUEUE_DEPTH & !fatal_seen & disables_left > 0
    & requester[q].up & !requester[q].failed & requester_idle(q)
    & !config_queued(q)
  ==>
  begin
    disables_left := 0;
    queue[queue_count].qp := q;
    enqueue(QP_DISABLE);
  end;
end;

-- The transport engine enables operations only after the DMA engine has
-- returned every completion that it owed.
rule "send enable"
  queue_count < QUEUE_DEPTH & enable = NOT_SENT & dma_idle()
==>
begin
  enable := SENT;
  enqueue(OPS_ENABLE);
end;

-- ===========================================================================
-- Acceptance
-- ===========================================================================

procedure refuse(t: tag_t);
begin
  busy[t] := false;
  undefine rob[t];
  requester_tag[t].owned := false;
  undefine requester_tag[t].qp;

  -- A host write in flight completes later for a tag that is free again.
  if dma[t].live then
    assert dma[t].stale < STALE_MAX "stale bound";
    dma[t].live := false;
    dma[t].stale := dma[t].stale + 1;
  end;
end;

procedure accept(t: tag_t);
var q: qp_t;
begin
  q := rob[t].qp;

  -- epoch and buffer slot
  if rob[t].fence then
    current := (current + 1) % EPOCH_COUNT;
  end;
  outstanding[current] := outstanding[current] + 1;
  advance_epochs();
  if rob[t].kind != WRITE then
    slots_used := slots_used + 1;
  end;

  -- ROB entry
  rob[t].accepted := true;
  rob[t].psn := requester[q].next;
  rob[t].epoch := current;
  rob[t].issued := false;
  rob[t].where := WAITING;
  if rob[t].fence then
    for u: tag_t do
      rob[t].before[u] := busy[u] & rob[u].accepted & u != t;
    end;
  end;
  requester_tag[t].psn := requester[q].next;
  requester[q].next := requester[q].next + 1;

  update_ready(q);
end;

rule "accept packet"
  queue_count > 0
  & (queue[0].packet != OPERATION | !waits(queue[0].tag))
==>
var
  t : tag_t;
  q : qp_t;
begin
  switch queue[0].packet
    case OPERATION:
      t := queue[0].tag;
      if refused(t) then
        refuse(t);
      else
        accept(t);
      end;

    case OPS_ENABLE:
      enabled := true;
      enable := ANSWERED;

    case QP_SETUP:
      q := queue[0].qp;
      if !fatal then
        if !qp_idle(q) then
          error "set-up refused for a QP that the transport engine sees idle";
        end;
        context[q].state := QP_ON;
        context[q].next := 0;
        requester[q].up := true;
        requester[q].failed := false;
        requester[q].next := 0;
        requester[q].acked := 0;
      end;

    -- refused while an error ACK is pending
    case QP_DISABLE:
      q := queue[0].qp;
      if !fatal & qp_idle(q) then
        context[q].state := QP_OFF;
        context[q].next := 0;
        requester[q].up := false;
      end;
  end;

  -- dequeue
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- ===========================================================================
-- Completions
-- ===========================================================================

procedure complete(t: tag_t; own: boolean);
begin
  if fatal | !enabled then
    return;
  end;

  if !busy[t] then
    error "completion for a tag that is not busy";
  end;
  if rob[t].done | (rob[t].kind != WRITE & !(rob[t].accepted & rob[t].issued)) then
    error "completion that the operation does not expect";
  end;

  rob[t].done := true;
  rob[t].own := own;
  if rob[t].accepted then
    update_ready(rob[t].qp);
  end;
end;

ruleset t: tag_t do
  rule "complete"
    dma[t].live
  ==>
  begin
    dma[t].live := false;
    complete(t, true);
  end;

  rule "complete stale"
    dma[t].stale > 0
  ==>
  begin
    dma[t].stale := dma[t].stale - 1;
    complete(t, false);
  end;
end;

-- ===========================================================================
-- Retire
-- ===========================================================================

rule "engine step"
  enabled & !fatal & ready_count > 0
==>
var
  t : tag_t;
  q : qp_t;
begin
  t := ready[0];
  for i := 0 to READY_DEPTH - 1 do
    if i + 1 < ready_count then
      ready[i] := ready[i + 1];
    end;
  end;
  ready_count := ready_count - 1;
  undefine ready[ready_count];
  rob[t].where := WAITING;
  q := rob[t].qp;

  if context[q].state = QP_ERROR then
    drain(t);
  elsif rob[t].fence & rob[t].epoch != oldest then
    assert !park[rob[t].epoch].valid "second fence in one epoch";
    rob[t].where := PARKED;
    park[rob[t].epoch].valid := true;
    park[rob[t].epoch].tag := t;
  elsif rob[t].kind != WRITE & !rob[t].issued then
    issue_command(t);
  else
    retire(t);
  end;
end;

-- ===========================================================================
-- ACK stream
-- ===========================================================================

procedure acknowledge(q: qp_t; count: count_t);
var found: boolean;
begin
  assert ack[q].first = requester[q].acked "ACK does not start at the oldest PSN";
  for p: psn_t do
    if p >= ack[q].first & p < ack[q].first + count then
      found := false;
      for t: tag_t do
        if requester_tag[t].owned & requester_tag[t].qp = q
           & !isundefined(requester_tag[t].psn) then
          if requester_tag[t].psn = p then
            assert !busy[t] "ACK for an operation still in the ROB";
            requester_tag[t].owned := false;
            undefine requester_tag[t].qp;
            undefine requester_tag[t].psn;
            found := true;
          end;
        end;
      end;
      assert found "ACK for a PSN that is not outstanding";
    end;
  end;
  requester[q].acked := requester[q].acked + count;
  ack[q].first := ack[q].first + count;
end;

procedure close_ack(q: qp_t);
begin
  if ack[q].retired = 0 & ack[q].drained = 0 then
    undefine ack[q].first;
  end;
end;

ruleset q: qp_t do
  rule "send ACK"
    !fatal & ack[q].retired > 0
  ==>
  begin
    acknowledge(q, ack[q].retired);
    ack[q].retired := 0;
    close_ack(q);
  end;

  rule "send NAK"
    !fatal & ack[q].failed & ack[q].retired = 0
  ==>
  begin
    ack[q].failed := false;
    requester[q].failed := true;
  end;

  rule "send DRAINED"
    !fatal & ack[q].drained > 0 & ack[q].retired = 0 & !ack[q].failed
  ==>
  begin
    acknowledge(q, ack[q].drained);
    ack[q].drained := 0;
    close_ack(q);
  end;
end;

-- ===========================================================================
-- Errors and reset
-- ===========================================================================

-- An uncorrectable context word and an uncorrectable atomic-buffer word both
-- disable the QP.
ruleset q: qp_t do
  rule "uncorrectable context word"
    enabled & !fatal & context_errors_left > 0 & context[q].state = QP_ON
  ==>
  begin
    context_errors_left := 0;
    context[q].state := QP_ERROR;
    ack[q].failed := true;
  end;
end;

rule "uncorrectable ROB word"
  enabled & !fatal & fatal_left > 0 & resets_left > 0
  & (exists t: tag_t do busy[t] & rob[t].accepted end)
==>
begin
  fatal_left := 0;
  fatal := true;
  fatal_seen := true;
end;

-- Work already in the DMA engine survives the reset and returns stale.
rule "reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  reset_unit();
  forget_requests();
  for t: tag_t do
    if dma[t].live then
      assert dma[t].stale < STALE_MAX "stale bound";
      dma[t].live := false;
      dma[t].stale := dma[t].stale + 1;
    end;
  end;
end;

-- Toggle a bit in the final state, so the stutter check passes only there.
rule "rest"
  quiescent()
==>
begin
  rest := !rest;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "tag owned once"
  forall t: tag_t do
    busy[t] -> (requester_tag[t].owned & requester_tag[t].qp = rob[t].qp)
  end;

invariant "DMA work belongs to a busy tag"
  forall t: tag_t do
    dma[t].live -> busy[t]
  end;

-- ===========================================================================
-- Coverage
-- ===========================================================================

cover "fourth fence waits"
  queue_count > 0 & queue[0].packet = OPERATION & waits(queue[0].tag)
  & rob[queue[0].tag].fence;

cover "completion while the descriptor waits"
  exists t: tag_t do busy[t] & !rob[t].accepted & rob[t].done end;

cover "epoch ring wrapped"
  current < oldest;

cover "parked fence done before an earlier operation"
  exists e: epoch_t do
    park[e].valid & rob[park[e].tag].kind = WRITE & rob[park[e].tag].done
  end;

cover "ready queue full"
  ready_count = READY_DEPTH;

cover "atomic buffer full"
  slots_used = SLOT_COUNT;

cover "retired and not yet acknowledged"
  exists t: tag_t do requester_tag[t].owned & !busy[t] end;

cover "drain waits for an issued command"
  exists t: tag_t do
    busy[t] & rob[t].accepted & context[rob[t].qp].state = QP_ERROR
    & rob[t].issued & !rob[t].done
  end;

cover "drained operations pending"
  exists q: qp_t do ack[q].drained > 0 end;

cover "stale completion pending"
  exists t: tag_t do dma[t].stale > 0 end;

cover "fatal with work in flight"
  fatal & exists t: tag_t do busy[t] end;

cover "final state"
  quiescent() & ops_left = 0 & fences_left = 0;
