# Pingtung-DDC variant b: crossings of its source patches

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.ctrl_single"]
reason = "CTRL.SINGLE, loaded only while the data path is stopped and copied into the clk shadow cfg_single only while the synchronized enable is 0"
