include = ["signoff/mirid_rsc.limits.toml", "signoff/mirid_rsc.sources.toml", "signoff/mirid_rsc.common.toml"]
design = "design.json"

# The lane's final views; early checks of the top read those of the placed lane
[vars]
lane_views = "build/rsc_lane/views"

[files]
synth = "build/mirid_rsc/synth.v"
def = "build/mirid_rsc/final.def"
gds = "build/mirid_rsc/final.gds"

# planted hazards
# the first beat of an OPEN frame waits until every descriptor offered before it is accepted whole
[[fault]]
patch = "tests/faults/open_frame_hold.patch"
fails = "bench:run/test=own_close"

# the same, for the close of the old group of its own number, queued in the cycle the OPEN frame pairs
[[fault]]
patch = "tests/faults/open_frame_own_close.patch"
fails = "bench:run/test=own_close"

# the merger's context forward, seen through a lane at the top
[[fault]]
patch = "tests/faults/same_flow_bypass.patch"
fails = "bench:run/test=single_flow"
