`verilator_config
// Package constants are used by other units
lint_off -rule UNUSEDPARAM -file "*/lce_pkg.sv"
// The cell models are not part of the datapath
lint_off -rule LATCH -file "*/models/*"
