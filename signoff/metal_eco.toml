# a change in metal alone on the spares of the released layout, built by make metal-eco
# from the patches of eco/proof/ and judged against the patched RTL
include = ["signoff/fde.limits.toml", "signoff/feed.toml"]
design = "build/fde/metal_eco/design.json"

[files]
synth = "build/fde/metal_eco/tree/build/fde/synth/fde.v"
def = "build/fde/metal_eco/metal_eco.def"
gds = "build/fde/metal_eco/fde.gds"

[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

# shift mode keeps the operating budgets as shares of its own period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement; a spare flop that the change uses is stitched into a chain in metal"

# the release 1.4 layout: the change may only connect spares, so every cell,
# fill too, keeps its master and place
[frozen]
start = "build/fde/final/fde.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a change in metal alone connects spare cells of the release 1.4 layout and adds, removes, moves and resizes none"
