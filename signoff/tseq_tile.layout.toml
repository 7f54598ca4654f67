# Layout part of the tile configuration: files, modes and views

# The final stage is routing, which the flow does not reach yet
[files]
synth = "build/tseq_tile/synth.v"
def = "build/tseq_tile/final.def"
gds = "build/tseq_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tseq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tseq_tile_shift.sdc"]

# Drive and load of the top's wires at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Samples from the die's south pins, over a south tile and the spine for the north row
[[timing.port]]
name = ["smp_data", "smp_prev", "smp_valid"]
input_pct = [0.0, 54.0]

# Reset and configuration broadcast from the spine
[[timing.port]]
name = ["rst_n", "cfg_valid", "cfg_addr", "cfg_data"]
input_pct = [0.0, 22.0]

# Map into the level-1 composer on the spine
[[timing.port]]
name = ["map_out"]
output_pct = [0.0, 55.0]

# Scan chains, whose budget serves shift
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan flops replace the plain flops at the floorplan, and the chains are stitched by location
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, and the RTL has only the ports with scan_out tied low"
