# Constraints of both modes for the hand-off

read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set handoff $::env(HANDOFF_DIR)

write_sdc $handoff/${design}_func.sdc
read_shift_mode
set_mode shift
write_sdc $handoff/${design}_shift.sdc
