include = ["signoff/onager_dte.limits.toml", "signoff/onager_dte.implementation.toml", "signoff/onager_dte.bumps.toml"]
name = "onager_dte-shift"

# shift workload: random patterns on the four staggered scan clocks, macros idle
[power]
mode = "shift"
workload = "test=shift_power"
macro_mw.fakeram7_64x256 = 0.1
macro_mw.fakeram7_256x32 = 0.1
