# Rerouted nets of the qualification trial
# The patch makes 16 connections that touch 22 nets: the three new gate outputs, the four tie nets and two
# scan links of the five spares, and 13 nets of the base. The stage routes those nets alone, so any other
# net rerouted means that the router moved wiring beyond the patch.
[[goal]]
figure = "nets_rerouted"
max = 22
