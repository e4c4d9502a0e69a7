-- ---------------------------------------------------------------------------
-- pipeline.m    cycle model of the tail table and retire pipeline
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  BANK_COUNT  : 2;
  ROW_COUNT   : 2;
  QP_COUNT    : 2;
  OP_COUNT    : 5;
  QUEUE_DEPTH : 2;

type
  bank_t  : scalarset(BANK_COUNT);
  row_t   : scalarset(ROW_COUNT);
  qp_t    : scalarset(QP_COUNT);
  psn_t   : 0..OP_COUNT;
  kind_t  : enum { WRITE, COMMAND };
  phase_t : enum { OFFER, CLOCK };
  rmw_t   : enum { IDLE, READING, FORMED };

  tag_t : record
    bank : bank_t;
    row  : row_t;
  end;

  link_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  -- a ROB word, reduced to the fields that the pipeline reads
  word_t : record
    qp   : qp_t;
    psn  : psn_t;
    link : link_t;
  end;

  slot_t : record
    busy   : boolean;
    done   : boolean;
    head   : boolean;
    kind   : kind_t;
    issued : boolean;
    qp     : qp_t;
    psn    : psn_t;
  end;

  queue_entry_t : record
    write : boolean;
    row   : row_t;
    word  : word_t;
    link  : tag_t;
  end;

  bank_state_t : record
    count : 0..QUEUE_DEPTH;
    entry : array[0..QUEUE_DEPTH - 1] of queue_entry_t;
    rmw   : rmw_t;
    row   : row_t;
    word  : word_t;
    link  : tag_t;
  end;

  hold_t : record
    valid : boolean;
    tag   : tag_t;
    word  : word_t;
  end;

  stage_t : record
    valid   : boolean;
    tag     : tag_t;
    word    : word_t;
    walked  : boolean;
    context : psn_t;
  end;

  register_t : record
    valid : boolean;
    qp    : qp_t;
    next  : psn_t;
  end;

  offer_t : record
    valid : boolean;
    qp    : qp_t;
    tag   : tag_t;
    kind  : kind_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- slot status and ROB
  slot  : array[bank_t] of array[row_t] of slot_t;
  rob   : array[bank_t] of array[row_t] of word_t;
  bank  : array[bank_t] of bank_state_t;

  -- intake
  tail  : array[qp_t] of link_t;
  hold  : hold_t;

  -- ordering engine
  p1        : stage_t;
  p2        : stage_t;
  link_wait : link_t;
  context   : array[qp_t] of psn_t;
  retiring  : register_t;

  -- transport engine and DMA engine
  phase    : phase_t;
  offer    : offer_t;
  ops_left : 0..OP_COUNT;
  next_psn : array[qp_t] of psn_t;
  retired  : array[qp_t] of psn_t;

  -- toggled in the final state only
  rest : boolean;

-- ===========================================================================
-- Queries
-- ===========================================================================

function same(a: tag_t; b: tag_t): boolean;
begin
  return a.bank = b.bank & a.row = b.row;
end;

function ready(t: tag_t): boolean;
begin
  return slot[t.bank][t.row].busy & slot[t.bank][t.row].done & slot[t.bank][t.row].head;
end;

function any_ready(): boolean;
begin
  return exists b: bank_t do exists r: row_t do
    slot[b][r].busy & slot[b][r].done & slot[b][r].head
  end end;
end;

-- the newest pending word of a slot, else the SRAM word
function read_word(t: tag_t): word_t;
var
  word  : word_t;
  found : boolean;
begin
  if hold.valid & same(hold.tag, t) then
    return hold.word;
  end;

  found := false;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < bank[t.bank].count then
      if bank[t.bank].entry[i].write & bank[t.bank].entry[i].row = t.row then
        word := bank[t.bank].entry[i].word;
        found := true;
      end;
    end;
  end;
  if found then
    return word;
  end;

  if bank[t.bank].rmw = FORMED & bank[t.bank].row = t.row then
    return bank[t.bank].word;
  end;

  if isundefined(rob[t.bank][t.row].qp) then
    error "retire read of a word never written";
  end;
  return rob[t.bank][t.row];
