# Lane grid of the eight-lane derivative
# The release's grid with wider M6 straps, which are the lane's supply pins.
# Eight lanes of this shape put 18% more current on each pin, and the top's
# drop estimate at eight lanes needs the wider pins.

set strap(M6,width) 0.416
source flow/pdn_lane.tcl
