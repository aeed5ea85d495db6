8 KB derivative
===============

Runs 41 to 47 of the layout runs took ``brunig_lcm_8k``, the 8 KB derivative on eight ``fakeram7_128x64`` banks, from
its first netlist to a routed layout at 833 ps, and run 48 rebuilt the 16 KB block from the same head. Slack is the
flow's own unless a line says sign-off.

.. image:: ../doc/images/brunig_lcm_8k_routed.png
   :width: 360

The picture is run 50, the derivative's release layout: the banks stand along the south edge of the smaller L, and
the notch keeps the 16 KB block's size.

Routing before the RTL freeze
-----------------------------

Run 41 placed the derivative's first netlist (RTL of ``b02781e``, 57,489 cells) on the outline that ``make outline``
derived from it, a 198.38 um box less the 106.75 um notch at 48.0%, and took it through the clock tree and global
route. The route ended without overflow, and setup and hold stood at +15.0 ps and +14.2 ps. The first routes left
15,475 tracks short on 10,369 gcell edges, against 8,961 on 6,624 for the 16 KB block on the same flow, and the
edges still short after the first rip-up rounds (30, 15, 5 and 3) were all in the bank row's pin channels. None was in
the northwest quadrant, which holds the write skid, the scatter network and the tables and lost the most area.

``scripts/route_regions.py`` counts the wire demand in the route guides as a share of each region's tracks, with the
quadrants split at the box's centre lines and the bank row apart:

==========  ========  ======  ======  ======  ======  ======  ======  =======  ============
region      um2       M2      M3      M4      M5      M6      M7      M2-M7    16 KB M2-M7
==========  ========  ======  ======  ======  ======  ======  ======  =======  ============
northwest   9,102     16.5%   38.4%   32.7%   19.1%   20.0%   20.1%   25.1%    22.1%
southwest   7,351     20.0%   40.1%   38.5%   19.7%   25.6%   21.6%   28.2%    26.4%
southeast   6,671     20.7%   32.7%   45.9%   12.3%   32.5%   13.3%   26.5%    24.3%
bank row    4,862     5.4%    9.7%    10.3%   8.0%    31.2%   9.9%    11.2%    9.9%
==========  ========  ======  ======  ======  ======  ======  ======  =======  ============

The northwest quadrant takes three points more of its tracks than on the 16 KB block, and the most crowded layer is
M4 in the southeast, where the gather network turns toward the notch. The 48% outline routes, so it was frozen at
``15f61fe`` with no second floorplan attempt, and the arms did not grow.

Floorplan
---------

The notch pins were first spread on the smaller die itself. ``make pin-compare`` then found one of the 515 notch pins,
``rd_data[375]``, 0.048 um off its 16 KB offset from the inner corner: its spread position falls exactly halfway
between two M4 tracks on both dies, and the rounding went the other way. The notch rows are now spread and snapped as
on the 213.5 um die and moved with the inner corner by 315 tracks, and the check passes with the pin order equal to
release 1.5's on every edge. The 16 KB block's pin order is unchanged.

The spare step stopped at first, because the lattice holds 58 islands on the smaller L against the 67 of the 16 KB
plan. The derivative's settings take 58 islands and the Benes keep-out boxes that its first placement gave the
networks' middle-stage registers.

The plan put the bank input registers and their hold cells in the 10 um pin channels. The placer put most of them
just north of the bank row instead, where the scatter network's last stages feed them: on run 50, 23 of the 577
address, data and enable registers of ``u_bank_control`` stand in the channels, with their median 17 um above the bank
tops (the 16 KB block: 46 of 585, 28 um above). ``scripts/channel_density.py`` on run 50:

===================  ======  ======  ======  ======
channel x (um)       cells   share   flops   hold
===================  ======  ======  ======  ======
39.14 to 49.14       573     31.3%   46      107
82.58 to 92.58       566     26.7%   1       175
126.02 to 136.02     553     28.0%   0       22
169.46 to 179.46     214     11.7%   2       4
===================  ======  ======  ======  ======

The channels hold the banks' hold cells and the wiring to the pins, and no channel is fuller than on the 16 KB block
(6.5% to 33.5%). Hold at FF on the bank inputs is met with 138 to 327 hold cells over the runs.

Hold repair and the write inputs
--------------------------------

Release 1.5 left open why hold repair placed RVT ``BUFx2`` and ``BUFx4`` cells and never the SLVT delay cells that it
may use. The repair takes its hold buffer from the highest Vt that has a free buffer: with the HB cells freed, the
buffer report still listed the twelve RVT buffers and named ``BUFx2_ASAP7_75t_R`` as the hold buffer, with the RVT
buffers barred it moved to LVT, and with RVT and LVT barred it named ``HB4xp67_ASAP7_75t_SL``. The Liberty bars no
HB cell. ``repair_hold`` therefore bars the buffers that the setting ``hold_barred_buffers`` names while it runs. The
16 KB block bars none, so that release 1.5 rebuilds as released, and the derivative bars the RVT and LVT buffers.

