# ============================================================================
# stc_top.toml        Sign-off configuration of the top level
# ============================================================================

include = ["signoff/stc_top.limits.toml", "signoff/stc_top.power.toml"]
design  = "design.json"

# The top holds five times the bank's cells and wires; every tool gets
# three times its usual time.
patience = 3

# Build folders of the top and of the bank whose views it was built with
[vars]
top_dir  = "build/stc_top"
bank_dir = "build/stc_bank"

[files]
synth = "$top_dir/1_synth.v"
odb   = "$top_dir/6_final.odb"
gds   = "$top_dir/6_final.gds"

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
# Clock-domain crossings (specification, section 2.4)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.command_ack_reg", "u_ctrl.core_open_reg", "u_ctrl.core_running_reg", "u_ctrl.error_request_reg",
          "u_ring_regs.command_request_reg", "u_ring_regs.config_toggle_reg", "u_ring_regs.error_ack_reg"]
reason = "single-bit levels of the command and configuration handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1_reg"]
reason = "asynchronous core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1_reg"]
reason = "asynchronous ring reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_core_rst_n_reg"]
reason = "the core's ring reset flag, a level from the ring domain's reset register, into a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.command_result[*]_reg"]
to     = ["u_ring_regs.aborted_q_reg", "u_ring_regs.bank_fail_q[*]_reg", "u_ring_regs.bist_done_q_reg",
          "u_ring_regs.bist_fail_q_reg", "u_ring_regs.table_fail_q_reg"]
reason = "command results held from before the acknowledge rises until it falls, a core reset included, taken when the synchronized acknowledge answers the request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_regs.command_code[*]_reg"]
to     = ["u_ctrl.code_q[*]_reg", "u_ctrl.command_ack_reg", "u_ctrl.command_result[*]_reg", "u_ctrl.core_open_reg",
          "u_ctrl.core_running_reg", "u_ctrl.state_q[*]_reg"]
reason = "command code held while the request is high (a command starts only while the ring side is not busy, and a ring reset clears the code with the request), read only while the synchronized request is high: copied into the code register, or code 0 acknowledged at once"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_regs.base[*]_reg", "u_ring_regs.stencil_enable[*]_reg", "u_ring_regs.clear_value[*]_reg"]
to     = ["u_ctrl.base[*]_reg", "u_ctrl.stencil_enable[*]_reg", "u_ctrl.clear_depth[*]_reg", "u_ctrl.clear_stencil[*]_reg"]
reason = "configuration registers 0 to 4, held between ring writes, copied after the synchronized toggle"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["req0_data[93]", "req0_data[94]", "req0_data[95]", "req1_data[93]", "req1_data[94]", "req1_data[95]"]
reason = "reserved bits 95:93 of the request word, which the design ignores (interface description, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "every read is a burst of two beats, so the AXI unit counts the beats and does not read RLAST (interface description, section 6.2)"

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
lef  = "$bank_dir/stc_bank.lef"
gds  = "$bank_dir/10_final.gds"
lib  = { slow = "$bank_dir/stc_bank_slow.lib", fast = "$bank_dir/stc_bank_fast.lib", typical = "$bank_dir/stc_bank_typical.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The virus run of the testbench gives the activity over the virus window
# that it prints; the bumps feed the M9 straps (generated include).
[power]
workload = "+test=virus"
from_ns  = "virus_window_start_ns"
to_ns    = "virus_window_end_ns"
