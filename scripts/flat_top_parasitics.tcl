# Netlist and estimated wire parasitics of the top from one of its stages

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_DB)
write_verilog $::env(FLAT_TOP_NETLIST)

# wires as the layout estimates them
source $::env(FLAT_TOP_CONFIG)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
puts "flat-timing: top netlist and estimated parasitics from $::env(FLAT_TOP_DB)"
