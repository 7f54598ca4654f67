# Kit views at several corners in one session, for repair against setup and hold together
# The list $corners names them, the slow one first.

set nldm $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

define_corners {*}$corners
foreach view $corners {
  foreach vt {LVT SLVT} {
    read_liberty -corner $view $nldm/asap7sc7p5t_INVBUF_${vt}_${view}_nldm_220122.lib.gz
    read_liberty -corner $view $nldm/asap7sc7p5t_SIMPLE_${vt}_${view}_nldm_211120.lib.gz
    read_liberty -corner $view $nldm/asap7sc7p5t_AO_${vt}_${view}_nldm_211120.lib.gz
    read_liberty -corner $view $nldm/asap7sc7p5t_OA_${vt}_${view}_nldm_211120.lib.gz
    read_liberty -corner $view $nldm/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
  }
  read_liberty -corner $view $nldm/asap7sc7p5t_SEQ_RVT_${view}_nldm_220123.lib
  read_liberty -corner $view $nldm/asap7sc7p5t_SIMPLE_RVT_${view}_nldm_211120.lib.gz
}
