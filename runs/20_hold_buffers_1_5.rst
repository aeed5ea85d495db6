Hold buffers of release 1.5
===========================

Release 1.5, the 1.2 GHz grade of Brunig-LCM, is run 36 (the layout of 3f5e757, which ``make signoff`` rebuilds).
Hold repair left 1,771 buffers in it against 1,321 in release 1.3, whose record left open why the bank inputs and the
scan links between leaves need buffers and why the ``wr_`` chains end well over the margin (Release 1.3, section Open
items). Figures are from run 36 at FF with the sign-off's FF parasitics unless a line names SS.

Hold buffers by class
---------------------

The hold buffer script fails the ``wr_`` goal on run 36::

   hold goal: input port wr_ 1082 (at most 1045): fail
   hold goal: all classes 1771 (at most 2875): pass

=================================  ============  ============
hold buffers                       1.3 (run 19)  1.5 (run 36)
=================================  ============  ============
input port ``wr_``                 796           1,082
bank input                         123           260
scan link between leaves           229           209
scan link within a leaf            0             1
register path within clk           135           185
output port                        0             1
ring and crossings                 27            7
other input ports                  11            26
in all                             1,321         1,771
RVT delay cells HB1 to HB4         1,307         0
RVT ``BUFx2`` and ``BUFx4``        11 and 3      894 and 877
=================================  ============  ============

The rows group the script's classes as in the release 1.3 record. Run 36 holds no delay cell at any stage from the
clock tree on, although 3f5e757 gave hold repair the SLVT delay cells and the flow settings say that it takes them.

Bank inputs
-----------

The SRAM's Liberty, a typical view, asks for 50 ps of hold at every input. The constraints derate the SRAM by 10% as
a cell delay, which leaves the check at 50.0 ps. Each bank's clock pin hangs on a copy of a leaf driver and arrives at
153.7 to 160.1 ps (midway between early and late), 9 to 15 ps after the registers' mean of 145.1 ps, and the 512
``wdata`` registers behind their own clock gate at 141.9 ps on average. The check takes the launch early and the
capture late, and the paths part after the tree's second level, so CRPR returns only 4.3 ps. A typical path in the
functional mode, upper clock levels left out::

      1.5  131.3 ^ u_bank_control.wdata[185]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     44.3  175.6 v u_bank_control.wdata[185]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     17.6  193.2 ^ _066996_/Y (INVx1_ASAP7_75t_R)
     17.0  210.2 ^ hold12397/Y (BUFx2_ASAP7_75t_R)
     11.1  221.3 ^ hold12398/Y (BUFx2_ASAP7_75t_R)
     23.8  245.1 ^ _075105_/Y (AO21x1_ASAP7_75t_R)
      0.9  246.0 ^ g_bank[2].u_bank.u_sram/wd_in[57] (fakeram_256x64)
     23.0  165.5 ^ bank_clock_buffer_2/Y (BUFx10_ASAP7_75t_SL)
      2.3  167.7 ^ g_bank[2].u_bank.u_sram/clk (fakeram_256x64)
      8.0  175.7   clock uncertainty
     -4.3  171.5   clock reconvergence pessimism
     50.0  221.5   library hold time
            24.5   slack (MET)

The data must take 90.2 ps from the clock pin (32.1 ps of skew after CRPR, 8.0 ps of uncertainty and the 50 ps), and
without the two ``BUFx2`` (28.1 ps) it takes 86.6 ps. The chip enable shows that the class needs no skew.
``u_bank_control.ce[2]`` is clocked 22.3 ps before bank 2, of which CRPR returns 17.5 ps, yet clock to QN and a NAND2
(64.7 ps) clear the 62.9 ps requirement by only 1.8 ps, and one ``BUFx2`` (18.5 ps) lifts it to +20.3 ps. Of the 592
bank input pins, 165 have hold buffers on their worst path, among them 128 of 512 ``wd_in`` and all 8 ``ce_in``.

Scan links between leaves
-------------------------

A link within a leaf shares its clock path down to the leaf driver, so CRPR cancels the derates, and its clock to SI
delay (at least 30.7 ps) only has to cover the SI hold time (7.1 ps median) and 8 ps of uncertainty. A link between
leaves shares the tree only down to where its leaves part, and the rest is derated without credit. Every link within
a leaf reads +16.2 ps or more. In the shift mode, with skew as the late capture less the early launch:

===============  ======  ========  =======  =============  ===========  ==================
links            count   buffered  buffers  median skew    median CRPR  median after CRPR
===============  ======  ========  =======  =============  ===========  ==================
within a leaf    15,285  1         1        22.9 ps        22.2 ps      0.6 ps
between leaves   1,597   169       209      22.4 ps        17.6 ps      5.0 ps
===============  ======  ========  =======  =============  ===========  ==================

Since the chains follow the tree, 4 of the 807 links with under 5 ps after CRPR have buffers, against 83 of the 162
with 15 ps or more, and 151 of those 162 pass from one clock gate's subtree into another's. One of them::

      3.9  143.6 ^ u_scoreboard.g_entry[11].slot[295]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     40.3  183.9 v u_scoreboard.g_entry[11].slot[295]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     15.1  199.0 v hold14548/Y (BUFx2_ASAP7_75t_R)
      4.0  165.2 ^ u_scoreboard.g_entry[8].slot[302]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -8.9  164.3   clock reconvergence pessimism
     10.5  174.8   library hold time
            24.3   slack (MET)

