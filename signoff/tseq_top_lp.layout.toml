# Layout part of release 2.1's top configuration: release 2.0's modes, port budgets, crossings and
# bump sources, with release 2.1's tile

[[mode]]
name = "func"
sdc = ["constraints/q256/tseq_top_func.sdc"]

[[mode]]
name = "twotile"
sdc = ["constraints/q256/tseq_top_twotile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/q256/tseq_top_shift.sdc"]

# Release 2.1's hardened tile, placed eight times
[[macro]]
name = "tseq_tile"
lef = "build/tseq_tile_lp/abstract/tseq_tile.lef"
gds = "build/tseq_tile_lp/final.gds"
lib = { slow = "build/tseq_tile_lp/abstract/tseq_tile_SS.lib", typical = "build/tseq_tile_lp/abstract/tseq_tile_TT.lib", fast = "build/tseq_tile_lp/abstract/tseq_tile_FF.lib" }
# The tile's own whole run, which make signoff-tile-lp writes here
report = "build/tseq_tile_lp/signoff/report.json"

# Scan chains, west edge: the tester's share while shifting, and a tenth in functional use,
# where nothing reads them
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "twotile"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# The functional ports keep their shares of the period while shifting
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["xtr_*"]
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# AHB-Lite transfers start on htrans[1] alone, which tells NONSEQ and SEQ from IDLE and BUSY
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer starts when hsel, hready and htrans[1] are high, so SEQ and NONSEQ are taken alike and htrans[0] is not read"

# Clock-domain crossings of the AHB-Lite handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request$*", "u_regs.acknowledge$*", "reset_tail[4]$*"]
reason = "the request and acknowledge of the return-to-zero handshake, and the core's release from its reset tail, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address*", "u_ahb.request_write*", "u_ahb.request_data*", "u_regs.response_error*", "u_regs.response_data*"]
reason = "the transfer is held while the request is up, and the response while the acknowledge is up, and each is taken only behind the other side's synchronized edge"

# Core reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass rst_n straight through, and the tester drives it as a synchronous input"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizers of both domains"

# The top's own scan flops join the chains in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and their links are added in layout; in the RTL chains 0 to 15 pass only through the tiles, and scan_out[16] is tied low"

