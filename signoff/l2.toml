include = "signoff/l2.limits.toml"
design = "tests/cases/l2/design.json"

[vars]
period = "11600"

[files]
synth = "build/l2/results/ihp-sg13g2/l2/p$period/1_2_yosys.v"
odb = "build/l2/results/ihp-sg13g2/l2/p$period/6_final.odb"
gds = "build/l2/results/ihp-sg13g2/l2/p$period/6_final.gds"

# the default run lets both clocks drift, so power is read from one with both at the period
[power]
workload = "seed=1 +fixed_clocks"

[[mode]]
name = "func"
sdc = ["tests/cases/l2/flow/func.sdc"]
vars = { PERIOD = "$period" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tests/cases/l2/tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv", "tests/cases/l2/tb/l2_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_4096x16_c3_bm_bist"
model = ["tests/cases/l2/tb/RM_IHPSG13_1P_4096x16_c3_bm_bist.sv", "tests/cases/l2/tb/l2_sram_model.sv"]

[[allow]]
what = "unread_input"
names = ["core_req_addr[0]", "core_req_addr[1]", "core_req_addr[2]"]
reason = "the byte offset within a word is ignored, as the specification says"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n"]
reason = "each reset port clears only two-stage chains at once: the reset synchronizers of its domains, released after two edges, and for rst_core_n the memory side's synchronizer of core_up, released while its input is low and read through one more stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_gray_q", "u_cmd_fifo.rd_gray_q", "u_rsp_fifo.wr_gray_q", "u_rsp_fifo.rd_gray_q"]
reason = "Gray pointers of the command and refill FIFOs, two stages on the reading side"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.*_bin_q[3]", "u_rsp_fifo.*_bin_q[3]"]
reason = "top bit of a FIFO pointer, where synthesis keeps one flip-flop for the equal top bits of the Gray and binary counts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.core_up_q", "u_mem.mem_up_q"]
reason = "each side's running flag, a level that the other side synchronizes in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.mem_q", "u_rsp_fifo.mem_q"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"