Run 42 was the derivative's first layout with that bar. The tree stage placed 1,014 SLVT delay cells, but the repairs
after global and detailed routing added about 1,000 ``HB1xp67`` each, whose delay at FF is the smallest, and the
layout ended with 3,229 hold cells, 2,236 of them on ``wr_``. Setup ended at +8.7 ps in the flow and +8.3 ps in a
sign-off timing run, under the goal of +10 ps, on the write slots' ``wr_`` inputs, which hold repair had taken down to
its setup margin of 6 ps. Slot 1's gate had gone onto its parent clock net, 27 ps early at SS for 16 ps at FF. That
buys hold at FF at a worse rate than an SLVT delay cell, whose delay at FF is 1/1.6 of its delay at SS, and costs the
slot 27 ps of setup.

Runs 43 to 46 ran on run 42's netlist, each from synthesis in a scratch copy:

=====  ========================================================  =======  ========  ========  ======  ======
run    hold repair                                               setup    hold FF   hold FF   hold    on
                                                                          func      shift     cells   ``wr_``
=====  ========================================================  =======  ========  ========  ======  ======
42     RVT and LVT buffers barred, HB1 to HB4                    +8.7     +17.0     +17.0     3,229   2,236
43     release 1.5's repair, RVT buffers                         +11.3    +17.0     +14.0     2,683   1,880
44     RVT and LVT buffers barred, HB2 to HB4                    +8.0     +14.1     +14.1     1,987   1,612
45     as 44, 10 ps of setup kept                                +12.0    +17.0     +17.0     2,623   1,868
46     as 45, slot clocks at most 20 ps from the mean at SS      +20.7    +17.0     +17.0     2,235   1,646
=====  ========================================================  =======  ========  ========  ======  ======

Run 46's settings were taken: both slot gates then sit on an SLVT ``BUFx6f``, about 9 ps early at both corners. Run
47 is the same flow on the head's RTL, whose descriptor selects were rewritten (see below): +16.0 ps of setup, +16.8 ps
and +14.3 ps of hold at FF, and 2,031 hold cells, 1,349 of them on ``wr_``. The counts move by about 10% between layouts of one netlist: run 50,
the release layout, spends 1,511 on ``wr_`` and 2,315 in all, and the derivative's hold buffer goals are 10% over
those. It spends more than release 1.5 (1,123 on ``wr_``, 1,644 in all): each of its 1,122 write slot flops takes
about 1.35 hold cells on its input against 1.0. The cause of that difference was not traced.

The 16 KB block at the head
---------------------------

The first parameterized RTL synthesized at 256 rows to 59,168 cells against release 1.5's 59,046, proved equal, and
the rebuilt 16 KB layout spent 1,253 hold buffers on ``wr_`` against release 1.5's goal of 1,234. Swapping one head
module at a time into release 1.5's RTL showed that only the address unit (58,985 cells) and the descriptor table
(58,869) changed the netlist: a single descriptor select with fixed field selects, and a read-back of partial
assignments over a default. Written again in release 1.5's form with the widths from ``BANK_ROWS``, each synthesizes to
release 1.5's netlist, and the whole head gives it cell for cell but for the banks' instance names (``991c47e``).
Run 48 then gave release 1.5's flow figures (+18.7 ps of setup, +16.5 ps and +16.1 ps of hold, 17,324 um2), its hold
buffers (1,123 on ``wr_``, 1,644 in all), and its abstract and pin order byte for byte.

Drop at the banks
-----------------

The whole sign-off on run 47 (``signoff run signoff/brunig_lcm_8k.toml -j 8 --record``) passed 26 checks, with setup
+18.3 ps at SS and hold +13.7 ps at FF, and failed three: the structure check on four unread inputs (bit 10 of
``rq_n``, ``rq_h``, ``wr_n`` and ``wr_h``, which the ten-bit address never reads, now listed with that reason), the
die area goal, which had named the L's area where the sign-off measures the bounding box's, and the drop::

   FAIL  ir           1 of 2 items passed, 1166 s
           fail drop/VDD: 2.4813 % (at most 2.4), 17.4 mV at u_lcm.g_bank[7].u_bank.g_128.u_sram (187.822, 12.96)

VSS read 14.2 mV at bank 4. The banks at the east end of the row drop most on VDD (17.4, 15.2 and 14.3 mV at banks 7,
6 and 2), since the nearest VDD bumps stand 60 um away, and release 1.5's worst was 13.2 mV. Each bank draws the
16 KB bank's power through 29 M4 supply stripes a rail instead of 56, so the bank straps on M5 that join the stripes
to the grid above carry twice the current a cut. The project's drop script (``scripts/ir_scaled.py``), given the
sign-off's instance power, read 17.40 mV and 14.20 mV on run 47's layout, as the sign-off did, and then on three trial
layouts of the same netlist with other bank straps:

