Timing trial at 833 ps
======================

The 1.2 GHz grade runs ``clk`` at 833 ps with the function, outline, pins and port budgets of release 1.4. Before any
RTL change, release 1.4's RTL as folded into the sources at ``dd3a2c2`` was synthesized and laid out at 833 ps with the
flow as it stood, up to and including the clock tree (run 27 of the layout runs). This record reads the trial's timing
and gives the changes that followed. The budgets derived from it are in the specification, section Timing budgets.

What was run
------------

The trial ran synthesis, the floorplan, the scan swap, global placement, scan stitching, detailed placement with its
repair, and the clock tree with its setup and hold repair, timed at SS, FF and TT in the functional and the shift mode.
The spare cell stage stopped, because the islands keep out of the boxes that the Benes networks' middle-stage
registers take in each placement, and this placement's boxes left room for 66 islands against the plan's 67::

   spares: 512 registers of u_scatter.r2* span 16.79 131.76 to 69.17 159.03 um
   spares: 512 registers of u_gather.r2* span 110.70 52.92 to 159.57 77.22 um
   spares: 66 islands placed, 55 lattice points without room

Detailed placement therefore started from the scan-stitched database, and the trial has no spare cells. ``make
timing-paths`` read every setup endpoint at SS twice: at the end of scan stitching with ideal clocks (``5_scan_stitch``)
and on the clock tree stage with propagated clocks and placement parasitics (``7_cts``).

Nothing was routed. Neither grade's sign-off ran on the trial, and neither did ``make clock-skew``, ``make
slvt-share``, ``make hold-buffers``, the power and drop runs or the equivalence check.

Synthesis and stages
--------------------

=================================  ============
synthesis at 833 ps                value
=================================  ============
cells                              55,583
registers                          16,892
area, banks at their Liberty area  14,689.4 um2
flops on RVT after the scan swap   16,742
flops on LVT after the scan swap   150
=================================  ============

The flow's own figures at each stage, setup at SS and hold at the worse FF scene of the two modes:

=============================  ==========  ==========  ========  =========  ==========
stage                          clocks      setup (ps)  TNS (ps)  hold (ps)  area (um2)
=============================  ==========  ==========  ========  =========  ==========
global placement               ideal       -78.0       -3,684    --         16,452
scan stitching                 ideal       -205.1      -6,918    --         --
detailed placement, repaired   ideal       +2.4        0         --         16,584
clock tree, before its repair  propagated  -86.1       -9,494    -34.5      --
clock tree, repaired           propagated  -39.2       -343      +0.8       16,893
=============================  ==========  ==========  ========  =========  ==========

The last report of the tree stage::

   scene ss: setup -39.2 ps, hold 31.3 ps
   scene ff: setup 81.7 ps, hold 12.1 ps
   scene tt: setup 39.4 ps, hold 21.3 ps
   scene shift_ss: setup 5657.2 ps, hold 8.5 ps
   scene shift_ff: setup 6314.4 ps, hold 0.8 ps
   scene shift_tt: setup 6075.2 ps, hold 6.2 ps
   tns max -343.49

Detailed placement repaired the ideal-clock design to +2.4 ps. The tree took that back to -86.1 ps, worst at the enable
of the scatter network's third-stage gate. Setup repair won most of it back with 743 buffers inserted, 399 removed and
14,013 cells resized, 11,052 of them to another Vt. Hold repair then inserted 1,447 buffers and ended at +0.8 ps in the
shift mode's FF scene (``u_write_port.slot1[510]``), short of its 14 ps margin. On three endpoints the hold fix cost
setup slack that setup repair could not win back, and it was undone. The stage ended at -39.2 ps. ``make timing-paths``
reads the repaired tree stage at -42.2 ps, 3.0 ps below the flow's last figure, and the tables below are its readings.

Setup endpoints
---------------

The 35,010 setup endpoints by slack, at the end of scan stitching with ideal clocks and after the repaired tree:

============  ==============  ==========
slack (ps)    scan stitching  clock tree
============  ==============  ==========
below -100    1               0
-100 to -50   34              0
-50 to -25    57              1
-25 to 0      196             256
0 to 25       272             990
25 to 50      987             511
50 to 100     1,386           1,092
100 and more  32,077          32,160
============  ==============  ==========

