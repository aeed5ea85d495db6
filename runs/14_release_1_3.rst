Release 1.3
===========

Release 1.3 is a new implementation of release 1.2's RTL that a later fix can change in metal alone. Its layout
carries 67 islands of spare cells, and it spends 1,321 hold buffers where release 1.2 spent 2,876, 796 of them on the
``wr_`` inputs against 2,090. The function is release 1.2's: no RTL file changed, and ``make equivalence-release``
proves the synthesized netlist equal to the RTL of ``d583861``. The spare cells are recorded in ``13_spare_cells.rst``
and planned in the specification, section Floorplan. This record covers the hold analysis, the changes that followed
and the release runs.

Hold on the write port at release 1.2
-------------------------------------

Before anything was changed, the ``wr_`` hold paths were read on release 1.2's routed database (run 15) in OpenSTA
with the FF libraries alone and the sign-off's FF parasitics, as the sign-off reads them. Every ``wr_`` input drives
its two skid slot flops (``u_write_port.slot0`` and ``slot1``, 561 bits each), and its hold buffers stand in one chain
before the fork, so the buffers were already one chain an input and not one a sink (2,090 over 561 inputs is 3.7 an
input). The path of ``wr_data[100]``, with the fanout, load and slew columns and the upper levels of both clock paths
left out::

    Delay   Time   Description
     22.2  163.0 ^ clkbuf_leaf_0__017458_/Y (BUFx6f_ASAP7_75t_R)
      3.1  166.1 ^ u_scoreboard.rows[578]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0  166.1 v input external delay
     13.5  179.5 v wr_data[100] (in)
     22.7  202.2 v input5605/Y (BUFx2_ASAP7_75t_R)
     16.3  218.5 v hold12400/Y (BUFx2_ASAP7_75t_R)
     11.3  229.8 v hold12401/Y (BUFx2_ASAP7_75t_R)
     15.9  245.7 v hold14419/Y (BUFx4_ASAP7_75t_R)
     12.9  258.6 v hold12402/Y (BUFx2_ASAP7_75t_R)
      0.1  258.7 v u_write_port.slot0[100]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     33.6  111.6 ^ clkbuf_leaf_8_clk/Y (BUFx16f_ASAP7_75t_R)
     24.5  136.1 ^ u_write_port.u_slot0_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     26.2  162.3 ^ clkbuf_0__017429_/Y (BUFx12_ASAP7_75t_R)
     33.1  195.4 ^ clkbuf_leaf_8__017429_/Y (BUFx12f_ASAP7_75t_R)
      4.2  199.5 ^ u_write_port.slot0[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  207.5   clock uncertainty
      8.2  215.8   library hold time
            42.9   slack (MET)

The input delay counts from ``u_scoreboard.rows[578]``, the reference pin that the constraints pick near the mean
arrival, and ``hold12402`` drives both slot flops of the bit.

The requirement falls into these parts, against the sign-off's mean clock arrival of 180.0 ps at FF:

==============================================================  =======  ==========================================
part of the requirement at FF                                   ps       source
==============================================================  =======  ==========================================
slot flops' arrival after the mean (190.0 ps midway)            10.0     slot gate on a leaf, two levels below it
reference pin before the mean (174.8 ps midway)                 5.2      the sign-off's pick of the reference pin
5% derates, late on the capture, early on the reference        18.2     fixed
hold uncertainty                                                8.0      fixed
library hold time                                               8.2      fixed
flow's hold margin                                              14.0     fixed
port and input buffer, no hold buffer                           -36.2
left for hold buffers                                           27.4
==============================================================  =======  ==========================================

In the flow's own view on global routes the shift mode's FF scene binds, because the shift constraints load the port
with 4 fF against 10 fF and the input arrives 7 ps sooner (25.4 ps of slack against 37.8 ps in the functional FF
scene). Release 1.1 had a load multiplexer in front of each slot flop, whose delay stood in every input path, and
release 1.2's clock gates removed it, which is why the inputs took 2,090 buffers against 1,255 (that delay was not
read again here). The buffers themselves are small: a ``BUFx2`` gives 11 to 17 ps, so two to four of them meet 27 to
45 ps, and each round of repair adds whole buffers, which left this chain 29 ps over the flow's margin at sign-off.
By their names, three of the four came from the tree stage and the fourth from global routing.

Changes
-------

Three changes to the causes were tried, each on the whole flow, since it takes about 6 minutes:

