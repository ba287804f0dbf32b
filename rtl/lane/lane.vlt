`verilator_config
// The shared package serves every unit, so most of its constants and hash bits are unused here.
lint_off -rule UNUSEDPARAM -file "*/hpe_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/hpe_pkg.sv"
