`verilator_config

// Response is not needed by the register bridge, which waits for sdone or stimeout
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/reg_cdc.v"

// The power-up wait flag keeps its configuration value across domain resets
lint_off -rule PROCASSINIT -file "*rtl/shell/sdram_ctrl.v" -match "*'warm'*"

// Primitive models keep the parameters of the vendor cells without using them
lint_off -rule UNUSEDPARAM -file "*sim/models/ecp5/*" -match "*'GSR'*"

// Unused FIFO levels
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/capture_replay.v"
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/capture_link.v"

// The block sees its own 64 KB range, and no register is wider than 23 bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/capture_replay.v" -match "*'reg_addr'[23:16]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/capture_replay.v" -match "*'reg_wdata'[31:23]*"

// Only the group index of the last sample is used
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/replay_reader.v" -match "*'last_sample'[0]*"
