# GDS of release 1.4's top (commit 8acd9d1), from its record of make signoff RELEASE=1 (runs/make_signoff_1.4.txt)
a702f38bac852b295bbbc910c766444598853b0a18ebc7764306058dfa92f34e  tseq_top_eco3