Both slot gates hang on ``clkbuf_leaf_1_clk``, with three buffers below one and four below the other. After CRPR the
capture is 12.7 ps late, and clock to QN alone would leave +9.2 ps, under the flow's 14 ps margin.

Margin on the write inputs
--------------------------

Hold repair binds on the shift mode at FF for a ``wr_`` input. On run 36 the functional mode reads 10.5 to 13.1 ps
(median 12.1) higher on all 1,127 ``wr_`` endpoints, and it read 12.4 ps higher on ``wr_data[100]`` at release 1.2,
so release 1.3's worst of +32.8 ps stands for about +20.7 ps in the shift mode. That leaves 6.7 ps over the margin,
less than the smallest RVT delay cell. The kit's Liberty gives, at the chains' operating point (7 ps input slew,
1.0 fF) and without derates, in ps:

====  =====  =====  =====  =====  =====  =====  =====  =====  =======  =======
      HB1    HB2    HB3    HB4    HB1    HB2    HB3    HB4    BUFx2    BUFx4
      RVT    RVT    RVT    RVT    SLVT   SLVT   SLVT   SLVT   RVT      RVT
====  =====  =====  =====  =====  =====  =====  =====  =====  =======  =======
FF    15.3   23.3   32.4   42.4   11.4   17.1   23.5   30.8   13.1     17.3
SS    30.8   48.5   68.4   90.0   19.9   30.0   41.5   54.3   25.2     33.5
====  =====  =====  =====  =====  =====  =====  =====  =====  =======  =======

Run 36 took only ``BUFx2`` and ``BUFx4``, and ``wr_data[100]`` shows the step in the shift mode::

      6.5  149.0 v wr_data[100] (in)
     16.1  165.1 v input7102/Y (BUFx2_ASAP7_75t_L)
     19.8  184.9 v hold13389/Y (BUFx4_ASAP7_75t_R)
     17.1  201.9 v hold13390/Y (BUFx4_ASAP7_75t_R)
      0.1  202.0 v u_write_port.slot0[100]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      1.9  161.2 ^ u_write_port.slot0[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  169.2   clock uncertainty
      7.7  176.9   library hold time
            25.1   slack (MET)

Without ``hold13390`` the path would read +8.0 ps, so the second cell leaves it 11.1 ps over the margin (+36.4 ps in
the functional mode). Of the 1,100 slot endpoints behind buffers, 1,062 would fall under 14 ps without their smallest
cell, and the 1,100 stand a median 6.3 ps over. The sign-off's ``wr_`` slacks, in ps:

=======================  =====  =====  ======  =====  =====
1,127 ``wr_`` endpoints  least  10%    median  90%    most
=======================  =====  =====  ======  =====  =====
hold at FF, functional   20.6   28.2   32.2    36.1   41.7
hold at FF, shift        7.8    16.2   20.3    24.8   31.1
setup at SS, functional  10.7   14.3   20.2    30.4   42.2
=======================  =====  =====  ======  =====  =====

Eleven inputs (``wr_n[1]`` to ``wr_n[5]``, four ``wr_w`` bits, ``wr_tensor[1]`` and ``wr_view[1]``) got no buffer.
Their 22 slot endpoints read 7.8 to 18.3 ps in the shift mode and include all 8 under 10 ps. At SS their input
buffers drive 5 to 13 fF with 47 to 106 ps edges, where a ``BUFx2`` takes 39 to 53 ps (13 ps at FF) against setup of
17.2 to 37.9 ps, so the tail is set by the 6 ps of setup that repair keeps. An SLVT HB1 would take 28 to 34 ps there.

How the figures were made
-------------------------

The classes come from ``scripts/hold_buffers.tcl`` in openroad on run 36's DEF, and the paths were timed in openroad
on it with the kit's FF Liberty, the sign-off's FF parasitics and each mode's constraints. ``report_checks -path_delay
min -endpoint_path_count 1 -format full_clock_expanded`` ran to the bank input pins (functional), the SI pins (shift)
and the slot D pins from the ``wr_`` ports (both), and its worst hold, +15.8 and +7.8 ps, equals the sign-off's. Setup
was timed the same way at SS, the distribution is the sign-off's slack list, and the cell delays are interpolated in
the kit's INVBUF Liberty. You can repeat the count with ``make hold-buffers`` on a build of 3f5e757.

What was not checked
--------------------

* Release 1.3's layout was not timed again, so its shift mode figure rests on run 36's difference between modes.
  Why hold repair took no delay cell on run 36 was not looked into.
* The bank class's rise from 123 to 260 was not traced on release 1.3's layout. Buffers of 11 to 36 ps take more
  cells than delay cells of up to 42 ps for the same delay.
* That one cell would break setup on the 11 inputs without buffers rests on the Liberty, not on a repair run.
* Hold at SS and TT was not read, and the SRAM's 50 ps rests on its typical view.
