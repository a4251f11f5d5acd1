# ============================================================================
# stc_top.toml        Sign-off configuration of the top level
# ============================================================================

include = "signoff/stc_top.limits.toml"
design  = "design.json"

[files]
synth = "build/stc_top/1_synth.v"
odb   = "build/stc_top/6_final.odb"
gds   = "build/stc_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stc_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stc_top/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/stc_top/bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The RTL declares the scan ports with empty chains; the flow swaps the flops
# and stitches the chains after synthesis.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[macro]]
name = "stc_bank"
lef  = "build/stc_bank/stc_bank.lef"
gds  = "build/stc_bank/6_final.gds"
lib  = { slow = "build/stc_bank/stc_bank_slow.lib", fast = "build/stc_bank/stc_bank_fast.lib", typical = "build/stc_bank/stc_bank_typical.lib" }
