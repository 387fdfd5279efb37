# Naiad-BFN matrix tile: sign-off configuration

include = "signoff/bfn_tile.limits.toml"
design = "designs/bfn_tile.json"

[files]
synth = "build/bfn_tile/1_synth.v"
odb = "build/bfn_tile/final.odb"
gds = "build/bfn_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bfn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfn_tile.shift.sdc"]

# Port budgets of the tile, as the SDC derives them
# Partial sums: 260 ps outside on psum_in and 750 ps on psum_out, which add up to one period
# and one 12 um channel between abutted tiles. The minimum delays come from the west tile's
# clock to output at FF less the skew allowed between two tiles' clock pins.
[[timing.port]]
name = ["psum_*"]
modes = ["func"]
input_ns = [0.025, 0.26]
output_ns = [0.0, 0.75]

# Spine buses, launched by the spine's skew and weight registers
[[timing.port]]
name = ["beam_in*", "weight_in*", "weight_load", "run_enable"]
modes = ["func"]
input_ns = [0.01, 0.4]
output_ns = [0.0, 0.4]

# Scan ports on the south edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Every port in scan shift: 40 % of the shift period, and the functional minimum delays on
# the partial sums and the spine buses, 0.25 % and 0.1 % of the shift period
[[timing.port]]
name = ["psum_*"]
modes = ["shift"]
input_pct = [0.25, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["beam_in*", "weight_in*", "weight_load", "run_enable"]
modes = ["shift"]
input_pct = [0.1, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan
# The flow swaps every flop for SDFH and stitches one chain from scan_in to scan_out after
# global placement. The RTL leaves scan_in unread and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain are inserted by the flow after synthesis; scan_en is low in functional mode"

# Power over the workload's streaming frames, as for the engine
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# SRAMs of the engine around the tile
# The tile is tested where it stands, in the engine's bench, whose other RTL holds the SRAM
# wrappers; the macros need only their simulation models here.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
