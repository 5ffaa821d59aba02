# Libraries, design and constraints of tfu for every stage

source [file dirname [info script]]/config.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design tfu
}

read_sdc $::env(SDC_FILE)

# The functional stages hold the test pins at 0, as sign-off does in this
# mode. Left free, scan_en would be timed against the bank's own 470 ps
# scan enable setup within one core period. Shift paths get their own hold
# pass after the clock tree.
set_case_analysis 0 [get_ports {scan_en test_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