* **The slot gates moved a level up the tree.** After the tree is built, ``flow/cts.tcl`` measured what each level
  above the slot gate's leaf would give. On the netlist of run 15 the slot flops stood 3.6 ps after the mean at FF on
  the placement's estimate, and a whole level up would put them 28.5 ps before it at FF but 52.5 ps before it at SS,
  beyond the sign-off's 50 ps for port registers. This was not taken.
* **A clock buffer of its own for each slot gate** (commit ``6b6e854``), on the net one level above its leaf and sized
  among four buffers for the earliest arrival that stays within 35 ps of the mean at SS. On run 15's netlist the
  ``BUFx6f`` won, from +3.6 to -2.8 ps at FF.
* **The kit's delay cells for hold repair** (commit ``d192bcf``). The dont-use list bars every ``xp`` cell and with it
  ``HB1xp67`` to ``HB4xp67``. Hold repair alone now lifts the ban on the RVT delay cells. An ``HB4xp67`` gives 35 to 42
  ps at FF for 0.102 um2, against 14 to 17 ps for 0.073 um2 of ``BUFx2``. Their pin access was checked by routing:
  detailed routing of every run below ended with 0 violations, and the sign-off's DRC and LVS passed on run 19.

The same netlist and floorplan (no spare cells yet) was taken through the flow with both changes (run 17) and with
the delay cells alone (run 18, 4 threads), and ``make hold-buffers`` counted:

========================================  ==========  ==========  ==========  ==========
figure                                    run 15      run 18      run 17      run 19
========================================  ==========  ==========  ==========  ==========
spare cells                               --          --          --          1,072
slot clock buffers                        --          --          2           2
delay cells in hold repair                --          yes         yes         yes
hold buffers on the ``wr_`` inputs        2,090       1,087       882         796
hold buffers in all                       2,876       1,826       1,523       1,321
setup at SS, flow                         +31.0 ps    +29.2 ps    +29.6 ps    +28.5 ps
hold at FF, flow                          +15.1 ps    +15.9 ps    +15.6 ps    +14.1 ps
========================================  ==========  ==========  ==========  ==========

With the delay cells alone the ``wr_`` inputs kept 1,087 buffers, over the goal of 1,045, and ``make hold-buffers``
failed on that layout::

   hold goal: input port wr_ 1087 (at most 1045): fail

With the slot clock buffers as well the inputs needed 205 fewer. On the release layout (run 19), whose tree the spare flops changed, the slot
flops already stood 2.1 and 0.2 ps before the mean at FF, and the buffers moved them only 0.2 and 0.3 ps further::

   clock tree: u_write_port.u_slot0_gate.u_icg moved from clknet_leaf_18_clk behind BUFx6f_ASAP7_75t_R on clknet_2_1__f_clk, from -2.1 to -2.3 ps off the mean at FF
   clock tree: u_write_port.u_slot1_gate.u_icg moved from clknet_leaf_19_clk behind BUFx6f_ASAP7_75t_R on clknet_2_1__f_clk, from -0.2 to -0.5 ps off the mean at FF

