`verilator_config
// platform SRAM models
lint_off -file "*/fakeram7_*"

// unused outputs of shared blocks are left open on purpose
lint_off -rule PINCONNECTEMPTY

// codes used by only some masters
lint_off -rule UNUSEDPARAM -file "*/stack_pkg.sv"

// the encoder and decoder share one file, and so do the RAM and its
// simulation check
lint_off -rule DECLFILENAME -file "*/secded.sv"
lint_off -rule DECLFILENAME -file "*/sram_1rw.sv"

// macro padding bits, flit bits past the longest packet, round-robin index,
// poison bit without check bits
lint_off -rule UNUSEDSIGNAL -file "*/sram_1rw.sv" -match "*wide_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*/bank.sv" -match "*'packet'*"
lint_off -rule UNUSEDSIGNAL -file "*/lsu.sv" -match "*'s'*"
lint_off -rule UNUSEDSIGNAL -file "*/lane.sv" -match "*'result_head'*"

// the edge-aligned clear samples the synchronized reset
lint_off -rule SYNCASYNCNET -file "*" -match "*rst_sync_n*"
