# Late change 2 on the base with spare cells: the base's settings, sourced first, with the ECO's
# folders in their place

source flow/spares/top.tcl
set base build/tseq_top_spares
set build build/tseq_top_eco2
# Run as ECO_EDIT=trial, the stages make only the trial connection, in a folder of their own
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) eq "trial"} {
  set build build/tseq_top_eco2_trial
}
