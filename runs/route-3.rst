route-3: layout fixes from the first sign-off run, stopped in detailed route
============================================================================

This run took route-2's floorplan and placement and added the three
layout fixes that route-2's sign-off run called for: a buffer at every
port, clock repeaters every 50 um after the tree, and repair at global
route aiming 30% under the slew limit and 20% under the capacitance limit.

The tree delay-matched every tap, gate and the ``aclk`` root to the
latest group, 448.5 ps at SS on estimated wires, with 12 buffers ahead of
the ``aclk`` tree. Global route had no overflow, and repair on its
parasitics left:

=======  =========  =========  =========  =========
corner   setup WNS  setup TNS  hold WNS   hold TNS
=======  =========  =========  =========  =========
slow     +8.6 ps    0          +23.4 ps   0
fast     +220.1 ps  0          +10.0 ps   0
=======  =========  =========  =========  =========

Detailed routing was at 40% of its second optimization iteration, with
1,378 violations, when the work stopped, so the run has no routed
database. route-4 runs the same stages under make from committed files,
and its tree and global route came out the same to the tenth of a
picosecond.
