# Pingtung-DDC sign-off configuration of a metal-only ECO

# The released layout's limits, macros, modes and crossings, then the ECO's own bound on rerouted nets
include = [
  "signoff/pingtung_ddc.limits.toml",
  "signoff/pingtung_ddc-$variant.limits.toml",
  "signoff/pingtung_ddc.design.toml",
  "signoff/pingtung_ddc.modes.toml",
  "eco/$eco/signoff.toml",
]
name = "pingtung_ddc-$variant-eco-$eco"
# The ECO's sources are a copy with its patches applied, built by make eco-metal. With -D source=. the
# released sources and their locked testbench stand instead, for a run of the released bench on the ECO.
design = "$source/designs/$variant.json"

# Only variant b holds spares. An ECO is chosen with -D eco=NAME and built by make eco-metal into its folder.
[vars]
variant = "b"
eco = "trial"
backend = "build/$variant/backend"
folder = "build/$variant/eco_$eco"
source = "$folder/source"

# The netlist to prove against is the synthesis of the ECO's sources, the released one where it patches none
[files]
synth = "$folder/synth.v"
def = "$folder/eco.def"
gds = "$folder/pingtung_ddc.gds"

# The released final layout, which the ECO stage reads
[frozen]
start = "$backend/vt.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0
