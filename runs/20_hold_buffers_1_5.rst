Hold buffers of release 1.5
===========================

Release 1.5, the 1.2 GHz grade of Brunig-LCM, is run 39, the layout of 3d5bc37 that ``make signoff`` rebuilds. Its
sign-off read setup +19.5 ps at SS and hold +16.4 ps at FF in the functional mode and +11.7 ps in the shift mode.
Release 1.3 left open why bank inputs and scan links between leaves need hold buffers and why the ``wr_`` chains end
well over the margin (Release 1.3, section Open items). Figures are at FF unless a line names SS.

Hold buffers by class
---------------------

Run 39 meets both of release 1.5's goals (at most 1,234 ``wr_`` buffers and 2,875 in all). Rows group the classes of
the script as in release 1.3. No stage from the clock tree on holds a delay cell, though the settings name SLVT ones.

=================================  ============  ============
hold buffers                       1.3 (run 19)  1.5 (run 39)
=================================  ============  ============
input port ``wr_``                 796           1,143
bank input                         123           93
scan link between leaves           229           208
scan link within a leaf            0             6
register path within clk           135           154
ring and crossings                 27            9
other input ports                  11            38
in all                             1,321         1,651
RVT delay cells HB1 to HB4         1,307         0
RVT ``BUFx2`` and ``BUFx4``        11 and 3      773 and 878
=================================  ============  ============

Bank inputs
-----------

The Liberty of the SRAM, a typical view, asks for 50 ps of hold at each input. The clock pin of each bank hangs on a
copy of the nearest leaf driver. Seven banks are clocked at 149.9 to 153.9 ps (midway between early and late), 4 to 8
ps after the mean of all registers (145.8 ps), and the 512 ``wdata`` registers behind a separate clock gate at 148.5
ps on average. The check takes the launch early and the capture late, and the two clock paths share only the first
three buffers of the tree, which leaves CRPR only 7.2 ps. A typical path in the functional mode, upper clock levels
left out::

      1.9  138.3 ^ u_bank_control.wdata[185]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     44.7  182.9 v u_bank_control.wdata[185]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     17.8  200.8 ^ _066996_/Y (INVx1_ASAP7_75t_R)
     17.3  218.0 ^ hold12200/Y (BUFx2_ASAP7_75t_R)
     23.7  241.7 ^ _075105_/Y (AO21x1_ASAP7_75t_R)
      1.0  242.8 ^ g_bank[2].u_bank.u_sram/wd_in[57] (fakeram_256x64)
      2.2  162.5 ^ g_bank[2].u_bank.u_sram/clk (fakeram_256x64)
      8.0  170.5   clock uncertainty
     -7.2  163.3   clock reconvergence pessimism
     50.0  213.3   library hold time
            29.5   slack (MET)

The data must take 75.0 ps from the clock pin (17.0 ps of skew after CRPR, 8.0 ps of uncertainty and the 50 ps), and
without the ``BUFx2`` (17.3 ps) it would read +12.2 ps, under the 14 ps margin of the final repair. The chip enable
needs a buffer even with little skew. ``u_bank_control.ce[2]`` is clocked 21.9 ps before bank 2, CRPR returns 17.3 ps
of it, and clock to QN and a NAND2 (63.4 ps) clear the 62.6 ps requirement by 0.8 ps. Of the 592 bank input pins, 80
have hold buffers on their worst path (69 of 512 ``wd_in``, 7 of 8 ``ce_in`` and 4 of 64 ``addr_in``). Bank 4 has
none, as its leaf driver hangs on the tree's fourth level and its clock arrives at 105.1 ps. On run 36 (the layout of
3f5e757) the banks stood 9 to 15 ps after the mean and the ``wdata`` registers 3 ps before it, and the class held 260.

Scan links between leaves
-------------------------

A link within a leaf shares its clock path down to the leaf driver, so CRPR cancels the derates, and its clock to SI
delay (at least 30.9 ps) covers the SI hold time (7.2 ps median) and 8 ps of uncertainty by +16.4 ps or more. A link
between leaves is derated without credit below where its leaves part. In the shift mode, with skew as the late capture
less the early launch:

===============  ======  ========  =======  =============  ===========  ==================
links            count   buffered  buffers  median skew    median CRPR  median after CRPR
===============  ======  ========  =======  =============  ===========  ==================
within a leaf    15,364  6         6        22.9 ps        22.3 ps      0.7 ps
between leaves   1,518   177       208      22.4 ps        17.0 ps      5.0 ps
===============  ======  ========  =======  =============  ===========  ==================

