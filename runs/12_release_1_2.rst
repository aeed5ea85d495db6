Release 1.2 run
===============

Release 1.2 carries release 1.1's function (the ERROR_COUNT register, folded into ``rtl/`` and ``tb/`` at commit
``b6a3975``) on a new implementation that draws less standard-cell power. The breakdown of release 1.1
(``runs/11_power_breakdown.rst``) put 9.23 of its 21.39 mW on the workload in the clock, 6.10 mW of it in flop clock
pins, and 3.56 mW of that in the 3,208 flops that no clock gate covered. The changes follow its list of candidates,
largest first. Two layouts were signed off: the first with the clock gating alone, and the release with a clock tree
built to a slower leaf slew, which the first one's breakdown pointed to.

Changes
-------

=========================================  ================================================  ============================
change                                     breakdown line that it answers                    estimate (workload)
=========================================  ================================================  ============================
a clock gate on each write skid slot,      ``u_write_port.slot0`` and ``slot1``, 1,122        0.955 mW
enabled by its capture                     flops at 1.242 mW of clock pins, enable 0.23
a clock gate on each read entry's rows,    ``u_scoreboard.rows``, ``table_entry``, ``b0``,    0.927 mW
b0, table entry and error flag             852 flops at 0.961 mW, enable 0.02 to 0.04
a clock gate on each stage of the read     ``u_read_address.s2_rows`` (0.052 mW) and the      not estimated as a whole
address unit, enabled by its load          smaller stage registers, enable about 0.28
=========================================  ================================================  ============================

Commit ``4d871ae`` holds all three. Every new gate is an ``lcm_clock_gate`` with ``scan_en`` as its test enable, so in
shift the chains move as before. The write address unit keeps its load enables, because its stage loads wait for the
bank arbiter's issue, which settles too late in the cycle for a gate's enable.

The synthesized netlist proves equal to the RTL of ``b6a3975``, the folded release 1.1, with ``make
equivalence-release`` (registers free, 20 s). The same job with release 1.0's RTL (``RELEASE_RTL_COMMIT=c562f76``) as
the reference ends inconclusive with exit status 2 after 861 s, so it does not pass a design whose function differs.

First layout
------------

Commit ``0f678ee`` was cloned into a new folder with ``build/`` linked to an empty one, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there on 8 threads. It rebuilt every stage from synthesis to GDS and the views, ran the
whole sign-off and then the project's scripts, and ended with exit status 0 after 3,672 s. After the figures had been
committed (``7fe0483``), the release run followed on the same database::

   make signoff:          SIGNOFF PASS brunig_lcm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff run --release: SIGNOFF PASS brunig_lcm: 30 passed; not applicable: frozen, antenna, levels, faults
   power-compare: test=workload: goal workload_cell_power_mw: pass, 18.95 (at most 19.25)
   power-compare: test=virus draws 21.766 mW, test=workload 18.950 mW in standard cells (1.15 times)
   equivalence: exit 0 in 16 s

Setup at SS read +29.3 ps, hold at FF +13.3 ps in both modes, and the clock skew 62.5 ps at SS against 36.0 ps at
release 1.1, between ``u_bank_control.access_index[0]`` at 316.7 ps and bank 4's clock pin at 379.2 ps.

Where the power went
--------------------

The power breakdown script of ``runs/11_power_breakdown.rst`` ran on the first layout with the same commands, on the
workload run of ``make power-compare`` and the virus run of the sign-off. Its report::

   power-breakdown: clock network: 878 cells, 60 clock gates, 15949 of 16888 flops behind a gate
   power-breakdown: hold classes differ from the hold buffer script in 2 buffers
   power-breakdown: workload: clock-pin run reproduces flop internal power within 0.000 nW
   power-breakdown: workload: standard cells 18.950 mW, groups sum to 18.950 mW
   power-breakdown: virus: standard cells 21.766 mW, groups sum to 21.766 mW

On the workload, in mW:

