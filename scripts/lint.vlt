`verilator_config

// Kit cell models are read only for their ports and functions.
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// The top's scan inputs are joined to its chains when the flops are stitched.
lint_off -rule UNUSEDSIGNAL -file "*rtl/bf_ring.sv" -match "*scan_in*"

// The register port takes only read data back from the last bank.
lint_off -rule UNUSEDSIGNAL -file "*rtl/bf_ring.sv" -match "*chain_we*"
