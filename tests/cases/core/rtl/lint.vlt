`verilator_config

// kit cell models, referenced in place
lint_off -rule SPECIFYIGN -file "*platforms/asap7/*"
lint_off -file "*platforms/asap7/*"

// the rtl has no timescale of its own, the kit models carry one
lint_off -rule TIMESCALEMOD -file "*core*.sv"
lint_off -rule TIMESCALEMOD -file "*fakeram7_*.sv"

// the instruction cache never writes, so its write outputs are left open
lint_off -rule PINCONNECTEMPTY -file "*core.sv" -match "*mem_we*"
lint_off -rule PINCONNECTEMPTY -file "*core.sv" -match "*mem_wdata*"

// byte offset bits never reach the caches, and set bits are all the ram index needs
lint_off -rule UNUSEDSIGNAL -file "*core_cache.sv" -match "*'next_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*core_cache.sv" -match "*'cur_addr'*"

// reduced configuration: XLEN below the 32-bit bus word, fewer than 32
// registers, one way and tags in flops leave these bits without a reader
lint_off -rule UNUSEDSIGNAL -file "*core_pipe.sv" -match "*'dc_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*core_pipe.sv" -match "*'id_inst_q'*"
lint_off -rule UNUSEDSIGNAL -file "*core_cache.sv" -match "*'lru_q'*"
lint_off -rule UNUSEDSIGNAL -file "*core_cache.sv" -match "*'tag_ce'*"
lint_off -rule UNUSEDSIGNAL -file "*core_cache.sv" -match "*'tag_index'*"
