# Pingtung-DDC modes of variants a and b at 889 ps

[[mode]]
name = "func"
sdc = ["constraints/pingtung_ddc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pingtung_ddc.shift.sdc"]
