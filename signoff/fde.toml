# the power sources are the feed points of the modem's power lines, written by make feed
# the frozen items keep what the modem top has integrated of release 1.2 (the port_buffers stage)
include = ["signoff/fde.limits.toml", "signoff/feed.toml", "signoff/frozen.toml"]
design = "design.json"

[files]
synth = "build/fde/synth/fde.v"
def = "build/fde/final/fde.def"
gds = "build/fde/final/fde.gds"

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

# the same bench with a count of every macro's clock pulses, which binds a counter to each macro
[[extra_bench]]
top = "fde_tb"
files = ["tb/fde_math_pkg.sv", "tb/fde_ref_pkg.sv", "tb/fde_protocol.sv", "tb/fde_macro_clocks.sv", "tb/fde_tb.sv"]
defines = ["FDE_MACRO_CLOCKS"]
plusargs = ["+test=workload", "+test=random +seed=1", "+test=freeze"]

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
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement"

# release 1.2 power on the workload, 10% below release 1.1's 145.4 mW
[[goal]]
figure = "power_mw"
max = 130.9
