Power breakdown of release 1.5
==============================

Release 1.5 is the 1.2 GHz speed grade of Brunig-LCM, signed off at 1.2 GHz and at 1.0 GHz on one routed database.
This run breaks down the standard-cell power of its layout, run 39 of the layout runs, rebuilt by ``make signoff`` at
commit ``dc858e6``, on the sustained workload and on the power virus. It sets the figures against release 1.4, which
drew 18.26 mW on the workload and 20.86 mW on the virus at 1.0 GHz, group by group, and splits the extra power into
frequency, threshold voltage, buffers, the clock tree and the changes that remain.

The 1.2 GHz figures come from the sign-off's power checks at TT over the bench's power window, 2,502 ns of the
workload and 2,000 ns of the virus, and the groups add up to each standard-cell total. That ``make signoff`` stopped
before the 1.0 GHz grade (see What was not run), and no 1.0 GHz power check of run 39 exists. The 1.0 GHz figures
below are estimates from the 1.2 GHz checks, with the internal and switching power of each group scaled by the ratio
of the periods, 0.833, and its leakage kept.

Standard-cell totals
--------------------

Power is in mW. A measured total is ``power_mw`` less ``macro_power_mw`` in the run's ``report.json``. The sign-off
reported::

   power-compare: test=workload: 83.207 mW in all, 56.890 mW in macros, 26.317 mW in standard cells
   power-compare: test=virus: 86.414 mW in all, 56.869 mW in macros, 29.544 mW in standard cells

==============================  ========  =======  ======  ========  =======  ======
Release and clock               Workload                   Virus
------------------------------  -------------------------  -------------------------
\                               Dynamic   Leakage  Total   Dynamic   Leakage  Total
==============================  ========  =======  ======  ========  =======  ======
1.4 at 1.0 GHz (run 26)           18.223    0.036  18.259    20.827    0.035  20.862
1.5 at 1.0 GHz, estimated         21.823    0.119  21.942    24.512    0.118  24.630
1.5 at 1.2 GHz (run 39)           26.198    0.119  26.317    29.426    0.118  29.544
==============================  ========  =======  ======  ========  =======  ======

At 1.2 GHz release 1.5 draws 8.06 mW (44%) more than release 1.4 on the workload and 8.68 mW (42%) more on the virus.
At 1.0 GHz the estimate is 3.68 mW (20%) and 3.77 mW (18%) more. Leakage rose from 0.036 to 0.119 mW, of which SLVT
cells leak 0.101 mW. The virus draws 1.12 times the workload, against 1.14 times in release 1.4.

Extra power by cause
--------------------

The extra of release 1.5 at 1.2 GHz (run 39) over release 1.4 at 1.0 GHz (run 26), in mW, is split as below. The
frequency line is the step from 1.0 to 1.2 GHz, and the other lines are changes at 1.0 GHz. Each line is computed as
the next section explains. The last one is what remains, and each column adds up to the extra.

============================================  ========  =====  ========  =====
Cause                                         Workload         Virus
--------------------------------------------  ---------------  ---------------
\                                             mW        Share  mW        Share
============================================  ========  =====  ========  =====
Frequency, 1.0 to 1.2 GHz                        4.375    54%     4.914    57%
Threshold voltage, other LVT and SLVT cells      0.233     3%     0.269     3%
Hold buffers, 1,651 against 1,321                0.139     2%     0.227     3%
Repair buffers, 5,519 against 4,923              1.175    15%     1.249    14%
Clock tree of SLVT buffers                       0.506     6%     0.505     6%
Other changes, most of it the write Benes        1.630    20%     1.518    17%
Extra at 1.2 GHz                                 8.058   100%     8.682   100%
============================================  ========  =====  ========  =====

How each share was computed
---------------------------