===========================================  ========  ========  =======  ========
M5 bank straps                               VDD mV    VSS mV    setup    hold FF
===========================================  ========  ========  =======  ========
0.12 um every 2.0 um (run 47)                17.40     14.20     +16.0    +14.3
0.12 um every 1.0 um                         16.50     13.50     +13.7    +15.2
0.216 um every 1.0 um                        16.00     12.80     +23.4    +16.7
0.312 um every 1.0 um                        15.90     12.80     +13.7    +14.4
===========================================  ========  ========  =======  ========

The straps of 0.216 um every 1.0 um were taken (run 49, the same layout as that trial). The rest of the drop builds
in the mesh between the bumps and the bank row, which the plan's bump sites and the M8 and M9 mesh, already at 46% of
each layer a rail, fix.

Spare cells
-----------

On run 47 ``make spare-reach`` failed: a free spare of each type was 31.5 to 33.1 um from the northwest corner of the
core, over the 30 um reach. The island lattice counts its rows from the core's south edge, so on the 198.38 um box its
top row stood 14.5 um under the north edge, where the 16 KB block's stands 11 um under. Moved 5 um north by a setting
that is 0 for the 16 KB block, the lattice still holds 58 islands and every type's worst reach is 28.2 um, with 8
islands within 99.1 um of every open point against the limit of 100 um. Run 50 is the layout with both changes.

Sign-off
--------

From a clean checkout at commit ``24111a6`` (``build/`` empty, 8 threads), ``make signoff`` built both designs to GDS
and their views side by side, proved the head's RTL at 256 rows equal to release 1.5's (``make rtl-equivalence``,
EQUIVALENT in 42 s), and ran the three configurations one at a time, each followed by the project's scripts. It ended
with exit 0 after 2 hours 19 minutes, and no process of it held more than 20.5 GB::

   SIGNOFF PASS brunig_lcm_1200mhz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS brunig_lcm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS brunig_lcm_8k: 30 passed; not applicable: frozen, antenna, levels, faults

Every script passed for all three: scan shift, the four-state check, SLVT share, clock skew, scaled drop, the power
comparison, hold buffers, the view check and spare reach, and on the derivative the pin order comparison. The
record check compared release 1.5's two configurations with their recorded figures, which came out equal (setup
+20.1 ps and +187.1 ps, hold +15.8 ps, virus standard-cell power 29.49 mW and 24.62 mW), and the derivative's with the
figures recorded from run 50. The release run on the derivative's configuration (``signoff run
signoff/brunig_lcm_8k.toml -j 8 --release --out build/signoff/brunig_lcm_8k_release``), on the same database and
checkout, gave::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS brunig_lcm_8k: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative against release 1.5 at 1.2 GHz, each from its own sign-off configuration and the project's scripts:

=======================================  ==========================  ==========================
figure                                   release 1.5, 16 KB          release 1.6, 8 KB
=======================================  ==========================  ==========================
bounding box, notch                      213.5 um, 106.75 um         198.38 um, 106.75 um
L area, utilization at the RTL freeze    34,186.7 um2, 47.8%         27,959.1 um2, 48.0%
synthesized cells (sign-off ``size``)    59,038                      57,713
banks                                    8 x ``fakeram_256x64``      8 x ``fakeram7_128x64``
setup at SS                              +20.1 ps                    +17.8 ps
hold at FF, functional and shift         +16.5 ps, +15.8 ps          +16.3 ps, +16.3 ps
clock skew, SS and FF                    34.3 ps, 28.6 ps            35.6 ps, 31.8 ps
SLVT and LVT shares of cells             10.2%, 13.8%                12.9%, 13.3%
hold buffers on ``wr_``                  1,123                       1,511
hold buffers on bank inputs              101                         327
hold buffers on scan links               228                         304
hold buffers on register paths           157                         146
hold buffers in all                      1,644                       2,315
wire length                              712,956 um                  684,110 um
IR drop on the virus, VDD and VSS        1.89%, 1.24%                2.29%, 1.84%
IR drop with cells' power x 1.25         1.92%, 1.27%                2.31%, 1.88%
standard-cell power, workload, virus     26.27 mW, 29.49 mW          25.53 mW, 28.75 mW
banks' power as the sign-off counts it   56.9 mW                     56.9 mW
DRC, LVS                                 0 markers, clean            0 markers, clean
=======================================  ==========================  ==========================

The derivative's figures are those of run 50. The power breakdown of the derivative by group is in its own record
(``23_power_breakdown_8k.rst``).

Not run or not checked: the derivative has no timing run at 1.0 GHz, since it has one grade. Its channel figures and
the region demand come from the project's scripts on the flow's outputs, not from the sign-off.