The two points bracket detailed placement's repair as well as the tree, so internal paths that failed at scan
stitching were mostly repaired before the tree. After the tree every one of the 257 failing endpoints starts at a port:
236 skid slot flops and 12 handshake flops start at ``wr_`` inputs, and 9 entry slot gates at ``rd_ready``.

The worst endpoint groups by unit and pipeline stage, with their worst slack in ps at scan stitching and after the
tree:

========================================  ============================================  =========  ========  ======
unit and stage                            end group                                     endpoints  stitched  tree
========================================  ============================================  =========  ========  ======
write port, valid flag of slot 1          ``u_write_port.valid1``                       2          -12.1     -42.2
scoreboard, accepted-write count          ``u_scoreboard.writes_accepted``              16         -80.1     -23.4
write port, write pointer                 ``u_write_port.write_pointer``                2          -2.2      -21.8
write port, valid flag of slot 0          ``u_write_port.valid0``                       2          +8.0      -14.4
write skid, slot 1                        ``u_write_port.slot1``                        1,122      +58.2     -13.6
read entries, slot gate enables           ``u_scoreboard.g_entry[].u_slot_gate.u_icg``  12         +194.1    -12.1
write skid, slot 0                        ``u_write_port.slot0``                        1,122      +58.2     -7.3
write port, ready                         ``u_write_port.ready``                        2          +25.8     -4.4
read data, output register's gate enable  ``u_read_data.u_data_gate.u_icg``             1          +264.8    +0.1
write address, stage 1 to stage 2         ``u_write_address.s2_banks``                  48         -70.2     +2.5
read address, stage 1 to stage 2          ``u_read_address.s2_banks``                   48         -76.4     +2.7
write skid to write address stage 1       ``u_write_address.s1_offset_7_upper``         20         -41.3     +3.0
descriptor to read address stage 1        ``u_read_address.s1_product_c``               22         -50.4     +3.7
register bridge, core read data           ``u_register_bridge.core_rdata``              16         -58.7     +4.1
banks                                     ``g_bank[].u_bank.u_sram``                    592        -2.8      +62.3
gather network, stage 3                   ``u_gather.r3``                               1,024      -39.9     +73.5
gather network, stage 2                   ``u_gather.r2``                               1,024      -25.3     +76.7
scatter network, stage 2                  ``u_scatter.r2``                              1,024      -24.6     +119.6
read data to the ``rd_`` outputs          port ``rd_``                                  514        -205.1    +55.2
========================================  ============================================  =========  ========  ======

After the tree the worst start group of the address rows is the unit's own first stage, for example
``u_write_address.s1_product_c`` -> ``u_write_address.s2_banks`` (+2.5 ps) and ``u_read_address.s1_product_h`` ->
``u_read_address.s2_banks`` (+2.7 ps). The bridge's row starts at ``u_register_bridge.core_address``. At scan
stitching the output register drove the ``rd_`` pins over long unrepaired wires (``rd_data[508]`` took 376 ps from
clock to QN), which detailed placement's repair fixed.

Port paths
----------

The worst path of each port class:

===============  ==============  ==========  =============================================================
class            scan stitching  clock tree  worst path after the tree
===============  ==============  ==========  =============================================================
``rd_`` input    +87.7           -12.1       ``rd_ready`` -> ``u_scoreboard.g_entry[7].u_slot_gate.u_icg``
``rd_`` outputs  -205.1          +55.2       ``u_read_data.data[471]`` -> ``rd_data[471]``
``rq_`` inputs   +65.5           +11.8       ``rq_valid`` -> ``u_read_port.w[8]``
``rq_ready``     +226.2          +125.5      ``u_read_port.ready`` -> ``rq_ready``
``wr_`` inputs   -80.1           -42.2       ``wr_valid`` -> ``u_write_port.valid1``
``wr_ready``     +43.0           +10.9       ``u_write_port.ready`` -> ``wr_ready``
``ring_in_``     +1,064.5        +973.8      ``ring_in_data[2]`` -> ``u_ring_node.out_data_reg[7]``
``ring_out_``    +1,504.4        +1,447.2    ``u_ring_node.out_data_reg[2]`` -> ``ring_out_data[2]``
===============  ==============  ==========  =============================================================

