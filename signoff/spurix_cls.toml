include  = ["signoff/spurix_cls.limits.toml", "signoff/spurix_cls-$rev.power.toml"]
name     = "spurix_cls-$rev"
design   = "designs/spurix_cls.json"
# The top is timed flat with six slice views and over 20,000 cells of its
# own, so every tool gets three times its usual time.
patience = 3

[vars]
rev    = "a0"
# The slice's views are the final ones. CI gives "/stitch" for the views of
# the stitched slice, which it builds in place of a routed one.
slices = ""

[files]
synth = "build/spurix_cls/synth.v"
odb   = "build/spurix_cls-$rev/final.odb"
gds   = "build/spurix_cls-$rev/final.gds"

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/spurix_cls_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spurix_cls_shift.sdc"]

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
# Hardened slice
# ==============================================================================
[[macro]]
name = "cls_slice"
lef  = "build/cls_slice-$rev$slices/cls_slice.lef"
gds  = "build/cls_slice-$rev/final.gds"
lib  = { slow = "build/cls_slice-$rev$slices/cls_slice_ss.lib", fast = "build/cls_slice-$rev$slices/cls_slice_ff.lib", typical = "build/cls_slice-$rev$slices/cls_slice_tt.lib" }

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
# Both reset pins are asynchronous (Spurix-CLS architecture, resets). Each is
# taken as data into a two-register synchronizer in the leg, whose output
# starts the release pipeline.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into a two-register synchronizer clocked by its own domain"

# The top's own event sender hands its counter deltas to its ring node as in
# every slice (Spurix-CLS interface, ring section).
[[crossing]]
scheme = "synchroniser"
from   = ["u_event_sender.req", "u_ring_node.ack"]
reason = "request and acknowledge of the delta handshake, each into a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_event_sender.delta"]
to     = ["u_ring_node.counter"]
reason = "the delta is held from before the request until the acknowledge returns, and the ring node adds it only on the synchronized request; the hold is proved in the handover proof"

# The functional constraints take the setup check off the core scan inputs
# (the hold check stays), which makes them asynchronous inputs here. With
# scan_en held at 0 in that mode they reach only deselected scan inputs:
# checks/scan_inputs.tcl proves on each level's netlist that they reach only
# SI pins and the slices' scan inputs. Shift mode times the same links in
# full at the shift clock.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_slice[*].u_slice.scan_in"]
reason = "core scan inputs into slice 0's scan inputs: held by the tester while scan_en is 0 and read only by deselected SI pins in functional mode; timed in full in shift mode"
