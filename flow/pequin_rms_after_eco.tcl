# Top settings for the final stage

# The final stage reads the database of the flavour touches after the timing ECO (flow/top_timing_touch.tcl) in place of the first ECO stage's.
source flow/pequin_rms.tcl
set final_input 5_5_timing_touch.odb
