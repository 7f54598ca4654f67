# Top of the 1.25 GHz grade: the 1.1 GHz grade's settings, sourced first, with these in their place

set build build/tseq_top_g125
set func_sdc constraints/g125/tseq_top_func.sdc

# Cross-trigger registers
# The north budget stays 591 ps at 800 ps, which leaves no time for the wire from the spine to the
# output pins, so the output registers stand under their pins. The input register stays in the
# spine, where the wire from its pin gives the delay that hold calls for: under the pin its hold
# buffers left 11 ps of setup and 3 ps of hold at sign-off.
set cross_trigger_registers {u_resolve.xtr_state* u_resolve.xtr_trig*}
set cross_trigger_count 10

# Scan
# The late change's log flops made the east chains the longest, so the top's own flops are shared
# out in equal runs
set scan_equal_shares 1
