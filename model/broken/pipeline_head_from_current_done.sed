# ---------------------------------------------------------------------------
# pipeline_head_from_current_done.sed    successor head set only when already done
# ---------------------------------------------------------------------------
# expect: deadlock
s/^            slot\[t.bank\]\[t.row\].head := true;$/            slot[t.bank][t.row].head := slot[t.bank][t.row].done;/
