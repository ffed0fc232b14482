# Kit timing libraries

# Read the LVT and SLVT cells of one process corner (SS, FF or TT), into an
# analysis corner where one is given
proc read_cell_libs {process {corner ""}} {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach pattern {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT SLVT} {
      foreach file [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${pattern}_${vt}_${process}_nldm_2*.lib*] {
        if {![string match *250407* $file]} {
          read_liberty {*}$corner_args $file
        }
      }
    }
  }
}

# Read the memories' typical views, into an analysis corner where one is given
proc read_memory_libs {{corner ""}} {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty {*}$corner_args $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
}
