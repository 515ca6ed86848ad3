source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

# the read scheduler's registers, the transpose read from the corner-turn
# banks and the shadow windows it fills; slacks in the library's unit (ps)
set reader [get_cells u_reader.*]
set shadow [get_cells -quiet g_vpass*.u_vpass.shadow*]
set banks [get_cells g_bank*.u_bank.u_macro]

set out $::env(REPORT_DIR)/$::env(STAGE_NAME)_reader_paths.txt
set summary [open $::env(REPORT_DIR)/$::env(STAGE_NAME)_reader_summary.txt w]
sta::redirect_file_begin $out
foreach corner $::env(CORNERS) {
  foreach {name from to} [list into_reader {} $reader from_reader $reader {} \
                            bank_to_crossbar $banks $reader crossbar_to_window $reader $shadow] {
    set args {}
    if {$from ne {}} { lappend args -from $from }
    if {$to ne {}} { lappend args -to $to }
    foreach {delay label} {max setup min hold} {
      puts "corner $corner, $name, $label"
      report_checks -path_delay $delay -corner $corner {*}$args -fields {fanout cap slew} -digits 1
      set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args]
      if {[llength $paths] == 0} {
        puts $summary [format "%s_%s_%s_ps none" $corner $name $label]
      } else {
        set path [lindex $paths 0]
        puts $summary [format "%s_%s_%s_ps %.1f %s" $corner $name $label \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
sta::redirect_file_end
close $summary
