# Pingtung-DDC variant b: the coefficient memory is two fakeram_256x64, the same master as the two record
# memories, and a charge is per master. At 1.25 mW each, the coefficient pair carries the specification's
# 2.5 mW, and each record memory 0.05 mW more than its 1.2 mW.
kind = "block"
kit = "asap7"

[power]
macro_mw.fakeram_256x64 = 1.25
