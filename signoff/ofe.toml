include = ["signoff/ofe.limits.toml", "signoff/ofe.sources.toml"]
name = "ofe-$variant"
design = "design.json"
patience = 3

# axil_clk is clk divided by two at the source, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[vars]
variant = "a"

[files]
synth = "build/synth/ofe.v"
def = "build/flow/$variant/final.def"
gds = "build/flow/$variant/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ofe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_shift.sdc"]


# SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset port passes a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "scan modes bypass the reset synchronizers and drive resets from the ports"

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
