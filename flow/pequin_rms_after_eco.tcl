# Top settings for the final stage

# The final stage reads the database of the clock slew split (flow/top_clock_slew.sh), which follows the timing ECO,
# mend and touch, in place of the route stage's.
source flow/pequin_rms.tcl
set final_input 5_6_clock_slew.odb
