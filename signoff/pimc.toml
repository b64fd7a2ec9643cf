# ============================================================
# pimc.toml  Sign-off configuration of the pimc hard macro
# ============================================================
include = ["signoff/pimc.limits.toml", "signoff/pimc.power.toml"]
design  = "design.json"
patience = 4

# Flow variant whose results are judged (-D variant=NAME): eco, the
# routed database of variant base after the timing ECO (make eco-views)
[vars]
variant = "eco"

[files]
synth = "build/pimc/$variant/results/asap7/pimc/$variant/1_2_yosys.v"
odb   = "build/pimc/$variant/results/asap7/pimc/$variant/6_final.odb"
gds   = "build/pimc/$variant/results/asap7/pimc/$variant/6_final.gds"

# ============================================================
# Hand-off views, committed from the released build
# ============================================================
[[rebuilt]]
committed = "views/pimc.lef"
built     = "build/pimc/$variant/views/pimc.lef"

[[rebuilt]]
committed = "views/pimc_ss.lib"
built     = "build/pimc/$variant/views/pimc_ss.lib"

[[rebuilt]]
committed = "views/pimc_ff.lib"
built     = "build/pimc/$variant/views/pimc_ff.lib"

[[rebuilt]]
committed = "views/pimc_ss_early.lib"
built     = "build/pimc/$variant/views/pimc_ss_early.lib"

[[rebuilt]]
committed = "views/pimc_ff_early.lib"
built     = "build/pimc/$variant/views/pimc_ff_early.lib"

# ============================================================
# Modes
# ============================================================
[[mode]]
name = "func"
sdc  = ["constraints/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pimc_shift.sdc"]

# ============================================================
# Memories
# ============================================================
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ============================================================
# Port budgets beyond the specification's
# ============================================================
# Scan ports in functional mode: core chains like the element stream
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.423]

# Shift mode keeps the functional budgets, and the tester has 4 ns
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.423]

# ============================================================
# Scan
# ============================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis; scan_out is tied low in the RTL"

# ============================================================
# Structure
# ============================================================
# No command reads these descriptor bits: a header uses 63 to 59 and 14 to
# 0, a MASK payload 31 to 0 and a REPLICA payload 47 to 0
[[allow]]
what   = "unread_input"
names  = ["desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]",
          "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]",
          "desc_data[56]", "desc_data[57]", "desc_data[58]"]
reason = "bits 58 to 48 of a descriptor word are ignored in every word type (interface, word formats)"

# ============================================================
# Crossings
# ============================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.xfer_ack", "u_ring_port.xfer_req"]
reason = "request and acknowledge of the four-phase register transfer, each through two stages"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset_sync.reset_stage1", "u_ring_reset_sync.reset_stage2"]
reason = "ring reset input, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.reset_stage1", "u_core_reset_sync.reset_stage2"]
reason = "core reset input, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.reset_stage2", "u_ring_reset_sync.reset_stage2"]
reason = "each domain's synchronized reset reaches the other domain only through a two-stage synchronizer, as its running flag"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.cfg_load_replica", "u_ring_node.cfg_load_basis", "u_ring_node.cfg_control"]
reason = "configuration words are held while a transfer is in flight and taken by the core on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_port.xfer_flags", "u_ring_port.xfer_solve_cycles", "u_ring_port.xfer_slot_count"]
reason = "status words are held while a transfer is in flight and taken by the ring node on its synchronized request"
