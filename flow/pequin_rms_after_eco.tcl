# Top settings for the final stage

# The final stage reads the database of the timing ECO's second round (flow/top_timing_mend.sh) in place of the first ECO stage's.
source flow/pequin_rms.tcl
set final_input 5_4_timing_mend.odb
