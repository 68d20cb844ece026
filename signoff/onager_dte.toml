include = ["signoff/onager_dte.limits.toml", "signoff/onager_dte.implementation.toml", "signoff/onager_dte.bumps.toml", "signoff/onager_dte.faults.toml"]

# functional workload: full-rate stream of 2-byte fields, swapped and widened
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram7_256x32 = 1.5