**Frequency.** The bench offers the same workload per clock cycle at both grades (1,000 vectors per thousand cycles).
With the same activity per cycle, each toggle rate of the core domain at 1.2 GHz is 1/0.833 times its rate at 1.0 GHz,
and the duties stay. Internal and switching power are linear in the toggle rate, and leakage depends on the duties
alone. The frequency share is 0.167 times the dynamic power at 1.2 GHz, the difference between the measured 1.2 GHz
total and the 1.0 GHz estimate. It rests on the activity per cycle being equal at both grades, which was not measured
on run 39. The ring clock runs at 250 MHz at both grades. Its 71 flops and 6 tree cells draw 0.037 mW at 1.2 GHz, and
scaling them with the rest overstates the share by about 0.006 mW.

**Threshold voltage.** A second OpenSTA run for each of the workload and the virus gave the LVT and SLVT cells outside
the clock network and the buffers their RVT masters (``replace_cell``), set the sign-off's activity again on all pins,
and wrote each cell's power. The share is the difference between the two runs' standard-cell totals on release 1.5
less the same difference on release 1.4. The cells given RVT are 4,122 SLVT and 8,976 LVT cells on release 1.5, 161 of
them LVT flops, and 1,492 SLVT and 4,885 LVT cells on release 1.4. At 1.0 GHz they draw 0.348 mW on the workload and
0.421 mW on the virus over RVT, with the internal and switching parts scaled as above, against 0.115 and 0.152 mW in
release 1.4. Of the 0.348 mW, 0.238 mW is internal power, 0.051 mW leakage and 0.058 mW switching of the nets that
reach their larger input pins. At 1.2 GHz the runs measured 0.408 and 0.494 mW. The figure keeps the activity and the
parasitics of run 39. It is the price of the faster cells at equal function, not the power of a layout built of RVT
cells, which would not meet 833 ps. The SLVT and LVT cells of the clock tree and of the repair buffers are counted in
the lines of those groups.

**Buffers.** The hold buffer share is the difference of the hold buffer rows, 0.284 mW at 1.0 GHz against 0.145 mW on
the workload and 0.422 against 0.195 mW on the virus. The ``wr_`` class, 1,143 RVT ``BUFx2`` and ``BUFx4`` against 796
buffers that were mostly delay cells, adds 0.165 and 0.249 mW, and the bank input class fell from 123 to 93 buffers
and from 0.049 to 0.016 mW. Repair buffers are the buffers and inverters that repair inserted outside the clock tree
(``rebuffer``, ``input`` and ``load_slew`` by name), which the group table spreads over the logic rows. Release 1.5
has 5,519 of them, 2,228 SLVT and 613 LVT, against 4,923 with 491 SLVT and 470 LVT, and they draw 3.056 mW at 1.0 GHz
against 1.881 mW on the workload and 3.748 against 2.499 mW on the virus. Of the rise, 0.25 and 0.30 mW is their
internal power and leakage. The rest, 0.93 and 0.95 mW, is switching of the nets that they drive, part of which
another cell would drive without them. The repair buffer line is an upper bound on what the buffers cost, and their
internal power and leakage is a lower bound. The write Benes network holds 0.90 mW of the rise on either run.

**Clock tree.** The share is the difference of the clock tree and clock gate rows. The tree of 738 cells, all SLVT but
the ring clock mux's select inverter, draws 2.842 mW at 1.0 GHz against 2.336 mW for release 1.4's 817 cells, all RVT
but the ring clock mux. Internal power rose by 0.186 mW, switching of the clock wires and sink pins by 0.293 mW and
leakage by 0.027 mW. The clock gates draw 0.035 mW in both. Why the tree's switching rose was not traced.

**Other changes.** What remains is 1.63 mW on the workload and 1.52 mW on the virus, and the write Benes network
(``u_scatter``) holds most of it. Since ``24b95ab`` its three clock gates open when the stage before holds a write,
and each register keeps its word at its D pins. On both runs the gates open in each cycle (``GCLK/CLK`` 1.000 against
0.500 in release 1.4). The network's 1,536 flops draw 0.40 mW more at 1.0 GHz on the workload and 0.29 mW more on the
virus. Their clock pins alone draw 1.68 mW, and gates open in half the cycles would pass about half of that. Its logic
grew from 5,502 to 8,997 cells and draws 2.985 mW against 1.004 mW on the workload and 3.704 against 1.611 mW on the
virus. Less its repair buffers and its LVT and SLVT cells, counted above, the rise is about 1.0 mW and 1.1 mW. No
other logic or hold buffer group moves by more than 0.3 mW at 1.0 GHz. Over all flops, the clock pins rise by 0.86 mW
and the data part falls by 0.53 mW on the workload and 0.63 mW on the virus.

