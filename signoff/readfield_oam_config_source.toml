# ------------------------------------------------------------------------------
# readfield_oam_config_source.toml -- sign-off of the configuration source ECO
# ------------------------------------------------------------------------------

include = "signoff/readfield_oam.limits.toml"
name    = "readfield_oam-config_source"
design  = "build/eco/config_source/design.json"

# The RTL, model and testbench are the patched copy. Its synthesized netlist is
# the reference of equivalence for the patched database.
[files]
synth = "build/eco/config_source/synth/readfield_oam.v"
def   = "build/flow/config_source_3_final.def"
gds   = "build/flow/config_source_3_final.gds"

# ------------------------------------------------------------------------------
# Start of the ECO
# ------------------------------------------------------------------------------

# Release 1.0 as routed. Its ports, pins, outline, placement and clock tree
# stay. The new registers are sinks that the clock tree did not have.
[frozen]
start  = "build/flow/13_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config/config_source_*", "u_config/config_refused*", "u_stream_in/source_*",
          "u_stream_in/head_refused*", "u_stream_in/spare_refused*", "u_label_scan/p1_refused*"]
reason = "the 57 registers of the configuration source filter are new clock sinks"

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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched during placement and the ECO"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[32]", "s_axis_tuser[33]"]
reason = "the output sideband carries the packet kind in bits 33:32, so these input bits are replaced and never read"

# ------------------------------------------------------------------------------
# Outline, as released
# ------------------------------------------------------------------------------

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
# Size of the ECO
# ------------------------------------------------------------------------------

# Bounds from the trial on a copy of the release database, which added 719
# cells (684 of the patch, 35 repair buffers), removed, resized and moved none,
# and had 2,011 nets routed again. The flow repeats exactly, so the margin is
# only for a changed repair.
[[goal]]
figure = "cells_added"
max    = 750

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2200
