# Divided clock latency with one and with two corners loaded

# Read the kit and the case
# CORNERS is "both" for the slow and fast corners in one session, or "fast" for the fast corner alone. The case
# runs in openroad, which needs the LEFs, and in sta.
set kit $::env(FLOW_HOME)/platforms/asap7
if {[info commands read_lef] ne ""} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
proc kit_files {corner} {
  global kit
  return [list $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
}
if {$::env(CORNERS) eq "both"} {
  define_corners slow fast
  foreach corner {slow fast} kit_corner {SS FF} {
    foreach file [kit_files $kit_corner] {
      read_liberty -corner $corner $file
    }
  }
  set scene {-scenes fast}
} else {
  foreach file [kit_files FF] {
    read_liberty $file
  }
  set scene {}
}
read_verilog [file dirname [info script]]/two_corner_divided_clock.v
link_design two_corner_divided_clock

# Constrain the two clocks as the top does
create_clock -name ring_clk -period 943 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins gate/GCLK]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_enable]
set_input_delay -clock ring_clk 0 [get_ports data_in]
set_output_delay -clock axi_clk 0 [get_ports data_out]

# Report hold from ring_clk into axi_clk at the fast corner
report_checks -path_delay min -from [get_pins ring_reg/CLK] -to [get_pins axi_reg/D] {*}$scene \
  -format full_clock_expanded -digits 1
set path [lindex [find_timing_paths -path_delay min -from [get_pins ring_reg/CLK] -to [get_pins axi_reg/D] {*}$scene] 0]
puts [format "two_corner_divided_clock: %s, hold from ring_clk to axi_clk at FF %.1f ps" $::env(CORNERS) \
  [get_property $path slack]]
