# ---------------------------------------------------------------------------
# pipeline_no_context_forwarding.sed    P2 ignores the retire register
# ---------------------------------------------------------------------------
# expect: PSN does not match the context
s/^        if retiring.valid \& retiring.qp = q then$/        if false then/
