# Top and every bank copy as routed netlists with their parasitics

# kit and netlists
# The bank's abstract LEF is left out, so that the bank links as the
# module of its routed netlist and not as a macro.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tfu

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
set file [open $::env(FLAT_TOP_NETLIST)]
set banks [regexp -all -inline -line {^\s*tfu_bank\s+(\S+)} [read $file]]
close $file
set copies 0
foreach {line bank} $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
  incr copies
}
if {$copies != $::env(FLAT_BANK_COPIES)} {
  puts "flat-timing: FAIL $mode $corner, $copies bank copies found, $::env(FLAT_BANK_COPIES) expected"
  exit 1
}
