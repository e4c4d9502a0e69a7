# ---------------------------------------------------------------------------
# pipeline_no_queue_forwarding.sed    retire read ignores queued initial writes
# ---------------------------------------------------------------------------
# expect: earlier operation|never written
s/^      if bank\[t.bank\].entry\[i\].write \& bank\[t.bank\].entry\[i\].row = t.row then$/      if false then/
