# ---------------------------------------------------------------------------
# messages_no_wait_for_enable.sed    operations sent behind the enable packet
# ---------------------------------------------------------------------------
# expect: deadlock
s/^    \& (enable = ANSWERED | (enable = NOT_SENT \& scenario = RESET))$/    \& (enable != NOT_SENT | scenario = RESET)/
