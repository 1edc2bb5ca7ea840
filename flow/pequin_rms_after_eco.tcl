# Top settings for the final stage

# The final stage reads the timing ECO's database (flow/top_timing_eco.sh) in place of the first ECO stage's.
source flow/pequin_rms.tcl
set final_input 5_3_timing_eco.odb
