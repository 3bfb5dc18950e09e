a0-14: A0 flow on the RTL of b39759a, to GDS
============================================

Built by ``make final`` in a clean checkout of commit 272bca5 on an empty
build folder: the RTL of a0-13 (every mend of review rows F1 to F5 and the job
queue spilled into the free-ring macro), with the flow of 272bca5, whose
``bypass_gates`` procedure finds the same reset synchronizer gates as the flow
of a0-13. Placement and the tree stage gave a0-13's slacks to the last digit. No
sign-off run was made, because the next RTL change (the job gate of review
row F3) followed before the run ended, and runs/a0-15 lays that RTL out.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst hold
     - area
   * - repair and detailed placement
     - +11.5 ps
     - 0
     - +20.4 ps
     - 35,604 um2 (53%)
   * - clock tree
     - +4.5 ps
     - 0
     - +6.7 ps
     - 36,917 um2 (55%)
   * - global route
     - +10.1 ps
     - 0
     - +20.0 ps
     - 36,962 um2 (55%), no overflow, 269 more hold buffers
   * - detailed route
     -
     -
     -
     - 0 violations after 7 iterations (28,098, 2,830, 1,450, 17, 1, 1, 0),
       40 min 18 s at 8 threads, peak 42.8 GB
   * - ECO and final stage
     - +20.3 ps
     - 0
     - +1.6 ps
     - 36,962 um2 (55%), one R to L swap for setup, no hold buffer

Setup is at SS and hold at FF, from the stage logs. Hold at FF is 3.1 ps
below release 1.0's +4.7 ps and 0.9 ps below a0-12's +2.5 ps; the final
stage's worst hold path was not examined further, since the RTL changed.

Not run: the sign-off command, the own checks, the views and the B0 rounds.
