# Pequin-RMS top, scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Forwarded register clock
# The AXI4-Lite master is clocked from this port, so the scan clock that the divider's gate passes leaves the
# strip as a clock of its own, as the divided clock does in function mode.
create_generated_clock -name axi_aclk -source [get_ports clk] -master_clock scan_clk -divide_by 1 \
  [get_ports axi_aclk]
set_clock_uncertainty -setup 28 [get_clocks axi_aclk]
set_clock_uncertainty -hold 8 [get_clocks axi_aclk]

# Test controls
# Hold scan shift on, because this mode times the chains from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]
# Hold the test mode on, because the tester asserts it for the whole test. The divider's gate then passes every
# edge, so the register domain runs on the scan clock.
set_case_analysis 1 [get_ports test_mode]

# Tile outputs held constant
# Each tile drives the valid bit of its agent flit high, so its view has no arc to that pin.
set_case_analysis 1 [get_pins {u_tile_*/agent_tx_flit[287]}]
# Each tile drives the reservation field of its agent flit low, so its view has no arc to those pins.
set_case_analysis 0 [get_pins {u_tile_*/agent_tx_flit[256] u_tile_*/agent_tx_flit[257] u_tile_*/agent_tx_flit[258]
  u_tile_*/agent_tx_flit[259] u_tile_*/agent_tx_flit[260] u_tile_*/agent_tx_flit[261] u_tile_*/agent_tx_flit[262]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the directory SRAMs by 10%, because they have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets against the mean clock arrival, at 40% of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set data_outputs [get_ports -filter "direction == output" {agent* mesh_* axi_aw* axi_w* axi_b* axi_ar* axi_r* irq scan_out[*]}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
