`verilator_config
// Package constants are shared, so no single module uses all of them
lint_off -rule UNUSEDPARAM -file "*/olt_pkg.sv"
// Helper functions name their locals after the module signals they compute
lint_off -rule VARHIDDEN -file "*/secded_enc.sv"
lint_off -rule VARHIDDEN -file "*/secded_dec.sv"
lint_off -rule VARHIDDEN -file "*/grant_channel.sv"
// Domain resets are asserted asynchronously into synchronizers and used
// synchronously by the logic they release
lint_off -rule SYNCASYNCNET -file "*/reset_sync.sv"
lint_off -rule SYNCASYNCNET -file "*/clock_tree.sv" -match "*g_slice_rst*"
