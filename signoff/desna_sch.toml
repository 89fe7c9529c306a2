# Desna-SCH top level
include = ["signoff/desna_sch.limits.toml", "signoff/desna_sch.bumps.toml"]
design = "designs/desna_sch.json"

# The top reads eight tiles, 16 SRAMs and 36,000 cells of its own, so its tools get
# four times the usual time.
patience = 4

[files]
synth = "build/desna_sch/synth.v"
def = "build/desna_sch/final.def"
gds = "build/desna_sch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/desna_sch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/desna_sch.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/desna_sch.bist.sdc"]

# Scan flops and chains go in after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# The slave takes bursts beat by beat and ignores protection and locking, and it tells
# NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone, as the interface document
# states (Registers).
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite attributes that the slave ignores by its interface"

# The SRAMs count by their Liberty power, which charges 1.35 pJ on every clock edge that
# reaches the macro, so no figure is added for them. An SRAM that is clocked on every
# access at the full load's rate of about half the cycles draws more than the 1.0 mW a
# macro that the specification sets for the grid.

# SRAM macro, simulated with the project's plain-write model
[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

# The hardened tile, by its abstract and its timing views
[[macro]]
name = "sch_tile"
lef = "build/sch_tile/views/sch_tile.lef"
gds = "build/sch_tile/final.gds"
lib = { slow = "build/sch_tile/views/sch_tile_SS.lib", typical = "build/sch_tile/views/sch_tile_TT.lib", fast = "build/sch_tile/views/sch_tile_FF.lib" }

# The bus slave samples hresetn in a flop of its own, to take a transfer in the first cycle
# that begins with the pin high while the synchronized reset still lasts. This entry comes
# first, so that the synchroniser entry keeps every other path from hresetn.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_bus_slave.hresetn_seen"]
reason = "AHB-Lite releases HRESETn just after a rising edge, so the release is sampled as an input; the sample counts only while the synchronized bus reset is low, so only a pin that falls again within a cycle of its release can be caught unsettled, and the synchronized reset then follows"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
reason = "both resets are asynchronous pins and pass a two-flop synchronizer"
