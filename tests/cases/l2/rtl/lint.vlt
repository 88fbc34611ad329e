`verilator_config

// the bench's macro models leave the BIST port unmodelled
lint_off -rule UNUSEDSIGNAL -file "*RM_IHPSG13_1P_*.sv" -match "*'A_BIST_*"

// byte offset bits within a word are not used, since the port moves whole words
lint_off -rule UNUSEDSIGNAL -file "*l2_ctrl.sv" -match "*'core_req_addr'*"
