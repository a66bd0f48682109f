# Sestriere-XBAR ECO 1 faults

# Mutants of the patched lines
# Each patch changes the copy of build/eco1/src in the fault's copy of the build. No fault has a
# build step, because remaking eco1-src would copy the sources again and undo the patch.
[[fault]]
patch = "eco/faults/head_lost_route_only.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/head_lost_double_only.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/pkt_on_lost_head.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/pkt_only_lost_head.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/drop_route_only.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/drop_double_only.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/accept_route_only.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/id_release.patch"
fails = "bench"
