# tfu abstract LEF for the SoC

source [file dirname [info script]]/setup.tcl

file mkdir [file dirname $::env(ABSTRACT_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
