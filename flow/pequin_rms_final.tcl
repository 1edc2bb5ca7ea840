# Top settings for the final stage

# The final stage reads the route stage's database. Hold, the port registers' clocks and clock slew are mended at
# global route in the tree stage, and the ECO stage, which routed every net again, stands outside the chain.
source flow/pequin_rms.tcl
set final_input 5_route.odb
