include = ["signoff/ofe.limits.toml", "signoff/ofe.sources.toml", "signoff/ofe.common.toml"]
name = "ofe-$variant"

[vars]
variant = "a"

[files]
synth = "build/synth/ofe.v"
def = "build/flow/$variant/final.def"
gds = "build/flow/$variant/final.gds"

