# Pingtung-DDC derivative C sign-off configuration

# C's own limits, which fix its 800 ps clock, in place of the common ones, then the macros and crossings of the design
include = [
  "signoff/pingtung_ddc-c.limits.toml",
  "signoff/pingtung_ddc.design.toml",
]
name = "pingtung_ddc-c"
design = "$source/designs/c.json"

# C builds from a copy of variant b's release sources with the single-shot patches applied. Trials of a layout
# pass their folder with -D backend=FOLDER.
[vars]
source = "build/c/source"
backend = "build/c/backend"

[files]
synth = "build/c/flow/synth.v"
def = "$backend/vt.def"
gds = "$backend/pingtung_ddc.gds"

# Modes at 800 ps
[[mode]]
name = "func"
sdc = ["constraints/pingtung_ddc-c.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pingtung_ddc-c.shift.sdc"]

# CTRL.SINGLE of the release 1.4 register map
[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.ctrl_single"]
reason = "CTRL.SINGLE, loaded only while the data path is stopped and copied into the clk shadow cfg_single only while the synchronized enable is 0"

# Variant b's die, pins and pin order
# C drops into B's slot, so its outline and pins are held to B's base final layout, which make builds first.
[frozen]
start = "build/b/backend/vt.def"
keep = ["pins", "pin_order", "outline"]
reason = "derivative C replaces derivative B in the same slot between the two neighbors"
