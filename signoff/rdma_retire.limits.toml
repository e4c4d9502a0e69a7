# ---------------------------------------------------------------------------
# rdma_retire.limits.toml    sign-off limits of the retirement unit
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0                # static drop per rail

[routing]
top_layer        = "M7"          # M1 to M7 signals
top_supply_layer = "M9"          # M8 and M9 power

[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram_256x128 = 5.0

[timing]
max_delay_ns = 1.1               # tsclk to clk time snapshot

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.1428          # 875 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "tsclk"
modes          = ["func"]
period_ns      = 6.4             # 156.25 MHz NIC time base
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0            # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "dma_*"
modes     = ["func"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "ack_*"
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

# ---------------------------------------------------------------------------
# Throughput and latency
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_retire_per_kcycle"        # sustained, workload run
min    = 800

[[goal]]
figure = "bench_random_retire_per_kcycle" # sustained, tags from a free list in any order
min    = 800

[[goal]]
figure = "bench_peak_retire_per_kcycle"   # one QP, back to back
min    = 1000

[[goal]]
figure = "bench_dma_issue_cycles"         # completion to flush or commit command
max    = 9

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                   # 339.714 x 172.260 um, 53% at RTL freeze
max    = 58520
