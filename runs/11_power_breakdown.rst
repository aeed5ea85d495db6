Power breakdown of release 1.1
==============================

This run breaks down the standard-cell power of the release 1.1 routed database (commit ``cd4f067``, ECO stage
``4_eco_repair``) on the sustained workload and on the power virus. Every figure comes from the sign-off's own power
check at TT over the bench's power window, 3,000 ns of the workload and 2,398 ns of the virus. That check wrote one
power row per leaf instance and a toggle rate and duty for every pin. The standard cells draw 21.389 mW on the
workload and 23.974 mW on the virus, and the groups below add up to these totals exactly.

Commands
--------

Set ``SO`` to ``/var/cache/brunig-lcm/rel11/signoff/brunig_lcm_eco_power``, ``ECO`` to
``/var/cache/brunig-lcm/rel11/eco`` and ``WORK`` to an empty folder. The hold buffers were sorted on the routed DEF,
one OpenSTA run per workload gave the clock-pin part of each flop, and the script then read everything::

   FLOW_DIR=flow HOLD_DEF=$ECO/4_eco_repair.def HOLD_PREFIX=hold openroad -exit scripts/hold_buffers.tcl > $WORK/hold_buffers.log
   python3 scripts/power_breakdown.py --power $SO/power_workload --power $SO/power_virus --write-tcl $WORK/sta
   cd $WORK/sta && openroad -no_splash -no_init -threads 1 -exit clock_pins_workload.tcl > clock_pins_workload.log
   cd $WORK/sta && openroad -no_splash -no_init -threads 1 -exit clock_pins_virus.tcl > clock_pins_virus.log
   python3 scripts/power_breakdown.py --power $SO/power_workload --power $SO/power_virus \
      --netlist $ECO/4_eco_repair.v --clock-pins $WORK/sta --hold-log $WORK/hold_buffers.log \
      --output $WORK/power_breakdown.csv

Each OpenSTA run took 12 minutes and 2.2 GB, and the script takes half a minute.

How cells were grouped
----------------------

The clock tree is every cell met on the way back from a flop, clock gate or bank clock pin to the clock ports. These
are the 802 ``clkbuf`` cells, the 8 bank clock buffers and the ring clock mux with its select inverter. Their switching
power is that of the clock wires and of the sink pins they drive.

The clock-pin part of a flop's internal power comes from a second OpenSTA run with the sign-off's libraries,
database, SPEF, port constraints and activity. In that run the toggle rate of every flop's D, QN, SI and SE pin is
set to zero and the duty is kept, so the clock-pin tables, which depend on the flop's state, keep their weights. The
flop's internal power in that run is its clock-pin part. The rest of its internal power, with its output switching and
leakage, is the data part. Before the change of activity the same run gave every flop's internal power exactly as the
sign-off did.

Each combinational cell is walked forward through combinational cells to the endpoints it reaches. These are flop D
pins, clock gate enables, bank input pins and output ports, and the SI and SE pins, which count as scan chains. A flop
or gate belongs to the unit of its hierarchical name. The cell's power is split between units in proportion to the
endpoints it reaches in each. Hold buffers are grouped by the classes of the hold buffer script. The script sorts them
again one by one with the same rules, and its counts agree with the hold buffer script in all 13 classes.

Groups
------

Power is in mW. Totals include leakage, which is 0.033 mW for all standard cells together.