Groups at 1.2 GHz
-----------------

Power is in mW, measured on run 39. Totals include leakage, 0.119 mW on the workload and 0.118 mW on the virus.

============================================  ======  ========  =========  ======  ========  =========  ======
Group                                          Cells   Workload                      Virus
--------------------------------------------  ------  ---------------------------  ---------------------------
\                                                     Internal  Switching  Total   Internal  Switching  Total
============================================  ======  ========  =========  ======  ========  =========  ======
Clock tree buffers and wires                     738     0.998      2.381   3.407     0.997      2.378   3.403
Clock gates                                       60     0.036      0.006   0.042     0.036      0.006   0.042
Flop clock pins                               16,898     5.901      0.000   5.901     5.891      0.000   5.891
Flops, data part                              16,898     3.312      1.481   4.799     3.745      1.629   5.379
Logic, write Benes (u_scatter)                 8,997     1.225      2.340   3.581     1.489      2.939   4.443
Logic, read Benes (u_gather)                   7,008     0.885      1.535   2.436     1.080      1.932   3.029
Logic, bank control (u_bank_control)           3,488     0.300      0.932   1.237     0.361      1.114   1.480
Logic, bank input pins                         1,504     0.135      0.961   1.096     0.139      0.992   1.131
Logic, scoreboard (u_scoreboard)               2,391     0.141      0.859   1.001     0.155      0.910   1.065
Logic, read data (u_read_data)                 4,357     0.276      0.440   0.722     0.275      0.427   0.708
Logic, write port (u_write_port)               1,169     0.165      0.256   0.426     0.235      0.358   0.597
Logic, write address (u_write_address)         3,354     0.116      0.267   0.397     0.210      0.397   0.621
Logic, read port (u_read_port)                   689     0.041      0.317   0.358     0.043      0.318   0.361
Logic, control, ring, bridge, tables, mbist   10,505     0.182      0.067   0.257     0.181      0.067   0.256
Logic, read address (u_read_address)           3,091     0.053      0.109   0.176     0.177      0.296   0.487
Logic, scan chains                             1,355     0.003      0.038   0.041     0.004      0.042   0.046
Logic, no endpoint                                 1     0.000      0.000   0.000     0.000      0.000   0.000
Hold buffers, input port wr\_                  1,143     0.235      0.071   0.307     0.354      0.108   0.462
Hold buffers, bank input                          93     0.014      0.005   0.019     0.014      0.005   0.019
Hold buffers, register path within clk           154     0.009      0.003   0.012     0.013      0.004   0.017
Hold buffers, scan link between leaves           208     0.003      0.001   0.004     0.004      0.001   0.005
Hold buffers, six other classes                   53     0.000      0.000   0.001     0.003      0.001   0.005
Spare cells, free flops                           67     0.097      0.000   0.097     0.097      0.000   0.097
Spare cells, free gates and tie cells          1,005     0.000      0.000   0.000     0.000      0.000   0.000
Standard cells                                          14.129     12.069  26.317    15.502     13.925  29.544
Bank clock pins, estimated                         8    25.803        n/a  25.803    25.802        n/a  25.802
============================================  ======  ========  =========  ======  ========  =========  ======