============================================  =======  =======  =======  =======  =======
Group                                         1.1               1.2               change
--------------------------------------------  ----------------  ----------------  -------
\                                               Cells    Power    Cells    Power
============================================  =======  =======  =======  =======  =======
Clock tree buffers and wires                      812    3.110      878    2.470   -0.640
Clock gates                                        44    0.025       60    0.035   +0.010
Flop clock pins                                16,888    6.097   16,888    4.064   -2.033
Flops, data part                               16,888    4.168   16,888    4.498   +0.330
Logic, read Benes (u_gather)                    7,007    1.927    6,778    1.935   +0.008
Logic, write Benes (u_scatter)                  6,104    0.978    5,500    1.005   +0.027
Logic, bank control (u_bank_control)            3,731    0.976    3,593    1.012   +0.036
Logic, scoreboard (u_scoreboard)                3,830    0.927    2,765    0.925   -0.002
Logic, bank input pins                          1,491    0.884    1,515    0.779   -0.105
Logic, write port (u_write_port)                2,772    0.684    1,297    0.358   -0.326
Logic, write address (u_write_address)          3,928    0.303    3,597    0.314   +0.011
Logic, read data (u_read_data)                  4,200    0.294    4,142    0.314   +0.020
Logic, read port (u_read_port)                    719    0.285      725    0.262   -0.023
Logic, control, ring, bridge, tables, mbist    10,618    0.206   10,659    0.209   +0.003
Logic, read address (u_read_address)            2,906    0.125    2,925    0.130   +0.005
Logic, scan chains                              1,504    0.032    1,167    0.036   +0.004
Hold buffers, input port wr\_                   1,255    0.270    2,019    0.449   +0.179
Hold buffers, register path within clk            455    0.061      223    0.026   -0.035
Hold buffers, bank input                          156    0.034      428    0.128   +0.094
Hold buffers, other classes                       229    0.004      222    0.002   -0.002
Standard cells                                          21.389            18.950   -2.439
============================================  =======  =======  =======  =======  =======

Of the flops, 15,949 (94.4%) now sit behind one of the 60 gates, against 13,680 (81.0%). The new gates open as expected:
the write skid slots in 25% of the cycles each, the read entries' address fields in 4.2%, and the read address stages in
50%. The flop clock pins lost 2.03 mW and the leaf clock buffers and wires behind the shut gates another 0.64 mW,
although the tree has 66 more buffers and one more level. The virus shows the same split (clock pins 4.058 mW, tree
2.468 mW).

Three lines went the other way. The flops' data part rose by 0.33 mW, because a flop that used to hold its value through
a load multiplexer had a quiet D pin, while behind a gate its D pin follows its source in every cycle (the write port's
input bus, the address unit's result). The write port's logic fell by 0.33 mW for the same reason, as its 1,122
multiplexers are gone. The hold buffers rose from 2,095 to 2,892 and from 0.369 to 0.605 mW: the write port's inputs
lost those multiplexers' delay and need more buffers to meet the boundary's minimum input delay, and the bank inputs
need more as well. The breakdown sorted 2 of the 2,892 buffers into other classes than the hold buffer script (``input
port ring_`` and ``register path within ring_clk``, 7 and 8 against 9 and 6), which moves no visible power. The hold
buffer script was wrong there, and both now agree (see `Hold buffer classes`_).

Clock tree
----------

After the gating, the tree's buffers and wires were the largest group left that no function needs (2.47 mW), and the
tree had grown to 868 buffers in 7 to 9 levels, against 801 in 7 to 8 at release 1.1. The tree builder had sized its
leaves to the flow's 45 ps slew target at SS, which the sign-off reads as 35.3 ps at TT against its limit of 60 ps. A
trial on the same netlist and floorplan, with only the target raised to 65 ps, was run through the flow and the
sign-off's power, slack and clock checks (``--only clocks,slack`` and the workload's power run, each with its own
``--out``):

=========================================  ===============  ===============
figure                                     45 ps            65 ps
=========================================  ===============  ===============
clock buffers, levels                      868, 7 to 9      837, 6 to 7
insertion at SS, flow's report             331 to 354 ps    335 to 360 ps
largest slew at a register, SS             45.6 ps          65.7 ps
clock-pin slew at TT (limit 60 ps)         35.3 ps          43.4 ps
setup at SS / hold at FF, sign-off         +29.3 / +13.3    +37.1 / +13.7
hold buffers                               2,892            2,876
clock power, workload                      2.505 mW         2.178 mW
sequential power, workload                 8.562 mW         8.522 mW
standard cells, workload                   18.950 mW        18.533 mW
=========================================  ===============  ===============

The slower leaves cost the flops no internal power that the sign-off can see, and fewer levels gave setup 8 ps back.
Commit ``d583861`` sets the target to 65 ps. The flop budget of the specification assumes a 40 ps clock slew at SS, so
the flops' clock to output now takes a few ps more than that budget, which the measured setup slack already holds.

Release layout
--------------

Commit ``d583861`` was cloned into a new folder with ``build/`` linked to an empty one, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there on 8 threads and ended with exit status 0 after 3,622 s: 6 minutes of synthesis and
layout stages, 1 minute of views, 32 minutes of sign-off and 21 minutes of the project's scripts. Its figures went into
``runs/signoff.csv`` at ``6db9267``, and the release run followed on the same database at that commit::

   make signoff:          SIGNOFF PASS brunig_lcm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff run --release: SIGNOFF PASS brunig_lcm: 30 passed; not applicable: frozen, antenna, levels, faults

