# Top of the 1.25 GHz grade: the 1.1 GHz grade's settings, sourced first, with these in their place

set build build/tseq_top_g125
set func_sdc constraints/g125/tseq_top_func.sdc