Cell counts in the logic rows are the shares of cells, rounded. The bank clock pins are estimated as in Power
breakdown of release 1.1 and are not in the standard-cell total. No spare cell is used in release 1.5. The script
reports::

   power-breakdown: clock network: 738 cells, 60 clock gates, 15949 of 16898 flops behind a gate, 67 spare flops
   power-breakdown: 5519 repair buffers, 13098 LVT and SLVT cells outside the clock network and the buffers
   power-breakdown: hold classes differ from the hold buffer script in 0 buffers
   power-breakdown: workload: clock-pin run reproduces flop internal power within 0.000 nW
   power-breakdown: workload: standard cells 26.317 mW, groups sum to 26.317 mW
   power-breakdown: workload: at RVT the standard cells draw 25.910 mW, 0.407 mW less
   power-breakdown: virus: clock-pin run reproduces flop internal power within 0.000 nW
   power-breakdown: virus: standard cells 29.544 mW, groups sum to 29.544 mW
   power-breakdown: virus: at RVT the standard cells draw 29.050 mW, 0.495 mW less

Against release 1.4
-------------------

Total power by group in mW. Release 1.4's figures are those of Power breakdown of release 1.4. Release 1.5's at 1.0
GHz are the estimates, and its groups add up to 21.940 and 24.630 mW, which differ from the totals above by rounding.

============================================  ======  ======  =======  =======  =======  =======  =======  =======
Group                                         Cells           Workload                   Virus
--------------------------------------------  --------------  -------------------------  -------------------------
\                                                1.4     1.5      1.4      1.5      1.5      1.4      1.5      1.5
\                                                             1.0 GHz  1.0 GHz  1.2 GHz  1.0 GHz  1.0 GHz  1.2 GHz
============================================  ======  ======  =======  =======  =======  =======  =======  =======
Clock tree buffers and wires                     817     738    2.336    2.842    3.407    2.334    2.839    3.403
Clock gates                                       60      60    0.035    0.035    0.042    0.035    0.035    0.042
Flop clock pins                               16,888  16,898    4.057    4.916    5.901    4.051    4.907    5.891
Flops, data part                              16,888  16,898    4.529    3.998    4.799    5.116    4.482    5.379
Logic, write Benes (u_scatter)                 5,502   8,997    1.004    2.985    3.581    1.611    3.704    4.443
Logic, read Benes (u_gather)                   6,839   7,008    1.873    2.032    2.436    2.380    2.525    3.029
Logic, bank control (u_bank_control)           3,596   3,488    0.993    1.031    1.237    1.200    1.234    1.480
Logic, bank input pins                         1,442   1,504    0.751    0.913    1.096    0.775    0.942    1.131
Logic, scoreboard (u_scoreboard)               2,639   2,391    0.864    0.834    1.001    0.926    0.888    1.065
Logic, read data (u_read_data)                 4,167   4,357    0.312    0.602    0.722    0.311    0.590    0.708
Logic, write port (u_write_port)               1,295   1,169    0.327    0.355    0.426    0.459    0.499    0.597
Logic, write address (u_write_address)         3,611   3,354    0.310    0.333    0.397    0.506    0.520    0.621
Logic, read port (u_read_port)                   722     689    0.263    0.299    0.358    0.265    0.301    0.361
Logic, control, ring, bridge, tables, mbist   10,648  10,505    0.206    0.216    0.257    0.205    0.215    0.256
Logic, read address (u_read_address)           2,896   3,091    0.131    0.148    0.176    0.370    0.407    0.487
Logic, scan chains                             1,343   1,355    0.039    0.034    0.041    0.039    0.039    0.046
Logic, no endpoint or spare flops                  4       1    0.003    0.000    0.000    0.003    0.000    0.000
Hold buffers, input port wr\_                    796   1,143    0.090    0.255    0.307    0.136    0.385    0.462
Hold buffers, bank input                         123      93    0.049    0.016    0.019    0.051    0.016    0.019
Hold buffers, register path within clk           135     154    0.005    0.010    0.012    0.006    0.014    0.017
Hold buffers, scan link between leaves           229     208    0.001    0.003    0.004    0.002    0.004    0.005
Hold buffers, other classes                       38      53    0.000    0.000    0.001    0.000    0.003    0.005
Spare cells                                    1,072   1,072    0.081    0.081    0.097    0.081    0.081    0.097
Standard cells                                                 18.259   21.942   26.317   20.862   24.630   29.544
============================================  ======  ======  =======  =======  =======  =======  =======  =======

