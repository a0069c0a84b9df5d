# Port budgets, derates and crossings of the top, common to every mode

# board side
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging SRAMs have a typical view only, which every corner reads, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Budgets count from the mean clock arrival at the registers, as the specification's limits do.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]
set jtag [at_mean_arrival tck]

# receive stream, core_clk
set rx_inputs [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tvalid}]
set_input_delay {*}$core -max 400 $rx_inputs
set_input_delay {*}$core -min 0 $rx_inputs
set_output_delay {*}$core -max 400 [get_ports rx_tready]
set_output_delay {*}$core -min 0 [get_ports rx_tready]

# payload and descriptor streams, core_clk
set dma_outputs [get_ports {dma_pld_tdata* dma_pld_tkeep* dma_pld_tlast dma_pld_tuser* dma_pld_tvalid dma_dsc_tdata* dma_dsc_tlast dma_dsc_tvalid}]
set dma_inputs [get_ports {dma_pld_tready dma_dsc_tready}]
set_output_delay {*}$core -max 500 $dma_outputs
set_output_delay {*}$core -min 0 $dma_outputs
set_input_delay {*}$core -max 500 $dma_inputs
set_input_delay {*}$core -min 0 $dma_inputs

# AHB-Lite slave, fab_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fab -max 900 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set_output_delay {*}$fab -max 900 $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# test access port, tck
# The probe drives tms and tdi on the falling edge of tck and samples tdo on the rising edge, as IEEE 1149.1 has it.
# We give its cable and buffers 2 ns each way, which leaves the TAP about 3 ns of each half period.
set_input_delay {*}$jtag -clock_fall -max 2000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 2000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# reset inputs
# core_rst_n and fab_rst_n assert asynchronously into their reset synchronizers, and through them into the port
# gates, and trst_n into the TAP. Their paths are bounded to one cycle of their own clock instead of being timed
# against it, and release is timed from the synchronizer on.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n trst_n}]

# clock crossings
# The three clocks are asynchronous. Every path between them ends in a synchronizer or at data that is held until a
# synchronized handshake takes it, so it is bounded to one core_clk period without clock latency and its hold is not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
