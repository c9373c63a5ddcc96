include = "signoff/mau_eco.limits.toml"
design = "design_metal.json"

# The metal stepping: SMIN and SMAX (design_metal.json defines MAU_SIGNED_MINMAX) patched
# into the clock raise's delivered database through its spare cells, by flow/metal.mk in
# the flow variant 'metal'. Only wires and vias change. Its synthesized netlist is the
# new RTL's, against which equiv proves the patched layout.
[files]
synth = "build/flow/results/asap7/mau/metal/1_synth.v"
odb = "build/flow/results/asap7/mau/metal/6_final.odb"
gds = "build/flow/results/asap7/mau/metal/6_final.gds"

[frozen]
start = "build/flow/results/asap7/mau/raise/6_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = """The metal stepping changes only wires and vias of the clock raise's delivered database, so that the stepping reuses every base-layer mask. Every cell keeps its master, place and orientation, taps and fill included, and the patch uses only spare cells placed in the base. Ports, pins and pin order stay, so that the stage still abuts its neighbours. The outline and the clock tree stay as built, because the spare flip-flops were clocked in the base and the patch adds no clock wire. The patch routes on M1 to M7 (the block's routing layers, flow/metal.mk), and its wires and vias change the masks of M1 to M7 and V1 to V6 (eco/metal/masks.tcl counts them); the layers listed are the mask layers that the patch may not change: V0 under the cells, and V7 to Pad, which carry only the power grid and the macros' own shapes."""

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

# The workload runs at the raised clock, which the bench takes as +period_ns. Sign-off
# adds the base clock's +period_ns after it, and the bench reads the first one.
[power]
workload = "test=workload +period_ns=0.8889"

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros; the last two need our own models, since the kit ships none that fits
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; scan_en and scan_mode are 0 in functional use"

# clock-domain crossings of the ring handshake and the two resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_core_reset.stage"]
modes = ["func"]
reason = "asserts at once and is released through the two-stage synchronizer of the clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_sync_ring_reset.stage"]
modes = ["func"]
reason = "asserts at once and is released through the two-stage synchronizer of the ring_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle", "u_control.acknowledge_toggle", "u_control.core_down", "u_sync_ring_reset.reset_out"]
reason = "request and acknowledge toggles and each side's reset state, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data"]
to = ["u_control.access_write", "u_control.access_address", "u_control.access_data"]
reason = "the ring holds the request while it is in flight, and the core copies it when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_status", "u_control.response_data"]
to = ["u_ring.last_status", "u_ring.ring_result"]
reason = "the core holds the response until the next request, and the ring copies it when the synchronized acknowledge toggle changes"
