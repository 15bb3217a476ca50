# lachute_slice spare cells

source $::env(FLOW_LIBRARY)/spares.tcl

# Each cluster carries what a small fix to the hash, the read-modify-write
# or the forwarding compare needs, and one scan flop.
set kinds {
  INVx2_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
}

# Each row has its own clusters, the command and estimate logic the rest.
set groups {
  {row0 {rows*0*.u_row/*}}
  {row1 {rows*1*.u_row/*}}
  {row2 {rows*2*.u_row/*}}
  {row3 {rows*3*.u_row/*}}
  {command {*}}
}
spare_insert $groups $kinds 24 TIELOx1_ASAP7_75t_L $::env(REPORTS_DIR)/spare_clusters.rpt
