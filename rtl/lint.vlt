`verilator_config

// The package holds the layouts of every level, so each module uses only some of it
lint_off -rule UNUSEDPARAM -file "*rtl/rsc_pkg.sv"

// Scan inputs are wired by the chain stitch in layout, and the lane's depth parameter takes the package value
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/rsc_lane.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mirid_rsc.sv" -match "*'scan_in'*"
lint_off -rule VARHIDDEN -file "*rtl/lane/rsc_lane.sv" -match "*'META_DEPTH'*"

// The slave takes every access as a 32-bit word access, and no register has a writable bit above 15
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mirid_rsc.sv" -match "*'ahb_hsize'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rsc_ctrl_fab.sv" -match "*'ahb_haddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rsc_ctrl_fab.sv" -match "*'ahb_htrans'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rsc_ctrl_fab.sv" -match "*'ahb_hwdata'*"

// Each stage of the builder reads only the verdict fields it needs, and one FIFO's fill count has no reader
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rsc_builder.sv" -match "*'frame_verdict'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rsc_dsc_stream.sv" -match "*'verdict'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/rsc_builder*.sv" -match "*'count'*"

// The synchronizer's last stage is also the asynchronously asserted reset of the port gates
lint_off -rule SYNCASYNCNET -file "*rtl/rsc_rst_sync.sv"