end;

-- room in the bank queues for this cycle's intake writes
function intake_stalled(): boolean;
var
  need : array[bank_t] of 0..2;
  q    : qp_t;
begin
  if !offer.valid then
    return false;
  end;
  for b: bank_t do
    need[b] := 0;
  end;
  q := offer.qp;
  if hold.valid then
    need[hold.tag.bank] := need[hold.tag.bank] + 1;
  end;
  if tail[q].valid & !(hold.valid & same(hold.tag, tail[q].tag)) then
    need[tail[q].tag.bank] := need[tail[q].tag.bank] + 1;
  end;
  return exists b: bank_t do bank[b].count + need[b] > QUEUE_DEPTH end;
end;

-- P2 outcome of the slot in P2
function p2_issue(): boolean;
begin
  return p2.valid
       & slot[p2.tag.bank][p2.tag.row].kind = COMMAND
       & !slot[p2.tag.bank][p2.tag.row].issued;
end;

function p2_needs_wait(): boolean;
var q: qp_t;
begin
  if !p2.valid | p2_issue() | p2.word.link.valid then
    return false;
  end;
  q := p2.word.qp;
  return !tail[q].valid | !same(tail[q].tag, p2.tag)
       | (offer.valid & offer.qp = q & !intake_stalled());
end;

function stalled(): boolean;
begin
  return p2_needs_wait() & link_wait.valid;
end;

function walk_target(): link_t;
var
  result : link_t;
  t      : tag_t;
begin
  result.valid := false;
  if p1.valid & !stalled() & !(p2_issue() & p1.walked) & p1.word.link.valid then
    t := p1.word.link.tag;
    if slot[t.bank][t.row].busy & slot[t.bank][t.row].done then
      result.valid := true;
      result.tag := t;
    end;
  end;
  return result;
end;

function picker_acts(): boolean;
var walk: link_t;
begin
  walk := walk_target();
  return !stalled() & !walk.valid & any_ready();
end;

function quiescent(): boolean;
begin
  return ops_left = 0 & !hold.valid & !p1.valid & !p2.valid & !link_wait.valid
       & (forall b: bank_t do
            bank[b].count = 0 & bank[b].rmw = IDLE
            & forall r: row_t do !slot[b][r].busy end
          end);
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "idle"
begin
  for b: bank_t do
    for r: row_t do
      slot[b][r].busy := false;
      slot[b][r].done := false;
      slot[b][r].head := false;
      undefine slot[b][r].kind;
      undefine slot[b][r].issued;
      undefine slot[b][r].qp;
      undefine slot[b][r].psn;
      undefine rob[b][r];
    end;
    undefine bank[b];
    bank[b].count := 0;
    bank[b].rmw := IDLE;
  end;
  for q: qp_t do
    tail[q].valid := false;
    undefine tail[q].tag;
    context[q] := 0;
    next_psn[q] := 0;
    retired[q] := 0;
  end;
  undefine hold;
  hold.valid := false;
  undefine p1;
  p1.valid := false;
  undefine p2;
  p2.valid := false;
  undefine link_wait;
  link_wait.valid := false;
  undefine retiring;
  retiring.valid := false;
  phase := OFFER;
  undefine offer;
  offer.valid := false;
  ops_left := OP_COUNT;
  rest := false;
end;

-- ===========================================================================
-- Transport engine
-- ===========================================================================

ruleset q: qp_t; b: bank_t; r: row_t; kind: kind_t do
  rule "offer operation"
    phase = OFFER & ops_left > 0 & !slot[b][r].busy
  ==>
  begin
    offer.valid := true;
    offer.qp := q;
    offer.tag.bank := b;
    offer.tag.row := r;
    offer.kind := kind;
    phase := CLOCK;
  end;
