# Top settings for the final stage

# The final stage reads the ECO stage's database (flow/top_eco.tcl), whose route has no violation.
# The timing ECO, mend, touch and clock slew split stay in the tree and can be run by name, outside the chain to
# the final stage. In the kept clock run (runs/pequin_rms_kept_clock.rst) the timing ECO's one-corner probes asked
# for 3,567 delay cells at 2,136 pins, 1,366 of them the agent output port buffers along the west edge, the
# legalization with the unchanged cells locked found no site for them (DPL-0036), and after the legalization with
# every cell free the router's first pass read 381,699 violations at 80%. The chain ran to the final stage last at
# the ring output run's flow (commit 2cb4522).
source flow/pequin_rms.tcl
set final_input 5_2_eco.odb
