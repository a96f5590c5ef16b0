# ASAP7 libraries by corner, and the slow and fast corners as scenes of one session

set platform $::env(FLOW_HOME)/platforms/asap7
set library_groups {AO_%v_%c_nldm_211120.lib.gz INVBUF_%v_%c_nldm_220122.lib.gz OA_%v_%c_nldm_211120.lib.gz
  SEQ_%v_%c_nldm_220123.lib SIMPLE_%v_%c_nldm_211120.lib.gz}
set read_files {}

# Reads the cells of one corner (SS, TT, FF) and the macros' files, each file
# once, and gives the files. The SRAMs have one typical view for every corner.
proc read_corner {corner macro_files} {
  global platform library_groups read_files
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group $library_groups {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[string map [list %v $vt %c $corner] $group]
    }
  }
  lappend files {*}$macro_files
  foreach file $files {
    if {$file ni $read_files} {
      read_liberty $file
      lappend read_files $file
    }
  }
  return $files
}

# The slow and fast corners' files, read before the design is linked. Every
# library is read before the first scene is defined: a scene defined earlier
# took the corner read after it.
proc read_corner_libraries {slow_macro_files fast_macro_files} {
  global corner_files
  set corner_files(ss) [read_corner SS $slow_macro_files]
  set corner_files(ff) [read_corner FF $fast_macro_files]
}

# Scenes ss and ff, each with the parasitics read under its own name if
# there are any. Parasitics read with read_spef -corner reach no scene, and
# the nets then keep only their pins' capacitance.
proc define_corner_scenes {{with_parasitics 0}} {
  global corner_files
  foreach scene {ss ff} {
    set spef {}
    if {$with_parasitics} { set spef [list -spef $scene] }
    define_scene $scene -liberty $corner_files($scene) {*}$spef
  }
}
