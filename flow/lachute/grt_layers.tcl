# lachute global-route layer resources
#
# Sourced before the global route (PRE_GLOBAL_ROUTE_TCL), so that the placer
# keeps the platform's flat adjustment. Of the 21,814 violations after the
# detailed router's first pass in runs/009, about two thirds were on M2, and
# the passes after it left most of their markers among the list engine's
# cells, where pin density is highest. Half of each M2 edge is kept back from
# the global router, so that long segments go to M3 and above and M2 stays
# for pin access.
set_global_routing_layer_adjustment M2 0.5
