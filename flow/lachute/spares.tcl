# lachute spare cells

source $::env(FLOW_LIBRARY)/spares.tcl

# Each cluster carries what a small logic fix to the spine needs: enables and
# selects (AO22 as a mux), compares (XOR), counters and two scan flops.
set kinds {
  INVx2_ASAP7_75t_L 3
  BUFx2_ASAP7_75t_L 2
  BUFx4f_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  NAND3x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 2
  XNOR2x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}

# Clusters follow the spine's logic, in this order.
set groups {
  {split {u_keypath/u_lookup/* u_keypath/u_split/*}}
  {keypath {u_keypath/*}}
  {list {u_list/*}}
  {control {u_regfile/* u_status/* u_config/* u_reset/*}}
  {ring {u_ring_node/*}}
}
spare_insert $groups $kinds 45 TIELOx1_ASAP7_75t_L $::env(REPORTS_DIR)/spare_clusters.rpt
