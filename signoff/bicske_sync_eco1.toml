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
# The ECO hands off the LEF, the func models and the shift models, each named on its own.
[[rebuilt]]
committed = "handoff/bicske_sync.lef"
built = "$layout/views/bicske_sync.lef"

[[rebuilt]]
committed = "handoff/bicske_sync_slow.lib"
built = "$layout/views/bicske_sync_slow.lib"

[[rebuilt]]
committed = "handoff/bicske_sync_typical.lib"
built = "$layout/views/bicske_sync_typical.lib"

[[rebuilt]]
committed = "handoff/bicske_sync_fast.lib"
built = "$layout/views/bicske_sync_fast.lib"

[[rebuilt]]
committed = "handoff/bicske_sync_shift_slow.lib"
built = "$layout/views/bicske_sync_shift_slow.lib"

[[rebuilt]]
committed = "handoff/bicske_sync_shift_typical.lib"
built = "$layout/views/bicske_sync_shift_typical.lib"

[[rebuilt]]
committed = "handoff/bicske_sync_shift_fast.lib"
built = "$layout/views/bicske_sync_shift_fast.lib"

# FROZEN RELEASE 1.1 LAYOUT
# Fill is taken out before the edit and placed again after routing. The figures and the placement item leave fill
# cells aside, so fill needs no except.
[frozen]
start = "build/pnr/final.def"
keep = [
  "ports",        # the chip connects to the same ports
  "pins",         # pin shapes of the release 1.1 LEF, which the chip floorplan uses
  "pin_order",    # pin edges and order of that LEF
  "outline",      # die and core of that LEF
  "placement",    # every release 1.1 cell is locked, and only new cells take free sites
  "clock_tree",   # no flop and no clock net is touched, so the tree keeps its cells, places and sinks
]
# Signal routing on Metal2 to Metal5 changes with the rerouted nets. The straps of TopMetal1 and their vias carry
# the supply pins and the chip's grid lands on them, and TopMetal2 belongs to the chip.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "netlist, logic and base_layers are not kept: the ECO adds 18 gates with their test_mode buffers and changes the function at the macro enable pins, which equiv proves against the netlist of the patched RTL. Metal1 to Metal5 are not kept because the nets of the new cells are routed on them."

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80
