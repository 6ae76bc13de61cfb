`verilator_config

// Rounding keeps the upper bits of each biased sum and drops the rest.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/pilot_est.v" -match "*round*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/loop_update.v" -match "*round*"

// The sine index takes bits 31:19 of psi, so the two below them only carry.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/pilot_est.v" -match "*'psi_high'*"

// The loop takes only frame, symbol and t_start from the tag.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/loop_update.v" -match "*'cr_tag'*"

// The slope step wraps modulo 2^32. The carrier sum adds the rounding bit below its LSB.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/loop_update.v" -match "*'alpha_shift'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/loop_update.v" -match "*'eps_carried'*"

// The old dalpha is replaced, never read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/loop_update.v" -match "*'record'*"

// Phase products are taken modulo 2^32.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/loop_update.v" -match "*'mp_0'*"
