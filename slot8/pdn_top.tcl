# Slot grid of the eight-lane derivative
# The release's grid with M8 and M9 at half the pitch. Straps over 1.0 um
# wide need 1.0 um to their neighbours, hence the 1.1 um spacing. The top's
# own M6 straps keep the release's width: at 0.416 um the one under the
# southwest lane stood 0.063 um from the lane's edge.

foreach layer {M8 M9} {
    set strap($layer,spacing) 1.1
    set strap($layer,pitch) 5.4
}
source flow/pdn_top.tcl
