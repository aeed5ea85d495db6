Power breakdown of release 1.4
==============================

This run breaks down the standard-cell power of release 1.4's ECO layout (``4_eco_final``) and of release 1.3's
layout (``11_final``), with the spare cells in groups of their own. Every figure comes from a sign-off power check at
TT over the bench's power window, 3,000 ns of the workload and 2,398 ns of the virus, and the groups add up to each
standard-cell total exactly. Release 1.3 was broken down on both runs. Release 1.4 was broken down on the virus
alone, because its workload run did not exist when this record was written.

The 1,072 spare cells draw 0.081 mW in both releases and on both runs, which is 0.44% of release 1.3's 18.256 mW on
the workload and 0.39% of release 1.4's 20.862 mW on the virus. Nearly all of it is the clock pins of the 67 spare
flops, which are clocked in every cycle whether they are used or not.

Commands
--------

The script names a run after its folder, less a leading ``power_``, so each power check folder was given to it under
the name ``power_virus`` or ``power_workload``. Paths that the sign-off's power script names inside its own folder
are read from the given folder, so a copy serves as well as the original.

For release 1.3, set ``SO`` to ``/var/cache/brunig-lcm/rel13b/signoff``, ``FLOW`` to
``/var/cache/brunig-lcm/rel13b/flow`` and ``WORK`` to an empty folder::

   ln -s $SO/brunig_lcm $WORK/power_virus
   ln -s $SO/power_workload $WORK/power_workload
   FLOW_DIR=flow HOLD_DEF=$FLOW/11_final.def HOLD_PREFIX=hold HOLD_WR_MAX=1045 HOLD_ALL_MAX=2875 \
      openroad -threads 1 -exit scripts/hold_buffers.tcl > $WORK/hold_buffers.log
   python3 scripts/power_breakdown.py --power $WORK/power_workload --power $WORK/power_virus --write-tcl $WORK/sta
   cd $WORK/sta && openroad -no_splash -no_init -threads 1 -exit clock_pins_workload.tcl > clock_pins_workload.log
   cd $WORK/sta && openroad -no_splash -no_init -threads 1 -exit clock_pins_virus.tcl > clock_pins_virus.log
   python3 scripts/power_breakdown.py --power $WORK/power_workload --power $WORK/power_virus \
      --netlist $FLOW/11_final.v --clock-pins $WORK/sta --hold-log $WORK/hold_buffers.log \
      --output $WORK/power_breakdown.csv

For release 1.4, set ``SO`` to ``/var/cache/brunig-lcm/build/signoff/brunig_lcm_eco`` and ``ECO`` to
``/var/cache/brunig-lcm/build/eco``. The ECO build is rewritten by later runs, so the inputs were copied into
``WORK`` as soon as the sign-off had written its ``report.json``::

   mkdir -p $WORK/power_virus/power $WORK/power_virus/activity $WORK/power_virus/layout $WORK/power_virus/parasitics
   cp $SO/report.json $WORK/power_virus/
   cp $SO/power/power.tcl $SO/power/ports.sdc $SO/power/macro0.lib $SO/power/instances.tsv $WORK/power_virus/power/
   cp $SO/activity/activity.tcl $WORK/power_virus/activity/
   cp $SO/layout/final.odb $WORK/power_virus/layout/
   cp $SO/parasitics/TT.spef $WORK/power_virus/parasitics/
   cp $ECO/4_eco_final.v $ECO/4_eco_final.def $ECO/2_eco_connect.used $WORK/

The copied DEF has the SHA-256 that the sign-off's ``report.json`` gives for ``build/eco/4_eco_final.def``
(``fea2f50e...``), and the netlist was written by the same ECO stage. The hold buffer sort, the clock-pin run and the
script then ran as for release 1.3, on ``$WORK/4_eco_final.def``, ``$WORK/4_eco_final.v`` and the virus folder alone.

Each OpenSTA run took 4.5 minutes and 2.1 GB at one thread, and the script takes 10 seconds.

How spares were grouped
-----------------------

