# ---------------------------------------------------------------------------
# rdma_retire.toml    sign-off configuration of the retirement unit
# ---------------------------------------------------------------------------

include = "signoff/rdma_retire.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/rdma_retire.v"
def   = "build/flow/final/rdma_retire.def"
gds   = "build/flow/final/rdma_retire.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_time_base.req_toggle_q", "u_time_base.ack_toggle_q"]
reason = "toggle handshake of the NIC time snapshot"

[[crossing]]
scheme   = "qualified"
from     = ["u_time_base.held_time_q", "u_time_base.held_valid_q"]
reason   = "held snapshot, captured only after the request toggle is synchronized"
