Power breakdown of release 1.4
==============================

This run breaks down the standard-cell power of release 1.4's signed-off ECO layout (``4_eco_final``) and of
release 1.3's layout (``11_final``), with the spare cells in groups of their own. Every figure comes from a sign-off
power check at TT over the bench's power window, 3,000 ns of the workload and 2,398 ns of the virus, and the groups
add up to each standard-cell total exactly. Both releases were broken down on both runs. Release 1.4's figures come
from ``make signoff SIGNOFF_FLAGS=--record`` run from a clean checkout at commit ``a1367f4``, whose patch uses 58
spares, 4 of them flops. They replace an earlier breakdown of an ECO layout with 78 used spares, which was made on
the virus alone.

The 1,072 spare cells draw 0.081 mW in both releases and on both runs, which is 0.44% of the standard-cell power on
the workload and 0.39% on the virus. Nearly all of it is the clock pins of the 67 spare flops, which are clocked in
every cycle whether they are used or not. The 58 used spares draw 0.005 mW of it, 0.03% of the standard-cell power on
the workload and 0.02% on the virus.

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

Release 1.4's inputs are the outputs of ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at
``a1367f4``, which signed off both configurations with the verdict PASS. Its ECO sign-off wrote the virus's power
check into ``build/signoff/brunig_lcm_eco``, and its ``power-compare`` step wrote the workload's into
``build/signoff/brunig_lcm_eco_power/power_workload``. Set ``F`` to ``/var/cache/brunig-lcm/final``, the build folder
of that run, and ``WORK`` to an empty folder. Nothing was written into ``F``. The inputs were copied into ``WORK``
first::

   SO=$F/signoff/brunig_lcm_eco
   PW=$F/signoff/brunig_lcm_eco_power/power_workload
   for r in power_virus:$SO power_workload:$PW; do
      d=$WORK/${r%%:*}; s=${r#*:}
      mkdir -p $d/power $d/activity $d/layout $d/parasitics
      cp $s/report.json $d/
      cp $s/power/power.tcl $s/power/ports.sdc $s/power/macro0.lib $s/power/instances.tsv $s/power/power.log $d/power/
      cp $s/activity/activity.tcl $s/activity/run.log $d/activity/
      cp $s/layout/final.odb $d/layout/
      cp $s/parasitics/TT.spef $d/parasitics/
   done
   mkdir -p $WORK/eco
   cp $F/eco/4_eco_final.v $F/eco/4_eco_final.def $F/eco/2_eco_connect.used $WORK/eco/
   FLOW_DIR=flow HOLD_DEF=$WORK/eco/4_eco_final.def HOLD_PREFIX=hold HOLD_WR_MAX=1045 HOLD_ALL_MAX=2875 \
      openroad -threads 1 -exit scripts/hold_buffers.tcl > $WORK/hold_buffers.log
   python3 scripts/power_breakdown.py --power $WORK/power_workload --power $WORK/power_virus --write-tcl $WORK/sta
   cd $WORK/sta && openroad -no_splash -no_init -threads 1 -exit clock_pins_workload.tcl > clock_pins_workload.log
   cd $WORK/sta && openroad -no_splash -no_init -threads 1 -exit clock_pins_virus.tcl > clock_pins_virus.log
   python3 scripts/power_breakdown.py --power $WORK/power_workload --power $WORK/power_virus \
      --netlist $WORK/eco/4_eco_final.v --clock-pins $WORK/sta --hold-log $WORK/hold_buffers.log \
      --output $WORK/power_breakdown.csv

The copied DEF has the SHA-256 that both runs' ``report.json`` give for ``build/eco/4_eco_final.def``
(``cd6b8229...``), and the netlist was written by the same ECO stage. The two runs read the same database, and their
SPEFs differ in the date line alone. Each run's standard-cell total in the table below is its ``power_mw`` less its
``macro_power_mw`` in ``report.json``. The workload run's verdict is PARTIAL, because ``power-compare`` runs its
bench, placement, power and goals checks alone, and all four passed.

Each OpenSTA run of release 1.3 took 4.5 minutes and 2.1 GB at one thread. The two of release 1.4 ran side by side
at one thread each and took 5.7 minutes and 2.1 GB each. The script took 15 seconds and 0.9 GB on release 1.4, and a
second run wrote the same CSV.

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
up to the spares' own rows of the power table. On release 1.4 the script found 58 used spares, 4 of them flops, and
they are exactly the 58 cells of ``2_eco_connect.used``.

Groups of release 1.4
---------------------

Power is in mW. Totals include leakage, which is 0.036 mW for all standard cells together.

============================================  ======  ========  =========  ======  ========  =========  ======
Group                                          Cells   Workload                      Virus
--------------------------------------------  ------  ---------------------------  ---------------------------
\                                                     Internal  Switching  Total   Internal  Switching  Total
============================================  ======  ========  =========  ======  ========  =========  ======
Clock tree buffers and wires                     817     0.645      1.690   2.336     0.645      1.689   2.334
Clock gates                                       60     0.031      0.004   0.035     0.031      0.004   0.035
Flop clock pins                               16,888     4.057      0.000   4.057     4.051      0.000   4.051
Flops, data part                              16,888     2.813      1.710   4.529     3.184      1.927   5.116
Logic, read Benes (u_gather)                   6,839     0.682      1.182   1.873     0.843      1.529   2.380
Logic, write Benes (u_scatter)                 5,502     0.381      0.620   1.004     0.553      1.054   1.611
Logic, bank control (u_bank_control)           3,596     0.237      0.753   0.993     0.285      0.912   1.200
Logic, scoreboard (u_scoreboard)               2,639     0.130      0.733   0.864     0.147      0.778   0.926
Logic, bank input pins                         1,442     0.099      0.652   0.751     0.102      0.673   0.775
Logic, write port (u_write_port)               1,295     0.089      0.238   0.327     0.125      0.333   0.459
Logic, read data (u_read_data)                 4,167     0.073      0.237   0.312     0.073      0.236   0.311
Logic, write address (u_write_address)         3,611     0.093      0.212   0.310     0.169      0.331   0.506
Logic, read port (u_read_port)                   722     0.020      0.243   0.263     0.021      0.243   0.265
Logic, control, ring, bridge, tables, mbist   10,648     0.144      0.058   0.206     0.143      0.058   0.205
Logic, read address (u_read_address)           2,896     0.041      0.086   0.131     0.127      0.239   0.370
Logic, scan chains                             1,343     0.003      0.036   0.039     0.003      0.036   0.039
Logic, no endpoint                                 3     0.003      0.000   0.003     0.003      0.000   0.003
Logic, spare flops                                 1     0.000      0.000   0.000     0.000      0.000   0.000
Hold buffers, input port wr\_                    796     0.046      0.044   0.090     0.070      0.067   0.136
Hold buffers, bank input                         123     0.008      0.042   0.049     0.008      0.043   0.051
Hold buffers, register path within clk           135     0.003      0.002   0.005     0.003      0.002   0.006
Hold buffers, scan link between leaves           229     0.001      0.001   0.001     0.001      0.001   0.002
Hold buffers, seven other classes                 38     0.000      0.000   0.000     0.000      0.000   0.000
Spare cells, used                                 58     0.005      0.000   0.005     0.005      0.000   0.005
Spare cells, free flops                           63     0.076      0.000   0.076     0.076      0.000   0.076
Spare cells, free gates                          884     0.000      0.000   0.000     0.000      0.000   0.000
Spare cells, tie cells                            67     0.000      0.000   0.000     0.000      0.000   0.000
Standard cells                                           9.679      8.544  18.259    10.670     10.156  20.862
Bank clock pins, estimated                         8    21.520        n/a  21.520    21.520        n/a  21.520
============================================  ======  ========  =========  ======  ========  =========  ======

Cell counts in the logic rows are the shares of cells, rounded. The flop rows hold the design's 16,888 flops and no
spare. The bank clock pins are estimated as in ``11_power_breakdown.rst`` and are not in the standard-cell total.

The script reports::

   power-breakdown: clock network: 817 cells, 60 clock gates, 15949 of 16888 flops behind a gate, 67 spare flops
   power-breakdown: spare cells: 1072, 58 used (4 flops), 63 free flops, 884 free gates, 67 tie cells
   power-breakdown: hold classes differ from the hold buffer script in 0 buffers
   power-breakdown: workload: clock-pin run reproduces flop internal power within 0.000 nW
   power-breakdown: workload: standard cells 18.259 mW, groups sum to 18.259 mW
   power-breakdown: workload: spare cells 0.0810 mW in 1072 cells, spare groups sum to 0.0810 mW in 1072 cells, of it spare flop clock pins 0.0809 mW
   power-breakdown: virus: clock-pin run reproduces flop internal power within 0.000 nW
   power-breakdown: virus: standard cells 20.862 mW, groups sum to 20.862 mW
   power-breakdown: virus: spare cells 0.0810 mW in 1072 cells, spare groups sum to 0.0810 mW in 1072 cells, of it spare flop clock pins 0.0809 mW

Spare cells in both releases
----------------------------

Power is in mW. Release 1.3 has no used spare.

================================  ======  ==========  ==========  ======  ==========  ==========
Group                             1.3                             1.4
--------------------------------  ------------------------------  ------------------------------
\                                  Cells    Workload       Virus   Cells    Workload       Virus
================================  ======  ==========  ==========  ======  ==========  ==========
Spare cells, used                      0          --          --      58      0.0048      0.0048
Spare cells, free flops               67      0.0809      0.0809      63      0.0761      0.0761
Spare cells, free gates              938      0.0001      0.0001     884      0.0001      0.0001
Spare cells, tie cells                67      0.0000      0.0000      67      0.0000      0.0000
Spare cells in all                 1,072      0.0810      0.0810   1,072      0.0810      0.0810
of it spare flop clock pins           67      0.0809      0.0809      67      0.0809      0.0809
Standard cells                               18.256      20.858              18.259      20.862
Share of used spares                             --          --               0.03%       0.02%
Share of free spares and ties                 0.44%       0.39%               0.42%       0.36%
Share of all spares                           0.44%       0.39%               0.44%       0.39%
================================  ======  ==========  ==========  ======  ==========  ==========

The shares are of each run's standard-cell power. Each spare flop's clock pins draw 1.21 uW on either run.
``13_spare_cells.rst`` estimated 1.11 uW from release 1.1's ungated flops, and 0.07 mW for all 67, where 0.081 mW was
measured. The free gates and tie cells draw leakage alone, 0.07 uW together.

In release 1.4 the 4 used flops and 54 used gates draw 4.84 uW on either run. The flops' clock pins draw 4.83 uW of
it, and the used gates draw 0.004 uW on the workload and 0.005 uW on the virus. The used spares do not switch in the
workload's window and switch 0.0005 uW on the virus. So the spare cells draw 80.974 uW on the workload and 80.975 uW
on the virus, against release 1.3's 80.968 uW on both.

Release 1.4 draws 2.8 uW more than release 1.3 on the workload and 3.7 uW more on the virus. The spares' part of it
is 0.006 uW on the workload and 0.007 uW on the virus. No cell changed its master between the two power tables. The
four largest rises are in the same cells on both runs, and their output nets carry more capacitance in release 1.4's
TT SPEF than in release 1.3's.

============================  ============================  ==========  ==========  ==================
Cell                          Output net                    Rise,       Rise,       Added capacitance
                                                            workload    virus
============================  ============================  ==========  ==========  ==================
``clkbuf_2_0__f_clk``         ``clknet_2_0__f_clk``         0.92 uW     0.92 uW     1.84 fF
``clkbuf_leaf_75_clk``        ``clknet_leaf_75_clk``        0.41 uW     0.41 uW     0.83 fF
``clkbuf_leaf_4__017426_``    ``clknet_leaf_4__017426_``    0.23 uW     0.23 uW     0.91 fF
``remap13466``                ``net3598``                   0.22 uW     0.22 uW     0.92 fF
============================  ============================  ==========  ==========  ==================

None of the four nets is in ``2_eco_connect.touched``. The ECO's wires near them were not traced.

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
0.000 nW, as did release 1.4's run on both the workload and the virus.

What was not run
----------------

Release 1.4's sign-off outputs other than its two power checks were not read, and its verdicts are taken from the
``report.json`` files of its two configurations and of the workload run. Glitch power is not in any figure, because
the activity comes from a cycle-based simulation. The logic rows rest on the same rule of attribution as release
1.1's breakdown. The capacitance rises of the four nets above were read from the two SPEFs and were not traced to a
wire. The bad inputs above were run by hand on release 1.3's files and were not repeated on release 1.4's.
``scripts/scripts_fails.sh`` has no case for the breakdown, because it needs a sign-off power folder.
