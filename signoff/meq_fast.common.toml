# Release 1.3, shared by its sign-off (signoff/meq_fast.toml) and its
# whole-run variant (signoff/meq_fast_whole.toml).
design = "design_fast.json"

[vars]
layout = "final"

[files]
synth = "build/fast/synth/meq.v"
def = "build/fast/layout/$layout.def"
gds = "build/fast/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meq_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# RELEASE 1.0'S OUTLINE AND PINS
# The layout is new, but the top keeps its floorplan: the outline, the pins
# and their order are release 1.0's.
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.3 is laid out anew at release 1.0's outline and pins, so that the top keeps its floorplan"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flip-flops with scan flip-flops and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each change of domain in a scan chain, from clk flip-flops to the chain's hclk flip-flops and back"

# PORTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only bit 1 of HTRANS is read"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host.cfg_req", "u_host.wt_req", "u_host.snap_ack", "u_host.u_handshake.flag", "u_host.u_handshake.seen",
        "u_link.cfg_ack", "u_link.wt_ack", "u_link.snap_req", "u_link.u_handshake.flag", "u_link.u_handshake.seen"]
gated_by = ["rst_n_q", "hresetn_q"]
reason = "request and acknowledge toggles and the in-reset flags, each through a two-flop synchronizer of its receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_host.cfg_hold"]
to = ["u_link.cfg"]
reason = "the holding copy, stream mask included, stays unchanged until the acknowledge, and the compute side loads it only when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_host.wt_hold"]
to = ["u_link.weight"]
reason = "the holding copy stays unchanged until the acknowledge, and the compute side captures it only when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_link.snap_data"]
to = ["u_host.snapshot"]
reason = "the snapshot stays unchanged until its acknowledge, and the host side loads it only when the synchronized request toggle differs from its acknowledge"

# PLANTED FAULTS
# Each patch must make some bench run fail. Those of the files that release
# 1.3 replaces go to releases/1.3/rtl, the others to rtl/.
[[fault]]
patch = "tests/faults/release_1_3/slicer_tie.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/framing_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/command_pending.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_1_3/adapt_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/config_busy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_no_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/far_seen_reset.patch"
fails = "bench"

# No port shows this one, so the bench's check of the handshake signals,
# which only the make runs carry, must catch it.
[[fault]]
patch = "tests/faults/seen_early.patch"
command = "make build/fast/verilator/reset_host.passed"
says = "acknowledgement rose on the edge that cleared a toggle"

# The new gates' rule is judged by the checks inside the design, which only
# the make runs carry.
[[fault]]
patch = "tests/faults/release_1_3/column_gate.patch"
command = "make build/fast/verilator/workload.passed"
says = "gated clock pulsed at edge"
