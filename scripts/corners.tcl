# ASAP7 libraries by corner, and the slow and fast corners as scenes of one session

set platform $::env(FLOW_HOME)/platforms/asap7
set library_groups {AO_%v_%c_nldm_211120.lib.gz INVBUF_%v_%c_nldm_220122.lib.gz OA_%v_%c_nldm_211120.lib.gz
  SEQ_%v_%c_nldm_220123.lib SIMPLE_%v_%c_nldm_211120.lib.gz}
set read_files {}

# Reads the cells of one corner (SS, FF) and the macros' files, each file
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

# Scenes ss and ff. Every library is read before the first scene is
# defined: a scene defined earlier took the corner read after it.
proc define_corner_scenes {slow_macro_files fast_macro_files} {
  set slow [read_corner SS $slow_macro_files]
  set fast [read_corner FF $fast_macro_files]
  define_scene ss -liberty $slow
  define_scene ff -liberty $fast
}