The project's scripts read::

   scan-shift: every chain shows the pattern after exactly its length
   scan-shift: PASS
   xcheck: PASS
   slvt-share: 2743 SLVT of 65385 standard cells, 4.2% (of their area 2.3%), limit 35.0%
   clock-skew: SS: skew 38.5 ps over 16824 sinks, within the limit of 80 ps
   clock-skew: FF: skew 25.9 ps over 16824 sinks, within the limit of 80 ps
   ir-scaled: VDD: 11.22 mV (1.60%) with dynamic power times 1.25, at g_bank\[7\].u_bank.u_sram VDD (202.9420, 23.3280 um), limit 3.0%
   ir-scaled: VSS: 7.41 mV (1.06%) with dynamic power times 1.25, at g_bank\[4\].u_bank.u_sram VSS (132.7820, 22.9440 um), limit 3.0%
   power-compare: test=workload: goal workload_cell_power_mw: pass, 18.533 (at most 19.25)
   power-compare: test=virus draws 21.344 mW, test=workload 18.533 mW in standard cells (1.15 times)
   check-views: timing: SS: 3425 values of 1183 ports compared, worst difference 3.6 ps (ring_in_data[2] setup slack), 0 over the limit
   check-views: timing: FF: 3425 values of 1183 ports compared, worst difference 1.3 ps (ring_in_data[3] setup slack), 0 over the limit
   check-views: PASS
   equivalence: exit 0 in 21 s

The sign-off's ``rebuilt`` check found the committed abstract and pin order equal to the rebuilt ones, so the outline,
the pins and their order are those of release 1.1. Its goals read setup +37.1 ps and hold +13.7 ps in both modes, and
the virus's standard-cell power 21.344 mW, recorded.

Figures
-------

Release 1.1's figures are those of ``runs/10_release_1_1.rst``, its power from the same run's ``make power-compare``,
and its tree from the flow's tree report of release 1.0 (``make cts`` at ``c562f76`` on 8 threads), which the ECO kept.
Power is at TT over each run's power window, as ``make power-compare`` measures it.

=======================================  ==============  ==============  ==============
figure                                   1.1             1.2, first      1.2, release
=======================================  ==============  ==============  ==============
standard cells, workload                 21.389 mW       18.950 mW       18.533 mW
standard cells, virus                    23.974 mW       21.766 mW       21.344 mW
clock gates, flops behind them           44, 81.0%       60, 94.4%       60, 94.4%
clock buffers, levels                    801, 7 to 8     868, 7 to 9     837, 6 to 7
insertion at SS, flow's report           332 to 354 ps   331 to 354 ps   335 to 360 ps
clock-pin slew at TT (sign-off)          --              35.3 ps         43.4 ps
clock skew, SS and FF (make clock-skew)  36.0, 30.9 ps   62.5, 33.1 ps   38.5, 25.9 ps
hold buffers                             2,095           2,892           2,876
hold buffers on the ``wr_`` inputs       1,255           2,019           2,090
setup slack, func, SS                    +18.2 ps        +29.3 ps        +37.1 ps
hold slack, FF, both modes               +11.3 ps        +13.3 ps        +13.7 ps
IR drop, VDD, virus                      1.58%           1.59%           1.58%
logic cells                              59,609          56,344          56,344
placed standard cells                    68,648          65,380          65,385
standard-cell area                       11,579.1 um2    11,368.2 um2    11,307.8 um2
RTL compare points on random cycles      34              34              33
=======================================  ==============  ==============  ==============

The 33 and 34 points are all next states of the top bits (7 to 10, and one bit 6) of the four first-stage products in
both address units. The synthesized netlists of both 1.2 layouts are identical, and the set that the sign-off leaves
undecided depends on the routed netlist that it compares. Release 1.2 does not change how the products are written, so
the points were not brought down.

Hold buffer classes
-------------------

The power breakdown sorts the hold buffers again with the rules of ``make hold-buffers``, which walks from each buffer
through logic to the first register or input port on either side. The two differed on 2 of the first layout's 2,892
buffers and on 4 of the release layout's 2,876. All of them stand in front of the D pin of a ring node output register,
``u_ring_node.out_data_reg[1]`` to ``[3]``. Such a register holds its value through its own output. The inverter
behind it drives the port ``ring_out_data[n]``, and the same net feeds the AO cell in front of the hold buffers.

============  ====================================================  ===========================
layout        hold buffers                                          register
============  ====================================================  ===========================
first         ``hold10663``, ``hold12824`` (a chain)                 ``out_data_reg[1]``
release       ``hold12552``, ``hold14879`` (a chain)                 ``out_data_reg[1]``
release       ``hold14898``                                          ``out_data_reg[2]``
release       ``hold14889``                                          ``out_data_reg[3]``
============  ====================================================  ===========================

