Power grid
==========

The limit on static drop is 2.4% of 0.7 V on each rail at the power virus's activity, with the
twelve bumps fed as points on the M9 straps under their pads. On the placed design the router's
drop analysis (TT, activity 0.3, each SRAM at 3 mW) read 4.98% on VDD and 5.22% on VSS, but at
placement each clock gate still drove its registers directly, and the worst points were the
scoreboard's slot gates::

   34.8 mV u_scoreboard.g_entry\[9\].u_slot_gate.u_icg (placed, TT, activity 0.3)

On the clock tree stage's database the same analysis (84 mW in all) read 1.39% on VDD and
1.53% on VSS, so the runs below start from there.

Where the drop builds
---------------------

Each group of layers was made ideal in turn, with the rest of the grid as it stood:

======================  ===========  ===========  =============
Layers made ideal       Worst VDD    Worst VSS    Average VDD
======================  ===========  ===========  =============
none                    1.39%        1.53%        4.26 mV
M1                      1.32%        0.81%        3.69 mV
V1 to V8                1.14%        1.25%        3.33 mV
M5 to M7                0.84%        0.59%        1.45 mV
M8 and M9               0.81%        0.58%        0.85 mV
======================  ===========  ===========  =============

The drop builds mostly in the upper grid, where the current spreads from the sparse bumps, and
the M1 rails only matter at the worst VSS points. M8 and M9 straps of 1 um and more must stand
1 um apart (those of 0.5 um, 0.5 um apart), and M8 may be at most 2 um wide, so the 1.5 um straps
every 5 um already filled what wide straps allow. Straps under 0.5 um need only 0.04 um.

Fix
---

============================  =============  =============
Change (clock tree database)  Worst VDD      Worst VSS
============================  =============  =============
none                          1.39%          1.53%
M2 rails                      1.39%          1.43%
M7 straps every 5.4 um        1.22%          1.39%
M2 and M7                     1.18%          1.30%
0.46 um mesh, 0.04 um apart   1.23%          1.30%
mesh, M2 and M7               1.01%          1.11%
============================  =============  =============

The M8 and M9 mesh is now made of 0.46 um straps 0.04 um apart, which gives each rail 46% of
the layer instead of 30%, with M7 straps every 5.4 um and M2 rails over M1. The router's check
then found four spacing markers where the finer mesh ran to within 0.15 um of the notch, which
it treats as a wide obstruction, so the grid is built with keep-outs 1 um deep along the
notch's inner edges that are removed once it stands. The bump feed points were generated again
(360 on VDD, 384 on VSS).

On the routed designs, same analysis:

===========  =============  =============
Grid         Worst VDD      Worst VSS
===========  =============  =============
old          1.40%          1.55%
new          0.92%          1.02%
===========  =============  =============

Sign-off
--------

``signoff run --only grid,ir,power`` on the new routed design, with a run-time copy of the
configuration that includes the bump feed points::

   PASS  grid         7 of 7 items passed, 206 s
   PASS  power        4 of 4 items passed, 783 s
   PASS  ir           2 of 2 items passed, 1080 s
         note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at
         the 384 points of power.sources
   figures: power_mw=59.702

The drop was 1.51% on VDD (10.5 mV, at the banks at the east end of the bank row, the farthest
from a VDD bump) and 0.96% on VSS. The old grid was not run through sign-off. The committed
sign-off configuration does not include the bump feed points, so a plain run feeds each net
over all of its M9 pins.
