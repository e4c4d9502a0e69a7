# ---------------------------------------------------------------------------
# pipeline_append_in_retire_cycle.sed    tail cleared despite an append in the cycle
# ---------------------------------------------------------------------------
# expect: deadlock|earlier operation|not the tail
s/^       | (offer.valid \& offer.qp = q \& !intake_stalled());$/       ;/
