# Views at the repair corners: kit cells, the record SRAM and the tile's view of each corner

source flow/common/read_corners.tcl
read_lef $platform/lef/${sram_master}.lef
read_lef $tile_views/${tile_master}.lef
# The SRAM has a typical view alone, which both corners take with the SDC's wider derate
foreach view $corners {
  read_liberty -corner $view $platform/lib/NLDM/${sram_master}.lib
  read_liberty -corner $view $tile_views/${tile_master}_${view}.lib
}
