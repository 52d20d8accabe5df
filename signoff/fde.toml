include = "signoff/fde.limits.toml"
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


# feed points of the modem's grid on every M9 strap, 8 a strap, 22.9 um apart;
# the two lines below are written by the power grid stage (build/fde/pdn/power_sources.toml)
# and are pasted here again whenever the outline or the strap pitch changes
[power]
sources.VDD = [["M9", 121.960, 13.627], ["M9", 121.960, 36.579], ["M9", 121.960, 59.532], ["M9", 121.960, 82.484], ["M9", 121.960, 105.436], ["M9", 121.960, 128.388], ["M9", 121.960, 151.341], ["M9", 121.960, 174.293], ["M9", 116.560, 13.627], ["M9", 116.560, 36.579], ["M9", 116.560, 59.532], ["M9", 116.560, 82.484], ["M9", 116.560, 105.436], ["M9", 116.560, 128.388], ["M9", 116.560, 151.341], ["M9", 116.560, 174.293], ["M9", 111.160, 13.627], ["M9", 111.160, 36.579], ["M9", 111.160, 59.532], ["M9", 111.160, 82.484], ["M9", 111.160, 105.436], ["M9", 111.160, 128.388], ["M9", 111.160, 151.341], ["M9", 111.160, 174.293], ["M9", 105.760, 13.627], ["M9", 105.760, 36.579], ["M9", 105.760, 59.532], ["M9", 105.760, 82.484], ["M9", 105.760, 105.436], ["M9", 105.760, 128.388], ["M9", 105.760, 151.341], ["M9", 105.760, 174.293], ["M9", 100.360, 13.627], ["M9", 100.360, 36.579], ["M9", 100.360, 59.532], ["M9", 100.360, 82.484], ["M9", 100.360, 105.436], ["M9", 100.360, 128.388], ["M9", 100.360, 151.341], ["M9", 100.360, 174.293], ["M9", 94.960, 13.627], ["M9", 94.960, 36.579], ["M9", 94.960, 59.532], ["M9", 94.960, 82.484], ["M9", 94.960, 105.436], ["M9", 94.960, 128.388], ["M9", 94.960, 151.341], ["M9", 94.960, 174.293], ["M9", 89.560, 13.627], ["M9", 89.560, 36.579], ["M9", 89.560, 59.532], ["M9", 89.560, 82.484], ["M9", 89.560, 105.436], ["M9", 89.560, 128.388], ["M9", 89.560, 151.341], ["M9", 89.560, 174.293], ["M9", 84.160, 13.627], ["M9", 84.160, 36.579], ["M9", 84.160, 59.532], ["M9", 84.160, 82.484], ["M9", 84.160, 105.436], ["M9", 84.160, 128.388], ["M9", 84.160, 151.341], ["M9", 84.160, 174.293], ["M9", 78.760, 13.627], ["M9", 78.760, 36.579], ["M9", 78.760, 59.532], ["M9", 78.760, 82.484], ["M9", 78.760, 105.436], ["M9", 78.760, 128.388], ["M9", 78.760, 151.341], ["M9", 78.760, 174.293], ["M9", 73.360, 13.627], ["M9", 73.360, 36.579], ["M9", 73.360, 59.532], ["M9", 73.360, 82.484], ["M9", 73.360, 105.436], ["M9", 73.360, 128.388], ["M9", 73.360, 151.341], ["M9", 73.360, 174.293], ["M9", 67.960, 13.627], ["M9", 67.960, 36.579], ["M9", 67.960, 59.532], ["M9", 67.960, 82.484], ["M9", 67.960, 105.436], ["M9", 67.960, 128.388], ["M9", 67.960, 151.341], ["M9", 67.960, 174.293], ["M9", 62.560, 13.627], ["M9", 62.560, 36.579], ["M9", 62.560, 59.532], ["M9", 62.560, 82.484], ["M9", 62.560, 105.436], ["M9", 62.560, 128.388], ["M9", 62.560, 151.341], ["M9", 62.560, 174.293], ["M9", 57.160, 13.627], ["M9", 57.160, 36.579], ["M9", 57.160, 59.532], ["M9", 57.160, 82.484], ["M9", 57.160, 105.436], ["M9", 57.160, 128.388], ["M9", 57.160, 151.341], ["M9", 57.160, 174.293], ["M9", 51.760, 13.627], ["M9", 51.760, 36.579], ["M9", 51.760, 59.532], ["M9", 51.760, 82.484], ["M9", 51.760, 105.436], ["M9", 51.760, 128.388], ["M9", 51.760, 151.341], ["M9", 51.760, 174.293], ["M9", 46.360, 13.627], ["M9", 46.360, 36.579], ["M9", 46.360, 59.532], ["M9", 46.360, 82.484], ["M9", 46.360, 105.436], ["M9", 46.360, 128.388], ["M9", 46.360, 151.341], ["M9", 46.360, 174.293], ["M9", 40.960, 13.627], ["M9", 40.960, 36.579], ["M9", 40.960, 59.532], ["M9", 40.960, 82.484], ["M9", 40.960, 105.436], ["M9", 40.960, 128.388], ["M9", 40.960, 151.341], ["M9", 40.960, 174.293], ["M9", 35.560, 13.627], ["M9", 35.560, 36.579], ["M9", 35.560, 59.532], ["M9", 35.560, 82.484], ["M9", 35.560, 105.436], ["M9", 35.560, 128.388], ["M9", 35.560, 151.341], ["M9", 35.560, 174.293], ["M9", 30.160, 13.627], ["M9", 30.160, 36.579], ["M9", 30.160, 59.532], ["M9", 30.160, 82.484], ["M9", 30.160, 105.436], ["M9", 30.160, 128.388], ["M9", 30.160, 151.341], ["M9", 30.160, 174.293], ["M9", 24.760, 13.627], ["M9", 24.760, 36.579], ["M9", 24.760, 59.532], ["M9", 24.760, 82.484], ["M9", 24.760, 105.436], ["M9", 24.760, 128.388], ["M9", 24.760, 151.341], ["M9", 24.760, 174.293], ["M9", 19.360, 13.627], ["M9", 19.360, 36.579], ["M9", 19.360, 59.532], ["M9", 19.360, 82.484], ["M9", 19.360, 105.436], ["M9", 19.360, 128.388], ["M9", 19.360, 151.341], ["M9", 19.360, 174.293], ["M9", 13.960, 13.627], ["M9", 13.960, 36.579], ["M9", 13.960, 59.532], ["M9", 13.960, 82.484], ["M9", 13.960, 105.436], ["M9", 13.960, 128.388], ["M9", 13.960, 151.341], ["M9", 13.960, 174.293], ["M9", 8.560, 13.627], ["M9", 8.560, 36.579], ["M9", 8.560, 59.532], ["M9", 8.560, 82.484], ["M9", 8.560, 105.436], ["M9", 8.560, 128.388], ["M9", 8.560, 151.341], ["M9", 8.560, 174.293], ["M9", 3.160, 13.627], ["M9", 3.160, 36.579], ["M9", 3.160, 59.532], ["M9", 3.160, 82.484], ["M9", 3.160, 105.436], ["M9", 3.160, 128.388], ["M9", 3.160, 151.341], ["M9", 3.160, 174.293]]
sources.VSS = [["M9", 119.260, 13.600], ["M9", 119.260, 36.560], ["M9", 119.260, 59.520], ["M9", 119.260, 82.480], ["M9", 119.260, 105.440], ["M9", 119.260, 128.400], ["M9", 119.260, 151.360], ["M9", 119.260, 174.320], ["M9", 113.860, 13.600], ["M9", 113.860, 36.560], ["M9", 113.860, 59.520], ["M9", 113.860, 82.480], ["M9", 113.860, 105.440], ["M9", 113.860, 128.400], ["M9", 113.860, 151.360], ["M9", 113.860, 174.320], ["M9", 108.460, 13.600], ["M9", 108.460, 36.560], ["M9", 108.460, 59.520], ["M9", 108.460, 82.480], ["M9", 108.460, 105.440], ["M9", 108.460, 128.400], ["M9", 108.460, 151.360], ["M9", 108.460, 174.320], ["M9", 103.060, 13.600], ["M9", 103.060, 36.560], ["M9", 103.060, 59.520], ["M9", 103.060, 82.480], ["M9", 103.060, 105.440], ["M9", 103.060, 128.400], ["M9", 103.060, 151.360], ["M9", 103.060, 174.320], ["M9", 97.660, 13.600], ["M9", 97.660, 36.560], ["M9", 97.660, 59.520], ["M9", 97.660, 82.480], ["M9", 97.660, 105.440], ["M9", 97.660, 128.400], ["M9", 97.660, 151.360], ["M9", 97.660, 174.320], ["M9", 92.260, 13.600], ["M9", 92.260, 36.560], ["M9", 92.260, 59.520], ["M9", 92.260, 82.480], ["M9", 92.260, 105.440], ["M9", 92.260, 128.400], ["M9", 92.260, 151.360], ["M9", 92.260, 174.320], ["M9", 86.860, 13.600], ["M9", 86.860, 36.560], ["M9", 86.860, 59.520], ["M9", 86.860, 82.480], ["M9", 86.860, 105.440], ["M9", 86.860, 128.400], ["M9", 86.860, 151.360], ["M9", 86.860, 174.320], ["M9", 81.460, 13.600], ["M9", 81.460, 36.560], ["M9", 81.460, 59.520], ["M9", 81.460, 82.480], ["M9", 81.460, 105.440], ["M9", 81.460, 128.400], ["M9", 81.460, 151.360], ["M9", 81.460, 174.320], ["M9", 76.060, 13.600], ["M9", 76.060, 36.560], ["M9", 76.060, 59.520], ["M9", 76.060, 82.480], ["M9", 76.060, 105.440], ["M9", 76.060, 128.400], ["M9", 76.060, 151.360], ["M9", 76.060, 174.320], ["M9", 70.660, 13.600], ["M9", 70.660, 36.560], ["M9", 70.660, 59.520], ["M9", 70.660, 82.480], ["M9", 70.660, 105.440], ["M9", 70.660, 128.400], ["M9", 70.660, 151.360], ["M9", 70.660, 174.320], ["M9", 65.260, 13.600], ["M9", 65.260, 36.560], ["M9", 65.260, 59.520], ["M9", 65.260, 82.480], ["M9", 65.260, 105.440], ["M9", 65.260, 128.400], ["M9", 65.260, 151.360], ["M9", 65.260, 174.320], ["M9", 59.860, 13.600], ["M9", 59.860, 36.560], ["M9", 59.860, 59.520], ["M9", 59.860, 82.480], ["M9", 59.860, 105.440], ["M9", 59.860, 128.400], ["M9", 59.860, 151.360], ["M9", 59.860, 174.320], ["M9", 54.460, 13.600], ["M9", 54.460, 36.560], ["M9", 54.460, 59.520], ["M9", 54.460, 82.480], ["M9", 54.460, 105.440], ["M9", 54.460, 128.400], ["M9", 54.460, 151.360], ["M9", 54.460, 174.320], ["M9", 49.060, 13.600], ["M9", 49.060, 36.560], ["M9", 49.060, 59.520], ["M9", 49.060, 82.480], ["M9", 49.060, 105.440], ["M9", 49.060, 128.400], ["M9", 49.060, 151.360], ["M9", 49.060, 174.320], ["M9", 43.660, 13.600], ["M9", 43.660, 36.560], ["M9", 43.660, 59.520], ["M9", 43.660, 82.480], ["M9", 43.660, 105.440], ["M9", 43.660, 128.400], ["M9", 43.660, 151.360], ["M9", 43.660, 174.320], ["M9", 38.260, 13.600], ["M9", 38.260, 36.560], ["M9", 38.260, 59.520], ["M9", 38.260, 82.480], ["M9", 38.260, 105.440], ["M9", 38.260, 128.400], ["M9", 38.260, 151.360], ["M9", 38.260, 174.320], ["M9", 32.860, 13.600], ["M9", 32.860, 36.560], ["M9", 32.860, 59.520], ["M9", 32.860, 82.480], ["M9", 32.860, 105.440], ["M9", 32.860, 128.400], ["M9", 32.860, 151.360], ["M9", 32.860, 174.320], ["M9", 27.460, 13.600], ["M9", 27.460, 36.560], ["M9", 27.460, 59.520], ["M9", 27.460, 82.480], ["M9", 27.460, 105.440], ["M9", 27.460, 128.400], ["M9", 27.460, 151.360], ["M9", 27.460, 174.320], ["M9", 22.060, 13.600], ["M9", 22.060, 36.560], ["M9", 22.060, 59.520], ["M9", 22.060, 82.480], ["M9", 22.060, 105.440], ["M9", 22.060, 128.400], ["M9", 22.060, 151.360], ["M9", 22.060, 174.320], ["M9", 16.660, 13.600], ["M9", 16.660, 36.560], ["M9", 16.660, 59.520], ["M9", 16.660, 82.480], ["M9", 16.660, 105.440], ["M9", 16.660, 128.400], ["M9", 16.660, 151.360], ["M9", 16.660, 174.320], ["M9", 11.260, 13.600], ["M9", 11.260, 36.560], ["M9", 11.260, 59.520], ["M9", 11.260, 82.480], ["M9", 11.260, 105.440], ["M9", 11.260, 128.400], ["M9", 11.260, 151.360], ["M9", 11.260, 174.320], ["M9", 5.860, 13.600], ["M9", 5.860, 36.560], ["M9", 5.860, 59.520], ["M9", 5.860, 82.480], ["M9", 5.860, 105.440], ["M9", 5.860, 128.400], ["M9", 5.860, 151.360], ["M9", 5.860, 174.320]]
