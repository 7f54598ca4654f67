# Views at one corner: kit cells, the record SRAM and the hardened tile

source flow/common/read_views.tcl
read_lef $platform/lef/${sram_master}.lef
read_lef $tile_views/${tile_master}.lef
# The kit ships the SRAM at one corner only, so the constraints derate it by 10%
read_liberty $platform/lib/NLDM/${sram_master}.lib
read_liberty $tile_views/${tile_master}_${corner}.lib
