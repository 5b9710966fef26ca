# fec_engine-wide: the engine of the wide-bank derivative, under the engine's limits
include = "signoff/fec_engine.limits.toml"

[power.macro_mw]
# the 256x256 holds the two 256x128 of a bank and is rated as both together
fakeram7_256x256 = 6.0
