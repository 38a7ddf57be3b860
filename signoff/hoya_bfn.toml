# Block top sign-off
include = "signoff/hoya_bfn.limits.toml"
design = "design.json"
patience = 3

# Build folder of the layout; another can be given with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/hoya_bfn/synth/hoya_bfn.v"
def = "$build/hoya_bfn/final/hoya_bfn.def"
gds = "$build/hoya_bfn/final/hoya_bfn.gds"

# Supply feed points: each 16 um bump of the 50 um array meets the M9 straps
# of its own net beneath it, as the power grid script lays them out.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
    ["M9", 12.564, 16.665], ["M9", 18.814, 16.665], ["M9", 25.064, 16.665], ["M9", 12.564, 116.665],
    ["M9", 18.814, 116.665], ["M9", 25.064, 116.665], ["M9", 62.564, 66.665], ["M9", 68.814, 66.665],
    ["M9", 75.064, 66.665], ["M9", 62.564, 166.665], ["M9", 68.814, 166.665], ["M9", 75.064, 166.665],
    ["M9", 112.564, 16.665], ["M9", 118.814, 16.665], ["M9", 125.064, 16.665], ["M9", 112.564, 116.665],
    ["M9", 118.814, 116.665], ["M9", 125.064, 116.665], ["M9", 162.564, 66.665], ["M9", 168.814, 66.665],
    ["M9", 175.064, 66.665], ["M9", 162.564, 166.665], ["M9", 168.814, 166.665], ["M9", 175.064, 166.665],
    ["M9", 212.564, 16.665], ["M9", 218.814, 16.665], ["M9", 225.064, 16.665], ["M9", 212.564, 116.665],
    ["M9", 218.814, 116.665], ["M9", 225.064, 116.665], ["M9", 262.563, 66.665], ["M9", 268.813, 66.665],
    ["M9", 275.063, 66.665], ["M9", 262.563, 166.665], ["M9", 268.813, 166.665], ["M9", 275.063, 166.665],
    ["M9", 312.563, 16.665], ["M9", 318.813, 16.665], ["M9", 325.063, 16.665], ["M9", 312.563, 116.665],
    ["M9", 318.813, 116.665], ["M9", 325.063, 116.665], ["M9", 362.563, 66.665], ["M9", 368.813, 66.665],
    ["M9", 375.063, 66.665], ["M9", 362.563, 166.665], ["M9", 368.813, 166.665], ["M9", 375.063, 166.665],
    ["M9", 412.563, 16.665], ["M9", 418.813, 16.665], ["M9", 425.063, 16.665], ["M9", 412.563, 116.665],
    ["M9", 418.813, 116.665], ["M9", 425.063, 116.665], ["M9", 462.563, 66.665], ["M9", 468.813, 66.665],
    ["M9", 475.063, 66.665], ["M9", 462.563, 166.665], ["M9", 468.813, 166.665], ["M9", 475.063, 166.665],
]
sources.VSS = [
    ["M9", 15.689, 66.665], ["M9", 21.939, 66.665], ["M9", 28.189, 66.665], ["M9", 15.689, 166.665],
    ["M9", 21.939, 166.665], ["M9", 28.189, 166.665], ["M9", 65.689, 16.665], ["M9", 71.939, 16.665],
    ["M9", 78.189, 16.665], ["M9", 65.689, 116.665], ["M9", 71.939, 116.665], ["M9", 78.189, 116.665],
    ["M9", 115.689, 66.665], ["M9", 121.939, 66.665], ["M9", 128.189, 66.665], ["M9", 115.689, 166.665],
    ["M9", 121.939, 166.665], ["M9", 128.189, 166.665], ["M9", 165.689, 16.665], ["M9", 171.939, 16.665],
    ["M9", 178.189, 16.665], ["M9", 165.689, 116.665], ["M9", 171.939, 116.665], ["M9", 178.189, 116.665],
    ["M9", 215.689, 66.665], ["M9", 221.939, 66.665], ["M9", 228.189, 66.665], ["M9", 215.689, 166.665],
    ["M9", 221.939, 166.665], ["M9", 228.189, 166.665], ["M9", 265.688, 16.665], ["M9", 271.938, 16.665],
    ["M9", 278.188, 16.665], ["M9", 265.688, 116.665], ["M9", 271.938, 116.665], ["M9", 278.188, 116.665],
    ["M9", 315.688, 66.665], ["M9", 321.938, 66.665], ["M9", 328.188, 66.665], ["M9", 315.688, 166.665],
    ["M9", 321.938, 166.665], ["M9", 328.188, 166.665], ["M9", 365.688, 16.665], ["M9", 371.938, 16.665],
    ["M9", 378.188, 16.665], ["M9", 365.688, 116.665], ["M9", 371.938, 116.665], ["M9", 378.188, 116.665],
    ["M9", 415.688, 66.665], ["M9", 421.938, 66.665], ["M9", 428.188, 66.665], ["M9", 415.688, 166.665],
    ["M9", 421.938, 166.665], ["M9", 428.188, 166.665], ["M9", 465.688, 16.665], ["M9", 471.938, 16.665],
    ["M9", 478.188, 16.665], ["M9", 465.688, 116.665], ["M9", 471.938, 116.665], ["M9", 478.188, 116.665],
]

[[mode]]
name = "func"
sdc = ["constraints/hoya_bfn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoya_bfn_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macro/fakeregfile_64x64.sv"]

[[macro]]
name = "bfn_tile"
lef = "$build/bfn_tile/views/bfn_tile.lef"
gds = "$build/bfn_tile/final/bfn_tile.gds"
lib = { slow = "$build/bfn_tile/views/bfn_tile_SS.lib", typical = "$build/bfn_tile/views/bfn_tile_TT.lib", fast = "$build/bfn_tile/views/bfn_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.settings_q*"]
reason = "ring settings are quasi-static levels, each bit through its own two-flop synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.err_first_q"]
reason = "the error mode bit is a quasi-static level, through its own two-flop synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_err_flags.*"]
reason = "error status (sticky flags or first-error capture) is a level of the status register, each through a two-flop synchronizer into ring_clk"

# Each raw reset reaches only the first stage of its own two-flop
# synchronizer, which drives the synchronous reset of its domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_q"]
modes = ["func"]
reason = "core reset input, synchronized into core_clk by two flops"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta_q"]
modes = ["func"]
reason = "ring reset input, synchronized into ring_clk by two flops"