============================================  ======  ========  =========  ======  ========  =========  ======
Group                                          Cells   Workload                      Virus
--------------------------------------------  ------  ---------------------------  ---------------------------
\                                                     Internal  Switching  Total   Internal  Switching  Total
============================================  ======  ========  =========  ======  ========  =========  ======
Clock tree buffers and wires                     812     0.964      2.145   3.110     0.963      2.144   3.107
Clock gates                                       44     0.022      0.003   0.025     0.022      0.003   0.025
Flop clock pins                               16,888     6.097      0.000   6.097     6.117      0.000   6.117
Flops, data part                              16,888     2.687      1.476   4.168     2.948      1.661   4.614
Logic, read Benes (u_gather)                   7,007     0.645      1.279   1.927     0.802      1.613   2.418
Logic, write Benes (u_scatter)                 6,104     0.378      0.596   0.978     0.543      1.028   1.575
Logic, bank control (u_bank_control)           3,731     0.234      0.741   0.976     0.280      0.889   1.170
Logic, scoreboard (u_scoreboard)               3,830     0.142      0.784   0.927     0.154      0.840   0.995
Logic, bank input pins                         1,491     0.103      0.781   0.884     0.106      0.806   0.912
Logic, write port (u_write_port)               2,772     0.196      0.488   0.684     0.249      0.592   0.842
Logic, write address (u_write_address)         3,928     0.077      0.220   0.303     0.153      0.344   0.503
Logic, read data (u_read_data)                 4,200     0.067      0.226   0.294     0.067      0.226   0.293
Logic, read port (u_read_port)                   719     0.022      0.263   0.285     0.024      0.263   0.287
Logic, control, ring, bridge, tables, mbist   10,618     0.142      0.060   0.206     0.141      0.060   0.206
Logic, read address (u_read_address)           2,906     0.037      0.083   0.125     0.125      0.236   0.365
Logic, scan chains                             1,504     0.002      0.029   0.032     0.003      0.033   0.037
Hold buffers, input port wr\_                  1,255     0.214      0.055   0.270     0.323      0.083   0.405
Hold buffers, register path within clk           455     0.047      0.013   0.061     0.049      0.013   0.062
Hold buffers, bank input                         156     0.023      0.011   0.034     0.024      0.012   0.036
Hold buffers, ten other classes                  229     0.002      0.001   0.004     0.003      0.001   0.005
Standard cells                                          12.103      9.253  21.389    13.096     10.845  23.974
Bank clock pins, estimated                         8    21.520        n/a  21.520    21.520        n/a  21.520
============================================  ======  ========  =========  ======  ========  =========  ======

Cell counts in the logic rows are the shares of cells, rounded. The bank clock pins are not in the standard-cell
total. The macro model charges 1.345 pJ for each clock transition, whatever ``ce_in`` does, and each bank's clock
makes 2×10⁹ transitions per second. The eight macro rows of the instance table sum to 23.645 mW on the workload and
23.626 mW on the virus, so the clock pin is nearly all of a bank's modelled power.

The script reports::

   power-breakdown: clock network: 812 cells, 44 clock gates, 13680 of 16888 flops behind a gate
   power-breakdown: hold classes differ from the hold buffer script in 0 buffers
   power-breakdown: workload: clock-pin run reproduces flop internal power within 0.000 nW
   power-breakdown: workload: standard cells 21.389 mW, groups sum to 21.389 mW
   power-breakdown: virus: clock-pin run reproduces flop internal power within 0.000 nW
   power-breakdown: virus: standard cells 23.974 mW, groups sum to 23.974 mW

The clock takes 9.23 mW of the workload's 21.39 mW, and the flop clock pins alone 6.10 mW. The virus adds 2.59 mW.
The Benes networks take 1.09 mW of that, the flops' data part 0.45 mW and the address units 0.44 mW, and bank
control, the write port and its input hold buffers most of the rest. The clock figures hardly change between the two.

Flops and clock gates
---------------------

Of the 16,888 flops, 13,680 (81.0%) sit behind one of the 44 clock gates. Yet the 3,208 ungated flops draw 3.56 mW in
their clock pins on the workload, more than the 2.53 mW of the gated ones. Most gated flops belong to the tables and
the scoreboard slots, whose gates stay shut. The enable rates on the workload are below, as the duty of ``ENA`` and
the toggle rate of ``GCLK`` over that of ``CLK``. The virus differs by at most 0.003.

