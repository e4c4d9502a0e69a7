# ---------------------------------------------------------------------------
# settings.tcl    layout settings by stage
# ---------------------------------------------------------------------------

set design      rdma_retire
set build_dir   build/flow
set func_sdc    constraints/func.sdc
set shift_sdc   constraints/shift.sdc

# ---------------------------------------------------------------------------
# Parasitics before routing
# ---------------------------------------------------------------------------

# Per-layer resistance (kohm/um) and capacitance (fF/um) at the platform's
# correlation values until they are fitted to OpenRCX on the routed block.
# M1 capacitance is the platform's floor of 1e-10. M8 and M9 carry power only
# and take the extraction rules' resistance, which the platform leaves out.
set layer_rc {
    M1  7.04175e-02  1.00000e-10
    M2  4.62311e-02  1.84542e-01
    M3  3.63251e-02  1.53955e-01
    M4  2.03083e-02  1.89434e-01
    M5  1.93005e-02  1.71593e-01
    M6  1.18619e-02  1.76146e-01
    M7  1.25311e-02  1.47030e-01
    M8  8.40000e-03  1.47030e-01
    M9  8.90000e-03  1.47030e-01
}
set via_resistance {
    V1  1.72e-02
    V2  1.72e-02
    V3  1.72e-02
    V4  1.18e-02
    V5  1.18e-02
    V6  8.20e-03
    V7  8.20e-03
    V8  6.30e-03
}
set signal_wire_layers  {M2 M3}
set clock_wire_layer    M5

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The outline is fixed at 53% starting utilization of cells, taps and macros
# over the core, about 2:1 with the long side north, on the netlist of the
# RTL freeze. The floorplan stage prints the same sum for the netlist at hand:
#   cells with their scan twins   19,856 um2 (synthesis of 118,065 cells)
#   macros                        10 x 16.72 x 42.0 + 2 x 16.72 x 84.0 = 9,831 um2
#   taps                          622 rows x 9 = 5,598 taps, 163 um2
#   core area                     29,851 / 0.53 = 56,322 um2
#   core height                   sqrt(56,322 / 2) = 167.8, so 622 rows of 0.27 um
#   core width                    56,322 / 167.94 = 335.4, so 6,211 sites of 0.054 um
# The margin of 2.16 um is a multiple of both the row height and the M4
# pitch, so that the macros' M4 pins, flush with the core's south edge,
# lie on M4 tracks; the M8 and M9 ring stands in it.
set start_utilization   0.53
set core_width          335.394
set core_height         167.940
set core_margin         2.16
set site                asap7sc7p5t
set aspect_target       2.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# North buses west to east, bit 0 westmost, alternating M5 and M7 at one
# pin every 0.288 um (three M5 tracks and a half, on a 0.576 um pair pitch
# that both layers' tracks meet).
set bus_order           {req dma cpl ack}
set bus_pins(req)       {req_valid req_data req_ready}
set bus_pins(dma)       {dma_valid dma_data dma_ready}
set bus_pins(cpl)       {cpl_valid cpl_data cpl_ready}
set bus_pins(ack)       {ack_valid ack_data ack_ready}
set north_layers        {M5 M7}
set north_pair_pitch    0.576
set north_bus_gap       6.0
set side_layers         {M4 M6}
set side_pitch          1.728
set west_pins           {clk rst_n scan_en scan_in scan_out}
set east_pins           {tsclk ts_rst_n ts_time}
set pin_length          0.5

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# One row on the south core edge, west to east: the ROB banks of the west
# half, the atomic buffer, the ROB banks of the east half and the QP context
# at the south-east corner. Each pair stands back to back, the left macro
# upright (pins west) and the right one mirrored (pins east), so that every
# channel, the two at the core's ends too, faces the pins of its macros.
set macro_groups {
    rob      fakeram_256x64   {^u_rob_banks[./]g_bank\\?\[([0-9]+)\\?\]}
    atomic   fakeram_256x64   {^u_atomic_buffer[./]g_word\\?\[([0-9]+)\\?\]}
    context  fakeram_256x128  {^u_qp_context[./]g_macro\\?\[([0-9]+)\\?\]}
}
set macro_pair_orient   {R0 MY}
set macro_channel_min   8.0
set macro_halo          {1.08 1.08}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# The block is fed over its M9 straps, which are its supply pins, so the
# static drop lies in the via stacks from M9 to the M2 rails and in the rails
# between them. A stack is one cut from V2 to V8, about 77 ohm, and M1 and M2
# together give a rail 28 ohm/um. The mean load is only 2 uA a stack; the
# drop is set by clusters of busy XOR and full-adder cells (up to 30 uW each)
# that put about 150 uA on 3 um of one rail, the worst at a row end in a
# macro channel. With one strap of each net every pitch P, such a cluster I
# shares about 3 um / P stacks and lies up to P / 2 from one:
#   stack drop    I R_stack P / 3 um      (one stack at least)
#   rail drop     I r P / 4
# At P = 5.4 um one stack carries it all, 17 mV by this sum and up to 24 mV in
# the check. The pitch is 1.152 um, which gives 4.4 + 1.2 mV, and is a multiple
# of the M3, M5 and M7 track pitches, so that each stack takes exactly one
# track of each (6.3%, 8.3% and 11.1% of them). Over seven strap offsets the
# worse rail dropped 1.0 to 1.4% at this pitch, and 1.5 to 2.4% at 2.304 um.
# Straps of 0.24 um cover 42% of M9, as 1.6 um straps at 8.0 um would, so a
# parent landing on them every 50 um sees the same strap drop at 0.4 ohm a
# square (1.4 mV over cells, 4.1 mV over a fakeram_256x64). They stay under
# the 0.5 um at which the wide-metal spacing of M8 and M9 begins.
# check_power.tcl holds the placed design to the budget with the cells' own
# power and the macros' figures below.
set power_net           VDD
set ground_net          VSS
set rail_layers         {M1 M2}
set rail_width          0.018
set strap(M9)           {width 0.240 pitch 1.152 offset 0.544 spacing 0.336}
set ring                {width 0.400 spacing 0.300 core_offset 0.300}
set strap_stack_columns 2
# Over each macro a bar keeps the stacks of one strap column in seven, two
# columns of fourteen, about 8 um apart ('thin_macro_stacks' in the power
# grid stage).
set macro_stack_step    7
set cut_pitch(M8,M9)    {0.114 0.114}
set supply_voltage      0.63
set ir_drop_limit       0.02
set macro_power {
    fakeram_256x64   3.0e-3
    fakeram_256x128  5.0e-3
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains         16
set scan_slow_chain     15
set scan_slow_clock     tsclk
set scan_fast_clock     clk
set scan_swap {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set sync_first_stage    *u_sync_*.stage1_q*

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set signal_layers       {M2 M7}
set clock_layers        {M4 M7}
set place_density       0.62
set port_buffer_cell    BUFx4_ASAP7_75t_L
set repair_dont_use     {SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* HB*_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Stage margins
# ---------------------------------------------------------------------------

source flow/margins.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Stages whose cells stand on legal sites, so that they are judged on the
# rails and against the keep-outs.
set legal_stages        {9_place}

# The floorplan starts at 53%; port buffers, repair and the scan chains may
# add some points by the end of placement.
set utilization_limits  {0.51 0.62}
