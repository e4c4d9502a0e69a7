# ---------------------------------------------------------------------------
# pipeline_walk_on_raw_link.sed    walk ignores the done bit
# ---------------------------------------------------------------------------
# expect: slot in P2 is not done
s/^    if slot\[t.bank\]\[t.row\].busy \& slot\[t.bank\]\[t.row\].done then$/    if slot[t.bank][t.row].busy then/
