# ---------------------------------------------------------------------------
# messages_fence_shares_epoch.sed    fenced operation joins the open epoch
# ---------------------------------------------------------------------------
# expect: fenced (operation retired|command issued) before
/^    current := (current + 1) % EPOCH_COUNT;$/d
