# GDS of release 1.1's top (commit 1cf0167), from its record of make signoff RELEASE=1 (runs/make_signoff_1.1.txt). Its tile is release 1.0's.
7d5e5bc8ed4d8166922062fd442e8afbeb1f6eb4c538fde1389ddf19d7a39f31  tseq_top_eco1
