# Base of the 1.25 GHz top with spare cells: the grade's settings, sourced first, with these in their place

source flow/g125/top.tcl
set build build/tseq_top_spares

# Spare clusters
# Each cluster stands where one class of late change lands, at the middle of the cells that a
# pattern finds after the first global placement. Every cluster holds the common mix below and
# the extra cells of its own change class. Spare flops take the cluster's clock from its
# ungated root net, so that the tree builder gives them a leaf of their own domain.
set spare_common {
  INVx2_ASAP7_75t_L 4 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3
  AND2x2_ASAP7_75t_L 3 OR2x2_ASAP7_75t_L 3 AO21x1_ASAP7_75t_L 3 OA21x2_ASAP7_75t_L 3
  AO22x1_ASAP7_75t_L 3 AO32x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 2 HB1xp67_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 4
}
# name, clock, cells that find the place, extra cells
set spare_clusters {
  regs      clk  {u_regs.*}
    {AO32x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2 AND3x1_ASAP7_75t_L 2 OR3x1_ASAP7_75t_L 2}
  ahb       hclk {u_ahb.*}
    {AO22x1_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2}
  record    clk  {u_record.* u_record_ram.*}
    {XOR2x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2 AND3x1_ASAP7_75t_L 2}
  timestamp clk  {u_timestamp.*}
    {XOR2x1_ASAP7_75t_L 4 AND3x1_ASAP7_75t_L 2}
  bist      clk  {u_mbist.*}
    {XOR2x1_ASAP7_75t_L 2 AO221x1_ASAP7_75t_L 2}
  resolve   clk  {u_resolve.state* u_resolve.halted* u_resolve.armed* u_resolve.record_* u_compose_3/*}
    {AO22x1_ASAP7_75t_L 2 AO32x1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2}
  compose_west clk {u_compose_2_0/*}
    {AO222x2_ASAP7_75t_L 2}
  compose_east clk {u_compose_2_1/*}
    {AO222x2_ASAP7_75t_L 2}
  xtr       clk  {u_resolve.xtr_*}
    {BUFx4_ASAP7_75t_L 2 AO21x1_ASAP7_75t_L 1}
}
# Spares of one row of a cluster share a tie cell
set spare_row_cells 6
set spare_cluster_gap 1.0
set spare_tie_cell TIELOx1_ASAP7_75t_L
