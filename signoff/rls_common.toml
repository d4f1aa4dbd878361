# Remote load/store initiator, settings of both revisions

# cfg_clk is core_clk divided outside the block, with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

# about 170,000 routed cells: give the tools five times their usual time. The
# constraint audit traces every port on its own, twice, in one single-threaded
# session a mode: on run 19 it traced 1,591 of the 2,656 data ports in an
# hour, so the whole audit needs about three and a half hours, beyond the three
# that a patience of 3 allows.
patience = 5

# the kit's SRAM macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

# Inputs that the specification defines and the block does not read
[[allow]]
what = "unread_input"
names = [
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[2]", "s_axi_awaddr[3]",
  "s_axi_awaddr[4]", "s_axi_awaddr[5]", "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_araddr[2]", "s_axi_araddr[3]", "s_axi_araddr[4]", "s_axi_araddr[5]",
  "s_axi_wlast", "rx_ack_tag[8]", "rx_ack_tag[9]", "rx_ack_tag[10]",
  "rx_ack_tag[11]", "rx_ack_tag[12]", "rx_ack_tag[13]", "rx_ack_tag[14]",
  "rx_ack_tag[15]", "rx_ack_tag[16]", "rx_ack_tag[17]", "rx_ack_tag[18]",
  "rx_ack_tag[19]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
  "s_axil_araddr[0]", "s_axil_araddr[1]"
]
reason = "the interface specification's AXI4 bursts move whole 64-byte beats and count W beats from AxLEN, the AXI4-Lite registers are 32 bits wide, and a write acknowledge is matched by its tag and generation, so these address bits, WLAST and the acknowledge's stream and slot fields are not read"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "resets are held inactive while chains shift"

[power]
workload = "test=workload"
mode = "func"

# Ports that the specification's limits leave out of a mode. In func, scan_en
# holds the chains on their functional inputs and nothing outside samples
# scan_out, so the scan ports carry only a nominal outside delay there. In shift, the
# functional ports keep their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# clock and reset drivers, every mode
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_rst_n"
driver = "BUFx2_ASAP7_75t_L"
