include = "signoff/rsc_lane.limits.toml"
design = "designs/rsc_lane.json"

[files]
synth = "build/rsc_lane/synth.v"
def = "build/rsc_lane/final.def"
gds = "build/rsc_lane/final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/rsc_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsc_lane/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rsc_lane/mbist.sdc"]

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Port budgets. Every lane port is registered on both sides of the pin edge, with the top's link block at most
# 12 um away, so 350 ps outside each way covers the link register, the channel and the skew between the trees.
# Functional inputs change no earlier than 30 ps after the clock, the least clock-to-output of the top's link
# registers at the fast corner. Scan and test inputs come straight from top ports and may change at the clock.
[[timing.port]]
name = "*"
input_ns = [0.03, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.35]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched in the layout flow, so the netlist gains the chain wiring there"

# planted hazards
# a record two cycles behind another of its flow must see the context still in the write-back register
[[fault]]
patch = "tests/faults/same_flow_bypass.patch"
fails = "bench:run/test=same_flow"

# a group may reach CAP_BYTES exactly, and closes with cause CAP when it does
[[fault]]
patch = "tests/faults/group_cap_off_by_one.patch"
fails = "bench:run/test=collisions"

# a record as long as CAP_BYTES is bypassed, since only a shorter one opens a group
[[fault]]
patch = "tests/faults/open_cap_off_by_one.patch"
fails = "bench:run/test=collisions"
