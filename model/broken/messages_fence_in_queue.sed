# ---------------------------------------------------------------------------
# messages_fence_in_queue.sed    fence not yet free blocks the ready queue
# ---------------------------------------------------------------------------
# expect: deadlock
s/^  enabled \& !fatal \& ready_count > 0$/  enabled \& !fatal \& ready_count > 0 \& !(rob[ready[0]].fence \& rob[ready[0]].epoch != oldest)/
