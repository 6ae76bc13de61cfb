`verilator_config

// The core's own files are linted by their units' targets.
lint_off -file "*rtl/*"
lint_off -file "*sim/asic/*"

// Case files are read into 32- and 64-bit variables and only the fields' bits are kept.
lint_off -rule UNUSEDSIGNAL -file "*tb/core/tb_core.sv"

// Bookkeeping in the falling-edge processes is procedural and must take effect at once.
lint_off -rule BLKSEQ -file "*tb/core/tb_core.sv"
lint_off -rule PROCASSINIT -file "*tb/core/tb_core.sv" -match "*'clk'*"
lint_off -rule PROCASSINIT -file "*tb/core/tb_core.sv" -match "*'cycle'*"
