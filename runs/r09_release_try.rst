r09: first release run of 1.1, cut off
======================================

A clean clone of commit eb1a241 with an empty build folder ran `make signoff` at 8 threads. Its machine was shut down before the run ended, and the build folder went with it, so run r11 repeated the release run on another machine of the same kind, at a commit that also holds the views fix of r10. This record gives what was read from r09 before the machine went down.

- The 1.0 stages rebuilt r07's database exactly: the synthesised netlist, the placed database, and the final netlist and DEF of 6_final were the same as r07's byte for byte. The netlist and DEF of 7_eco were the same as those of an earlier build of the same ECO on r07's database.
- The sign-off run of the ECO's configuration took 12 minutes at 8 jobs and ended::

      SIGNOFF PASS garmisch_frm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  with setup +124.7 ps in func and +224.4 ps in shift at SS, hold +14.3, +9.4 and +1.1 ps at SS, TT and FF, 46,019 cells, 7,193.6 um2, and frozen 6 of 6 with 3 cells added, none removed, resized or moved, and 51 nets routed again.
- The project's checks and the floorplan check passed (``PROJECT CHECKS PASS``, ``FLOORPLAN CHECK PASS``).

Not read, because the machine went down first: the end of `make flat-timing`, `make eco-xcheck` and `make eco-sim-depth1`, the exit status and time of `make signoff`, and the verdict of `signoff run --release`, which had been started on the same database. No figure of r09 stands in the release's documents; they quote r11.
