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
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]


# The table SRAM stands in the rest of the RTL that the bench needs.
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["bist_result_valid_reg"]
reason = "BIST result flag, a level set at the end of a run, into the ring node's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.fail[*]_reg"]
to     = ["bist_status[*]_reg"]
reason = "fault bits stand still while the result flag is high and through a core reset, which drops only the flag; the ring side loads them once, after the synchronized flag"

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# The bank sits behind the top's link registers, so its core ports keep 300 ps
# outside and 700 ps inside (specification, bank port budgets).
[[timing.port]]
name      = ["ring_*", "bank_id*"]
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["in_data[46]"]
reason = "the block's face bit, which the ingress has already applied at the top (specification, section 6.1); the bank port keeps the request's packing"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The activity is u_bank0's in the virus run of the top's bench, which sends
# its blocks to all four banks, over the virus window that the run prints.
[power]
workload = "test=virus"
from_ns  = "virus_window_start_ns"
to_ns    = "virus_window_end_ns"
