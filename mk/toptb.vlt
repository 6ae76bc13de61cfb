`verilator_config

// The design and the shared models are linted by their own targets
lint_off -file "*rtl/*"
lint_off -file "*sim/models/*"

// Bench code keeps its state in module variables and waits in procedures
lint_off -rule BLKSEQ -file "*tb/top/*"
lint_off -rule PROCASSINIT -file "*tb/top/*"
lint_off -rule ZERODLY -file "*tb/top/*"
lint_off -rule WIDTHEXPAND -file "*tb/top/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/top/*"
lint_off -rule ZERODLY -file "*sim/models/*"
lint_off -rule SELRANGE -file "*sim/models/*"