Release 1.5 has 68,329 standard cells, 7,087 of them SLVT (10.4%) and 9,589 LVT (14.0%), against 64,863 with 1,984
SLVT (3.1%) and 5,355 LVT in release 1.4. The SLVT cells are 737 clock tree buffers, 2,228 repair buffers and 4,122
other cells, and they draw 6.838 mW on the workload at 1.2 GHz.

Commands
--------

The script names a run after its folder, less a leading ``power_``. Paths that the sign-off's power script names
inside its own folder are read from the given folder, so a copy serves as well as the original. With ``--netlist``,
``--write-tcl`` also writes the OpenSTA scripts of the RVT estimate and the list of cells that they change, and
``--rvt`` reads their tables.

Set ``F`` to ``/var/cache/brunig-lcm/final15``, the build folder of ``make signoff SIGNOFF_FLAGS=--record`` at
``dc858e6``, and ``WORK`` to an empty folder. Nothing was written into ``F``. The inputs were copied into ``WORK`` as
soon as each was complete, and the later steps read the copies::

   mkdir -p $WORK/flow
   cp $F/flow/11_final.def $F/flow/11_final.v $WORK/flow/
   SO=$F/signoff/brunig_lcm_1200mhz
   PW=$F/signoff/1200mhz/power_workload
   for r in power_virus:$SO power_workload:$PW; do
      d=$WORK/1200mhz/${r%%:*}; s=${r#*:}
      mkdir -p $d/power $d/activity $d/layout $d/parasitics
      cp $s/report.json $d/
      cp $s/power/power.tcl $s/power/ports.sdc $s/power/macro0.lib $s/power/instances.tsv $s/power/power.log $d/power/
      cp $s/activity/activity.tcl $s/activity/run.log $d/activity/
      cp $s/layout/final.odb $d/layout/
      cp $s/parasitics/TT.spef $d/parasitics/
   done
   G=$WORK/1200mhz
   FLOW_DIR=flow HOLD_DEF=$WORK/flow/11_final.def HOLD_PREFIX=hold HOLD_WR_MAX=1234 HOLD_ALL_MAX=2875 \
      openroad -threads 1 -exit scripts/hold_buffers.tcl > $WORK/hold_buffers.log
   python3 scripts/power_breakdown.py --power $G/power_workload --power $G/power_virus \
      --netlist $WORK/flow/11_final.v --write-tcl $G/sta
   cd $G/sta && openroad -no_splash -no_init -threads 1 -exit clock_pins_workload.tcl > clock_pins_workload.log
   cd $G/sta && openroad -no_splash -no_init -threads 1 -exit clock_pins_virus.tcl > clock_pins_virus.log
   cd $G/sta && openroad -no_splash -no_init -threads 1 -exit rvt_workload.tcl > rvt_workload.log
   cd $G/sta && openroad -no_splash -no_init -threads 1 -exit rvt_virus.tcl > rvt_virus.log
   python3 scripts/power_breakdown.py --power $G/power_workload --power $G/power_virus \
      --netlist $WORK/flow/11_final.v --clock-pins $G/sta --rvt $G/sta --hold-log $WORK/hold_buffers.log \
      --output $G/power_breakdown.csv

The copied DEF has the SHA-256 that both runs' ``report.json`` give for ``build/flow/11_final.def`` (``9ba8eef6...``),
and the netlist was written by the same final stage. The two runs read the same database, and their SPEFs differ in
the date line alone. The virus run's verdict is PASS. The workload run's is PARTIAL, because ``power-compare`` runs
its bench, placement, power and goals checks alone, and all four passed.

Release 1.4 was read in place from its build folder, which Power breakdown of release 1.4 names. Set ``R`` to
``/var/cache/brunig-lcm/final`` and ``WORK4`` to an empty folder. Its clock pins were not run again, and its flop rows
above are those of that record::

   ln -s $R/signoff/brunig_lcm_eco $WORK4/power_virus
   ln -s $R/signoff/brunig_lcm_eco_power/power_workload $WORK4/power_workload
   FLOW_DIR=flow HOLD_DEF=$R/eco/4_eco_final.def HOLD_PREFIX=hold HOLD_WR_MAX=1045 HOLD_ALL_MAX=2875 \
      openroad -threads 1 -exit scripts/hold_buffers.tcl > $WORK4/hold_buffers.log
   python3 scripts/power_breakdown.py --power $WORK4/power_workload --power $WORK4/power_virus \
      --netlist $R/eco/4_eco_final.v --write-tcl $WORK4/sta
   cd $WORK4/sta && openroad -no_splash -no_init -threads 1 -exit rvt_workload.tcl > rvt_workload.log
   cd $WORK4/sta && openroad -no_splash -no_init -threads 1 -exit rvt_virus.tcl > rvt_virus.log
   python3 scripts/power_breakdown.py --power $WORK4/power_workload --power $WORK4/power_virus \
      --netlist $R/eco/4_eco_final.v --rvt $WORK4/sta --hold-log $WORK4/hold_buffers.log \
      --output $WORK4/power_breakdown.csv

The 1.0 GHz estimates were computed from ``$G/power_breakdown.csv`` as each group's ``internal_mw`` and
``switching_mw`` times 0.833 plus its ``leakage_mw``, and the same for the repair buffers and the RVT rows.

Each OpenSTA run took 5.0 to 5.8 minutes and 2.1 to 2.2 GB at one thread, at most two at a time. The script took 12
seconds, and a second run wrote the same CSV. Release 1.4's groups came out as in its record, to the last digit.

Checks of the script
--------------------

The RVT estimate starts by reproducing the sign-off. Before the swap, each OpenSTA run summed the standard cells to
the sign-off's total (26.317 and 29.544 mW on release 1.5, 18.259 and 20.862 mW on release 1.4). The script stops with
an error when a listed cell is not at RVT in the estimate, when a cell that was not listed changed its master, when a
cell that draws power is missing from the estimate and when the differences do not add up to the two totals. Each of
the first three was run once on a bad copy of release 1.4's workload table, and each failed as it should.

===============================================  ================================================================
Input                                            Message after ``power-breakdown: error:``
===============================================  ================================================================
``_056945_`` given back its SLVT master          ``workload: 1 listed cells are not at RVT in the estimate, first
                                                 _056945_``
``rebuffer10488`` given an LVT master            ``workload: 1 cells changed master in the estimate without being
                                                 listed, first rebuffer10488``
``clkbuf_leaf_75_clk`` left out                  ``workload: clkbuf_leaf_75_clk draws power but is not in the RVT
                                                 estimate``
===============================================  ================================================================

The hold classes agree with ``scripts/hold_buffers.tcl`` in all buffers on both releases, and the clock-pin runs
reproduce the sign-off's flop internal power within 0.000 nW on both runs of release 1.5. The count of SLVT and LVT
cells agrees with ``make slvt-share`` on release 1.5's DEF.

What was not run
----------------

The 1.0 GHz grade of run 39 was not signed off. Its power checks do not exist, and each 1.0 GHz figure of release 1.5
is an estimate. ``make signoff`` at ``dc858e6`` signed off the 1.2 GHz grade (PASS) and ran its scripts, but the clock
skew script failed at SS with 88.4 ps against its 80 ps limit, from bank 4's clock pin at 167.5 ps to
``spare_44_flop_0`` at 255.9 ps, and make stopped the sign-off there. The frequency share and the 1.0 GHz rows rest on
the activity per cycle being the same at both grades. When a 1.0 GHz power check of the same layout exists, the same
commands on it replace the estimates, and the frequency share becomes the measured difference.

Release 1.4's clock pins and flop data part were not measured again, and the rise of the write Benes network's flops
was not split between clock pins and data. The tree's rise in switching power was not traced to wires or pins, and
neither was the fall of the flops' data part. A repair buffer's switching power was not split into the part that the
buffer adds and the part that the net would draw without it. Glitch power is not in any figure, because the activity
comes from a cycle-based simulation. The logic rows rest on the same rule of attribution as release 1.1's breakdown.
Run 40, which hangs the banks on leaves at the tree's main depth, was not broken down.