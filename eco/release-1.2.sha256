# GDS of release 1.2's tile and top (commit 463f943), from its record of make signoff RELEASE=1 (runs/make_signoff_1.2.txt)
996e3a2fb9b465dfe961f91ed81c25d15c8f9daab8a795e9f0df5b5fa51b2b84  tseq_tile_g125
9ae3d9fa8db163d0156e20766355b71697cb6fda611ee46efab4e6be07d3b501  tseq_top_g125
