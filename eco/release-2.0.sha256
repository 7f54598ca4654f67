# GDS of release 2.0's top, the derivative (commit f8a0d69), from its record of make signoff RELEASE=1 (runs/make_signoff_2.0.txt); its tile is release 1.2's
dc2f0f4ad83ca0ba1888c9ba460c01765afa4c3e0cb0ecf189b9355ab958ab66  tseq_top_q256
