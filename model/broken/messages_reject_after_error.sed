# ---------------------------------------------------------------------------
# messages_reject_after_error.sed    operations of a failed QP refused
# ---------------------------------------------------------------------------
# expect: completion for a tag that is not busy|earlier use of its tag|does not expect
s/^  return fatal | !enabled | context\[rob\[t\].qp\].state = QP_OFF;$/  return fatal | !enabled | context[rob[t].qp].state != QP_ON;/
