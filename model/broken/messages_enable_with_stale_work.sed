# ---------------------------------------------------------------------------
# messages_enable_with_stale_work.sed    operations enabled with stale completions
# ---------------------------------------------------------------------------
# expect: completion for a tag that is not busy|earlier use of its tag
s/^  queue_count < QUEUE_DEPTH \& enable = NOT_SENT \& dma_idle()$/  queue_count < QUEUE_DEPTH \& enable = NOT_SENT/
