# Desna-SCH top level
include = "signoff/desna_sch.limits.toml"
design = "designs/desna_sch.json"

# SRAM macro, simulated with the project's plain-write model
[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
reason = "both resets are asynchronous pins and pass a two-flop synchronizer"
