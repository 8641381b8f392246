include = ["signoff/ofe.limits.toml", "signoff/ofe_b.sources.toml", "signoff/ofe.common.toml"]
name = "ofe-b"

[files]
synth = "build/synth/ofe.v"
def = "build/flow_b/b/final.def"
gds = "build/flow_b/b/final.gds"

# Revision B is laid out again from revision A's stitched netlist. Only clock
# and repair buffers and cell sizes may differ from it, and the ports stay.
# The start is a copy with the scan_en tree's nets renamed (make frozen-start),
# since each carries its buffer's name. Pin order and places are not judged
# here, because the start is a netlist; the project's pin comparison holds
# B's DEF to A's (make compare-pins).
[frozen]
start = "build/flow_b/ofe_frozen.v"
keep = ["ports", "logic"]
reason = "revision B is built from revision A's frozen netlist, changing only the outline, macro and cell places, and clock and repair buffers and sizes"
