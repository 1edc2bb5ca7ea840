# Synthesis

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
yosys -import
file mkdir $build_dir/reports

# Read the kit cells as black boxes
set liberty_files [kit_liberty SS $flavours]
foreach file $liberty_files {
  read_liberty -lib $file
}

# Read the level's macros as black boxes
if {[info exists synth_liberty]} {
  foreach file $synth_liberty {
    read_liberty -lib $file
  }
}

# Collect parameter overrides for a sizing trial
set overrides {}
foreach name $trial_parameters {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "synth: trial override $name = $::env($name)"
    lappend overrides -G $name=$::env($name)
  }
}

# Read a hardened block by its ports only
set boxes {}
if {[info exists black_boxes]} {
  dict for {name parameters} $black_boxes {
    lappend boxes --blackboxed-module $name
  }
}

# Elaborate the RTL
read_slang --top $design -D SYNTHESIS --ignore-assertions {*}$overrides {*}$boxes {*}$rtl_files
hierarchy -check -top $design

# Drop the parameters that the reader records on each black box, which the netlist readers refuse
if {[info exists black_boxes]} {
  dict for {name parameters} $black_boxes {
    foreach parameter $parameters {
      setparam -unset $parameter t:$name
    }
  }
}

# Map to generic logic, flat
synth -top $design -flatten -noabc
chformal -remove
opt -purge

# Name each register after its signal
yosys rename -wire

# Map flops to the plain cell that has a scan twin
set flop_liberty [lindex [kit_liberty SS [lindex $flavours 0]] end]
set flop_exclusions {}
foreach pattern [concat $dont_use $flop_dont_use] {
  lappend flop_exclusions -dont_use $pattern
}
dfflibmap -liberty $flop_liberty {*}$flop_exclusions
opt

# Write the mapping constraints
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $input_driver"
puts $channel "set_load $output_load"
close $channel

# Map the logic for delay at the level's target, the clock period unless it sets its own
set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set delay_target [expr {[info exists abc_delay_target] ? $abc_delay_target : $clock_period}]
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -D $delay_target -constr $constraint_file

# Tie constants and buffer feedthroughs
setundef -zero
splitnets
opt_clean -purge
set primary [lindex $flavours 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# Report and write the netlist
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"
