# ============================================================================
# vsw_vpair.toml : sign-off configuration of the vault-pair partition
# ============================================================================
include = "signoff/vsw_vpair.limits.toml"
design  = "designs/vsw_vpair.json"

[files]
synth = "build/vsw_vpair/synth.v"
odb   = "build/vsw_vpair/final.odb"
gds   = "build/vsw_vpair/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/vsw_vpair.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsw_vpair.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ---------------------------------------------------------------- port budgets
# The partition's own budgets, from its place in the top. rq_, rs_ and cfg_ are
# registered on both sides of the boundary, so each side gives the outside 40% of
# clk_core. Vault ports take the top's vault budget moved to this level's clk_core
# pin: 2.5 ns + Lp + d out and 2.5 ns + d - Lp in, where Lp is the top tree's
# latency to the pin and d the top's port path, both measured on the top's database
# by make own-vault-derivation (figures in the constraints).
[[timing.port]]
name      = ["vlt*"]
modes     = ["func"]
input_ns  = [0.25, 2.65]
output_ns = [0.0, 3.0]
against   = "pin"

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.125, 0.5]
output_ns = [0.0, 0.5]
against   = "mean"

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [1.0, 4.0]
output_ns = [0.0, 4.0]
against   = "mean"

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from clk_vault to clk_core flops"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
          "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "reserved bits of the bank timing register, which read 0 and hold nothing; the register bus stays 32 bits wide"
