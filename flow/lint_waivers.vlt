`verilator_config
// Package constants are shared by units that use different subsets
lint_off -rule UNUSEDPARAM -file "*/olt_pkg.sv"