``wr_valid`` -> ``u_write_port.valid1`` runs through six cells, the port buffer among them, and
``wr_valid`` -> ``u_scoreboard.writes_accepted[4]`` through the port buffer and four gates of the count's
incrementer, and they missed by 42.2 and 23.4 ps. The ``wr_data`` inputs missed because of hold repair. The path of
``wr_data[63]``, with the fanout, load and slew columns left out::

    Delay    Time   Description
   377.77  377.77   clock network delay (propagated)
   550.00  927.77 ^ input external delay
    38.89  966.66 ^ wr_data[63] (in)
    47.88 1014.54 ^ input6726/Y (BUFx2_ASAP7_75t_L)
    58.15 1072.70 ^ hold14438/Y (HB2xp67_ASAP7_75t_R)
    33.94 1106.64 ^ hold15397/Y (HB1xp67_ASAP7_75t_R)
     0.04 1106.68 ^ u_write_port.slot1[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   833.00  833.00   clock clk (rise edge)
   316.39 1149.39   clock network delay (propagated)
   -30.00 1119.39   clock uncertainty
   -26.27 1093.12   library setup time
           -13.56   slack (VIOLATED)

The input delay counts from the reference register's late arrival, 377.8 ps, which lies about 31 ps after the
registers' mean of 346.0 ps at SS in the flow's report. The slot flop took its clock at 316.4 ps early, about 333 ps
midway, so about 13 ps before the mean. On average the flow put both slots' flops within 1.5 ps of the mean at SS::

   clock tree: u_write_port.u_slot0_gate.u_icg flops 3.6 ps from the mean at FF and -1.5 at SS
   clock tree: u_write_port.u_slot1_gate.u_icg flops 4.5 ps from the mean at FF and 0.1 at SS

Clock-gate enables
------------------

The worst path to each gate enable, as ``make timing-paths`` lists them:

=========================  =====================================  ==============  ==========
gate                       worst start                            scan stitching  clock tree
=========================  =====================================  ==============  ==========
entry slot gates           ``rd_ready``                           +194.1          -12.1
read data output register  ``rd_ready``                           +264.8          +0.1
scatter network, stage 3   ``u_write_port.rows[42]``              +179.8          +12.7
scatter network, stage 2   ``u_write_port.rows[42]``              +173.9          +25.6
scatter network, stage 1   ``u_write_port.rows[42]``              +157.8          +31.2
switch-table entries       ``u_register_bridge.core_address[4]``  +314.8          +83.1
=========================  =====================================  ==============  ==========

At scan stitching the scatter gates' worst start was ``u_scoreboard.rows[211]``. After the tree nine of the twelve slot
gates failed, and those of entries 0, 3 and 6 met by 10.9 to 16.6 ps. The path into the worst slot gate after the
tree, with the same columns left out::

    Delay    Time   Description
   377.77  377.77   clock network delay (propagated)
   400.00  777.77 v input external delay
    21.25  799.02 v rd_ready (in)
    31.01  830.02 v input6167/Y (BUFx6f_ASAP7_75t_SL)
    21.21  851.24 v rebuffer5/Y (BUFx6f_ASAP7_75t_SL)
    25.13  876.36 ^ remap9041/Y (OAI21x1_ASAP7_75t_SL)
     1.76  878.12 ^ u_scoreboard.g_entry[7].u_slot_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   833.00  833.00   clock clk (rise edge)
   136.70  969.70   clock network delay (propagated)
   -30.00  939.70   clock uncertainty
   -73.72  865.98   library setup time
           -12.14   slack (VIOLATED)

The gate took its clock 241 ps before the reference register, and its enable setup is 73.7 ps, so ``rd_ready`` had
about 90 ps for its wire, its buffer and the enable logic.

Diagnosis
---------

With ideal clocks, two kinds of path did not show what the tree would cost them. An input port counts from the
reference register's late arrival and is captured at its flops' early arrival, about 60 ps apart at SS, so every input
class lost about that much when the tree was built (``wr_`` -> skid slots from +58.2 to -13.6 ps). A gate enable loses the gate's lead over its
flops as well, about 240 ps at SS on the slot gates, so ``rd_ready`` -> slot gates fell from +194.1 to -12.1 ps. The
first estimate of the enable budget had taken a lead of 140 ps.

``wr_valid`` ran deep into the write port's next-state logic and the scoreboard's accepted-write incrementer. Both were
the worst paths at scan stitching already (-12.1 and -80.1 ps), and detailed placement left them at +5.5 and +2.4 ps
with ideal clocks, with no room for the tree.

The ``wr_data`` inputs are held between hold at FF and setup at SS. Hold repair padded each input for the zero
minimum delay outside the block, and the padding, the port buffer and the input wire took the whole setup budget at
833 ps. Where the slot flops are clocked sets both sides, because a flop clocked before the mean needs less padding
but leaves less time for setup.

No internal path failed after the tree. The two address units' stage 1 to stage 2 paths, the write skid and the
descriptors into the address units' first stage, and the bridge's ``core_address`` -> ``core_rdata`` were within 2.5 to
5 ps of zero.

What followed
-------------

* **Read ready off the gate enables** (commit ``a4866b1``). The output register's gate opens on the word on offer,
  and ``rd_ready`` chooses at the register's D pins between the new word and the held one. The entry slot gates open
  on the returning read alone, unless the output register is empty and the data goes straight out (``bypass_sure``).
  A slot can then take data that bypasses it, which is never loaded, since ``slot_valid`` follows the exact fill.
* **Write valid at the end of the handshake** (same commit). The next state of the write port's valid flags,
  write pointer and ready is worked out with and without a write, and ``wr_valid`` chooses between them at the flops.
  The accepted-write count is incremented ahead of the handshake the same way.
* **Ring register accesses** (commit ``9ee8581``). The errors run's ERROR_MASK sweep failed in simulation at 833 ps,
  because a ring register write took effect 29 to 30 core cycles after the ring edge, outside the 21 to 27 that the
  testbench tries (23 to 24 at 1.0 GHz). The ring node now starts the access one ring cycle earlier and the bridge
  takes it two core cycles later, so a write lands 21 to 22 cycles after the edge at 1.0 GHz and 26 to 27 at
  1.2 GHz.
* **Flow.** The write skid slots are clocked at the registers' mean arrival (``slot_clock_offset`` 0), and hold repair
  keeps 10 ps of setup slack on the paths it pads (``hold_setup_margin``). The spare islands keep out of fixed Benes
  boxes, since the placed boxes move from one placement to the next and the lattice gave 66 or 68 islands instead of
  67.
* The paths within 2.5 to 5 ps of zero were left to the flow's repair for now.

The specification's section Timing budgets takes the trial's clock OCV term, gate lead and ``wr_`` budget from this
run.

Open items
----------

* None of these changes has been through a layout yet. The trial was not routed and not signed off at either grade,
  so every figure above rests on placement parasitics.
* A ring register write now lands at the edge of the testbench's window at both grades, 26 to 27 cycles at 1.2 GHz
  against the window's 27, and 21 to 22 at 1.0 GHz against its 21.
* The banks' clocks spread from 254.9 ps (bank 4) to 381.1 ps (bank 3) at SS against the registers' mean of 346.0 ps
  in the flow's report, and bank 4 from 139.4 ps at FF against 189.6 ps. The skew limit of 80 ps covers the bank clock
  pins, and ``make clock-skew`` was not run on the trial.
* One slew violation was left after the tree, on the scan enable tree (``scan_enable_buffer_0_658/Y``, 482.9 ps
  against 320 ps).
* The trial has no spare cells, so their load on the tree and on placement is not in its figures.
* About 4,550 instances of the placed netlist are SLVT cells. ``make slvt-share`` did not run, so the shares are not
  measured.
* The flow's last setup figure (-39.2 ps) and ``make timing-paths`` on the same database (-42.2 ps) differ by 3.0 ps.
  The difference was not traced.
