# Picture of an ECO database from its DEF, whole or over IMAGE_AREA (um)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image -width 1500 {*}$options $::env(IMAGE_FILE)
