# GDS of release 1.3's base and top (commit 3987f1f), from its record of make signoff RELEASE=1 (runs/make_signoff_1.3.txt)
1df48b4d648410c8055ff24b0c7dfabc2eb267fd0807e2202de46c2547a81dc7  tseq_top_spares
08e607123e913b9e8396bc2f414949539ce1e7ef0b079818f0e215911416ff93  tseq_top_eco2
