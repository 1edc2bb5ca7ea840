# Ring clock at 500 ps

# Read the functional constraints, then define the ring clock again at a period that no ring hop can meet
source constraints/pequin_rms/func.sdc
create_clock -name ring_clk -period 500 [get_ports clk]
