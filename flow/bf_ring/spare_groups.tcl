# SPARE GROUPS
# Group, units, and the cells at whose centroid the group is placed. The
# strip groups sit below the pins of their edge, about 95 um from the clock
# roots in the channel, and hold no flops, so that the phase-0 tree and the
# chains are not drawn out to the die's edge for cells that a fix of a
# port buffer would not need.
set spare_groups {
  tcc     2 {cells u_tcc.*}
  regport 1 {cells u_regport.*}
  bank0   1 {cells u_bank0.*}
  bank1   1 {cells u_bank1.*}
  bank2   1 {cells u_bank2.*}
  bank3   1 {cells u_bank3.*}
  bank4   1 {cells u_bank4.*}
  bank5   1 {cells u_bank5.*}
  bank6   1 {cells u_bank6.*}
  bank7   1 {cells u_bank7.*}
  north   {1 gates} {strip north}
  south   {1 gates} {strip south}
}
