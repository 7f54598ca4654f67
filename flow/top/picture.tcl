# Picture of the routed top, drawn by OpenROAD without a display

source flow/top/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${sram_master}.lef
read_lef $tile_views/${tile_master}.lef
read_def $build/final.def

# Supplies and the M8 and M9 mesh are left out, since they would cover the rest
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/V8 Layers/M9} {
  lappend hidden -display_option [list $control false]
}

# About 670 pixels across
save_image -resolution 0.5 {*}$hidden $build/tseq_top.png
