# Picture of the routed tile, drawn by OpenROAD without a display

source flow/tile/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $build/final.def

# About 240 pixels across
save_image -resolution 0.3 $build/tseq_tile.png
