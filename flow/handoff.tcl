# Constraints of both modes for the hand-off

read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set handoff $::env(HANDOFF_DIR)

write_sdc $handoff/${design}_func.sdc

# Shift mode is read here without the repair slew target that the layout
# stages add to it.
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_mode shift
write_sdc $handoff/${design}_shift.sdc
