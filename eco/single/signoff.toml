# Single-shot trigger

# The single-shot bit crosses as the other configuration registers do
# The spare flop keeps its name in the layout, so the entry names it. It holds ctrl_single of the patched RTL,
# and the spare flop_0 of the same cluster holds the shadow cfg_single.
[[crossing]]
scheme = "qualified"
from = ["spare_control_01_apbflop_0"]
reason = "CTRL.SINGLE (ctrl_single), loaded only while the data path is stopped and copied into the clk shadow cfg_single only while the synchronized enable is 0"

# Rerouted nets of the patch
# The patch makes 33 connections on 26 nets: its 9 new nets, the tie nets of clusters 1, 2 and 4, the two spare
# flops' output nets, which are also their scan links, the clock leaves that the shadow flop leaves and joins,
# and 10 nets of the base whose loads grow or move (the CTRL write strobe and its inverse, ENABLE and its
# inverse, the pclk reset, write data bit 1, the CTRL word's decode, the local read data bit 1, the trigger
# transport's old input and the record's first-firing flag). The stage routes these nets alone, so any other
# net rerouted means that the router moved wiring beyond the patch.
[[goal]]
figure = "nets_rerouted"
max = 26
