# ---------------------------------------------------------------------------
# rdma_retire.toml    sign-off configuration of the retirement unit
# ---------------------------------------------------------------------------

include = "signoff/rdma_retire.limits.toml"
design  = "design.json"

# The constraint audit traces the paths of each of the block's 565 ports
# alone, once before and once after the exceptions, at about 2.8 s a port
# on the 135,000 instances and parasitics of the final layout (runs r18 and
# r23). With its census that takes about 70 minutes, over the one-hour
# time-out, so every time-out is doubled.
patience = 2

# The placement check gives the outline's areas from this DEF. CI, which
# places but does not route, names the placed one (-D layout=...).
[vars]
layout = "build/flow/final/rdma_retire.def"

[files]
synth = "build/flow/synth/rdma_retire.v"
def   = "$layout"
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

# The testbench's own model of the 256x64 macro can store a word with errors
# that the design's injection cannot place (both words of a buffer slot).
[[macro]]
name  = "fakeram_256x64"
model = ["tb/memory_fault_pkg.sv", "tb/fakeram_256x64.sv"]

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

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
    "dma_data[25]", "dma_data[26]", "dma_data[27]", "dma_data[28]",
    "dma_data[29]", "dma_data[30]", "dma_data[31]", "dma_data[56]",
    "dma_data[57]", "dma_data[58]", "dma_data[59]", "dma_data[60]",
    "dma_data[61]", "dma_data[62]", "dma_data[63]", "dma_data[64]",
    "dma_data[65]", "dma_data[66]", "dma_data[116]", "dma_data[117]",
    "dma_data[118]", "dma_data[119]", "dma_data[120]", "dma_data[121]",
    "dma_data[122]", "dma_data[123]", "dma_data[124]", "dma_data[125]",
    "dma_data[126]", "dma_data[127]", "dma_data[192]", "dma_data[193]",
    "dma_data[194]", "dma_data[195]", "dma_data[196]", "dma_data[197]",
    "dma_data[198]", "dma_data[199]", "dma_data[200]", "dma_data[201]",
    "dma_data[202]", "dma_data[203]", "dma_data[204]", "dma_data[205]",
    "dma_data[206]", "dma_data[207]", "dma_data[208]", "dma_data[209]",
    "dma_data[210]", "dma_data[211]", "dma_data[212]", "dma_data[213]",
    "dma_data[214]", "dma_data[215]", "dma_data[216]", "dma_data[217]",
    "dma_data[218]", "dma_data[219]", "dma_data[220]", "dma_data[221]",
    "dma_data[222]", "dma_data[223]", "dma_data[224]", "dma_data[225]",
    "dma_data[226]", "dma_data[227]", "dma_data[228]", "dma_data[229]",
    "dma_data[230]", "dma_data[231]", "dma_data[232]", "dma_data[233]",
    "dma_data[234]", "dma_data[235]", "dma_data[236]", "dma_data[237]",
    "dma_data[238]", "dma_data[239]", "dma_data[240]", "dma_data[241]",
    "dma_data[242]", "dma_data[243]", "dma_data[244]", "dma_data[245]",
    "dma_data[246]", "dma_data[247]", "dma_data[248]", "dma_data[249]",
    "dma_data[250]", "dma_data[251]", "dma_data[252]", "dma_data[253]",
    "dma_data[254]", "dma_data[255]"
]
reason = "bits of the DMA command that the interface specification (section 5) gives as 0: bits 31:25 and 63:56, and address bits 2:0 and 63:52"

