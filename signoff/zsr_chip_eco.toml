include = ["signoff/zsr_chip.limits.toml", "signoff/zsr_chip_common.toml"]
design = "eco/design.json"
patience = 3

# The ECO's netlist, layout and GDS, built from the patched copy of the sources
[files]
synth = "$build/eco/synth/zsr_chip.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/gds/zsr_chip.gds"
