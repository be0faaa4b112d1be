proc test_control_loads {} {
  set block [ord::get_db_block]
  set loads {}
  foreach port {scan_en scan_mode} {
    lappend loads $port [llength [[[$block findBTerm $port] getNet] getITerms]]
  }
  return $loads
}

proc buffer_test_controls {} {
  puts "Test controls: loads on the port nets before repair: [test_control_loads]"
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design_helper
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts "Test controls: loads on the port nets after repair: [test_control_loads]"
}
