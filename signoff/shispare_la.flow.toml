# ==============================================================================
# shispare_la.flow.toml : implementation part of the sign-off configuration
# ==============================================================================

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "mode_a"
sdc  = ["constraints/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc  = ["constraints/mode_b.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in on the floorplan database and chained in the layout; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

[routing]
top_supply_layer = "M9"
