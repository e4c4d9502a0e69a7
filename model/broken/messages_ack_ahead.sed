# ---------------------------------------------------------------------------
# messages_ack_ahead.sed    ACK covers the next PSN
# ---------------------------------------------------------------------------
# expect: tag owned once
/ACK for an operation still in the ROB/d
s/^    acknowledge(q, ack\[q\].retired);$/    acknowledge(q, ack[q].retired + (has_head(q) ? 1 : 0));/