A cell is a spare when its name is ``spare_<island>_<type>_<n>``, with a type of ``inv``, ``nand2``, ``nor2``,
``aoi21``, ``oai21`` or ``flop``, and ``spare_<island>_tie`` is its island's tie cell. A spare is used when an input
other than its clock pin is on a net other than its island's tie net ``spare_<island>_low``, or when its output is on
a net. Every other spare is free. The spares leave the clock, flop, logic and hold groups and form four groups:

* used spares, flops and gates together
* free spare flops
* free spare gates
* tie cells

A spare flop keeps its whole power in its spare group, with its clock-pin part from the same OpenSTA run as every
other flop. The clock-pin part is reported beside the group. The D pin of a spare flop is an endpoint of its own
(``spare flops``), so logic outside the spares that reaches a used spare flop forms a logic row of that name.

The script stops with an error when a spare of the power table is not a spare of the netlist, when a spare name has
another form, when an island has no tie cell or its tie net has another driver, and when the spare groups do not add
up to the spares' own rows of the power table. On release 1.4 the script found 78 used spares, exactly the cells of
``2_eco_connect.used``.

Groups of release 1.4
---------------------

Power is in mW, on the virus. Totals include leakage.

============================================  ======  ========  =========  ======
Group                                          Cells  Internal  Switching  Total
============================================  ======  ========  =========  ======
Clock tree buffers and wires                     817     0.645      1.689   2.334
Clock gates                                       60     0.031      0.004   0.035
Flop clock pins                               16,888     4.051      0.000   4.051
Flops, data part                              16,888     3.184      1.927   5.116
Logic, read Benes (u_gather)                   6,839     0.843      1.529   2.380
Logic, write Benes (u_scatter)                 5,502     0.553      1.054   1.611
Logic, bank control (u_bank_control)           3,596     0.285      0.912   1.200
Logic, scoreboard (u_scoreboard)               2,639     0.147      0.779   0.927
Logic, bank input pins                         1,442     0.102      0.673   0.775
Logic, write address (u_write_address)         3,611     0.169      0.331   0.506
Logic, write port (u_write_port)               1,295     0.125      0.333   0.459
Logic, read address (u_read_address)           2,896     0.127      0.239   0.370
Logic, read data (u_read_data)                 4,167     0.073      0.236   0.311
Logic, read port (u_read_port)                   722     0.021      0.243   0.265
Logic, control, ring, bridge, tables, mbist   10,648     0.143      0.058   0.205
Logic, scan chains                             1,343     0.003      0.036   0.039
Logic, no endpoint                                 3     0.003      0.000   0.003
Logic, spare flops                                 1     0.000      0.000   0.000
Hold buffers, input port wr\_                    796     0.070      0.067   0.136
Hold buffers, bank input                         123     0.008      0.043   0.051
Hold buffers, register path within clk           135     0.003      0.002   0.006
Hold buffers, scan link between leaves           229     0.001      0.001   0.002
Hold buffers, seven other classes                 38     0.000      0.000   0.000
Spare cells, used                                 78     0.010      0.000   0.010
Spare cells, free flops                           59     0.071      0.000   0.071
Spare cells, free gates                          868     0.000      0.000   0.000
Spare cells, tie cells                            67     0.000      0.000   0.000
Standard cells                                          10.670     10.157  20.862
Bank clock pins, estimated                         8    21.520        n/a  21.520
============================================  ======  ========  =========  ======

Cell counts in the logic rows are the shares of cells, rounded. The flop rows hold the design's 16,888 flops and no
spare. The bank clock pins are estimated as in ``11_power_breakdown.rst`` and are not in the standard-cell total.

The script reports::

   power-breakdown: clock network: 817 cells, 60 clock gates, 15949 of 16888 flops behind a gate, 67 spare flops
   power-breakdown: spare cells: 1072, 78 used (8 flops), 59 free flops, 868 free gates, 67 tie cells
   power-breakdown: hold classes differ from the hold buffer script in 0 buffers
   power-breakdown: virus: clock-pin run reproduces flop internal power within 0.000 nW
   power-breakdown: virus: standard cells 20.862 mW, groups sum to 20.862 mW
   power-breakdown: virus: spare cells 0.0810 mW in 1072 cells, spare groups sum to 0.0810 mW in 1072 cells, of it spare flop clock pins 0.0809 mW

