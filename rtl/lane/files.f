// Lane partition sources, package first
rtl/rsc_pkg.sv
rtl/rsc_clock_gate.sv
rtl/rsc_ram_1r1w_128x64.sv
rtl/rsc_bist_march.sv
rtl/lane/rsc_meta_queue.sv
rtl/lane/rsc_aging.sv
rtl/lane/rsc_merger.sv
rtl/lane/rsc_verdict_out.sv
rtl/lane/rsc_lane.sv
