# Pingtung-DDC design settings, shared by the sign-off configurations of every variant and ECO

# Macros: the kit's abstracts and typical timing, with models of the project's own
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# Crossings, as the specification lists them
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asynchronous and active low, each into its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regs.ctrl_enable"]
reason = "CTRL.ENABLE enters the clk domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.u_*.value"]
reason = "configuration registers, copied into the clk shadow registers only while the synchronized enable is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.request", "u_control.u_access.acknowledge", "u_control.u_access.abort"]
reason = "request, acknowledge and abort of the four-phase handshake of clk side accesses, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.request_index", "u_control.u_apb.request_op", "u_control.u_regs.g_coef_tap[*].tap",
        "u_control.u_access.response_data", "u_control.u_access.response_error"]
reason = "request address, operation and write data, and the response, held stable under the handshake bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_cdc_config.running", "u_control.u_cdc_config.in_reset", "u_control.u_cdc_config.drained"]
reason = "the clk side's running, reset and drained state reach pclk through two-flop synchronizers"

# Scan, added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after placement"

# Structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned, so the two low address bits are ignored"
