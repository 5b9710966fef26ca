# Raw abstract of a top database

source [file dirname [info script]]/../../flow/common.tcl
open_stage $::env(ABSTRACT_DATABASE)
file mkdir [file dirname $::env(ABSTRACT_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "wrote $::env(ABSTRACT_LEF) from $::env(ABSTRACT_DATABASE)"
