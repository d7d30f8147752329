include = ["signoff/spray_top.limits.toml", "signoff/spray_top.power.toml"]
design = "designs/spray_top.json"

[files]
synth = "build/spray_top/1_synth.v"
odb = "build/spray_top/6_final.odb"
gds = "build/spray_top/6_final.gds"

[[macro]]
name = "spray_tile"
lef = "build/spray_tile/views/spray_tile.lef"
gds = "build/spray_tile/6_final.gds"
lib = { slow = "build/spray_tile/views/spray_tile_SS.lib", typical = "build/spray_tile/views/spray_tile_TT.lib", fast = "build/spray_tile/views/spray_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/spray_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spray_top.shift.sdc"]

# budgets for the ports that the specification's limits leave out in func: the strap enters
# with the north inputs, and the scan inputs are held to the same bound although only shift
# uses them. The scan outputs are held to 200 ps, since the top's own clk_core chains end
# beside the south tile row, at least 187 um from the south edge.
[[timing.port]]
name = ["quadrant_id*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.200]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by location after placement, so the RTL ties their outputs low"

# The func constraints cut the tile chains' scan inputs for setup, which makes them
# asynchronous here. scan_en is 0 in func, so no tile flop takes its scan input.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan inputs of the tile chains, read only while shifting; in func scan_en is 0, so no scan flop takes them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "tm_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each into a two-register synchronizer in its own clock"

[power]
mode = "func"
workload = "test=virus"
