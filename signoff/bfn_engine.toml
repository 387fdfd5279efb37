# Naiad-BFN engine sign-off

include = "signoff/bfn_engine.limits.toml"
design = "design.json"

# The top takes about 23,000 placed cells, eight tiles and twelve SRAMs, so every tool gets four
# times its usual time.
patience = 4

# The tile's hand-off views; CI points this at the views of the placed tile
[vars]
tile_views = "build/bfn_tile/views"

# Input corner turn: the repository's model of the 64x256 macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# Weight store and output corner turn: the kit's macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Matrix tile, hardened once and placed eight times
[[macro]]
name = "bfn_tile"
lef = "$tile_views/bfn_tile.lef"
gds = "build/bfn_tile/final.gds"
lib = { slow = "$tile_views/bfn_tile_ss.lib", typical = "$tile_views/bfn_tile_tt.lib", fast = "$tile_views/bfn_tile_ff.lib" }

# Register read data: the interface specification (section "Register map") gives
# every register at most 16 bits, and the ID and CONFIG words their constant upper halves
# (0x4246 and 0x0080); unused bits read as 0. These ten read-data bits are 0 in every register.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[24]",
         "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read-data bits that are 0 in every register of the register map; unused bits read as 0"

# Write data above bit 15 is ignored on write, as the register map says, and an AHB-Lite slave
# tells a transfer (NONSEQ or SEQ) from none (IDLE or BUSY) by HTRANS[1] alone.
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
         "ahb_hwdata[31]", "ahb_htrans[0]"]
reason = "write-data bits that every register ignores, and the HTRANS bit that only tells SEQ from NONSEQ and BUSY from IDLE"

# Flow results
[files]
synth = "build/bfn_engine/1_synth.v"
odb = "build/bfn_engine/final.odb"
def = "build/bfn_engine/final.def"
gds = "build/bfn_engine/final.gds"

