# Nets that the extraction leaves open

# Route again each net that the extraction leaves in parts
# OpenRCX has left a routed tie net in two parts although its wires meet and LVS joins them, and sign-off then fails
# the net's parasitics. A new route of the net alone mended it. The database is written and extracted in a session
# of its own each round, and a net still open after two rounds stops the stage.
proc route_extraction_opens {stage label} {
  global output spef_dir reports route_threads threads
  set block [ord::get_db_block]
  set rounds 0
  while 1 {
    write_db $output/extraction_check.odb
    extract_corners ${label}_check $output/extraction_check.odb
    exec python3 flow/lib/spef_opens.py $spef_dir/${label}_check.spef $reports/${label}_opens.txt >@ stdout
    set handle [open $reports/${label}_opens.txt]
    set opens [split [string trim [read $handle]] \n]
    close $handle
    file delete $output/extraction_check.odb
    if {[llength $opens] == 0} {
      puts "$stage: every net whole in the extraction after $rounds rounds"
      return $rounds
    }
    if {$rounds == 2} {
      error "$stage: nets still open in the extraction: $opens"
    }
    global_route -start_incremental
    foreach name $opens {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "$stage: $name open in the extraction, routed again"
    }
    global_route -end_incremental
    set_thread_count $route_threads
    detailed_route -output_drc $reports/${label}_route_drc.rpt -verbose 1
    set_thread_count $threads
    incr rounds
  }
}
