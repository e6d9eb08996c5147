`verilator_config

// Release 2.0's lane is renamed module by module to elaborate beside release 3.0's, so its file
// names no longer match.
lint_off -rule DECLFILENAME -file "*/release_2_0/*"
