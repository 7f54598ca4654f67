# Layout part of release 2.1's tile configuration: files, modes, views and power, as in release
# 2.0's tile (the 1.25 GHz grade's) with its own build folder, release 2.0's constraints, and the
# derivative's bench around it

# The routed tile, written before extraction, and its stream with the kit's cells
[files]
synth = "build/tseq_tile_lp/synth.v"
def = "build/tseq_tile_lp/final.def"
gds = "build/tseq_tile_lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g125/tseq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g125/tseq_tile_shift.sdc"]

# Drive and load of the top's wires at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Samples from the die's south pins, over a south tile and the spine for the north row, and their
# valid, which enables the samples' clock gate
[[timing.port]]
name = ["smp_data", "smp_prev"]
input_pct = [0.0, 72.0]

[[timing.port]]
name = ["smp_valid"]
input_pct = [0.0, 60.0]

# Reset and configuration broadcast from the spine
[[timing.port]]
name = ["rst_n", "cfg_valid", "cfg_addr", "cfg_data"]
input_pct = [0.0, 64.0]

# Map into the level-1 composer on the spine
[[timing.port]]
name = ["map_out"]
output_pct = [0.0, 79.0]

# Scan chains, whose budget serves shift
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The top's record banks, which the derivative's bench instantiates around the tile. Only their
# model is needed here, since the tile's layout holds no macro.
[[macro]]
name = "fakeram7_128x64"
model = ["build/tseq_top_lp/src/macros/fakeram7_128x64.sv"]

# Every tile keeps the top's test_mode port, but its clock gates take the scan enable as their
# test enable, so nothing inside the tile reads it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a port of every tile for the top's scan ports, and the tile's clock gates are opened by scan_en alone"

# Scan flops replace the plain flops at the floorplan, and the chains are stitched by location
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, and the RTL has only the ports with scan_out tied low"

# The tile has no bench of its own. Its activity comes from the top's workload run, in which
# every copy of the tile is tested where it stands, over the window of sustained samples that the
# run prints. The drop is judged over the tile's M6 supply pins, on which the top's M7 straps land.
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
