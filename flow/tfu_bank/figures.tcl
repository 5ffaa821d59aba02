# tfu_bank figures of a stage, at every corner of the session

proc report_corner_timing {stage} {
  set reports $::env(REPORTS_DIR)
  set figures {}
  foreach corner [env_list CORNERS] {
    dict set figures setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
    dict set figures setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]
    dict set figures hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
    dict set figures hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -corner $corner]]

    with_output_to_variable text {report_clock_skew -corner $corner -digits 1}
    if {[regexp {(-?[0-9.]+) setup skew} $text -> skew]} {
      dict set figures skew_${corner}_ps $skew
    }
    with_output_to_variable text {report_clock_latency -corner $corner -digits 1}
    if {[regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> early late]} {
      dict set figures insertion_${corner}_ps "$early..$late"
    }

    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} \
      -digits 1 > $reports/${stage}_paths_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold_$corner.txt
    report_clock_skew -corner $corner -digits 1 > $reports/${stage}_skew_$corner.txt
    report_clock_latency -corner $corner -digits 1 >> $reports/${stage}_skew_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_electrical.txt
  return $figures
}

proc report_cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0
  set other_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_WELLTAP" || [$master isEndCap]} {
      set other_area [expr {$other_area + $area}]
    } elseif {$type ne "CORE_SPACER"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  list cells $cells cell_area_um2 [format %.1f [expr {$cell_area / $dbu2}]] \
    utilization [format %.3f [expr {($cell_area + $other_area) / $core_area}]]
}

proc write_figures {stage figures} {
  set file [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
  dict for {name value} $figures {
    puts $file "$name $value"
  }
  close $file
  puts "$stage: $figures"
}

# total of the layers in a report_wire_length -summary file
proc routed_wire_length {report} {
  set file [open $report]
  set total 0
  foreach {match length} [regexp -all -inline -line {^M[0-9]+\s+([0-9.]+)um} [read $file]] {
    set total [expr {$total + $length}]
  }
  close $file
  format %.0f $total
}
