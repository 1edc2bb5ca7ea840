# Cluster stop tile, scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Hold scan shift on, because this mode times the chains from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]
# Hold the test mode on, because the tester asserts it for the whole test.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
# Leave the inputs undriven for a timing view, because write_timing_model would add the driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Port budgets against the mean clock arrival, at 40% of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
