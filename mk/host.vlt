`verilator_config

// Fill levels that the bridge does not need
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/host_bridge.v" -match "*'rlevel'*"

// Each side watches the other side's reset as a level through cdc_sync
lint_off -rule SYNCASYNCNET -file "*rtl/shell/host_bridge.v"

// The register bank decodes the block, so targets see only their offset bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/trace_buffer.v" -match "*'reg_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/trace_buffer.v" -match "*'reg_wdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/results_fifo.v" -match "*'reg_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/results_fifo.v" -match "*'reg_wdata'*"

// A trace window is at most 4,096 bins
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/host_cmd.v" -match "*'trace_send'*"
