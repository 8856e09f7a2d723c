# Extraction and report of a routed database

# Read the database, which this session never writes
# The extractor orders every net's wires in place, and the detailed router then misreads
# a turn into a wire end without extension at the bank and port pins as one diagonal
# wire (DRT-1010). The extraction therefore stays out of the session that routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set tech [ord::get_db_tech]
set stem $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set start [clock seconds]

# Set the cut resistances that sign-off extracts with
foreach {name ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [$tech findLayer $name] setResistance $ohms
}

# Extract once and write the corners
# The slow and fast copies differ from the typical one only in their capacitance unit,
# which scales every capacitance by 1.12 and 0.88 and leaves the resistance as extracted.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef ${stem}_typ.spef
set channel [open ${stem}_typ.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $nominal
  if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
    error "the extracted SPEF has no *C_UNIT 1 PF line to scale"
  }
  set channel [open ${stem}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${stem}_$corner.spef
}
puts "ECO: extraction of $::env(ECO_ODB) took [expr {[clock seconds] - $start}] s"

# Report slack and electrical limits at every corner
puts "ECO: timing of $::env(ECO_ODB)"
report_worst_slack -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_tns -min -digits 2
foreach corner $::env(CORNERS) {
  puts "ECO: $corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
puts "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
set report $::env(REPORTS_DIR)/$::env(ECO_SPEF).rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report
puts "ECO: report in $report"

# Report the clock's sink spread
source [file join [file dirname [info script]] clock_sinks.tcl]
report_clock_spread clk "of $::env(ECO_ODB)"
