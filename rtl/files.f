// Top-level sources with the lane partition, package first
rtl/rsc_pkg.sv
rtl/rsc_sync.sv
rtl/rsc_rst_sync.sv
rtl/rsc_clock_gate.sv
rtl/rsc_ram_1r1w_128x64.sv
rtl/rsc_ram_sp_256x128.sv
rtl/rsc_bist_march.sv
rtl/lane/rsc_meta_queue.sv
rtl/lane/rsc_aging.sv
rtl/lane/rsc_merger.sv
rtl/lane/rsc_verdict_out.sv
rtl/lane/rsc_lane.sv
rtl/top/rsc_walker_header.sv
rtl/top/rsc_walker_payload.sv
rtl/top/rsc_walker_summary.sv
rtl/top/rsc_walker.sv
rtl/top/rsc_crc_partial.sv
rtl/top/rsc_distributor.sv
rtl/top/rsc_link_queue.sv
rtl/top/rsc_link.sv
rtl/top/rsc_staging.sv
rtl/top/rsc_builder_fifo.sv
rtl/top/rsc_builder_payload.sv
rtl/top/rsc_dsc_stream.sv
rtl/top/rsc_builder.sv
rtl/top/rsc_ctrl_fab.sv
rtl/top/rsc_ctrl_core.sv
rtl/top/rsc_tap.sv
rtl/top/rsc_bist_ctrl.sv
rtl/top/mirid_rsc.sv
