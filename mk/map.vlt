`verilator_config

// Register offsets are word addresses, so the two byte bits are ignored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/burst_map.v" -match "*'req_offset'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/range_state.v" -match "*'host_offset'[1:0]*"

// MAP_HEADER bits 23:17 are not defined.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/burst_map.v" -match "*'req_wdata'[23:17]*"

// The first pass keeps j_max without reading it, and the valid bit is not needed once a table word is read in the second pass.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/burst_map.v" -match "*'info'[13:7]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/burst_map.v" -match "*'b_info'[21]*"

// Ranging results use the frame, symbol, prefix and start of the tag only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/range_state.v" -match "*'r_tag'*"

// The upper word of a record is 67 bits in an 88-bit memory.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/range_state.v" -match "*'snap_upper'[87:67]*"

// Rounding by 15 bits needs only bit 14 of the low part of a sum.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/rotator.v" -match "*'sum'[13:0]*"
