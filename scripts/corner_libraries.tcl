# Liberty of one corner

# read_corner_libraries CORNER
# Reads the standard cells of slow, typical or fast and the four macros, and
# returns the files read. An error names what is missing.
proc read_corner_libraries {corner} {
  if {![dict exists {slow SS typical TT fast FF} $corner]} {
    error "corner $corner is not slow, typical or fast"
  }
  set corner_lib [dict get {slow SS typical TT fast FF} $corner]
  if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
    error "FLOW_HOME is not set"
  }
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}

  # These are the flow's corner lists for ASAP7_USE_VT = LVT RVT SLVT. The kit
  # holds a second, newer SIMPLE library that the flow does not read.
  foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${corner_lib}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "expected one $family $vt $corner_lib library of $release in $library_dir, found [llength $found]"
      }
      lappend libraries [lindex $found 0]
    }
  }

  # macros, typical view only
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    if {![file isfile $library_dir/$macro.lib]} {
      error "no Liberty for $macro"
    }
    lappend libraries $library_dir/$macro.lib
  }

  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  return $libraries
}