Spare cells in both releases
----------------------------

Power is in mW. Release 1.3 has no used spare, and release 1.4's workload was not run.

================================  ======  ==========  ==========  ======  ==========
Group                             1.3                             1.4
--------------------------------  ------------------------------  ------------------
\                                  Cells    Workload       Virus   Cells       Virus
================================  ======  ==========  ==========  ======  ==========
Spare cells, used                      0          --          --      78      0.0097
Spare cells, free flops               67      0.0809      0.0809      59      0.0712
Spare cells, free gates              938      0.0001      0.0001     868      0.0001
Spare cells, tie cells                67      0.0000      0.0000      67      0.0000
Spare cells in all                 1,072      0.0810      0.0810   1,072      0.0810
of it spare flop clock pins           67      0.0809      0.0809      67      0.0809
Standard cells                               18.256      20.858               20.862
Spare share of standard cells                 0.44%       0.39%                0.39%
================================  ======  ==========  ==========  ======  ==========

Each spare flop's clock pins draw 1.21 uW on either run. ``13_spare_cells.rst`` estimated 1.11 uW from release 1.1's
ungated flops, and 0.07 mW for all 67, where 0.081 mW was measured. The free gates and tie cells draw leakage alone,
0.07 uW together. In release 1.4 the eight used flops and 70 used gates draw 0.0097 mW, nearly all of it in the flops'
clock pins, and the used gates draw 0.007 uW. The used spares switch 0.0005 uW on the virus, so the spare cells draw
80.98 uW against release 1.3's 80.97 uW.

Release 1.4 draws 4.0 uW more than release 1.3 on the virus, all of it outside the spares. The largest rises are in
the clock leaf buffers ``clkbuf_leaf_75_clk``, ``clkbuf_leaf_73_clk`` and ``clkbuf_leaf_64_clk`` (0.62, 0.44 and 0.20
uW), whose nets carry 1.2, 0.9 and 0.4 fF more capacitance in release 1.4's SPEF. The ECO's wires were not traced
further. No cell changed its master between the two power tables.

Checks of the script
--------------------

Each check was run once on a bad input made from release 1.3's files, and each failed as it should. The power
tables were copies of the workload's, in folders whose names give the run its name.

===============================================  ================================================================
Input                                            Message after ``power-breakdown: error:``
===============================================  ================================================================
netlist without ``spare_5_inv_0``                ``workload: 1 spare cells of the power table are not spares of
                                                 the netlist, first spare_5_inv_0``
netlist without ``spare_7_tie``                  ``spare island 7 has no tie cell spare_7_tie``
``spare_5_flop_0`` total raised by 1 uW          ``workload_spare: spare groups do not add up to the spare cells``
``clkbuf_leaf_75_clk`` total raised by 1 uW      ``workload_sum: groups do not add up to the standard-cell total``
===============================================  ================================================================

A netlist with one input of ``spare_5_nand2_0`` and the D pin of ``spare_5_flop_0`` moved to island 6's tie net and
the output of ``spare_5_inv_1`` put on a net gave 3 used spares (1 flop), as the rule says.

Release 1.3's run reproduced ``make hold-buffers`` in all 11 classes and the sign-off's flop internal power within
0.000 nW, as did release 1.4's virus run.

What was not run
----------------

Release 1.4's workload was not broken down. Its power check (``build/signoff/brunig_lcm_eco_power/power_workload``,
written by ``make power-compare``) had not been written 45 minutes after the virus run's ``report.json``. The ECO build was rewritten after the
sign-off, so a later workload run has to be checked against the DEF hash above before it is set beside these figures.
The ECO's sign-off itself ended with the verdict FAIL, on the crossings and electrical checks. Its power check passed,
and only that check's outputs were read here. Glitch power is not in any figure, because the activity comes from a
cycle-based simulation. The logic rows rest on the same rule of attribution as release 1.1's breakdown. The bad inputs
above were run by hand, and ``scripts/scripts_fails.sh`` has no case for the breakdown, because it needs a sign-off
power folder.
