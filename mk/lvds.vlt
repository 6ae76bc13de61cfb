`verilator_config

// Behavioural primitive models use blocking timing code on purpose
lint_off -file "*sim/models/ecp5/*"
lint_off -rule ZERODLY -file "*sim/models/ecp5/*"

// Only the low bits of the write data and of the lane index are used
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/lvds_align.v" -match "*reg_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/lvds_clock_monitor.v" -match "*reg_wdata*"

// The delay flag is not needed, the tap is counted in fabric
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/lvds_rx.v" -match "*CFLAG*"
