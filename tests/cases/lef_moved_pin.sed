# Fault case of the LEF compare: the top's rec_valid pin moved 0.128 um north on the east edge
/^  PIN rec_valid$/,/^  END rec_valid$/ s/RECT  343\.1 77\.12 343\.17 77\.152 ;/RECT  343.1 77.248 343.17 77.28 ;/