On the way back the hold buffer script stopped at any port on a net, so it took ``ring_out_data[n]`` for the start of
the path and counted these buffers as ``input port ring_``. The breakdown stops only at a net that an input port
drives, walks on through the inverter to the register and counts them as ``register path within ring_clk``. An output
port launches nothing and the path starts at the register, which makes the breakdown's class the right one. Commit
``1365e38`` makes the hold buffer script stop backward only at input ports and forward only at the other ports.

You run the hold buffer script with ``make hold-buffers HOLD_DEF=... SCRIPTS_WORK=...`` and the breakdown with the
commands of "Power breakdown of release 1.1", section Commands, without ``--clock-pins``. Both ran on each layout's
routed DEF and netlist, with the workload and virus power runs of its sign-off, before and after the change. On the
first layout the run before the change took the previous script with the environment of the make target. On the
release layout the breakdown read, before and after::

   power-breakdown: hold classes differ from the hold buffer script in 4 buffers
   power-breakdown: hold classes differ from the hold buffer script in 0 buffers

On the first layout the same line read 2 buffers before and 0 after.

On the release layout, by class:

====================================  ============  ============  ============  ============
class                                 hold buffer script          power breakdown
------------------------------------  --------------------------  --------------------------
\                                     before        after         before        after
====================================  ============  ============  ============  ============
input port wr\_                              2,090         2,090         2,090         2,090
register path within clk                       386           386           386           386
scan link between leaves                       197           197           197           197
output port                                     81            81            81            81
bank input                                      76            76            76            76
register path within ring_clk                    8            12            12            12
input port ring\_                               13             9             9             9
scan input port                                  8             8             8             8
register path from clk to ring_clk               7             7             7             7
input port rq\_                                  6             6             6             6
input port rst\_                                 3             3             3             3
register path from ring_clk to clk               1             1             1             1
all classes                                  2,876         2,876         2,876         2,876
====================================  ============  ============  ============  ============

On the first layout the hold buffer script now gives 7 in ``input port ring_`` and 8 in ``register path within
ring_clk``, as the breakdown does, and every other class is unchanged. A comparison buffer by buffer found both scripts
in the same class for every buffer of both layouts. The buffers draw less than 0.001 mW, so no power figure moves.

The project's checks on broken inputs (``make scripts-fails``) have no case for the hold buffer script, and none was
added. The changed script still ends with an error on a DEF that does not exist and on one without hold buffers,
which was run by hand. The breakdown's clock-pin runs and the sign-off were not run again.

Ideas judged and not taken
--------------------------

The scoreboard's data slots are behind gates that almost never open, but their 6,144 D pins followed the read network's
output at every read, which the breakdown put at 0.775 mW. A trial held those inputs at zero unless a returned read was
going into a slot (``fill_data = return_data & {512{fill_any}}``, with ``fill_any`` a valid, non-bypassed, error-free
return). Its flow run on the same floorplan and 8 threads read::

   synthesis: 55950 cells, 16888 of them registers
   eco: setup 12.2 ps, hold 14.0 ps (margin 12.0), 0 slew and 0 load violations
   SIGNOFF PARTIAL brunig_lcm-workload (not signed off): 4 passed
   workload_cell_power_mw=17.691

It saves a further 1.2 mW, but a slot now keeps zero where release 1.1 kept the data of a read that bypassed the slots
or failed. That value is never read, yet the equivalence with release 1.1's RTL ends inconclusive on it in every mode
that was tried (registers free, paired, and settled). A run from reset was cut off before it ended. Release 1.2 meets
its power goal without the change, so it keeps a netlist that is proved equal to release 1.1, and setup at the flow's
end stays at +24.2 ps instead of +12.2 ps.

Open items
----------

* The hold buffers rose from 2,095 to 2,876, 2,090 of them on the ``wr_`` inputs. Hold repair that takes margin from
  the tree instead of buffers was not tried.
* The flops' data part rose by 0.33 mW, because the D pins of the newly gated flops follow their sources. Holding
  those sources still while no load is due was tried only for the scoreboard's data slots, and not taken (above).
* The write address unit's stage registers stay ungated, as do the smaller register groups, the largest of which
  (``u_scoreboard.write_lead``) would save 0.055 mW by the breakdown's estimate.
* Downsizing of cells with slack on the routed database was not tried.
* The 33 compare points on random cycles were not brought down.
* The specification's flop budget assumes a 40 ps clock slew at SS, where the leaves now reach 65 ps. The sign-off's
  setup slack holds the difference, and the budget table was not redone.
* The open items of release 1.0 stand: the SRAM's figures rest on its typical view and assumed power, antenna rules
  are not checked, the DRT-1231 recovery has not run on a real stop, and no chip-level timing was run.
