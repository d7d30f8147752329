include = "signoff/spray_tile.limits.toml"
design = "designs/spray_tile.json"
# Sign-off's time-outs, in multiples of its default. The timing audit takes the tile's 770 ports
# one at a time in each mode; on R29's routed tile it had reached 319 of them when the default of
# 3 stopped it after 60 minutes, so the tile gets three times as long.
patience = 9

[files]
synth = "build/spray_tile/1_synth.v"
odb = "build/spray_tile/6_final.odb"
gds = "build/spray_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spray_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spray_tile.shift.sdc"]

[[allow]]
what = "constant_output"
names = ["tmd_desc[123]", "tmd_desc[124]", "tmd_desc[125]", "tmd_desc[126]", "tmd_desc[127]",
  "tmd_desc[251]", "tmd_desc[252]", "tmd_desc[253]", "tmd_desc[254]", "tmd_desc[255]"]
reason = "bits 127 to 123 of each 128-bit descriptor to the traffic manager are reserved and sent as 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so the RTL ties the chain outputs low"

# port budgets of the tile, derived from the top's: 40 ps of each descriptor-edge budget is the
# top's port buffer and wire, and the top drives bc_load and cr_* within 480 ps of its registers
[[timing.port]]
name = ["ing_desc*", "ing_valid*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["ing_tx_ready", "tmd_credit*", "tmd_rx_ready"]
modes = ["func"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = ["ing_credit*", "ing_rx_ready", "tmd_desc*", "tmd_valid*", "tmd_tx_ready"]
modes = ["func"]
output_ns = [0.0, 0.460]

[[timing.port]]
name = ["bc_load*", "cr_*", "tile_id*", "quadrant_id*"]
modes = ["func"]
input_ns = [0.0, 0.480]

# the reset comes from the top's row register beside the tile
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

# the scan input reaches only its chain's first flop, and in func it comes from a top port;
# the bound leaves room for the chain heads' hold buffers
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
mode = "func"
workload = "test=virus"
