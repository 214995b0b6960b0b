# ------------------------------------------------------------------------------
# readfield_oam.toml -- sign-off configuration of the flat block
# ------------------------------------------------------------------------------

include = "signoff/readfield_oam.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/readfield_oam.v"
def   = "build/flow/13_eco.def"
gds   = "build/flow/13_eco.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/readfield_oam.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/readfield_oam.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/readfield_oam.bist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The platform's models of the register file and the 64x256 RAM are wrong or
# empty, so all four take the project's own.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "*clockgate*/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched during placement, and the test enables of the clock gates that synthesis infers are joined to scan_mode there"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[32]", "s_axis_tuser[33]"]
reason = "the output sideband carries the packet kind in bits 33:32, so these input bits are replaced and never read"

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# 52% utilization at the floorplan and 1.6:1, long sides west and east
[[goal]]
figure = "die_width_um"
min    = 165.39
max    = 165.41

[[goal]]
figure = "die_height_um"
min    = 263.24
max    = 263.26

[[goal]]
figure = "core_width_um"
min    = 163.23
max    = 163.25

[[goal]]
figure = "core_height_um"
min    = 261.08
max    = 261.10

# ------------------------------------------------------------------------------
# Power, release 1.2
# ------------------------------------------------------------------------------

# 30% below release 1.1's 190.3 mW on the workload at TT
[[goal]]
figure = "power_mw"
max    = 133.2
