include = "signoff/meq.limits.toml"
design = "eco/design.json"

[vars]
layout = "final"

[files]
synth = "build/eco/synth/meq.v"
def = "build/eco/layout/$layout.def"
gds = "build/eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

# RELEASE 1.0 AS THE START
# The edit adds cells on free sites of release 1.0's routed layout before
# fill. Pins, their order, the outline and the place of every cell of 1.0
# stay as they were.
[frozen]
start = "build/layout/eco.def"
keep = ["pins", "pin_order", "outline", "placement"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flip-flops with scan flip-flops and stitches the chains after global placement, and the edit adds its flip-flops to the chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk flip-flops to clk flip-flops"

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
# Each patch goes to release 1.0's tree, which the build copies and
# patches again with release 1.1's patch, and must make some bench run fail.
[[fault]]
patch = "tests/faults/release_1_0/slicer_tie.patch"
build = "make build/eco/src/patched"
fails = "bench"

[[fault]]
patch = "tests/faults/release_1_0/framing_window.patch"
build = "make build/eco/src/patched"
fails = "bench"

[[fault]]
patch = "tests/faults/release_1_0/command_pending.patch"
build = "make build/eco/src/patched"
fails = "bench"

[[fault]]
patch = "tests/faults/release_1_0/adapt_gate.patch"
build = "make build/eco/src/patched"
fails = "bench"

[[fault]]
patch = "tests/faults/release_1_0/config_busy.patch"
build = "make build/eco/src/patched"
fails = "bench"

[[fault]]
patch = "tests/faults/release_1_0/flag_no_wait.patch"
build = "make build/eco/src/patched"
fails = "bench"

[[fault]]
patch = "tests/faults/release_1_0/far_seen_reset.patch"
build = "make build/eco/src/patched"
fails = "bench"

# No port shows this one, so the bench's check of the handshake signals,
# which only the make runs carry, must catch it.
[[fault]]
patch = "tests/faults/release_1_0/seen_early.patch"
build = "make build/eco/src/patched"
command = "make build/eco/verilator/reset_host.passed"
says = "acknowledgement rose on the edge that cleared a toggle"

# TARGETS OF THE ECO
# Cells added and the hold margin, both derived in runs/07-eco.rst.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "hold_slack_ns"
min = 0.006
