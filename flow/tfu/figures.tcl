# tfu figures of a stage, at every corner of the session

proc session_corners {} {
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    return $::env(CORNERS)
  }
  return {{}}
}

proc corner_option {corner} {
  expr {$corner eq "" ? {} : [list -corner $corner]}
}

# Taps, fill and the partitions are left out of the cell count.
proc cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  list cells $cells cell_area_um2 [format %.1f [expr {$cell_area / $dbu / $dbu}]] \
    slvt_share [format %.3f [expr {double($slvt) / $cells}]]
}

proc corner_timing {stage} {
  set reports $::env(REPORTS_DIR)
  set figures {}
  foreach corner [session_corners] {
    set option [corner_option $corner]
    set suffix [expr {$corner eq "" ? "" : "_$corner"}]
    dict set figures setup_wns${suffix}_ps [format %.1f [worst_slack -max {*}$option]]
    dict set figures setup_tns${suffix}_ps [format %.1f [total_negative_slack -max {*}$option]]
    dict set figures hold_wns${suffix}_ps [format %.1f [worst_slack -min {*}$option]]
    dict set figures hold_tns${suffix}_ps [format %.1f [total_negative_slack -min {*}$option]]
    report_checks {*}$option -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_setup$suffix.txt
    report_checks {*}$option -path_delay min -group_path_count 20 -digits 1 > $reports/${stage}_hold$suffix.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_electrical.txt
  return $figures
}

# Clock arrival (early..late, ps) at the partitions' clock pins and at the
# top's own registers, and the skew between connected registers with the
# partitions' insertion delay from their timing views.
proc clock_figures {stage} {
  set reports $::env(REPORTS_DIR)
  set figures {}
  foreach corner [session_corners] {
    set option [expr {$corner eq "" ? {} : [list -scene $corner]}]
    set suffix [expr {$corner eq "" ? "" : "_$corner"}]
    foreach kind {partition register} {
      set earliest($kind) 1e9
      set latest($kind) -1e9
    }
    foreach pin [all_registers -clock core_clk -clock_pins] {
      set kind [expr {[get_property [get_property $pin instance] is_macro] ? "partition" : "register"}]
      with_output_to_variable text {report_arrival {*}$option -digits 1 $pin}
      if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        set earliest($kind) [expr {min($earliest($kind), $early)}]
        set latest($kind) [expr {max($latest($kind), $late)}]
      }
    }
    foreach kind {partition register} {
      dict set figures ${kind}_clock${suffix}_ps [format %.1f..%.1f $earliest($kind) $latest($kind)]
    }

    set file [open $reports/${stage}_clock$suffix.txt w]
    foreach internal {0 1} {
      set flag [expr {$internal ? "-include_internal_latency" : ""}]
      with_output_to_variable text {report_clock_skew -clock core_clk {*}[corner_option $corner] -digits 1 {*}$flag}
      puts $file $text
      if {$internal && [regexp {(-?[0-9.]+) setup skew} $text -> skew]} {
        dict set figures skew${suffix}_ps $skew
      }
      with_output_to_variable text {report_clock_latency {*}[corner_option $corner] -digits 1 {*}$flag}
      puts $file $text
    }
    close $file
  }
  return $figures
}

proc write_figures {stage figures} {
  set file [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
  dict for {name value} $figures {
    puts $file "$name $value"
  }
  close $file
  puts "$stage: $figures"
}

# Wire length by layer into a report, and the total over the layers, of
# the global routes or of the drawn wires.
proc wire_length {report kind} {
  report_wire_length -summary -$kind > $report
  set file [open $report]
  set total 0.0
  foreach {match length} [regexp -all -inline -line {^M[0-9]+\s+([0-9.]+)\s*um} [read $file]] {
    set total [expr {$total + $length}]
  }
  close $file
  format %.0f $total
}
