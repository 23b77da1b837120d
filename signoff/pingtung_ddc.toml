# Pingtung-DDC sign-off configuration

# The limits common to both variants, the variant's own memory charges, then the macros, modes and crossings,
# and the crossings that the variant's source patches add
include = [
  "signoff/pingtung_ddc.limits.toml",
  "signoff/pingtung_ddc-$variant.limits.toml",
  "signoff/pingtung_ddc.design.toml",
  "signoff/pingtung_ddc.modes.toml",
  "signoff/pingtung_ddc-$variant.source.toml",
]
name = "pingtung_ddc-$variant"
design = "$source/designs/$variant.json"

# Variant a is release 1.0 (one 256x128 coefficient macro), variant b the derivative with two 256x64 macros.
# Each builds from a copy of the sources with its patches applied. Trials of a layout pass its folder with
# -D backend=FOLDER.
[vars]
variant = "a"
source = "build/$variant/source"
backend = "build/$variant/backend"

[files]
synth = "build/$variant/flow/synth.v"
def = "$backend/vt.def"
gds = "$backend/pingtung_ddc.gds"