==============================================  =====  =====  ========  ========  ==================
Clock gate                                      Gates  Flops  ENA duty  GCLK/CLK  Clock pins (mW)
==============================================  =====  =====  ========  ========  ==================
u_bank_control.u_wdata_gate                         1    512     1.000     1.000  0.562
u_descriptor_table.g_tensor[].u_gate                8    736     0.000     0.000  0.000
u_switch_table.g_entry[].u_gate                    16  2,704     0.000     0.000  0.000
u_gather.u_gate_r1, r2, r3                          3  1,536     0.500     0.500  0.843
u_read_data.u_data_gate                             1    512     0.496     0.500  0.281
u_scoreboard.g_entry[].u_slot_gate                 12  6,144     0.000     0.000  0.000
u_scatter.u_gate_r1, r2, r3                         3  1,536     0.500     0.500  0.843
==============================================  =====  =====  ========  ========  ==================

The gate of ``u_bank_control.wdata`` is open in every cycle of both runs, so it saves nothing there. The ``ENA`` duty
of a scoreboard slot gate is at most 0.001.

The ungated register groups that cost most, on the workload:

===============================  =====  ===============  ===========  ===============  ============
Register group                   Flops  Clock pins (mW)  Total (mW)   Enable estimate  Saving (mW)
===============================  =====  ===============  ===========  ===============  ============
u_scoreboard.rows                  768            0.866        0.893            0.037         0.834
u_write_port.slot0                 561            0.621        0.734            0.230         0.478
u_write_port.slot1                 561            0.621        0.734            0.231         0.477
u_scoreboard.write_lead             96            0.106        0.138            0.478         0.055
u_write_port.rows                   64            0.074        0.098            0.345         0.048
u_read_address.s2_rows              64            0.072        0.081            0.276         0.052
u_write_address.s2_rows             64            0.072        0.082            0.286         0.051
u_bank_control.address              64            0.072        0.138            0.984         0.001
u_scoreboard.table_entry            48            0.054        0.055            0.020         0.053
u_scoreboard.b0                     36            0.041        0.042            0.030         0.040
===============================  =====  ===============  ===========  ===============  ============

An ungated register has no enable signal to read, so its enable rate is estimated from its outputs. On random data a
loaded bit changes half the time, so the estimate is twice the mean rate at which a bit changes per cycle, and at
least the rate of the busiest bit. The saving is the group's clock-pin power times one minus that estimate. The CSV
lists all 190 ungated groups and both runs.

Candidate changes
-----------------

Largest first, with the saving on the workload and on the virus:

===========================================================================  ========  =====
Change                                                                       Workload  Virus
===========================================================================  ========  =====
Gate the write port's two slot registers (1,122 flops, enable about 0.23)       0.955  0.954
Gate the scoreboard's row register (768 flops, enable about 0.04)               0.834  0.851
Hold the scoreboard slots' D inputs still while no slot loads                   0.775  0.773
Meet the hold of the ``wr_`` inputs without the 1,255 hold buffers              0.270  0.405
Gate the other 187 ungated groups, each saving 0.06 mW at most                  1.136  1.028
===========================================================================  ========  =====

The scoreboard slots are behind gates that stay shut, but their D pins follow the shared data bus at about 2.6×10⁸
toggles per second. That D-pin internal power is nearly all of their 0.775 mW. The bus drivers in the scoreboard logic would
save some switching as well, which is not estimated. The hold buffer figure assumes the ``wr_`` inputs meet hold
by their budget or by a capture register, with no buffers left.

What was not measured
---------------------

The activity comes from a cycle-based simulation, so glitch power is not in any figure. The bank clock pins are an
estimate from the macro's Liberty model, which has no array behind it. The gating savings count only the flops' clock
pins. The leaf clock buffers and wires behind a new gate would save more, since the tree is not split by register
group here, and the new gates' own power, about 0.002 mW each at half enable, is not subtracted. The enable rates of
ungated registers are estimates from their outputs, not read from an enable. The unit split of combinational logic is
a rule of attribution, not a measurement. None of the candidate changes was tried in a layout run.
