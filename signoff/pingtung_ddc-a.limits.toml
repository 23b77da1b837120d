# Pingtung-DDC variant a: the power charges of its coefficient and record memories
kind = "block"
kit = "asap7"

[power]
macro_mw.fakeram_256x128 = 2.5      # coefficient memory
macro_mw.fakeram_256x64 = 1.2       # each record memory
