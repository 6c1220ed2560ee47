Lane regions
============

Placement with the channel regions alone spread both lanes over the whole
core. Lane 0's multipliers sat in the south half, and paths from its
controller to its datapath ran 190 ps long.

Fix
---

Each lane, with its share of the key ingress, is held in its half of the
lane zone between the twiddle tables and the first digit banks. Later the
rows below the twiddle tables were taken out of the zone, because lane
cells there drew the scratch traffic into the lowest part of the twist
column.

Unchecked
---------

The figure comes from placed timing only. The log of the run was not kept.
