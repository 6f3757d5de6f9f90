# The floorplan check on a routed database, such as an ECO's final one, reads
# the clock tree and the repair buffers too. Release 1.2's final database
# stands at 82.0% where its placed design stood at 79%, so the ceiling sits
# just above that, to show any growth that an ECO brings.
set place_utilization_limit 0.83
