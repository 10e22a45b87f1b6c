`verilator_config
// Package constants are shared, so no single module uses all of them
lint_off -rule UNUSEDPARAM -file "*/olt_pkg.sv"
