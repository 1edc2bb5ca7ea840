# Pequin-RMS top, functional mode

# Ring clock
create_clock -name ring_clk -period 943 [get_ports clk]

# Register clock
# The divider's clock gate passes every second ring edge, so its output is ring_clk divided by two and high for
# half a ring period. The gate is found by name, as the one clock gate of the divider.
set divider_gate [get_cells -filter "ref_name =~ ICG*" *u_clock_divider*u_gate*]
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_output

# Forwarded register clock
# The AXI4-Lite master is clocked from this port, so the clock that leaves the strip is a clock of its own.
create_generated_clock -name axi_aclk -source $divider_output -master_clock axi_clk -divide_by 1 \
  [get_ports axi_aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan shift off, because functional traffic never runs with the chains selected.
set_case_analysis 0 [get_ports scan_en]
# Hold the test mode off, because it is asserted only by the tester in the scan modes.
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set ring_outside [at_mean_arrival ring_clk]
set axi_outside [at_mean_arrival axi_clk]

# Agent ports
set agent_inputs [get_ports -filter "direction == input" agent*]
set agent_outputs [get_ports -filter "direction == output" agent*]
set_input_delay {*}$ring_outside -max 380 $agent_inputs
set_input_delay {*}$ring_outside -min 0 $agent_inputs
set_output_delay {*}$ring_outside -max 380 $agent_outputs
set_output_delay {*}$ring_outside -min 0 $agent_outputs

# Mesh port
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$ring_outside -max 470 $mesh_inputs
set_input_delay {*}$ring_outside -min 0 $mesh_inputs
set_output_delay {*}$ring_outside -max 470 $mesh_outputs
set_output_delay {*}$ring_outside -min 0 $mesh_outputs

# Register port, its reset and the interrupt, on the divided clock
set axi_names {axi_aw* axi_w* axi_b* axi_ar* axi_r* axi_aresetn irq}
set axi_inputs [get_ports -filter "direction == input" $axi_names]
set axi_outputs [get_ports -filter "direction == output" $axi_names]
set_input_delay {*}$axi_outside -max 1040 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1040 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Divider's toggle flop against the register reset
# The port reaches the toggle flop through the next state of the register-port reset, and it matters there only on
# a ring edge that follows an edge the gate blocked. While both resets are low the gate passes every edge, but the
# register-port reset then holds until the ring reset ends, and the port does not matter. So the port, launched on
# an axi_clk edge, has two ring periods to reach the flop in every state. 'make check-divider' proves that the
# port, seen one ring period late, changes no state of the divider. The flop keeps its output net's name.
set divider_toggle [get_cells -filter "ref_name =~ DFF*" divided_edge_next*]
set_multicycle_path -setup 2 -from [get_ports axi_aresetn] -to $divider_toggle
set_multicycle_path -hold 1 -from [get_ports axi_aresetn] -to $divider_toggle

# Ring reset and test ports, at 40% of the ring period
set other_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$ring_outside -max 377.2 $other_inputs
set_input_delay {*}$ring_outside -min 0 $other_inputs
set_output_delay {*}$ring_outside -max 377.2 $other_outputs
set_output_delay {*}$ring_outside -min 0 $other_outputs
