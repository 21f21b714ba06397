suppress_message STA 1212

# Liberty at the slow corner, and from the clock tree on at the fast corner
# too, for hold. Standard cells come first, so the SDC is read in their
# units (ps, fF) and not in the macros' ns and pF. The SRAMs have one
# typical view, which serves both corners.
if {![info exists corners]} {
  set corners {SS}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
    }
  }
  foreach master $macro_masters {
    read_liberty {*}$corner_option $lib_dir/$master.lib
  }
}

# Physical views, or the database of the previous stage
if {[info exists previous_db]} {
  read_db $previous_db
} else {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $::env(PLATFORM_DIR)/lef/$master.lef
  }
  read_verilog build/synth/fulmar_mudl.v
  link_design fulmar_mudl
}
read_sdc constraints/fulmar_mudl.sdc

# Wire parasitics for estimates before routing
source $::env(PLATFORM_DIR)/setRC.tcl

# Cells that repair may not use: the platform's slow and congesting sizes,
# scan flops and clock gates (placed by our own steps), and DFFHQx4, which
# has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
