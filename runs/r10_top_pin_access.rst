R10: the top's first detailed route stops at pin access
=======================================================

Detailed routing of R8's globally routed top (commit b30a26d, 12 threads)
stopped in its pin access step after about a minute:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_port5/bank_req[0] (lb_port).

The pin lies at x 154.260 um on M5, while the top's M5 tracks start at 12 nm
with a pitch of 48 nm. Checking every signal pin of the eight partitions
against the top's tracks gave:

.. code-block:: text

   u_port0 loc 18144 305370   pins 653 off the M5 and M4 tracks 0
   u_port1 loc 153048 305370  pins 653 off the M5 and M4 tracks 653
   u_port2 loc 287952 305370  pins 653 off the M5 and M4 tracks 0
   u_port3 loc 422856 305370  pins 653 off the M5 and M4 tracks 653

and the same for the south row. The macro placer snapped the channel to the
0.432 um grid, but the partition is 122.904 um wide, half a grid step more
than a whole number, so every second partition landed 24 nm off the tracks.
Global routing does not see this.

The fix snaps the step from one partition to the next instead, which gives
channels of 11.88 um (at most 12 um) with every partition on the tracks. It
changes the floorplan, so the top is rebuilt from there (R11). The same rebuild
takes the tree stage's net names, which no longer repeat their buffer's name.
