# Sign-off settings of both revisions

design = "design.json"
patience = 3

# axil_clk is clk divided by two at the source, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

# modes
[[mode]]
name = "func"
sdc = ["constraints/ofe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_shift.sdc"]


# SRAMs
# The LEFs are the flow's run-time copies, which give each input pin a gate area
# so that antenna rules are judged on the nets into the SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM views give address and mask pins a slew limit of 0.04 ns, which no
# cell of the kit can drive; these pins are held to the SDC's 1.0 ns instead
[[timing.macro_pin]]
name = [
  "u_linebuf.g_bank*.u_bank.u_macro/addr0*",
  "u_linebuf.g_bank*.u_bank.u_macro/addr1*",
  "u_linebuf.g_bank*.u_bank.u_macro/wmask0*",
  "u_flowbuf.u_flow_sram.u_macro/addr0*",
  "u_flowbuf.u_flow_sram.u_macro/addr1*",
  "u_flowbuf.u_flow_sram.u_macro/wmask0*",
]
reason = "the SRAM views' 0.04 ns limit on address and mask pins is below what any kit cell drives; the SDC holds them to 1.0 ns"

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from axil_clk to clk"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every AXI4-Lite access ends OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]",
  "s_axil_araddr[1]",
  "s_axil_awaddr[0]",
  "s_axil_awaddr[1]",
  "s_axil_wdata[16]",
  "s_axil_wdata[17]",
  "s_axil_wdata[18]",
  "s_axil_wdata[19]",
  "s_axil_wdata[20]",
  "s_axil_wdata[21]",
  "s_axil_wdata[22]",
  "s_axil_wdata[23]",
  "s_axil_wdata[24]",
  "s_axil_wdata[25]",
  "s_axil_wdata[26]",
  "s_axil_wdata[27]",
  "s_axil_wdata[28]",
  "s_axil_wdata[29]",
  "s_axil_wdata[30]",
  "s_axil_wdata[31]",
  "s_axil_wstrb[2]",
  "s_axil_wstrb[3]",
]
reason = "registers are word aligned and at most 16 bits wide, so address bits 1:0, write data bits 31:16 and their strobes are not read"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset port passes a two-flop synchronizer in its own domain"


# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# port budgets beyond the specification's: scan ports, and every port in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["s_cur_*", "s_prv_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "m_flow_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
