# Tie the scan input of chain 3's first flop low
s/\.SI(scan_in_3)/.SI(1'b0)/
