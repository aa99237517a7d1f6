include = ["signoff/cls_slice.limits.toml", "signoff/cls_slice-$rev.revision.toml"]
name = "cls_slice-$rev"
design = "designs/cls_slice.json"

[vars]
rev = "a0"

[files]
synth = "build/cls_slice/synth.v"
odb   = "build/cls_slice-$rev/final.odb"
gds   = "build/cls_slice-$rev/final.gds"

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/cls_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cls_slice_shift.sdc"]

# ==============================================================================
# Memories
# ==============================================================================
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ==============================================================================
# Test logic
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ==============================================================================
# Clock-domain crossings
# ==============================================================================
# The event sender hands each counter delta to the ring node by a four-phase
# request and acknowledge (Spurix-CLS interface, ring section).
[[crossing]]
scheme = "synchroniser"
from   = ["u_event_sender.req", "u_ring_node.ack"]
reason = "request and acknowledge of the delta handshake, each into a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_event_sender.delta"]
to     = ["u_ring_node.counter"]
reason = "the delta is held from before the request until the acknowledge returns, and the ring node adds it only on the synchronized request; the hold is proved in the handover proof"

# ==============================================================================
# Port budgets of the slice
# ==============================================================================
# The spine gives every core port 700 ps outside the slice and every ring port
# half the ring cycle (Spurix-CLS specification, section 10.1).
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
