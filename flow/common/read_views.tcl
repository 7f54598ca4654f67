# Kit views at one corner: technology and cell LEF, Liberty and wire values
# LVT and SLVT carry the logic. RVT is read for the clock gate and the reset bypass gates that the RTL wrappers name.

set nldm $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

foreach vt {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $nldm/asap7sc7p5t_SIMPLE_RVT_${corner}_nldm_211120.lib.gz
