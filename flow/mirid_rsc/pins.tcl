# Top pins: receive stream south under the walker, DMA north over the builder,
# AHB and test west in the channel between lanes 0 and 1

# Bits of a bus from low to high
proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Port names matching patterns
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Stretch of an edge for a group of pins, counted for the check below
set assigned 0
proc pin_region {names region} {
  global assigned
  set_io_pin_constraint -pin_names $names -region $region
  incr assigned [llength $names]
}

# Receive stream: the low half of the beat goes to pairs 0 and 1, the high half
# to pairs 2 and 3, with the clock and control in the middle
set edge_width [expr {$center_core_x1 - $center_core_x0}]
set middle_x0 [expr {$center_core_x0 + 0.45 * $edge_width}]
set middle_x1 [expr {$center_core_x0 + 0.55 * $edge_width}]
pin_region [concat [bus_bits rx_tdata 0 255] [bus_bits rx_tkeep 0 31]] bottom:$center_core_x0-$middle_x0
pin_region {core_clk core_rst_n rx_tlast rx_tvalid rx_tready} bottom:$middle_x0-$middle_x1
pin_region [concat [bus_bits rx_tdata 256 511] [bus_bits rx_tkeep 32 63]] bottom:$middle_x1-$center_core_x1

# DMA streams, split the same way, with descriptors and tags in the middle
set middle_x0 [expr {$center_core_x0 + 0.35 * $edge_width}]
set middle_x1 [expr {$center_core_x0 + 0.65 * $edge_width}]
pin_region [concat [bus_bits dma_pld_tdata 0 255] [bus_bits dma_pld_tkeep 0 31]] top:$center_core_x0-$middle_x0
pin_region [port_names {dma_dsc_* dma_pld_tuser* dma_pld_tlast dma_pld_tvalid dma_pld_tready}] \
  top:$middle_x0-$middle_x1
pin_region [concat [bus_bits dma_pld_tdata 256 511] [bus_bits dma_pld_tkeep 32 63]] top:$middle_x1-$center_core_x1

# AHB, fabric clock, TAP and scan between lanes 0 and 1
set channel_y0 [expr {$lane_y_south + $lane_height + 0.5}]
set channel_y1 [expr {$lane_y_north - 0.5}]
pin_region [port_names {ahb_* fab_clk fab_rst_n tck tms tdi tdo trst_n scan_* test_mode}] \
  left:$channel_y0-$channel_y1

if {$assigned != [llength [get_ports *]]} {
  utl::error FLW 311 "Pin groups hold $assigned of [llength [get_ports *]] ports."
}

place_pins -hor_layers $side_pin_layers -ver_layers $long_pin_layers \
  -min_distance 1 -min_distance_in_tracks
