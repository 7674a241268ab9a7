# Steps that size cells without the flow's own set_dont_use
set_dont_use $::env(DONT_USE_CELLS)
