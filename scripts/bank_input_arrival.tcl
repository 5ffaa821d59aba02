# Earliest data at each bank's inputs against the bank's mean register clock, flat, func, one corner
#
# Fails where data comes earlier after the mean than the bank's minimum input
# delay (BANK_INPUT_MIN_PS), which the bank's own timing assumed.

set mode func
set corner $::env(FLAT_CORNER)
source [file dirname [info script]]/flat_load.tcl

set ::clock_tree_built 1
read_sdc constraints/tfu.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
sta::worst_slack_cmd min

# early and late arrival pairs of a pin, both edges
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach {all early late} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend found [list $early $late]
  }
  return $found
}

set minimum $::env(BANK_INPUT_MIN_PS)
set failed 0
set groups {fill_data* fill_entry* fill_valid demand0_* demand1_* prefetch_* return_ready miss_credit
  hit_reuse* invalidate record_tick rst_n}
# the top's own registers and all of them, for the port budgets' mean
set sums {top 0.0 all 0.0}
set counts {top 0 all 0}
foreach pin [all_registers -clock_pins] {
  set pair [lindex [arrivals $pin] 0]
  if {$pair eq ""} continue
  set mid [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
  set kinds all
  if {![string match "u_bank*" [get_full_name $pin]]} {
    lappend kinds top
  }
  foreach kind $kinds {
    dict set sums $kind [expr {[dict get $sums $kind] + $mid}]
    dict incr counts $kind
  }
}
foreach kind {top all} label {"the top's own registers" "all registers, flat"} {
  puts [format "bank-input-arrival: %s mean clock of %s %.1f ps (%d)" $corner $label \
    [expr {[dict get $sums $kind] / max(1, [dict get $counts $kind])}] [dict get $counts $kind]]
}

set names {}
foreach {line bank} $banks {
  lappend names $bank
}
foreach bank [lsort $names] {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match "$bank/*" [get_full_name $pin]]} continue
    set pair [lindex [arrivals $pin] 0]
    if {$pair eq ""} continue
    set sum [expr {$sum + ([lindex $pair 0] + [lindex $pair 1]) / 2}]
    incr count
  }
  if {$count == 0} {
    puts "bank-input-arrival: FAIL, no register clock of $bank"
    exit 1
  }
  set mean [expr {$sum / $count}]
  puts [format "bank-input-arrival: %s %s %d registers, mean clock %.1f ps" $corner $bank $count $mean]
  foreach group $groups {
    set earliest ""
    foreach pin [get_pins -quiet $bank/$group] {
      if {[get_property $pin direction] ne "input"} continue
      foreach pair [arrivals $pin] {
        set early [lindex $pair 0]
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
      }
    }
    if {$earliest eq ""} {
      puts "bank-input-arrival: FAIL, no arrival at $bank/$group"
      exit 1
    }
    set after [expr {$earliest - $mean}]
    set verdict ""
    if {$after < $minimum} {
      set verdict ", under the minimum"
      set failed 1
    }
    puts [format "bank-input-arrival: %s %s %-13s earliest %6.1f ps, %5.1f ps after the mean%s" \
      $corner $bank $group $earliest $after $verdict]
  }
}
if {$failed} {
  puts "bank-input-arrival: FAIL $corner, data under the minimum of $minimum ps"
  exit 1
}
puts "bank-input-arrival: PASS $corner, every input at least $minimum ps after its bank's mean clock"
