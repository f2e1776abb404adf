include = ["signoff/xs_coder.limits.toml", "signoff/xs_coder.power.toml"]
# RTL and bench are the patched copies that make b0-rtl leaves in build/b0
design = "eco/b0_design.json"
patience = 4

[vars]
a0 = "build/xs_coder"
b0 = "build/b0"
b0_synth = "build/b0/synth"

[files]
synth = "$b0_synth/results/ihp-sg13g2/xs_coder/base/1_2_yosys.v"
odb = "$b0/final.odb"
gds = "$b0/final.gds"

# metal-only respin of A0
[frozen]
start = "$a0/final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
# no except: B0 rewires spare cells of A0, which keep their places, masters and base layers, so nothing that
# the frozen check compares changes (a run with except = ["spare_*"] failed: the name matched no change); the
# spares that the ECO used are listed in its report (build/b0/new_flops.txt and patch.txt)

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/xs_coder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xs_coder_shift.sdc"]

# the design file holds twelve runs at most; these two A0 runs with B0 expectations run beside them
[[extra_bench]]
top = "xs_coder_tb"
files = ["build/b0/tb/xs_coder_tb.sv"]
plusargs = ["+test=registers", "+test=reset_sweep"]

[[crossing]]
scheme = "synchroniser"
from = ["b0_eco_u_search_all_fit__DFFE_PN1P_"]
reason = "no-fit level (u_search.all_fit in the RTL; the ECO sets it in a spare flop and names the flop's output net after the register), low from a search without a fit until the next search or rst_n, through a two-stage synchronizer of pclk; only its fall is counted"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift, test_mode takes each reset past its synchronizer to every flip-flop of its domain, so the tester drives reset directly; it is held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_ack", "u_config_sync.cfg_need", "u_config_sync.sts_req", "u_regs.cfg_req", "u_regs.sts_ack"]
reason = "request and acknowledge levels of the configuration and status handshakes, each through a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.sts_data"]
to = ["u_regs.status_capture"]
reason = "status snapshot held by the clk side from its request until the acknowledge; the pclk side captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_data"]
to = ["u_config_sync.pend_set"]
reason = "committed set held by the pclk side while its transfer is outstanding; the clk side loads it on the synchronized request"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL declares the ports with outputs tied low"

[[allow]]
what = "unread_input"
names = ["apb_prot"]
reason = "PPROT carries no meaning for this register file"

[[allow]]
what = "unread_input"
names = ["apb_strb[2]", "apb_strb[3]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the register map has fields in bytes 0 and 1 only; bits 13 to 31 of a write are reserved and not stored"

# clocks, resets and the test mode pin come from the chip's own buffers
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# the scan ports keep the core budget in function, where the chains are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

# function ports keep their function budgets in shift
[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cs_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20
