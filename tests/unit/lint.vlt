`verilator_config

// KIT MEMORY MODELS
// The kit's behavioural models are read as they are installed, so their own style is waived.
// The waivers match the message, because a waiver by lines does not reach the wrappers'
// declarations around their timing checks.
lint_off -rule BLKSEQ -file "*/sg13g2_sram/verilog/*" -match "*"
lint_off -rule DECLFILENAME -file "*/sg13g2_sram/verilog/*" -match "*"
lint_off -rule EOFNEWLINE -file "*/sg13g2_sram/verilog/*" -match "*"
lint_off -rule UNUSEDPARAM -file "*/sg13g2_sram/verilog/*" -match "*"
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/*" -match "*"
lint_off -rule WIDTHTRUNC -file "*/sg13g2_sram/verilog/*" -match "*"

// RTL
// Each unit takes a few of the package's constants.
lint_off -rule UNUSEDPARAM -file "*/rtl/prach_pkg.sv"

// The assertion blocks count reset edges from an initial value and sample rst_n on the clock,
// which also drives the flops' asynchronous resets. Both are simulation-only.
lint_off -rule PROCASSINIT -file "*/rtl/*.sv" -match "*'reset_edges'"
lint_off -rule SYNCASYNCNET -file "*/rtl/reset_sync.sv"
lint_off -rule SYNCASYNCNET -file "*/rtl/cfg_link.sv"

// Release 1.2's lane is renamed module by module to elaborate beside release 2.0's, so its file
// names no longer match.
lint_off -rule DECLFILENAME -file "*/release_1_2/*"

// BENCHES
// Bench processes keep their scoreboards in variables that are set with an initial value and
// with blocking assignments on the clock, draw clock phases at run time, and sample their own
// reset, so the rules for synthesizable code are waived here.
lint_off -rule BLKSEQ -file "*/tests/unit/*"
lint_off -rule PROCASSINIT -file "*/tests/unit/*"
lint_off -rule SYNCASYNCNET -file "*/tests/unit/*"
lint_off -rule ZERODLY -file "*/tests/unit/*"

// A locked patch of release 1.1 edits this bench, so it stays as it is. It leaves the occasion's
// mode8, ncs, guard and factor outputs unchecked (release 2.0's bench too).
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/spec_path_tb.sv"
lint_off -rule WIDTHEXPAND -file "*/tests/unit/spec_path_tb.sv"

// Helper functions take whole integers and use a field of them. A signal that is never read
// still fails.
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/*" -match "Bits of *"

// Release 2.0's bench leaves the same four outputs unchecked.
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/spec_path_v2_tb.sv" -match "*'occ_mode8'"
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/spec_path_v2_tb.sv" -match "*'occ_ncs'"
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/spec_path_v2_tb.sv" -match "*'occ_guard'"
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/spec_path_v2_tb.sv" -match "*'occ_factor'"