[[allow]]
what   = "unread_input"
names  = [
    "req_data[5]", "req_data[6]", "req_data[7]", "req_data[20]",
    "req_data[21]", "req_data[22]", "req_data[23]", "req_data[24]",
    "req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]",
    "req_data[29]", "req_data[30]", "req_data[31]", "req_data[48]",
    "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]",
    "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]",
    "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]",
    "req_data[61]", "req_data[62]", "req_data[63]", "req_data[88]",
    "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]",
    "req_data[93]", "req_data[94]", "req_data[95]", "req_data[148]",
    "req_data[149]", "req_data[150]", "req_data[151]", "req_data[152]",
    "req_data[153]", "req_data[154]", "req_data[155]", "req_data[156]",
    "req_data[157]", "req_data[158]", "req_data[159]", "req_data[224]",
    "req_data[225]", "req_data[226]", "req_data[227]", "req_data[228]",
    "req_data[229]", "req_data[230]", "req_data[231]", "req_data[232]",
    "req_data[233]", "req_data[234]", "req_data[235]", "req_data[236]",
    "req_data[237]", "req_data[238]", "req_data[239]", "req_data[240]",
    "req_data[241]", "req_data[242]", "req_data[243]", "req_data[244]",
    "req_data[245]", "req_data[246]", "req_data[247]", "req_data[248]",
    "req_data[249]", "req_data[250]", "req_data[251]", "req_data[252]",
    "req_data[253]", "req_data[254]", "req_data[255]"
]
reason = "reserved bits of the request descriptor and of the configuration packet, and address bits 63:52, which are not stored (interface specification, section 3)"

[[allow]]
what   = "unread_input"
names  = [
    "cpl_data[0]", "cpl_data[1]", "cpl_data[2]", "cpl_data[3]",
    "cpl_data[16]", "cpl_data[17]", "cpl_data[18]", "cpl_data[19]",
    "cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]",
    "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]",
    "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]",
    "cpl_data[32]", "cpl_data[33]", "cpl_data[34]", "cpl_data[35]",
    "cpl_data[36]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]",
    "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]",
    "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]",
    "cpl_data[48]", "cpl_data[49]", "cpl_data[50]", "cpl_data[51]",
    "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]",
    "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]",
    "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]",
    "cpl_data[64]", "cpl_data[65]", "cpl_data[66]", "cpl_data[67]",
    "cpl_data[68]", "cpl_data[69]", "cpl_data[70]", "cpl_data[71]",
    "cpl_data[72]", "cpl_data[73]", "cpl_data[74]", "cpl_data[75]",
    "cpl_data[76]", "cpl_data[77]", "cpl_data[78]", "cpl_data[79]",
    "cpl_data[80]", "cpl_data[81]", "cpl_data[82]", "cpl_data[83]",
    "cpl_data[84]", "cpl_data[85]", "cpl_data[86]", "cpl_data[87]",
    "cpl_data[88]", "cpl_data[89]", "cpl_data[90]", "cpl_data[91]",
    "cpl_data[92]", "cpl_data[93]", "cpl_data[94]", "cpl_data[95]",
    "cpl_data[96]", "cpl_data[97]", "cpl_data[98]", "cpl_data[99]",
    "cpl_data[100]", "cpl_data[101]", "cpl_data[102]", "cpl_data[103]",
    "cpl_data[104]", "cpl_data[105]", "cpl_data[106]", "cpl_data[107]",
    "cpl_data[108]", "cpl_data[109]", "cpl_data[110]", "cpl_data[111]",
    "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]",
    "cpl_data[116]", "cpl_data[117]", "cpl_data[118]", "cpl_data[119]",
    "cpl_data[120]", "cpl_data[121]", "cpl_data[122]", "cpl_data[123]",
    "cpl_data[124]", "cpl_data[125]", "cpl_data[126]", "cpl_data[127]"
]
reason = "the completion's kind field, which is not checked, and its reserved bits (interface specification, section 4); a completion is matched by its tag alone"

# ---------------------------------------------------------------------------
# Released views
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/rdma_retire.lef"
built     = "build/handoff/rdma_retire.lef"

[[rebuilt]]
committed = "views/rdma_retire_slow.lib"
built     = "build/handoff/rdma_retire_slow.lib"

[[rebuilt]]
committed = "views/rdma_retire_fast.lib"
built     = "build/handoff/rdma_retire_fast.lib"
