# tfu_bank abstract LEF for the top

source $::env(COMMON_DIR)/setup.tcl
source $::env(FLOW_DIR)/config.tcl

read_kit
read_db $::env(ABSTRACT_DB)
file mkdir [file dirname $::env(ABSTRACT_LEF)]

# Every layer the partition uses is closed over its die, so the top routes
# only above M5 across it and reaches the pins and straps from outside.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