Since the chains follow the tree, 2 of the 761 links with under 5 ps after CRPR have buffers, against 86 of the 170
with 15 ps or more, and 165 of those 170 pass from the subtree of one clock gate into that of another. One of them::

      1.0  146.0 ^ u_scoreboard.g_entry[7].slot[339]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     42.7  188.8 v u_scoreboard.g_entry[7].slot[339]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     16.7  205.5 v hold13652/Y (BUFx2_ASAP7_75t_R)
      3.4  170.9 ^ u_scoreboard.g_entry[5].slot[352]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  178.9   clock uncertainty
    -10.0  168.9   clock reconvergence pessimism
     10.6  179.6   library hold time
            25.9   slack (MET)

Both slot gates hang on ``clkbuf_leaf_2_clk``. After CRPR the capture is 14.9 ps late, and clock to QN alone would
leave +9.2 ps, under the margin.

Margin on the write inputs
--------------------------

Hold repair binds on the shift mode at FF for a ``wr_`` input. On run 39 the functional mode reads 10.1 to 10.7 ps
(median 10.6) higher on all 1,122 ``wr_`` endpoints, and on ``wr_data[100]`` at release 1.2 it read 12.4 ps higher, so
release 1.3's worst of +32.8 ps stands for +20.4 to +22.2 ps in the shift mode, 6.4 to 8.2 ps over the margin. That is
less than the smallest delay cell of release 1.3 (RVT HB1), which takes 15.3 ps at FF by the kit's Liberty (7 ps input
slew, 1.0 fF). Run 39 took RVT ``BUFx2`` (13.1 ps) and ``BUFx4`` (17.3 ps) instead, and ``wr_data[100]`` shows the
step in the shift mode::

      6.5  149.3 v wr_data[100] (in)
     14.1  163.4 v input7102/Y (BUFx2_ASAP7_75t_SL)
     19.8  183.3 v hold12973/Y (BUFx4_ASAP7_75t_R)
     12.9  196.2 v hold12974/Y (BUFx2_ASAP7_75t_R)
      0.1  196.3 v u_write_port.slot0[100]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      2.9  160.1 ^ u_write_port.slot0[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  168.1   clock uncertainty
      7.9  176.0   library hold time
            20.2   slack (MET)

Without ``hold12974`` the path would read +7.3 ps. The second cell leaves it 6.2 ps over the margin (+30.8 ps in the
functional mode). Of the 1,120 slot endpoints behind buffers, 1,072 would fall under 14 ps without their smallest
cell, and the 1,120 stand a median 7.2 ps over. The sign-off's ``wr_`` slacks, in ps:

=======================  =====  =====  ======  =====  =====
1,122 ``wr_`` endpoints  least  10%    median  90%    most
=======================  =====  =====  ======  =====  =====
hold at FF, functional   21.9   28.0   31.7    36.3   41.0
hold at FF, shift        11.7   17.5   21.2    25.7   30.4
setup at SS, functional  21.3   27.3   38.2    44.2   59.6
=======================  =====  =====  ======  =====  =====

One input, ``wr_tensor[2]``, got no buffer, and hold repair on the routed design reported that it left checks under
its margin. Its slot endpoints read +11.7 ps (the worst of the block in the shift mode) and +12.6 ps. Its port buffer
drives 14.5 fF of net straight to the two flops 75 um away, whose edge at SS is 88 ps. There an RVT ``BUFx2`` takes
about 49 ps and an SLVT HB1 about 31 ps, against +49.5 ps of setup on ``slot1[560]`` of which repair keeps 6 ps.

How the figures were made
-------------------------

The classes come from ``scripts/hold_buffers.tcl`` in openroad on the DEF of run 39. The paths were timed in openroad
on that DEF with the kit's Liberty, the sign-off's parasitics and each mode's constraints (``report_checks -format
full_clock_expanded`` to the bank inputs, the SI pins and the slot D pins). The worst hold there, +16.4 and +11.7 ps,
and setup, +19.5 ps, equal the sign-off's. You can repeat the count with ``make hold-buffers`` on a build of 3d5bc37.

What was not checked
--------------------

* The layout of release 1.3 was not timed again. Its shift mode figure rests on the difference between modes on run 39
  and at release 1.2. Why hold repair took no delay cell on run 39 was not looked into.
* Why repair passed over ``wr_tensor[2]`` was not traced, and the setup cost of a cell there rests on the Liberty.
* Why the leaf driver of bank 4 hangs two levels above the others' was not looked into. Hold at SS and TT was not
  read, and the SRAM's 50 ps rests on its typical view.