# GDS of release 1.0 (commit 64bae86), from its record of make signoff RELEASE=1 (runs/make_signoff.txt)
813946af4a5bb3e42eec74ae7ae3175b942311912296b5c08dd0061c338bc748  tseq_tile
eb28737fb04f3bfa5f661afdab44a560e10b3a8287005f3859bf3e43248c2276  tseq_top
