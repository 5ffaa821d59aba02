# tfu_bank picture of one stage, from its DEF

source $::env(COMMON_DIR)/setup.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat [env_list SC_LEF] [env_list ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply grid would cover the cells, so its wires are dropped from this
# session before the picture is taken. No file is written back.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 1600 $::env(IMAGE_FILE)
