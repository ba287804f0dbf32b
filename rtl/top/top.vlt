`verilator_config
// The shared package serves every unit, so most of its constants are unused here.
lint_off -rule UNUSEDPARAM -file "*/hpe_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/hpe_pkg.sv"
// Top chains are stitched after synthesis, so the top's own scan inputs have no load in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*/hpe_top.sv" -match "*'scan_in'*"
// Maintenance reads take copy A of the tunnel and flood tables.
lint_off -rule UNUSEDSIGNAL -file "*/hpe_top.sv" -match "*_read_ready'*"
