# Timing model at one corner

# Read the routed design with this corner's Liberty alone
# With several corners loaded, the fast model took the slow corner's clock-to-output.
source [file join [file dirname [info script]] load_timing.tcl]
set corner $::env(VIEWS_CORNERS)

# Copy the functional constraints without the clock ports' drivers
# write_timing_model counts a clock port's driving cell into every arc of the model.
set functional [open $::env(VIEWS_DIR)/${design}_func.sdc]
set lines [split [read $functional] "\n"]
close $functional
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
}
set model_sdc $::env(VIEWS_DIR)/work/${design}_model_$corner.sdc
set model [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  puts $model $line
}
close $model
puts "Views: drivers dropped from $dropped of the clock ports $clock_ports"

# Write the model on propagated clocks
read_sdc $model_sdc
set_propagated_clock [all_clocks]
puts "Views: timing model of the $corner corner"
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  $::env(VIEWS_DIR)/${design}_$corner.lib
