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

# more horizontal tracks on M4 and M6
# In run 025 on commit bcba5aa the global route ended after its 60 rounds
# with 16 gcells of overflow by one track each, all horizontal: 5 in the
# 1.08 um band between the die's south edge and the core and the gcell row
# above it, at the mouth of the channel between the south slices (x 114.6 to
# 116.9 um), where scan and ring port nets from pins over slice u_slice48
# turn east along the band, and one in the spine. M4 and M6 carried 43% and
# 22% of their derated resources there, and no cell pin lies on them, so
# they keep back 15% of their tracks in place of the platform's 25%. A region
# adjustment over the band cannot serve: it keeps back more tracks, not
# fewer (its resource table fell on every layer), and on M7 it left the
# resources corrupt (-654% reduction) and the capacity over the slices at
# zero.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
utl::info FLW 965 "grt layers: adjustment 0.15 on M4 and M6"

# allow more rounds against overflow
# With the request filter's cells, run 025's global route still had 25 gcells
# of overflow after the flow's 30 rounds, all on scan and ring port nets that
# climb over the south slices from their pins, and 6 or fewer from round 25
# on. The repair's full route reads the same arguments.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 60 -congestion_report_iter_step 5 -verbose"
utl::info FLW 963 "grt layers: global route arguments $::env(GLOBAL_ROUTE_ARGS)"
