# SPARE GROUPS
# Group, units, and the cells at whose centroid the group is placed
set spare_groups {
  ring_cw  2 {cells u_ring_cw.*}
  ring_ccw 2 {cells u_ring_ccw.*}
  route    2 {cells u_route.*}
  inject   2 {cells u_inject.*}
  eject    2 {cells u_eject.*}
  config   2 {cells u_config.*}
}