end;

-- ===========================================================================
-- Clock
-- ===========================================================================

-- A cycle without an offer runs straight from the offer phase, so that a hung
-- pipeline shows as a state whose only successor is itself. A completion may
-- come for a WRITE in flight, a WRITE accepted in this cycle (its completion
-- came while the descriptor waited), or a command in flight. The picker takes
-- any ready slot.
ruleset complete: boolean; cb: bank_t; cr: row_t; pb: bank_t; pr: row_t do
  rule "clock"
    (complete ->
         ((slot[cb][cr].busy & !slot[cb][cr].done
           & (slot[cb][cr].kind = WRITE | slot[cb][cr].issued))
          | (offer.valid & offer.kind = WRITE & !intake_stalled()
             & offer.tag.bank = cb & offer.tag.row = cr)))
    & (!complete -> (cb = pb & cr = pr))
    & (picker_acts() -> (slot[pb][pr].busy & slot[pb][pr].done & slot[pb][pr].head))
    & (!picker_acts() -> (pb = cb & pr = cr))
  ==>
  var
    accepting  : boolean;
    wait_now   : boolean;
    issue_now  : boolean;
    retire_now : boolean;
    stall_now  : boolean;
    walk       : link_t;
    read_slot  : link_t;
    word       : word_t;
    next_p1    : stage_t;
    next_p2    : stage_t;
    latched    : psn_t;
    q          : qp_t;
    s          : tag_t;
    t          : tag_t;
    n          : tag_t;
    ctx        : psn_t;
    release    : boolean;
    old_tail   : array[qp_t] of link_t;
    old_hold   : hold_t;
    old_count  : array[bank_t] of 0..QUEUE_DEPTH;
    old_rmw    : array[bank_t] of rmw_t;
    retire_bank: array[bank_t] of boolean;
    b2         : bank_t;
  begin
    -- decisions on the state at the start of the cycle
    accepting := offer.valid & !intake_stalled();
    stall_now := stalled();
    issue_now := p2_issue() & !stall_now;
    wait_now := p2_needs_wait() & !stall_now;
    retire_now := p2.valid & !stall_now & !issue_now & !wait_now;
    walk := walk_target();
    old_hold := hold;
    old_tail := tail;
    for b: bank_t do
      old_count[b] := bank[b].count;
      old_rmw[b] := bank[b].rmw;
      retire_bank[b] := false;
    end;

    -- link-wait release on a link already in the SRAM
    release := false;
    if link_wait.valid then
      t := link_wait.tag;
      if !isundefined(rob[t.bank][t.row].qp) then
        if rob[t.bank][t.row].link.valid
           & rob[t.bank][t.row].qp = slot[t.bank][t.row].qp
           & rob[t.bank][t.row].psn = slot[t.bank][t.row].psn then
          release := true;
        end;
      end;
    end;

    -- P0: retire read from the walk or the picker
    read_slot.valid := false;
    if !stall_now then
      if walk.valid then
        read_slot := walk;
      elsif any_ready() then
        read_slot.valid := true;
        read_slot.tag.bank := pb;
        read_slot.tag.row := pr;
      end;
    end;
    undefine next_p1;
    next_p1.valid := false;
    if read_slot.valid then
      t := read_slot.tag;
      assert slot[t.bank][t.row].busy "retire read of a free slot";
      word := read_word(t);
      next_p1.valid := true;
      next_p1.tag := t;
      next_p1.word := word;
      next_p1.walked := walk.valid;
      retire_bank[t.bank] := true;
    end;

    -- P1: context look-up
    undefine next_p2;
    next_p2.valid := false;
    if stall_now then
      next_p2 := p2;
      next_p1 := p1;
    elsif p1.valid & !(issue_now & p1.walked) then
      next_p2 := p1;

      -- The register is written back to the cache in the cycle in which P2
      -- switches QP, so the look-up takes the register while it holds the QP.
      if retiring.valid & retiring.qp = p1.word.qp then
        next_p2.context := retiring.next;
      else
        next_p2.context := context[p1.word.qp];
      end;
    end;

    -- P2
    if p2.valid & !stall_now then
      s := p2.tag;
      q := p2.word.qp;
      assert slot[s.bank][s.row].busy "retire of a free slot";
      assert slot[s.bank][s.row].done "slot in P2 is not done";
      assert p2.word.qp = slot[s.bank][s.row].qp & p2.word.psn = slot[s.bank][s.row].psn
        "retire read returned the word of an earlier operation";

      if issue_now then
        slot[s.bank][s.row].issued := true;
        slot[s.bank][s.row].done := false;
        slot[s.bank][s.row].head := true;

      elsif wait_now then
        link_wait.valid := true;
        link_wait.tag := s;

      else
        -- context register with forwarding
        if retiring.valid & retiring.qp = q then
          ctx := retiring.next;
        else
          ctx := p2.context;
        end;
        assert ctx = p2.word.psn "PSN does not match the context";
        assert p2.word.psn = retired[q] "retire out of PSN order";
        if retiring.valid & retiring.qp != q then
          context[retiring.qp] := retiring.next;
        end;
        retiring.valid := true;
        retiring.qp := q;
        retiring.next := p2.word.psn + 1;
        retired[q] := retired[q] + 1;

        slot[s.bank][s.row].busy := false;
        slot[s.bank][s.row].done := false;
        slot[s.bank][s.row].head := false;
        undefine slot[s.bank][s.row].kind;
        undefine slot[s.bank][s.row].issued;
        undefine slot[s.bank][s.row].qp;
        undefine slot[s.bank][s.row].psn;

        if p2.word.link.valid then
          t := p2.word.link.tag;
          if !(p1.valid & p1.walked & same(p1.tag, t)) then
            slot[t.bank][t.row].head := true;
          end;
        else
          -- compare and clear
          assert tail[q].valid & same(tail[q].tag, s) "list ended at a slot that is not the tail";
          assert !(exists b: bank_t do exists r: row_t do
                     slot[b][r].busy & slot[b][r].qp = q
                   end end)
            "list ended before a later operation of the QP";
          tail[q].valid := false;
          undefine tail[q].tag;
        end;
      end;
    end;

    if release then
      t := link_wait.tag;
      slot[t.bank][t.row].head := true;
      link_wait.valid := false;
      undefine link_wait.tag;
    end;

    -- head of the slot read in P0 goes to the engine
    if read_slot.valid then
      t := read_slot.tag;
      slot[t.bank][t.row].head := false;
    end;

    p1 := next_p1;
    p2 := next_p2;

    -- banks: retire read, then link write-back, then queue head
    for b: bank_t do
      -- the read word of a link update is merged without an access
      if old_rmw[b] = READING then
        bank[b].word.link.valid := true;
        bank[b].word.link.tag := bank[b].link;
        bank[b].rmw := FORMED;
      end;

      if retire_bank[b] then
        -- the retire read has the bank
      elsif old_rmw[b] = FORMED then
        rob[b][bank[b].row] := bank[b].word;
        bank[b].rmw := IDLE;
        undefine bank[b].row;
        undefine bank[b].word;
        undefine bank[b].link;
      elsif old_count[b] > 0 & (bank[b].entry[0].write | old_rmw[b] = IDLE) then
        if bank[b].entry[0].write then
          rob[b][bank[b].entry[0].row] := bank[b].entry[0].word;
        else
          bank[b].rmw := READING;
          bank[b].row := bank[b].entry[0].row;
          bank[b].word := rob[b][bank[b].entry[0].row];
          bank[b].link := bank[b].entry[0].link;
        end;
        for i := 0 to QUEUE_DEPTH - 1 do
          if i + 1 < bank[b].count then
            bank[b].entry[i] := bank[b].entry[i + 1];
          end;
        end;
        bank[b].count := bank[b].count - 1;
        undefine bank[b].entry[bank[b].count];
      end;
    end;

    -- intake: tail look-up, held word and link update
    if accepting then
      q := offer.qp;
      n := offer.tag;

      if old_hold.valid then
        hold.valid := false;
        if old_tail[q].valid & same(old_tail[q].tag, old_hold.tag) then
          old_hold.word.link.valid := true;
          old_hold.word.link.tag := n;
        end;
        bank[old_hold.tag.bank].entry[bank[old_hold.tag.bank].count].write := true;
        bank[old_hold.tag.bank].entry[bank[old_hold.tag.bank].count].row := old_hold.tag.row;
        bank[old_hold.tag.bank].entry[bank[old_hold.tag.bank].count].word := old_hold.word;
        bank[old_hold.tag.bank].count := bank[old_hold.tag.bank].count + 1;
      end;

      if !old_tail[q].valid then
        slot[n.bank][n.row].head := true;
      elsif !(old_hold.valid & same(old_tail[q].tag, old_hold.tag)) then
        t := old_tail[q].tag;
        bank[t.bank].entry[bank[t.bank].count].write := false;
        bank[t.bank].entry[bank[t.bank].count].row := t.row;
        bank[t.bank].entry[bank[t.bank].count].link := n;
        bank[t.bank].count := bank[t.bank].count + 1;
      end;
      tail[q].valid := true;
      tail[q].tag := n;

      slot[n.bank][n.row].busy := true;
      slot[n.bank][n.row].kind := offer.kind;
      slot[n.bank][n.row].issued := false;
      slot[n.bank][n.row].done := offer.kind = COMMAND;
      slot[n.bank][n.row].qp := q;
      slot[n.bank][n.row].psn := next_psn[q];

      hold.valid := true;
      hold.tag := n;
      hold.word.qp := q;
      hold.word.psn := next_psn[q];
      hold.word.link.valid := false;
      undefine hold.word.link.tag;

      next_psn[q] := next_psn[q] + 1;
      ops_left := ops_left - 1;

    elsif old_hold.valid & bank[old_hold.tag.bank].count < QUEUE_DEPTH then
      b2 := old_hold.tag.bank;
      bank[b2].entry[bank[b2].count].write := true;
      bank[b2].entry[bank[b2].count].row := old_hold.tag.row;
      bank[b2].entry[bank[b2].count].word := old_hold.word;
      bank[b2].count := bank[b2].count + 1;
      undefine hold;
      hold.valid := false;
    end;

    -- completion
    if complete then
      slot[cb][cr].done := true;
    end;

    undefine offer;
    offer.valid := false;
    phase := OFFER;
  end;
end;

-- Toggle a bit in the final state, so the stutter check passes only there.
rule "rest"
  phase = OFFER & quiescent()
==>
begin
  rest := !rest;
end;

-- ===========================================================================
-- Coverage
-- ===========================================================================

cover "link wait"
  link_wait.valid;

cover "walk into a done successor"
  p1.valid & p1.walked;

cover "link wait with an operation of the QP accepted in the retire cycle"
  link_wait.valid & tail[slot[link_wait.tag.bank][link_wait.tag.row].qp].valid
  & hold.valid & same(hold.tag, tail[slot[link_wait.tag.bank][link_wait.tag.row].qp].tag);

cover "two link waits"
  link_wait.valid & p2.valid & !p2.word.link.valid
  & !(tail[p2.word.qp].valid & same(tail[p2.word.qp].tag, p2.tag));

cover "walk behind a command's issue pass"
  p2.valid & p1.valid & p1.walked
  & slot[p2.tag.bank][p2.tag.row].kind = COMMAND & !slot[p2.tag.bank][p2.tag.row].issued;

cover "link update in progress"
  exists b: bank_t do bank[b].rmw = FORMED end;

cover "final state"
  quiescent();