# Bump sources, written by flow/top/bumps.tcl from release 2.1's power grid, which is release
# 2.0's; make bump-sources-lp copies them here
[power]
sources.VDD = [
  ["M9", 28.000, 5.020],
  ["M9", 28.000, 9.020],
  ["M9", 28.000, 13.020],
  ["M9", 28.000, 17.020],
  ["M9", 28.000, 21.020],
  ["M9", 22.000, 5.020],
  ["M9", 22.000, 9.020],
  ["M9", 22.000, 13.020],
  ["M9", 22.000, 17.020],
  ["M9", 22.000, 21.020],
  ["M9", 16.000, 5.020],
  ["M9", 16.000, 9.020],
  ["M9", 16.000, 13.020],
  ["M9", 16.000, 17.020],
  ["M9", 16.000, 21.020],
  ["M9", 28.000, 105.020],
  ["M9", 28.000, 109.020],
  ["M9", 28.000, 113.020],
  ["M9", 28.000, 117.020],
  ["M9", 28.000, 121.020],
  ["M9", 22.000, 105.020],
  ["M9", 22.000, 109.020],
  ["M9", 22.000, 113.020],
  ["M9", 22.000, 117.020],
  ["M9", 22.000, 121.020],
  ["M9", 16.000, 105.020],
  ["M9", 16.000, 109.020],
  ["M9", 16.000, 113.020],
  ["M9", 16.000, 117.020],
  ["M9", 16.000, 121.020],
  ["M9", 76.000, 55.020],
  ["M9", 76.000, 59.020],
  ["M9", 76.000, 63.020],
  ["M9", 76.000, 67.020],
  ["M9", 76.000, 71.020],
  ["M9", 70.000, 55.020],
  ["M9", 70.000, 59.020],
  ["M9", 70.000, 63.020],
  ["M9", 70.000, 67.020],
  ["M9", 70.000, 71.020],
  ["M9", 64.000, 55.020],
  ["M9", 64.000, 59.020],
  ["M9", 64.000, 63.020],
  ["M9", 64.000, 67.020],
  ["M9", 64.000, 71.020],
  ["M9", 76.000, 155.020],
  ["M9", 76.000, 159.020],
  ["M9", 76.000, 163.020],
  ["M9", 76.000, 167.020],
  ["M9", 76.000, 171.020],
  ["M9", 70.000, 155.020],
  ["M9", 70.000, 159.020],
  ["M9", 70.000, 163.020],
  ["M9", 70.000, 167.020],
  ["M9", 70.000, 171.020],
  ["M9", 64.000, 155.020],
  ["M9", 64.000, 159.020],
  ["M9", 64.000, 163.020],
  ["M9", 64.000, 167.020],
  ["M9", 64.000, 171.020],
  ["M9", 130.000, 5.020],
  ["M9", 130.000, 9.020],
  ["M9", 130.000, 13.020],
  ["M9", 130.000, 17.020],
  ["M9", 130.000, 21.020],
  ["M9", 124.000, 5.020],
  ["M9", 124.000, 9.020],
  ["M9", 124.000, 13.020],
  ["M9", 124.000, 17.020],
  ["M9", 124.000, 21.020],
  ["M9", 118.000, 5.020],
  ["M9", 118.000, 9.020],
  ["M9", 118.000, 13.020],
  ["M9", 118.000, 17.020],
  ["M9", 118.000, 21.020],
  ["M9", 112.000, 5.020],
  ["M9", 112.000, 9.020],
  ["M9", 112.000, 13.020],
  ["M9", 112.000, 17.020],
  ["M9", 112.000, 21.020],
  ["M9", 130.000, 105.020],
  ["M9", 130.000, 109.020],
  ["M9", 130.000, 113.020],
  ["M9", 130.000, 117.020],
  ["M9", 130.000, 121.020],
  ["M9", 124.000, 105.020],
  ["M9", 124.000, 109.020],
  ["M9", 124.000, 113.020],
  ["M9", 124.000, 117.020],
  ["M9", 124.000, 121.020],
  ["M9", 118.000, 105.020],
  ["M9", 118.000, 109.020],
  ["M9", 118.000, 113.020],
  ["M9", 118.000, 117.020],
  ["M9", 118.000, 121.020],
  ["M9", 112.000, 105.020],
  ["M9", 112.000, 109.020],
  ["M9", 112.000, 113.020],
  ["M9", 112.000, 117.020],
  ["M9", 112.000, 121.020],
  ["M9", 178.000, 55.020],
  ["M9", 178.000, 59.020],
  ["M9", 178.000, 63.020],
  ["M9", 178.000, 67.020],
  ["M9", 178.000, 71.020],
  ["M9", 172.000, 55.020],
  ["M9", 172.000, 59.020],
  ["M9", 172.000, 63.020],
  ["M9", 172.000, 67.020],
  ["M9", 172.000, 71.020],
  ["M9", 166.000, 55.020],
  ["M9", 166.000, 59.020],
  ["M9", 166.000, 63.020],
  ["M9", 166.000, 67.020],
  ["M9", 166.000, 71.020],
  ["M9", 178.000, 155.020],
  ["M9", 178.000, 159.020],
  ["M9", 178.000, 163.020],
  ["M9", 178.000, 167.020],
  ["M9", 178.000, 171.020],
  ["M9", 172.000, 155.020],
  ["M9", 172.000, 159.020],
  ["M9", 172.000, 163.020],
  ["M9", 172.000, 167.020],
  ["M9", 172.000, 171.020],
  ["M9", 166.000, 155.020],
  ["M9", 166.000, 159.020],
  ["M9", 166.000, 163.020],
  ["M9", 166.000, 167.020],
  ["M9", 166.000, 171.020],
  ["M9", 226.000, 5.020],
  ["M9", 226.000, 9.020],
  ["M9", 226.000, 13.020],
  ["M9", 226.000, 17.020],
  ["M9", 226.000, 21.020],
  ["M9", 220.000, 5.020],
  ["M9", 220.000, 9.020],
  ["M9", 220.000, 13.020],
  ["M9", 220.000, 17.020],
  ["M9", 220.000, 21.020],
  ["M9", 214.000, 5.020],
  ["M9", 214.000, 9.020],
  ["M9", 214.000, 13.020],
  ["M9", 214.000, 17.020],
  ["M9", 214.000, 21.020],
  ["M9", 226.000, 105.020],
  ["M9", 226.000, 109.020],
  ["M9", 226.000, 113.020],
  ["M9", 226.000, 117.020],
  ["M9", 226.000, 121.020],
  ["M9", 220.000, 105.020],
  ["M9", 220.000, 109.020],
  ["M9", 220.000, 113.020],
  ["M9", 220.000, 117.020],
  ["M9", 220.000, 121.020],
  ["M9", 214.000, 105.020],
  ["M9", 214.000, 109.020],
  ["M9", 214.000, 113.020],
  ["M9", 214.000, 117.020],
  ["M9", 214.000, 121.020],
  ["M9", 280.000, 55.020],
  ["M9", 280.000, 59.020],
  ["M9", 280.000, 63.020],
  ["M9", 280.000, 67.020],
  ["M9", 280.000, 71.020],
  ["M9", 274.000, 55.020],
  ["M9", 274.000, 59.020],
  ["M9", 274.000, 63.020],
  ["M9", 274.000, 67.020],
  ["M9", 274.000, 71.020],
  ["M9", 268.000, 55.020],
  ["M9", 268.000, 59.020],
  ["M9", 268.000, 63.020],
  ["M9", 268.000, 67.020],
  ["M9", 268.000, 71.020],
  ["M9", 262.000, 55.020],
  ["M9", 262.000, 59.020],
  ["M9", 262.000, 63.020],
  ["M9", 262.000, 67.020],
  ["M9", 262.000, 71.020],
  ["M9", 280.000, 155.020],
  ["M9", 280.000, 159.020],
  ["M9", 280.000, 163.020],
  ["M9", 280.000, 167.020],
  ["M9", 280.000, 171.020],
  ["M9", 274.000, 155.020],
  ["M9", 274.000, 159.020],
  ["M9", 274.000, 163.020],
  ["M9", 274.000, 167.020],
  ["M9", 274.000, 171.020],
  ["M9", 268.000, 155.020],
  ["M9", 268.000, 159.020],
  ["M9", 268.000, 163.020],
  ["M9", 268.000, 167.020],
  ["M9", 268.000, 171.020],
  ["M9", 262.000, 155.020],
  ["M9", 262.000, 159.020],
  ["M9", 262.000, 163.020],
  ["M9", 262.000, 167.020],
  ["M9", 262.000, 171.020],
  ["M9", 328.000, 5.020],
  ["M9", 328.000, 9.020],
  ["M9", 328.000, 13.020],
  ["M9", 328.000, 17.020],
  ["M9", 328.000, 21.020],
  ["M9", 322.000, 5.020],
  ["M9", 322.000, 9.020],
  ["M9", 322.000, 13.020],
  ["M9", 322.000, 17.020],
  ["M9", 322.000, 21.020],
  ["M9", 316.000, 5.020],
  ["M9", 316.000, 9.020],
  ["M9", 316.000, 13.020],
  ["M9", 316.000, 17.020],
  ["M9", 316.000, 21.020],
  ["M9", 328.000, 105.020],
  ["M9", 328.000, 109.020],
  ["M9", 328.000, 113.020],
  ["M9", 328.000, 117.020],
  ["M9", 328.000, 121.020],
  ["M9", 322.000, 105.020],
  ["M9", 322.000, 109.020],
  ["M9", 322.000, 113.020],
  ["M9", 322.000, 117.020],
  ["M9", 322.000, 121.020],
  ["M9", 316.000, 105.020],
  ["M9", 316.000, 109.020],
  ["M9", 316.000, 113.020],
  ["M9", 316.000, 117.020],
  ["M9", 316.000, 121.020],
]
sources.VSS = [
  ["M9", 31.000, 55.020],
  ["M9", 31.000, 59.020],
  ["M9", 31.000, 63.020],
  ["M9", 31.000, 67.020],
  ["M9", 31.000, 71.020],
  ["M9", 25.000, 55.020],
  ["M9", 25.000, 59.020],
  ["M9", 25.000, 63.020],
  ["M9", 25.000, 67.020],
  ["M9", 25.000, 71.020],
  ["M9", 19.000, 55.020],
  ["M9", 19.000, 59.020],
  ["M9", 19.000, 63.020],
  ["M9", 19.000, 67.020],
  ["M9", 19.000, 71.020],
  ["M9", 13.000, 55.020],
  ["M9", 13.000, 59.020],
  ["M9", 13.000, 63.020],
  ["M9", 13.000, 67.020],
  ["M9", 13.000, 71.020],
  ["M9", 31.000, 155.020],
  ["M9", 31.000, 159.020],
  ["M9", 31.000, 163.020],
  ["M9", 31.000, 167.020],
  ["M9", 31.000, 171.020],
  ["M9", 25.000, 155.020],
  ["M9", 25.000, 159.020],
  ["M9", 25.000, 163.020],
  ["M9", 25.000, 167.020],
  ["M9", 25.000, 171.020],
  ["M9", 19.000, 155.020],
  ["M9", 19.000, 159.020],
  ["M9", 19.000, 163.020],
  ["M9", 19.000, 167.020],
  ["M9", 19.000, 171.020],
  ["M9", 13.000, 155.020],
  ["M9", 13.000, 159.020],
  ["M9", 13.000, 163.020],
  ["M9", 13.000, 167.020],
  ["M9", 13.000, 171.020],
  ["M9", 79.000, 5.020],
  ["M9", 79.000, 9.020],
  ["M9", 79.000, 13.020],
  ["M9", 79.000, 17.020],
  ["M9", 79.000, 21.020],
  ["M9", 73.000, 5.020],
  ["M9", 73.000, 9.020],
  ["M9", 73.000, 13.020],
  ["M9", 73.000, 17.020],
  ["M9", 73.000, 21.020],
  ["M9", 67.000, 5.020],
  ["M9", 67.000, 9.020],
  ["M9", 67.000, 13.020],
  ["M9", 67.000, 17.020],
  ["M9", 67.000, 21.020],
  ["M9", 79.000, 105.020],
  ["M9", 79.000, 109.020],
  ["M9", 79.000, 113.020],
  ["M9", 79.000, 117.020],
  ["M9", 79.000, 121.020],
  ["M9", 73.000, 105.020],
  ["M9", 73.000, 109.020],
  ["M9", 73.000, 113.020],
  ["M9", 73.000, 117.020],
  ["M9", 73.000, 121.020],
  ["M9", 67.000, 105.020],
  ["M9", 67.000, 109.020],
  ["M9", 67.000, 113.020],
  ["M9", 67.000, 117.020],
  ["M9", 67.000, 121.020],
  ["M9", 127.000, 55.020],
  ["M9", 127.000, 59.020],
  ["M9", 127.000, 63.020],
  ["M9", 127.000, 67.020],
  ["M9", 127.000, 71.020],
  ["M9", 121.000, 55.020],
  ["M9", 121.000, 59.020],
  ["M9", 121.000, 63.020],
  ["M9", 121.000, 67.020],
  ["M9", 121.000, 71.020],
  ["M9", 115.000, 55.020],
  ["M9", 115.000, 59.020],
  ["M9", 115.000, 63.020],
  ["M9", 115.000, 67.020],
  ["M9", 115.000, 71.020],
  ["M9", 127.000, 155.020],
  ["M9", 127.000, 159.020],
  ["M9", 127.000, 163.020],
  ["M9", 127.000, 167.020],
  ["M9", 127.000, 171.020],
  ["M9", 121.000, 155.020],
  ["M9", 121.000, 159.020],
  ["M9", 121.000, 163.020],
  ["M9", 121.000, 167.020],
  ["M9", 121.000, 171.020],
  ["M9", 115.000, 155.020],
  ["M9", 115.000, 159.020],
  ["M9", 115.000, 163.020],
  ["M9", 115.000, 167.020],
  ["M9", 115.000, 171.020],
  ["M9", 181.000, 5.020],
  ["M9", 181.000, 9.020],
  ["M9", 181.000, 13.020],
  ["M9", 181.000, 17.020],
  ["M9", 181.000, 21.020],
  ["M9", 175.000, 5.020],
  ["M9", 175.000, 9.020],
  ["M9", 175.000, 13.020],
  ["M9", 175.000, 17.020],
  ["M9", 175.000, 21.020],
  ["M9", 169.000, 5.020],
  ["M9", 169.000, 9.020],
  ["M9", 169.000, 13.020],
  ["M9", 169.000, 17.020],
  ["M9", 169.000, 21.020],
  ["M9", 163.000, 5.020],
  ["M9", 163.000, 9.020],
  ["M9", 163.000, 13.020],
  ["M9", 163.000, 17.020],
  ["M9", 163.000, 21.020],
  ["M9", 181.000, 105.020],
  ["M9", 181.000, 109.020],
  ["M9", 181.000, 113.020],
  ["M9", 181.000, 117.020],
  ["M9", 181.000, 121.020],
  ["M9", 175.000, 105.020],
  ["M9", 175.000, 109.020],
  ["M9", 175.000, 113.020],
  ["M9", 175.000, 117.020],
  ["M9", 175.000, 121.020],
  ["M9", 169.000, 105.020],
  ["M9", 169.000, 109.020],
  ["M9", 169.000, 113.020],
  ["M9", 169.000, 117.020],
  ["M9", 169.000, 121.020],
  ["M9", 163.000, 105.020],
  ["M9", 163.000, 109.020],
  ["M9", 163.000, 113.020],
  ["M9", 163.000, 117.020],
  ["M9", 163.000, 121.020],
  ["M9", 229.000, 55.020],
  ["M9", 229.000, 59.020],
  ["M9", 229.000, 63.020],
  ["M9", 229.000, 67.020],
  ["M9", 229.000, 71.020],
  ["M9", 223.000, 55.020],
  ["M9", 223.000, 59.020],
  ["M9", 223.000, 63.020],
  ["M9", 223.000, 67.020],
  ["M9", 223.000, 71.020],
  ["M9", 217.000, 55.020],
  ["M9", 217.000, 59.020],
  ["M9", 217.000, 63.020],
  ["M9", 217.000, 67.020],
  ["M9", 217.000, 71.020],
  ["M9", 229.000, 155.020],
  ["M9", 229.000, 159.020],
  ["M9", 229.000, 163.020],
  ["M9", 229.000, 167.020],
  ["M9", 229.000, 171.020],
  ["M9", 223.000, 155.020],
  ["M9", 223.000, 159.020],
  ["M9", 223.000, 163.020],
  ["M9", 223.000, 167.020],
  ["M9", 223.000, 171.020],
  ["M9", 217.000, 155.020],
  ["M9", 217.000, 159.020],
  ["M9", 217.000, 163.020],
  ["M9", 217.000, 167.020],
  ["M9", 217.000, 171.020],
  ["M9", 277.000, 5.020],
  ["M9", 277.000, 9.020],
  ["M9", 277.000, 13.020],
  ["M9", 277.000, 17.020],
  ["M9", 277.000, 21.020],
  ["M9", 271.000, 5.020],
  ["M9", 271.000, 9.020],
  ["M9", 271.000, 13.020],
  ["M9", 271.000, 17.020],
  ["M9", 271.000, 21.020],
  ["M9", 265.000, 5.020],
  ["M9", 265.000, 9.020],
  ["M9", 265.000, 13.020],
  ["M9", 265.000, 17.020],
  ["M9", 265.000, 21.020],
  ["M9", 277.000, 105.020],
  ["M9", 277.000, 109.020],
  ["M9", 277.000, 113.020],
  ["M9", 277.000, 117.020],
  ["M9", 277.000, 121.020],
  ["M9", 271.000, 105.020],
  ["M9", 271.000, 109.020],
  ["M9", 271.000, 113.020],
  ["M9", 271.000, 117.020],
  ["M9", 271.000, 121.020],
  ["M9", 265.000, 105.020],
  ["M9", 265.000, 109.020],
  ["M9", 265.000, 113.020],
  ["M9", 265.000, 117.020],
  ["M9", 265.000, 121.020],
  ["M9", 331.000, 55.020],
  ["M9", 331.000, 59.020],
  ["M9", 331.000, 63.020],
  ["M9", 331.000, 67.020],
  ["M9", 331.000, 71.020],
  ["M9", 325.000, 55.020],
  ["M9", 325.000, 59.020],
  ["M9", 325.000, 63.020],
  ["M9", 325.000, 67.020],
  ["M9", 325.000, 71.020],
  ["M9", 319.000, 55.020],
  ["M9", 319.000, 59.020],
  ["M9", 319.000, 63.020],
  ["M9", 319.000, 67.020],
  ["M9", 319.000, 71.020],
  ["M9", 313.000, 55.020],
  ["M9", 313.000, 59.020],
  ["M9", 313.000, 63.020],
  ["M9", 313.000, 67.020],
  ["M9", 313.000, 71.020],
  ["M9", 331.000, 155.020],
  ["M9", 331.000, 159.020],
  ["M9", 331.000, 163.020],
  ["M9", 331.000, 167.020],
  ["M9", 331.000, 171.020],
  ["M9", 325.000, 155.020],
  ["M9", 325.000, 159.020],
  ["M9", 325.000, 163.020],
  ["M9", 325.000, 167.020],
  ["M9", 325.000, 171.020],
  ["M9", 319.000, 155.020],
  ["M9", 319.000, 159.020],
  ["M9", 319.000, 163.020],
  ["M9", 319.000, 167.020],
  ["M9", 319.000, 171.020],
  ["M9", 313.000, 155.020],
  ["M9", 313.000, 159.020],
  ["M9", 313.000, 163.020],
  ["M9", 313.000, 167.020],
  ["M9", 313.000, 171.020],
]
# End of bump sources
