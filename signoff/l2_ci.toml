include = "signoff/l2_ci.limits.toml"
design = "tests/cases/l2/design_ci.json"

[vars]
period = "9500"

[files]
synth = "build/l2_ci/results/ihp-sg13g2/l2_ci/p$period/1_2_yosys.v"
odb = "build/l2_ci/results/ihp-sg13g2/l2_ci/p$period/6_final.odb"
gds = "build/l2_ci/results/ihp-sg13g2/l2_ci/p$period/6_final.gds"

# the default run lets both clocks drift, so power is read from one with both at the period
[power]
workload = "seed=1 +fixed_clocks"

[[mode]]
name = "func"
sdc = ["tests/cases/l2/flow/func.sdc"]
vars = { PERIOD = "$period" }

[[macro]]
name = "RM_IHPSG13_1P_1024x8_c2_bm_bist"
model = ["tests/cases/l2/tb/RM_IHPSG13_1P_1024x8_c2_bm_bist.sv", "tests/cases/l2/tb/l2_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = ["tests/cases/l2/tb/RM_IHPSG13_1P_1024x16_c2_bm_bist.sv", "tests/cases/l2/tb/l2_sram_model.sv"]

[[allow]]
what = "unread_input"
names = ["core_req_addr[0]"]
reason = "the byte offset within a word is ignored, as the specification says"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n"]
reason = "each reset port clears only two-stage chains at once: the reset synchronizers of its domains, released after two edges, and for rst_core_n the memory side's synchronizer of core_up, released while its input is low and read through one more stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_l2.u_cmd_fifo.wr_gray_q", "u_l2.u_cmd_fifo.rd_gray_q", "u_l2.u_rsp_fifo.wr_gray_q", "u_l2.u_rsp_fifo.rd_gray_q"]
reason = "Gray pointers of the command and refill FIFOs, two stages on the reading side"

[[crossing]]
scheme = "synchroniser"
from = ["u_l2.u_cmd_fifo.*_bin_q[3]", "u_l2.u_rsp_fifo.*_bin_q[3]"]
reason = "top bit of a FIFO pointer, where synthesis keeps one flip-flop for the equal top bits of the Gray and binary counts"

[[crossing]]
scheme = "synchroniser"
from = ["u_l2.u_ctrl.core_up_q", "u_l2.u_mem.mem_up_q"]
reason = "each side's running flag, a level that the other side synchronizes in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_l2.u_cmd_fifo.mem_q", "u_l2.u_rsp_fifo.mem_q"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"