On run 19 the same path reads, with the sign-off's FF parasitics and the same columns left out::

    Delay   Time   Description
     27.7  160.2 ^ clkbuf_leaf_3__017444_/Y (BUFx12f_ASAP7_75t_R)
      1.8  162.0 ^ u_gather.r2[275]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0  162.0 v input external delay
     13.5  175.4 v wr_data[100] (in)
     23.1  198.5 v input5605/Y (BUFx2_ASAP7_75t_R)
     17.0  215.5 v hold13959/Y (HB1xp67_ASAP7_75t_R)
     33.8  249.3 v hold12442/Y (HB3xp67_ASAP7_75t_R)
      0.1  249.4 v u_write_port.slot0[100]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     37.8   82.2 ^ clkbuf_2_1__f_clk/Y (BUFx8_ASAP7_75t_R)
     32.2  114.4 ^ slot_clock_buffer_0/Y (BUFx6f_ASAP7_75t_R)
     12.7  127.1 ^ u_write_port.u_slot0_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     25.6  152.7 ^ clkbuf_0__017429_/Y (BUFx12_ASAP7_75t_R)
     32.7  185.4 ^ clkbuf_leaf_8__017429_/Y (BUFx12f_ASAP7_75t_R)
      4.2  189.6 ^ u_write_port.slot0[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  197.6   clock uncertainty
      5.1  202.7   library hold time
            46.7   slack (MET)

The worst ``wr_`` hold slack at FF in the functional mode is +32.8 ps (``u_write_port.slot1[427]``), so the chains
still end well over the margin, now by whole delay cells. The hold buffers of run 19 are 684 ``HB1xp67``, 373
``HB3xp67``, 171 ``HB4xp67``, 79 ``HB2xp67``, 11 ``BUFx2`` and 3 ``BUFx4``, against 1,772 ``BUFx4`` and 1,104 ``BUFx2``
at release 1.2. The minimum input delays, uncertainties, derates and hold margins are those of release 1.2.

Release runs
------------

The first ``make signoff`` ran from a clean checkout at ``06490ab`` and failed on one item, the check that holds the
main figures within 2% of ``runs/signoff.csv``, which still held release 1.2's figures. The run's lines, and the
failing item's text in its report::

   FAIL  record       23 of 24 items passed, 0 s
   SIGNOFF FAIL brunig_lcm (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   virus_cell_power_mw: 20.858, recorded as 21.344 (within 0.427)

Every other check passed, and so did every own script, run after it on the same database at ``f069b52``. The flow inputs did not
change after that commit. A second clone at ``f069b52``, with ``build/`` empty, then ran ``make signoff
SIGNOFF_FLAGS=--record``, which renewed the figures, and gave the same figures and the verdict::

   SIGNOFF PASS brunig_lcm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... setup_slack_ns=0.036596 hold_slack_ns=0.013006 ... virus_cell_power_mw=20.858

The figures were committed as ``3b10486``, and ``signoff run --release`` on the same database at that commit gave::

   SIGNOFF PASS brunig_lcm: 30 passed; not applicable: frozen, antenna, levels, faults

The own scripts that ``make signoff`` ran after it, on that database::

   scan-shift: PASS
   xcheck: PASS
   slvt-share: 1984 SLVT of 64863 standard cells, 3.1% (of their area 1.7%), limit 35.0%
   clock-skew: SS: clock slew at 16883 register clock pins, mean 51.7 ps, worst 62.5 ps at u_bank_control.wdata[491]$_DFF_P_/CLK
   clock-skew: SS: skew 29.0 ps over 16891 sinks, within the limit of 80 ps
   clock-skew: FF: skew 26.1 ps over 16891 sinks, within the limit of 80 ps
   ir-scaled: VDD: 11.22 mV (1.60%) with dynamic power times 1.25, at g_bank\[7\].u_bank.u_sram VDD (202.9420, 23.3280 um), limit 3.0%
   power-compare: test=workload: goal workload_cell_power_mw: pass, 18.256 (at most 18.72)
   power-compare: test=virus draws 20.858 mW, test=workload 18.256 mW in standard cells (1.14 times)
   hold goal: input port wr_ 796 (at most 1045): pass
   hold goal: all classes 1321 (at most 2875): pass
   check-views: timing: SS: 3425 values of 1183 ports compared, worst difference 4.7 ps (ring_in_data[3] setup slack), 0 over the limit
   check-views: timing: FF: 3425 values of 1183 ports compared, worst difference 1.6 ps (rq_valid setup slack), 0 over the limit
   check-views: PASS
   equivalence: exit 0 in 17 s
   spare-reach: flop     67 of SDFHx1_ASAP7_75t_R   open    worst  28.0 um at (134.8, 68.2), mean 10.1 um, within 30.0 um
   spare-reach: PASS

In that clone ``make final views`` ran first and ``make signoff SIGNOFF_FLAGS=--record`` after it, on the same
``build/``. The flow took 7 minutes with the views, the sign-off 30 and the scripts 24, while the release run went on
beside them. The abstract and pin order
rebuilt equal to the committed ones (the sign-off's ``rebuilt``), so the outline, pins and pin order are release
1.0's. Excerpts of both reports are in ``signoff/report_excerpt_1_3.txt`` and ``signoff/report_excerpt_1_3_release.txt``.

Release 1.2 against 1.3
-----------------------

Both layouts are read by the same scripts: power from ``make power-compare``, hold buffers from ``make hold-buffers``,
skew from ``make clock-skew``, the tree from the flow's ``7_cts`` report, the rest from the sign-off's report.

=======================================  ==================  ==================
figure                                   1.2 (run 15)        1.3 (run 19)
=======================================  ==================  ==================
standard-cell power, workload            18.533 mW           18.256 mW
standard-cell power, virus               21.344 mW           20.858 mW
clock network power, virus               2.176 mW            2.370 mW
leakage, virus run at TT, banks in       1.074 mW            1.067 mW
spare cells, inv nand2 nor2              --                  201, 268, 201
spare cells, aoi21 oai21 flop tie        --                  134, 134, 67, 67
hold buffers, input port ``wr_``         2,090               796
hold buffers, register path within clk   386                 135
hold buffers, scan link between leaves   197                 229
hold buffers, bank input                 76                  123
hold buffers, output port                81                  0
hold buffers, ring and crossings         29                  27
hold buffers, other input ports          17                  11
hold buffers in all                      2,876               1,321
clock tree buffers, tree builder         837                 807
slot and bank clock buffers              0 and 8             2 and 8
deepest level of the tree                7                   8
insertion at SS, flow's tree report      334.9 to 360.4 ps   336.9 to 356.0 ps
clock sinks of the tree                  16,889              16,956
skew, SS and FF (``make clock-skew``)    38.5, 25.9 ps       29.0, 26.1 ps
port register skew, worst corner         24.9 ps             17.2 ps
setup slack, func, SS                    +37.1 ps            +36.6 ps
hold slack, FF, both modes               +13.7 ps            +13.0 ps
IR drop, VDD and VSS, virus              1.58%, 1.03%        1.58%, 1.03%
logic cells (sign-off ``size``)          56,344              56,344
placed standard cells                    65,385              64,863
standard-cell area                       11,307.8 um2        11,272.1 um2
utilization of the core (sign-off)       39.0%               39.0%
SLVT share of cells                      4.2%                3.1%
RTL compare points on random cycles      33                  34
=======================================  ==================  ==================

The ring and crossings row adds the classes ``register path within ring_clk``, ``input port ring_`` and the two
crossing classes, and the other input ports row ``scan input port``, ``rq_``, ``rd_`` and ``rst_``. At release 1.2 the
hold buffer script sorted its classes after the fix of commit ``42a0d33``. The clock network's virus power rose by
0.19 mW, of which the 67 spare flops' clock pins take about 0.07 mW by release 1.1's breakdown (1.11 uW a free-running
clock pin). The standard cells still fell by 0.28 mW on the workload. The power breakdown by group was not run on
release 1.3, so how much of that the hold buffers gave is not measured.

Findings of the release 1.2 review
----------------------------------

* The release 1.2 record quoted two lines of the equivalence job that named the checker. They came from
  ``tools/tools.mk``, which now prints them as ``equivalence:`` (commit ``a1bb476``), and the record quotes them so.
* The specification's register budget assumed a 40 ps clock slew at SS. ``make clock-skew`` now reports the slew at
  the register clock pins, 51.7 ps on average and 62.5 ps at the worst at SS on run 19, and the table is redone from
  it with ``scripts/flop_budget.py``: 808 to 810 ps are left for logic, against 811 ps at 40 ps.
* The power breakdown and ``make hold-buffers`` sorted 2 of release 1.2's first layout's hold buffers (4 of the release
  layout's) into different classes. The hold buffer script took an output port on a feedback net for the start of a
  path, and now stops backward only at input ports (commit ``42a0d33``, the section Hold buffer classes of the release
  1.2 record), after which both agree on every buffer of both layouts.

Open items
----------

* The ``wr_`` chains still end over the margin. The worst ``wr_`` hold slack at FF is +32.8 ps against the flow's
  14 ps, because hold repair adds whole cells in rounds at the tree and at global routing. Hold repair that removes or
  shrinks padding once the routes are known was not tried.
* The slot clock buffers took 205 ``wr_`` buffers on run 17's netlist, but on the release's tree the slot flops
  already stood at the mean and the buffers moved them by less than 1 ps. The step's gain depends on where the tree
  builder hangs the gates.
* The delay cells' pin access was judged by routing only: detailed routing left 0 violations and the sign-off's DRC
  and LVS passed. No separate pin access report was read.
* The ``bank input`` class rose from 76 to 123 buffers and ``scan link between leaves`` from 197 to 229. Neither was
  analysed.
* The sign-off's ``rtl`` note: 34 of 51,789 compare points rest on random cycles, against 33 at release 1.2. They are
  bits 7 to 10 of all eight first-stage products of both address units and bit 6 of the write address unit's ``c``
  and ``w`` products. They were not brought down.
* The spare cells' share of the power was not measured on its own. The power breakdown by group was not run on
  release 1.3.
* Global routing ended with 4 gcell edges short of a track, which detailed routing resolved with 0 violations.
* The open items of release 1.0 stand: the SRAM's figures rest on its typical view and assumed power, antenna rules
  are not checked, the DRT-1231 recovery has not run on a real stop, and no chip-level timing was run.
