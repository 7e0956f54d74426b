r20: do-not-touch laser delay cells, undone
===========================================

Run r20 (commit 6644ea9, ``make signoff`` from an empty build) tried the two fixes that reading run r19 had suggested: the laser stage's delay cells made do-not-touch, since later repairs had sized two of ``laser_trail[2]``'s four cells into a ``buf_2`` and a ``buf_8`` and removed a third, and the ECO round's clock delays stopped at the latest sink.

Laser output hold closed (+0.065 ns at the fast corner, +0.180 ns at the typical one), but the run lost more than it gained, and the change was undone (faa897c):

- ``global_connect`` skips do-not-touch cells, so the 84 supply pins of the laser delay cells stayed on no net (sign-off's grid item failed).
- Global-route and ECO repair, which hold the slow and fast corners in one session, read the laser outputs about 1 ns short of setup against a forwarded clock whose latency mixes the corners, and could no longer size those cells. The ECO round stopped on them with 20 endpoints left, and sign-off read setup -0.282 ns in func, -0.343 ns in mbist and -0.905 ns in shift, against r19's -0.069, -0.241 and -0.745 ns.
- Two nets broke the antenna rule after the larger ECO reroute (740 nets against 432).

Sign-off was stopped after its timing, grid, antenna and electrical items, and the own checks were not run.
The laser outputs need their hold padding after the last repair that can touch them, in a session with the fast corner alone, and the two-corner sessions need their laser setup taken from a session with the slow corner alone.
