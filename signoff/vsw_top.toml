# ============================================================================
# vsw_top.toml : sign-off configuration of the switch top level
# ============================================================================
include = ["signoff/vsw_top.limits.toml", "signoff/vsw_top.bumps.toml"]
design  = "designs/vsw_top.json"

# The routed partition's views. CI's early run, which stops at placement,
# names the views written from the placed partition instead.
[vars]
vpair_views = "build/vsw_vpair/views"

[files]
synth = "build/vsw_top/synth.v"
odb   = "build/vsw_top/final.odb"
gds   = "build/vsw_top/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/vsw_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsw_top.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "vsw_vpair"
lef  = "$vpair_views/vsw_vpair.lef"
gds  = "build/vsw_vpair/final.gds"
lib  = { slow = "$vpair_views/vsw_vpair_ss.lib", typical = "$vpair_views/vsw_vpair_tt.lib", fast = "$vpair_views/vsw_vpair_ff.lib" }

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the switch reset is asynchronous at the pin and enters each domain through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["ahb_hresetn"]
reason = "the AHB reset's assertion is synchronized into clk_fab; its release is timed with the pin"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
