# ---------------------------------------------------------------------------
# messages_push_from_done.sed    ready push from the done bit alone
# ---------------------------------------------------------------------------
# expect: retire out of PSN order
s/^  READY_DEPTH : QP_COUNT;$/  READY_DEPTH : TAG_COUNT;/
s/^    update_ready(rob\[t\].qp);$/    if eligible(t) then push_ready(t); end;/