# Power and static IR drop
# Activity is counted over the workload's streaming frames, which the bench reports as
# workload_from_ns and workload_to_ns; the first weight load before them runs with the array
# idle and would halve every figure.
# The SRAMs count the specification's power for each macro and each tile its own run's. The
# supply comes from a flip-chip bump array over the engine: each rail's bumps stand 50 um apart
# in both directions, VDD at (25 + 50 i, 25 + 50 j) and VSS at (50 + 50 i, 50 + 50 j) um, and
# each bump's 16 um pad sits on the M9 straps of its rail that it covers (VDD straps centred at
# 6.28 + 10.8 k um, VSS at 3.08 + 10.8 k). A pad is modelled by three feed points along each such
# strap, 6 um apart, since one point a bump overstates the drop in the thin M9.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
sources.VDD = [
    ["M9", 27.88, 19], ["M9", 27.88, 25], ["M9", 27.88, 31], ["M9", 27.88, 69], ["M9", 27.88, 75], ["M9", 27.88, 81],
    ["M9", 27.88, 119], ["M9", 27.88, 125], ["M9", 27.88, 131], ["M9", 27.88, 169], ["M9", 27.88, 175], ["M9", 27.88, 181],
    ["M9", 71.08, 19], ["M9", 71.08, 25], ["M9", 71.08, 31], ["M9", 81.88, 19], ["M9", 81.88, 25], ["M9", 81.88, 31],
    ["M9", 71.08, 69], ["M9", 71.08, 75], ["M9", 71.08, 81], ["M9", 81.88, 69], ["M9", 81.88, 75], ["M9", 81.88, 81],
    ["M9", 71.08, 119], ["M9", 71.08, 125], ["M9", 71.08, 131], ["M9", 81.88, 119], ["M9", 81.88, 125], ["M9", 81.88, 131],
    ["M9", 71.08, 169], ["M9", 71.08, 175], ["M9", 71.08, 181], ["M9", 81.88, 169], ["M9", 81.88, 175], ["M9", 81.88, 181],
    ["M9", 125.08, 19], ["M9", 125.08, 25], ["M9", 125.08, 31], ["M9", 125.08, 69], ["M9", 125.08, 75], ["M9", 125.08, 81],
    ["M9", 125.08, 119], ["M9", 125.08, 125], ["M9", 125.08, 131], ["M9", 125.08, 169], ["M9", 125.08, 175], ["M9", 125.08, 181],
    ["M9", 168.28, 19], ["M9", 168.28, 25], ["M9", 168.28, 31], ["M9", 179.08, 19], ["M9", 179.08, 25], ["M9", 179.08, 31],
    ["M9", 168.28, 69], ["M9", 168.28, 75], ["M9", 168.28, 81], ["M9", 179.08, 69], ["M9", 179.08, 75], ["M9", 179.08, 81],
    ["M9", 168.28, 119], ["M9", 168.28, 125], ["M9", 168.28, 131], ["M9", 179.08, 119], ["M9", 179.08, 125], ["M9", 179.08, 131],
    ["M9", 168.28, 169], ["M9", 168.28, 175], ["M9", 168.28, 181], ["M9", 179.08, 169], ["M9", 179.08, 175], ["M9", 179.08, 181],
    ["M9", 222.28, 19], ["M9", 222.28, 25], ["M9", 222.28, 31], ["M9", 222.28, 69], ["M9", 222.28, 75], ["M9", 222.28, 81],
    ["M9", 222.28, 119], ["M9", 222.28, 125], ["M9", 222.28, 131], ["M9", 222.28, 169], ["M9", 222.28, 175], ["M9", 222.28, 181],
    ["M9", 276.28, 19], ["M9", 276.28, 25], ["M9", 276.28, 31], ["M9", 276.28, 69], ["M9", 276.28, 75], ["M9", 276.28, 81],
    ["M9", 276.28, 119], ["M9", 276.28, 125], ["M9", 276.28, 131], ["M9", 276.28, 169], ["M9", 276.28, 175], ["M9", 276.28, 181],
    ["M9", 319.48, 19], ["M9", 319.48, 25], ["M9", 319.48, 31], ["M9", 330.28, 19], ["M9", 330.28, 25], ["M9", 330.28, 31],
    ["M9", 319.48, 69], ["M9", 319.48, 75], ["M9", 319.48, 81], ["M9", 330.28, 69], ["M9", 330.28, 75], ["M9", 330.28, 81],
    ["M9", 319.48, 119], ["M9", 319.48, 125], ["M9", 319.48, 131], ["M9", 330.28, 119], ["M9", 330.28, 125], ["M9", 330.28, 131],
    ["M9", 319.48, 169], ["M9", 319.48, 175], ["M9", 319.48, 181], ["M9", 330.28, 169], ["M9", 330.28, 175], ["M9", 330.28, 181],
    ["M9", 373.48, 19], ["M9", 373.48, 25], ["M9", 373.48, 31], ["M9", 373.48, 69], ["M9", 373.48, 75], ["M9", 373.48, 81],
    ["M9", 373.48, 119], ["M9", 373.48, 125], ["M9", 373.48, 131], ["M9", 373.48, 169], ["M9", 373.48, 175], ["M9", 373.48, 181],
    ["M9", 427.48, 19], ["M9", 427.48, 25], ["M9", 427.48, 31], ["M9", 427.48, 69], ["M9", 427.48, 75], ["M9", 427.48, 81],
    ["M9", 427.48, 119], ["M9", 427.48, 125], ["M9", 427.48, 131], ["M9", 427.48, 169], ["M9", 427.48, 175], ["M9", 427.48, 181],
]
sources.VSS = [
    ["M9", 46.28, 44], ["M9", 46.28, 50], ["M9", 46.28, 56], ["M9", 57.08, 44], ["M9", 57.08, 50], ["M9", 57.08, 56],
    ["M9", 46.28, 94], ["M9", 46.28, 100], ["M9", 46.28, 106], ["M9", 57.08, 94], ["M9", 57.08, 100], ["M9", 57.08, 106],
    ["M9", 46.28, 144], ["M9", 46.28, 150], ["M9", 46.28, 156], ["M9", 57.08, 144], ["M9", 57.08, 150], ["M9", 57.08, 156],
    ["M9", 46.28, 194], ["M9", 46.28, 200], ["M9", 46.28, 206], ["M9", 57.08, 194], ["M9", 57.08, 200], ["M9", 57.08, 206],
    ["M9", 100.28, 44], ["M9", 100.28, 50], ["M9", 100.28, 56], ["M9", 100.28, 94], ["M9", 100.28, 100], ["M9", 100.28, 106],
    ["M9", 100.28, 144], ["M9", 100.28, 150], ["M9", 100.28, 156], ["M9", 100.28, 194], ["M9", 100.28, 200], ["M9", 100.28, 206],
    ["M9", 143.48, 44], ["M9", 143.48, 50], ["M9", 143.48, 56], ["M9", 154.28, 44], ["M9", 154.28, 50], ["M9", 154.28, 56],
    ["M9", 143.48, 94], ["M9", 143.48, 100], ["M9", 143.48, 106], ["M9", 154.28, 94], ["M9", 154.28, 100], ["M9", 154.28, 106],
    ["M9", 143.48, 144], ["M9", 143.48, 150], ["M9", 143.48, 156], ["M9", 154.28, 144], ["M9", 154.28, 150], ["M9", 154.28, 156],
    ["M9", 143.48, 194], ["M9", 143.48, 200], ["M9", 143.48, 206], ["M9", 154.28, 194], ["M9", 154.28, 200], ["M9", 154.28, 206],
    ["M9", 197.48, 44], ["M9", 197.48, 50], ["M9", 197.48, 56], ["M9", 197.48, 94], ["M9", 197.48, 100], ["M9", 197.48, 106],
    ["M9", 197.48, 144], ["M9", 197.48, 150], ["M9", 197.48, 156], ["M9", 197.48, 194], ["M9", 197.48, 200], ["M9", 197.48, 206],
    ["M9", 251.48, 44], ["M9", 251.48, 50], ["M9", 251.48, 56], ["M9", 251.48, 94], ["M9", 251.48, 100], ["M9", 251.48, 106],
    ["M9", 251.48, 144], ["M9", 251.48, 150], ["M9", 251.48, 156], ["M9", 251.48, 194], ["M9", 251.48, 200], ["M9", 251.48, 206],
    ["M9", 294.68, 44], ["M9", 294.68, 50], ["M9", 294.68, 56], ["M9", 305.48, 44], ["M9", 305.48, 50], ["M9", 305.48, 56],
    ["M9", 294.68, 94], ["M9", 294.68, 100], ["M9", 294.68, 106], ["M9", 305.48, 94], ["M9", 305.48, 100], ["M9", 305.48, 106],
    ["M9", 294.68, 144], ["M9", 294.68, 150], ["M9", 294.68, 156], ["M9", 305.48, 144], ["M9", 305.48, 150], ["M9", 305.48, 156],
    ["M9", 294.68, 194], ["M9", 294.68, 200], ["M9", 294.68, 206], ["M9", 305.48, 194], ["M9", 305.48, 200], ["M9", 305.48, 206],
    ["M9", 348.68, 44], ["M9", 348.68, 50], ["M9", 348.68, 56], ["M9", 348.68, 94], ["M9", 348.68, 100], ["M9", 348.68, 106],
    ["M9", 348.68, 144], ["M9", 348.68, 150], ["M9", 348.68, 156], ["M9", 348.68, 194], ["M9", 348.68, 200], ["M9", 348.68, 206],
    ["M9", 402.68, 44], ["M9", 402.68, 50], ["M9", 402.68, 56], ["M9", 402.68, 94], ["M9", 402.68, 100], ["M9", 402.68, 106],
    ["M9", 402.68, 144], ["M9", 402.68, 150], ["M9", 402.68, 156], ["M9", 402.68, 194], ["M9", 402.68, 200], ["M9", 402.68, 206],
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bfn_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfn_engine.shift.sdc"]

# Scan
# The flow swaps every flop for SDFH and stitches all ten chains
# by location after detailed placement. Chains 0 to 7 each start with their tile and go on
# through a share of the top's core flops, chain 8 holds the rest of the core domain and chain 9
# the fabric domain. The RTL wires scan_in[7:0] to the tiles and scan_out[7:0] from them, leaves
# scan_in[9:8] unread and ties scan_out[9:8] low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and all ten chains are inserted by the flow after synthesis; scan_en is low in functional mode"

# Crossings
# In shift mode both resets are held inactive by case analysis, so the reset entries are for the
# functional mode, but for the registered fabric reset, which test mode carries past the core
# side's synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.meta_q"]
modes = ["func"]
reason = "the core domain takes both edges of core_rst_n through a two-flop synchronizer, so that every core register takes the reset on one edge"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_cdc_regbus.u_fabric_side_reset.u_remote_sync.meta_q"]
modes = ["func"]
reason = "the fabric side of the register bus crossing follows the core reset through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_cdc_regbus.fabric_reset_n_q"]
modes = ["shift"]
reason = "test mode bypasses the core side's reset synchronizer with the registered fabric reset; in the shift every flop selects SI, so no core register takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_regbus.fabric_reset_n_q"]
to = ["u_cdc_regbus.u_core_side_reset.u_remote_sync.meta_q"]
modes = ["func"]
reason = "the core side of the register bus crossing follows the fabric reset, registered in the fabric domain, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_regbus.request_q", "u_cdc_regbus.acknowledge_q"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_regbus.fabric_write_q", "u_cdc_regbus.fabric_addr_q", "u_cdc_regbus.fabric_wdata_q"]
reason = "request word, held while the request level is up and taken by the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_regbus.core_rdata_q"]
reason = "response word, held while the acknowledge level is up and taken by the clock gate that the synchronized acknowledge opens"
