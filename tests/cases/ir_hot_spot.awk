# Drop list with one node 20 mV low

# Pull the first node down to 0.68 V
BEGIN { FS = OFS = "," }
NR == 2 { $NF = "0.680000" }
{ print }
