# ECO 1 on the routed release 1.1 layout: both enables of every macro held low while test_mode is 1. The RTL is
# the locked one with eco/bicske_sync_eco1.patch applied (make eco1-rtl). The feed points are release 1.1's, since
# the ECO leaves the supply straps as they are.
include = ["signoff/bicske_sync_eco1.limits.toml", "signoff/bicske_sync.feeds.toml"]
design = "eco/design.json"

[vars]
layout = "build/eco1/pnr"
netlist = "build/eco1/synth"

[files]
synth = "$netlist/bicske_sync.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# POWER
[power]
workload = "test=workload"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_rst.stage"]
reason = "core reset pin, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_if.ring_reset.stage"]
reason = "ring reset pin, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.request_toggle"]
stages = 3
reason = "ring request toggle; one stage more than the clear flags, so a handshake clear reaches the core first"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.ack_toggle", "u_ring_if.core_clear", "u_ring_if.core_clear_sync.stage[1]", "u_ring_if.ring_clear", "u_ring_if.ring_clear_sync.stage[1]"]
reason = "acknowledge toggle and the four-phase clear flags of the handshake reset, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.command_addr", "u_ring_if.command_data", "u_ring_if.command_write"]
reason = "ring command held stable from the request toggle until it is acknowledged; the core reads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.read_hold"]
reason = "read data held from the acknowledge toggle; the ring side loads it on the synchronized acknowledge"

# BENCH WITH STROBE CHECKS
# The one-cycle strobes and the single application of each closed window are checked inside the units by bound
# assertions, in the runs that cover the loop updates and the slot edges.
[[extra_bench]]
top = "bicske_sync_tb"
files = ["tb/bicske_sync_tb.sv", "tb/strobe_checks.sv"]
plusargs = ["+test=workload", "+test=idle", "+test=doppler", "+test=loss", "+test=bist_span"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/bicske_sync.lef"
built = "$layout/views/bicske_sync.lef"

[[rebuilt]]
committed = "handoff/bicske_sync_*.lib"
built = "$layout/views/bicske_sync_*.lib"
