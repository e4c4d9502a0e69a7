# ---------------------------------------------------------------------------
# messages_drain_without_completion.sed    drain ignores an issued command
# ---------------------------------------------------------------------------
# expect: tag released with its DMA request outstanding
s/^  return !rob\[t\].issued | rob\[t\].done;$/  return !rob[t].issued | rob[t].done | context[rob[t].qp].state = QP_ERROR;/
