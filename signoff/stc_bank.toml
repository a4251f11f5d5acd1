# ============================================================================
# stc_bank.toml       Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/stc_bank.limits.toml"
design  = "designs/stc_bank.json"

[files]
synth = "build/stc_bank/1_synth.v"
odb   = "build/stc_bank/6_final.odb"
gds   = "build/stc_bank/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stc_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stc_bank/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/stc_bank/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]


# The table SRAM stands in the rest of the RTL that the bench needs.
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]
