set database $::env(ECO_DATABASE)
set corner $::env(ECO_CORNER)
set spef $::env(ECO_SPEF)
set kit_update build/kit_update
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

set_thread_count $::env(NUM_THREADS)
read_db $database
set block [ord::get_db_block]

# updated views
# The slow corner takes the maximum rules, the fast one the minimum, as the
# sign-off extraction does.
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules_file $kit_update/rcx/rules.openrcx.sky130A.$rules.calibre
set cell_lib $kit_update/lib/sky130_fd_sc_hd__$corner.lib
foreach file [list $rules_file $cell_lib build/kit/$sram_name.lib] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
read_liberty $cell_lib
read_liberty build/kit/$sram_name.lib

# constraints before parasitics, since set_load on the supply ports crashes
# OpenSTA once the timing graph exists
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# extraction
# Cut resistances are those of the sign-off extraction, which the rules
# files leave to the technology LEF.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
if {[info exists ::env(ECO_READ_SPEF)] && $::env(ECO_READ_SPEF)} {
  read_spef $spef
} else {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules_file
  write_spef $spef
  read_spef $spef
}

# timing
if {[info exists ::env(ECO_MODEL)]} {
  write_timing_model -library_name rcs2_combiner_$corner -cell_name rcs2_combiner $::env(ECO_MODEL)
}
if {[info exists ::env(ECO_REPORT)]} {
  set report [open $::env(ECO_REPORT) w]
  puts $report [format "database      %s" $database]
  puts $report [format "corner        %s (rules %s)" $corner [file tail $rules_file]]
  puts $report [format "setup WNS     %.3f ns" [expr {1e9 * [sta::worst_slack_cmd max]}]]
  puts $report [format "setup TNS     %.3f ns" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
  puts $report [format "hold WNS      %.3f ns" [expr {1e9 * [sta::worst_slack_cmd min]}]]
  puts $report [format "hold TNS      %.3f ns" [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
  close $report
  report_checks -path_delay max -format full_clock_expanded -digits 3 > [file rootname $::env(ECO_REPORT)]_setup.rpt
  report_checks -path_delay min -format full_clock_expanded -digits 3 > [file rootname $::env(ECO_REPORT)]_hold.rpt
}
