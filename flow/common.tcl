# Kit, macro views and parasitic estimates for both levels

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# Liberty by corner
# The register files and staging RAMs have a typical view only, which every
# corner reads. The flow constraints derate them.
if {![info exists corners]} {
  set corners {slow}
}
set corner_tag [dict create slow SS fast FF typical TT]
set cell_libs {}
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib
  dict set cell_libs $corner $libs
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [dict get $cell_libs [lindex $corners 0]] {
    read_liberty $lib
  }
}
source $platform/liberty_suppressions.tcl

# Cells the kit bars from placement and repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Hold repair with the kit's delay cells
# The kit's bar on *xp* cells also bars its four hold-delay cells, HB1xp67 to
# HB4xp67, so hold repair of run 8 strung two to five BUFx2 where one delay
# cell gives the same delay. They are freed for hold repair alone: setup
# repair and the tree never use them. A setup margin, where given, is the
# setup slack that hold repair must leave on each path that it delays.
proc repair_hold {margin {setup_margin {}}} {
  set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  unset_dont_use $delay_cells
  if {$setup_margin eq {}} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
  } else {
    repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin $setup_margin
  }
  set_dont_use $delay_cells
}

# Wire estimates
# The kit's table stops at M7. M8 and M9 get the extraction rules' values, or
# the grid analysis stops on a layer without resistance.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
