`verilator_config

// The unit RTL and the memory models are linted by their own targets.
lint_off -file "rtl/*"
lint_off -file "sim/*"

// Testbench monitors keep their counters and flags in blocking variables that
// the stimulus process also reads, and registers start from declared values.
lint_off -rule BLKSEQ -file "tb/unit/*"
lint_off -rule PROCASSINIT -file "tb/unit/*"

// Random fill of idle inputs and fields parsed into integers are truncated on
// purpose, and only their low bits are used.
lint_off -rule WIDTHTRUNC -file "tb/unit/*"
lint_off -rule WIDTHEXPAND -file "tb/unit/*"
lint_off -rule UNUSEDSIGNAL -file "tb/unit/*" -match "*Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "tb/unit/*" -match "*Bits of function variable are not used*"

// Callers ignore some outputs of the port tasks, such as read data on a write.
lint_off -rule UNUSEDSIGNAL -file "tb/unit/*" -match "*Function variable is not used*"
