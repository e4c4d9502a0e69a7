# ---------------------------------------------------------------------------
# messages_epoch_not_advanced.sed    opening an epoch skips the oldest update
# ---------------------------------------------------------------------------
# expect: deadlock
/^  outstanding\[current\] := outstanding\[current\] + 1;$/{
n
/^  advance_epochs();$/d
}
