# Netlist and parasitics of the top from one of its stages

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_DB)
write_verilog $::env(FLAT_TOP_NETLIST)

# extracted once routed
# Extraction refuses a layout with shorts. The wires are then estimated
# from placement like those of an unrouted stage, and the output says so.
set wires "estimated from placement"
if {$::env(FLAT_TOP_ROUTED)} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {[catch {extract_parasitics} message]} {
    set wires "estimated from placement, since extraction of the routes failed ([string trim $message])"
  } else {
    write_spef $::env(FLAT_TOP_SPEF)
    set wires "extracted from the routes"
  }
}

if {[string match estimated* $wires]} {
  source $::env(FLAT_TOP_CONFIG)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
}
puts "flat-timing: top wires $wires"
