# Cluster stop tile, functional mode

# Ring clock
create_clock -name ring_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# Hold scan shift off, because functional traffic never runs with the chains selected.
set_case_analysis 0 [get_ports scan_en]
# Hold the test mode off, because it is asserted only by the tester in the scan modes.
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ring_clk]

# Ring lanes
# The hop is split at the tile edge. A ring output leaves within 250 ps of the clock, so the receiving tile
# keeps the rest of the period. The channel wire of at most 10 um is left to flat timing across the levels.
set ring_inputs [get_ports {ring_sb_in[*] ring_nb_in[*]}]
set ring_outputs [get_ports {ring_sb_out[*] ring_nb_out[*]}]
set_input_delay {*}$outside -max 250 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 693 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Agent port
set agent_inputs [get_ports {agent_rx_valid agent_rx_flit[*] agent_tx_credit}]
set agent_outputs [get_ports {agent_tx_valid agent_tx_flit[*] agent_rx_credit}]
set_input_delay {*}$outside -max 380 $agent_inputs
set_input_delay {*}$outside -min 0 $agent_inputs
set_output_delay {*}$outside -max 380 $agent_outputs
set_output_delay {*}$outside -min 0 $agent_outputs

# Control, status and test ports, at 40% of the period
set control_inputs [get_ports {rst_n stop_id[*] cfg_ring_enable cfg_reserve_count[*] scan_en test_mode scan_in[*]}]
set control_outputs [get_ports {stat_error scan_out[*]}]
set_input_delay {*}$outside -max 377.2 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 377.2 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
