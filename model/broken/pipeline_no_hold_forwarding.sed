# ---------------------------------------------------------------------------
# pipeline_no_hold_forwarding.sed    retire read ignores the hold register
# ---------------------------------------------------------------------------
# expect: earlier operation|never written
/^  if hold.valid \& same(hold.tag, t) then$/,/^  end;$/d
