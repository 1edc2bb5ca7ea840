# Tie tile 4's scan input of chain 3 low, cutting the chain between tiles 3 and 4
/\.scan_in({\\scan_link\[39\] ,/,/})/s/\\scan_link\[35\] ,/1'b0,/
