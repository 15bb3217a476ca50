# lachute global-route layer resources
#
# Sourced before the global route (PRE_GLOBAL_ROUTE_TCL), so that the placer
# keeps the platform's flat adjustment. Of the 21,814 violations after the
# detailed router's first pass in runs/009, about two thirds were on M2, and
# the passes after it left most of their markers among the list engine's
# cells in the spine, where pin density is highest. Half of each M2 edge in
# the spine is kept back from the global router, so that long segments there
# go to M3 and above and M2 stays for pin access. The strips along the die
# edges and the slices keep the flat adjustment: with M2 halved over the
# whole die, the global router could not clear the overflow in the 1.08 um
# strip under the south slices, where the south pins' nets run.

set block [ord::get_db_block]
set south [[[$block findInst u_slice48] getBBox] yMax]
set north [[[$block findInst u_slice16] getBBox] yMin]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set region [list [expr {[$core xMin] / double($dbu)}] [expr {$south / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$north / double($dbu)}]]
utl::info FLW 962 "grt layers: M2 adjustment 0.5 in the spine, $region um"
set_global_routing_region_adjustment $region -layer M2 -adjustment 0.5

# open the strip under the south slices
# With the south pins three M7 tracks apart (runs/012), the nets of the ring
# and scan pins west of the south channel ran along that strip to the channel,
# and the global route ended with five edges one track over capacity at the
# channel's mouth (x 115.7 to 116.9 um, y 0 to 1.7 um; GRT-0116). The strip
# below the slices keeps its whole capacity on every layer.
set die [$block getDieArea]
set strip [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[[[$block findInst u_slice48] getBBox] yMin] / double($dbu)}]]
utl::info FLW 977 "grt layers: no adjustment in the strip under the south slices, $strip um"
foreach layer {M2 M3 M4 M5 M6} {
  set_global_routing_region_adjustment $strip -layer $layer -adjustment 0.0
}
