# Rows inside macro halos

# The tap step keeps short row pieces where the halos of two macros meet, and
# puts end caps on them inside a slice halo. Remove every row piece and
# physical cell that overlaps a macro's halo, so the halo stays empty.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $scale)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $scale)}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

proc overlaps_halo {box boxes} {
  foreach halo_box $boxes {
    lassign $halo_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# remove row pieces and their end caps
set rows 0
foreach row [$block getRows] {
  if {[overlaps_halo [$row getBBox] $boxes]} {
    odb::dbRow_destroy $row
    incr rows
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![string match TAPCELL* [[$inst getMaster] getName]]} continue
  if {[overlaps_halo [$inst getBBox] $boxes]} {
    odb::dbInst_destroy $inst
    incr cells
  }
}
utl::info FLW 940 "halo rows: removed $rows row pieces and $cells tap cells inside macro halos"
