`verilator_config

// Chains 0 and 1 of the top are stitched by the flow, so their scan inputs have no load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/top_scan.sv" -match "*scan_in*"
