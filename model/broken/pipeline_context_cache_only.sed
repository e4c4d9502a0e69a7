# ---------------------------------------------------------------------------
# pipeline_context_cache_only.sed    context look-up ignores the retire register
# ---------------------------------------------------------------------------
# expect: PSN does not match the context
s/^      if retiring.valid \& retiring.qp = p1.word.qp then$/      if false then/
