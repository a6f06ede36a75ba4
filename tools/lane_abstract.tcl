# The lane's abstract for the top, written twice; flow/abstract_pins.py makes rfft_lane.lef of the two. Both stay
# in a folder of their own, since the GDS merge reads every LEF in the results folder and stops on a macro twice.
file mkdir $results/abstract
# Every layer in use is closed over the lane but for the shapes within 2 um of its edge, so that the top's
# router can reach the pins. With the layers closed to the edge, the top's detailed route found no access
# point on any of the lane's pins (DRT-0073).
# The abstract that the top routes against grows the shapes near the edge by one spacing only. At the default
# of ten they merged into one M4 block over the east pins, which the pins lay inside, and the top's router left
# 30 spacing markers at the lowest of them.
write_abstract_lef -bloat_factor 1 -edge_detail 2.0 $results/abstract/bloated.lef
# The exact shapes, from which the script takes the lane's own wire at each pin.
write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $results/abstract/exact.lef
