# ---------------------------------------------------------------------------
# router_settings.tcl    the router's own settings for every stage
# ---------------------------------------------------------------------------

# Setup repair goes on while 1% of the period costs up to 10% of cell area.
# At the default price the placement repair of run r30 stopped at +16.4 ps
# against its 80 ps margin, with 23,535 um2 of the core free:
#   [INFO RSZ-9933] Room was not short (23535 um^2 free, 110.6 % of the
#   cells): further steps gained less than they cost (rows marked x). At this
#   slack 1 % of the period is worth 2.5 % of area.
set_opt_config -area_per_period 10

# Every port keeps its own buffer. Setup repair removed the input buffer of
# req_data[19] in run r26, and sign-off's electrical check then failed:
#   fail port_buffers: 1 ports meet logic with no buffer or pad between:
#   req_data[19]
set_opt_config -keep_port_buffers 1
