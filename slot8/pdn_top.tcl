# Slot grid of the eight-lane derivative
# The release's grid with the lanes' wider M6 pins, and M8 and M9 at half
# the pitch. Straps over 1.0 um wide need 1.0 um to their neighbours, hence
# the 1.1 um spacing.

set strap(M6,width) 0.416
foreach layer {M8 M9} {
    set strap($layer,spacing) 1.1
    set strap($layer,pitch) 5.4
}
source flow/pdn_top.tcl
