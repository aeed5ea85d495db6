Power breakdown of the 8 KB derivative
======================================

Release 1.6 is ``brunig_lcm_8k``, the 8 KB derivative of Brunig-LCM on eight ``fakeram7_128x64`` banks, at 1.2 GHz.
This run breaks down the standard-cell power of its release layout, run 50 of the layout runs in the development
build, on the sustained workload and on the power virus, by the method of Power breakdown of release 1.5. ``make
signoff`` from a clean checkout at ``24111a6`` rebuilt the same layout, with the same flow figures (setup +16.8 ps and
hold +17.0 ps in the flow). The figures below are read from the development build's power checks of run 50.

The derivative draws 25.53 mW on the workload and 28.75 mW on the virus, 0.74 mW less than release 1.5 on either run
(2.8% and 2.5%). Leakage is the same, 0.117 and 0.116 mW. The virus draws 1.126 times the workload, against 1.123
times in release 1.5.

Standard-cell totals
--------------------

Power is in mW at TT over the bench's power window. A total is ``power_mw`` less ``macro_power_mw`` in the run's
``report.json``, and the dynamic and leakage parts are the sums of the sign-off's instance tables less the banks.
The sign-off reported::

   power: total pass 85.63 mW on the run test=virus, mode func, corner TT
   power: total pass 82.42 mW on the run test=workload, mode func, corner TT

====================================  ========  =======  ======  ========  =======  ======
Release and layout                    Workload                   Virus
------------------------------------  -------------------------  -------------------------
\                                     Dynamic   Leakage  Total   Dynamic   Leakage  Total
====================================  ========  =======  ======  ========  =======  ======
1.5, run 39 (its power breakdown)       26.198    0.119  26.317    29.426    0.118  29.544
1.5, run 40 (the release)               26.148    0.117  26.265    29.374    0.116  29.489
1.6, run 50                             25.412    0.117  25.529    28.638    0.116  28.754
1.6 less 1.5 (run 40)                   -0.736    0.000  -0.736    -0.736    0.000  -0.735
====================================  ========  =======  ======  ========  =======  ======

Release 1.5's power was broken down on run 39, whose layout differs from run 40's only in the bank clocks and what the
tree stage repaired after them. The group comparison below is against run 39, 0.788 mW over the derivative on the
workload and 0.790 mW on the virus.

Banks
-----

The sign-off counts each bank as its Liberty power plus the 3.6 mW that its limits add to a bank. The eight banks'
Liberty power is 28.073 mW on the virus and 28.090 mW on the workload, 3.44 to 3.58 mW a bank, of which 3.241 mW is
internal power and 0.129 mW leakage. With 8 x 3.6 = 28.8 mW added, the macros read as follows.

===========================  ============  ==========  =====================  ==============  ======
Run                          Liberty       Limits      Macros, as signed off  Standard cells  In all
===========================  ============  ==========  =====================  ==============  ======
1.6 virus                          28.073      28.800                 56.873          28.754  85.626
1.6 workload                       28.090      28.800                 56.890          25.529  82.419
1.5 virus (run 40)                 28.087      28.800                 56.887          29.489  86.376
===========================  ============  ==========  =====================  ==============  ======

The banks draw what release 1.5's banks draw, because the ``fakeram7_128x64`` Liberty differs from ``fakeram_256x64``'s
in area and address width alone, and its power tables are the same. Their clock pins, estimated as in Power breakdown
of release 1.1, draw 25.808 mW on the virus and 25.803 mW on the workload, and are not in the standard-cell totals.

Groups at 1.2 GHz
-----------------

Power is in mW. Totals include leakage.

============================================  ======  ========  =========  ======  ========  =========  ======
Group                                          Cells   Workload                      Virus
--------------------------------------------  ------  ---------------------------  ---------------------------
\                                                     Internal  Switching  Total   Internal  Switching  Total
============================================  ======  ========  =========  ======  ========  =========  ======
Clock tree buffers and wires                     701     0.936      2.317   3.281     0.935      2.314   3.277
Clock gates                                       60     0.036      0.006   0.042     0.036      0.006   0.042
Flop clock pins                               16,670     5.815      0.000   5.815     5.806      0.000   5.806
Flops, data part                              16,670     3.311      1.457   4.774     3.718      1.622   5.345
Logic, write Benes (u_scatter)                 9,113     1.098      2.218   3.329     1.380      2.845   4.239
Logic, read Benes (u_gather)                   6,758     0.862      1.138   2.018     1.061      1.555   2.635
Logic, bank control (u_bank_control)           3,398     0.308      1.180   1.491     0.366      1.432   1.803
Logic, scoreboard (u_scoreboard)               2,288     0.153      0.859   1.013     0.163      0.893   1.057
Logic, read data (u_read_data)                 4,436     0.294      0.537   0.837     0.292      0.523   0.820
Logic, bank input pins                         1,390     0.113      0.666   0.779     0.113      0.669   0.783
Logic, write port (u_write_port)               1,101     0.160      0.261   0.426     0.230      0.369   0.603
Logic, read port (u_read_port)                   555     0.044      0.373   0.418     0.045      0.374   0.420
Logic, write address (u_write_address)         3,042     0.094      0.224   0.328     0.188      0.352   0.549
Logic, control, ring, bridge, tables, mbist   10,384     0.177      0.063   0.248     0.176      0.063   0.247
Logic, read address (u_read_address)           2,721     0.049      0.095   0.152     0.147      0.254   0.408
Logic, scan chains                             1,406     0.004      0.040   0.043     0.004      0.043   0.047
Logic, no endpoint                                 1     0.000      0.000   0.000     0.000      0.000   0.000
Hold buffers, input port wr\_                  1,511     0.173      0.089   0.267     0.262      0.134   0.402
Hold buffers, bank input                         327     0.036      0.114   0.151     0.036      0.113   0.150
Hold buffers, register path within clk           145     0.015      0.003   0.019     0.016      0.004   0.021
Hold buffers, scan link between leaves           300     0.009      0.002   0.014     0.010      0.003   0.016
Hold buffers, seven other classes                 32     0.000      0.000   0.000     0.001      0.000   0.002
Spare cells, free flops                           58     0.084      0.000   0.084     0.084      0.000   0.084
Spare cells, free gates and tie cells            870     0.000      0.000   0.000     0.000      0.000   0.000
Standard cells                                          13.770     11.642  25.529    15.069     13.568  28.754
Repair buffers, within the rows above          5,451     0.507      3.064   3.599     0.663      3.730   4.420
============================================  ======  ========  =========  ======  ========  =========  ======

Cell counts in the logic rows are the shares of cells, rounded. The seven other hold classes are the scan input
ports (11), ``rq_`` (10), scan links within a leaf (4), ``rst_`` (3), ``ring_`` (2), ``rd_`` (1) and one path from
``ring_clk`` to ``clk``. Logic that ends at an output port is counted with its port's unit: ``rd_`` and ``rq_`` with
the read port, ``wr_`` with the write port, ``ring_`` with the control row and ``scan_`` with the scan chains. No
endpoint fell outside these classes. No spare cell is used. The script reports::

   power-breakdown: clock network: 701 cells, 60 clock gates, 15763 of 16670 flops behind a gate, 58 spare flops
   power-breakdown: 5451 repair buffers, 11968 LVT and SLVT cells outside the clock network and the buffers
   power-breakdown: hold classes differ from the hold buffer script in 0 buffers
   power-breakdown: workload: clock-pin run reproduces flop internal power within 0.000 nW
   power-breakdown: workload: standard cells 25.529 mW, groups sum to 25.529 mW
   power-breakdown: workload: at RVT the standard cells draw 25.181 mW, 0.348 mW less
   power-breakdown: virus: clock-pin run reproduces flop internal power within 0.000 nW
   power-breakdown: virus: standard cells 28.754 mW, groups sum to 28.754 mW
   power-breakdown: virus: at RVT the standard cells draw 28.326 mW, 0.428 mW less

Against release 1.5
-------------------

Total power by group in mW at 1.2 GHz. Release 1.5's rows are run 39's, from Power breakdown of release 1.5. The
derivative's groups add up to 25.529 and 28.756 mW, which differ from the virus total by rounding.

============================================  ======  ======  ======  ======  ======  ======  ======  ======
Group                                         Cells           Workload                Virus
--------------------------------------------  --------------  ----------------------  ----------------------
\                                                1.5     1.6     1.5     1.6  Change     1.5     1.6  Change
============================================  ======  ======  ======  ======  ======  ======  ======  ======
Clock tree buffers and wires                     738     701   3.407   3.281  -0.126   3.403   3.277  -0.126
Clock gates                                       60      60   0.042   0.042   0.000   0.042   0.042   0.000
Flop clock pins                               16,898  16,670   5.901   5.815  -0.086   5.891   5.806  -0.085
Flops, data part                              16,898  16,670   4.799   4.774  -0.025   5.379   5.345  -0.034
Logic, write Benes (u_scatter)                 8,997   9,113   3.581   3.329  -0.252   4.443   4.239  -0.204
Logic, read Benes (u_gather)                   7,008   6,758   2.436   2.018  -0.418   3.029   2.635  -0.394
Logic, bank control (u_bank_control)           3,488   3,398   1.237   1.491  +0.254   1.480   1.803  +0.323
Logic, bank input pins                         1,504   1,390   1.096   0.779  -0.317   1.131   0.783  -0.348
Logic, scoreboard (u_scoreboard)               2,391   2,288   1.001   1.013  +0.012   1.065   1.057  -0.008
Logic, read data (u_read_data)                 4,357   4,436   0.722   0.837  +0.115   0.708   0.820  +0.112
Logic, write port (u_write_port)               1,169   1,101   0.426   0.426   0.000   0.597   0.603  +0.006
Logic, write address (u_write_address)         3,354   3,042   0.397   0.328  -0.069   0.621   0.549  -0.072
Logic, read port (u_read_port)                   689     555   0.358   0.418  +0.060   0.361   0.420  +0.059
Logic, control, ring, bridge, tables, mbist   10,505  10,384   0.257   0.248  -0.009   0.256   0.247  -0.009
Logic, read address (u_read_address)           3,091   2,721   0.176   0.152  -0.024   0.487   0.408  -0.079
Logic, scan chains                             1,355   1,406   0.041   0.043  +0.002   0.046   0.047  +0.001
Logic, no endpoint                                 1       1   0.000   0.000   0.000   0.000   0.000   0.000
Hold buffers, input port wr\_                  1,143   1,511   0.307   0.267  -0.040   0.462   0.402  -0.060
Hold buffers, bank input                          93     327   0.019   0.151  +0.132   0.019   0.150  +0.131
Hold buffers, register path within clk           154     145   0.012   0.019  +0.007   0.017   0.021  +0.004
Hold buffers, scan link between leaves           208     300   0.004   0.014  +0.010   0.005   0.016  +0.011
Hold buffers, other classes                       53      32   0.001   0.000  -0.001   0.005   0.002  -0.003
Spare cells                                    1,072     928   0.097   0.084  -0.013   0.097   0.084  -0.013
Standard cells                                                26.317  25.529  -0.788  29.544  28.754  -0.790
============================================  ======  ======  ======  ======  ======  ======  ======  ======

The Benes networks account for most of the fall, 0.67 mW on the workload and 0.60 mW on the virus. Their cell counts
are close to release 1.5's, and the fall is mostly switching power (0.52 mW of the workload's 0.67 mW). The
derivative's die is 198.38 um square against 213.5 um (39,355 against 45,582 um2), and its routed wire is 684,110 um
against 712,956 um (4.0% shorter). How much of the Benes networks' fall comes from shorter wires was not traced.

The clock tree has 701 cells against 738, all SLVT but the ring clock mux's select inverter, and draws 0.126 mW less,
0.062 mW of it internal power and 0.064 mW switching. The flops are 228 fewer, and their clock pins draw 0.086 mW less.

The fewer address bits show in the address and bank input rows. The banks take seven address bits against eight, and
the read address, write address and bank input logic have 370, 312 and 114 fewer cells. Where a hold buffer drives a
bank pin, the switching of the pin's net is counted in the hold buffer row, so the two bank input rows are best read
together, 0.930 mW against 1.115 mW on the workload and 0.933 against 1.150 mW on the virus.

The derivative has 2,315 hold cells against release 1.5's 1,644 (run 39 had 1,651). Of them, 1,533 are the SLVT delay
cells ``HB2xp67`` to ``HB4xp67``, 742 are SLVT ``BUFx2`` and 40 are RVT ``BUFx2`` and ``BUFx4``. Together they
draw 0.451 mW on the workload and 0.591 mW on the virus against 0.343 and 0.508 mW. The ``wr_`` class has 368 more
cells than run 39's 1,143 RVT ``BUFx2`` and ``BUFx4`` and draws 0.040 mW less, 0.18 uW a cell on the workload against
0.27 uW. The rise is in the bank input class (327 against 93 cells, +0.132 mW) and in the scan links (300 against 208).
The hold cells leak 0.010 mW.

The bank control logic draws 0.254 mW more on the workload and 0.323 mW more on the virus, nearly all of it switching,
with 90 fewer cells. The read data and read port rows rise by 0.115 and 0.060 mW. None of these rises was traced.

Threshold voltage and repair buffers
------------------------------------

The derivative has 67,267 standard cells, 8,665 of them SLVT (12.9%) and 8,941 LVT (13.3%), against 68,329 with 7,087
SLVT and 9,589 LVT on run 39. The SLVT cells are 700 clock tree buffers, 2,231 repair buffers, 2,275 hold cells and
3,459 other cells, and they draw 6.750 mW on the workload against 6.838 mW.

The RVT estimate gave 3,459 SLVT and 8,509 LVT cells their RVT masters, 164 of them LVT flops, against 4,122 and 8,976
on run 39. They draw 0.348 mW more than at RVT on the workload and 0.428 mW on the virus, against 0.407 and 0.495 mW.

=====================================  ============  =======================  =======================
Over RVT, mW                           Cells         Workload                 Virus
=====================================  ============  =======================  =======================
SLVT cells given RVT                   3,459         0.164                    0.205
LVT cells given RVT                    8,509         0.146                    0.181
Cells kept, driving the new masters                  0.039                    0.042
In all                                               0.348                    0.428
=====================================  ============  =======================  =======================

The 5,451 repair buffers (2,231 SLVT, 432 LVT) draw 3.599 mW on the workload and 4.420 mW on the virus, of which 3.064
and 3.730 mW is switching of the nets that they drive. Power breakdown of release 1.5 gives its 5,519 repair buffers
only at 1.0 GHz, 3.056 and 3.748 mW. Scaled the same way, the internal and switching power by 0.833 and the leakage
kept, the derivative's draw 3.002 and 3.687 mW.

Commands
--------

Set ``B`` to ``/var/cache/brunig-lcm/build``, the development build, and ``WORK`` to an empty folder. Nothing was
written into ``B``. The inputs were copied into ``WORK`` first, and every later step read the copies::

   mkdir -p $WORK/flow
   cp $B/flow_8k/11_final.def $B/flow_8k/11_final.v $WORK/flow/
   SO=$B/signoff/brunig_lcm_8k
   PW=$B/signoff/8k/power_workload
   for r in power_virus:$SO power_workload:$PW; do
      d=$WORK/8k/${r%%:*}; s=${r#*:}
      mkdir -p $d/power $d/activity $d/layout $d/parasitics
      cp $s/report.json $d/
      cp $s/power/power.tcl $s/power/ports.sdc $s/power/macro0.lib $s/power/instances.tsv $s/power/power.log $d/power/
      cp $s/activity/activity.tcl $s/activity/run.log $d/activity/
      cp $s/layout/final.odb $d/layout/
      cp $s/parasitics/TT.spef $d/parasitics/
   done
   G=$WORK/8k
   export POWER_MACRO=fakeram7_128x64
   FLOW_DIR=flow FLOW_SETTINGS=$PWD/flow/settings_8k.tcl HOLD_DEF=$WORK/flow/11_final.def HOLD_PREFIX=hold \
      HOLD_WR_MAX=1662 HOLD_ALL_MAX=2546 openroad -threads 1 -exit scripts/hold_buffers.tcl > $WORK/hold_buffers.log
   python3 scripts/power_breakdown.py --power $G/power_workload --power $G/power_virus \
      --netlist $WORK/flow/11_final.v --write-tcl $G/sta
   cd $G/sta && openroad -no_splash -no_init -threads 1 -exit clock_pins_workload.tcl > clock_pins_workload.log
   cd $G/sta && openroad -no_splash -no_init -threads 1 -exit clock_pins_virus.tcl > clock_pins_virus.log
   cd $G/sta && openroad -no_splash -no_init -threads 1 -exit rvt_workload.tcl > rvt_workload.log
   cd $G/sta && openroad -no_splash -no_init -threads 1 -exit rvt_virus.tcl > rvt_virus.log
   python3 scripts/power_breakdown.py --power $G/power_workload --power $G/power_virus \
      --netlist $WORK/flow/11_final.v --clock-pins $G/sta --rvt $G/sta --hold-log $WORK/hold_buffers.log \
      --output $G/power_breakdown.csv

The copied DEF has the SHA-256 that both runs' ``report.json`` give for ``build/flow_8k/11_final.def``
(``5249785d...``), the two runs' databases are the same file, and their SPEFs differ in the date line alone. The hold
buffer script reported::

   hold buffers: 2315 instances named hold*
   hold goal: input port wr_ 1511 (at most 1662): pass
   hold goal: all classes 2315 (at most 2546): pass

The virus run's verdict is FAIL. Its 14 checks passed, power among them, and the goals check stopped with an error on
``bench_sustained_vectors_per_kcycle`` and ``bench_read_latency_cycles``, which that run does not measure because it
did not run the bench. The workload run's verdict is PARTIAL, because ``power-compare`` runs its bench, placement,
power and goals checks alone, and all four passed.

Release 1.5's dynamic and leakage totals of run 40 are the sums of the instance tables of its release build
(``/var/cache/brunig-lcm/final15``, the 1.2 GHz sign-off and its ``power_workload`` run), less the banks. Those totals
are the release's 26.265 and 29.489 mW.

Each clock-pin run took 4.2 minutes and each RVT run 4.8 minutes, at one thread, two at a time, and 2.0 to 2.1 GB.
The script took 11 seconds, and a second run wrote the same CSV. Before the swap, each RVT run summed the standard
cells to the sign-off's totals (25.529 and 28.754 mW).

The script was not changed. With ``POWER_MACRO`` set, it took the derivative's banks as macros, and with the
``u_lcm.`` prefix stripped every unit name of the netlist fell in its own row or in the control row, with nothing
left in a group named after the prefix. The hold classes agree in count with ``scripts/hold_buffers.tcl`` in every
class, and every output port falls in its unit as in release 1.5.

What was not run
----------------

The breakdown reads the development build's power checks of run 50. The power checks of the rebuild at ``24111a6``
were not compared with them, and only that rebuild's flow figures are known to be the same. Release 1.5's groups are
those of run 39, since run 40 was not broken down, and each change in the group table includes the step from run 39 to
run 40 (0.052 mW on the workload and 0.055 mW on the virus in all). Release 1.5's repair buffers at 1.2 GHz are not in
its record.

The derivative was signed off at 1.2 GHz alone, and no 1.0 GHz estimate of its groups was made. The fall of the Benes
networks was not split into wires and cells, the clock tree's fall was not traced to wires or pins, and the rises in
the bank control, read data and read port rows were not traced. Why the derivative spends more hold cells on ``wr_``
than release 1.5 is open, as in the derivative's own record. The hold classes were compared by count, not instance by
instance. The script's error checks were not run again on the derivative. Glitch power is not in any figure, because
the activity comes from a cycle-based simulation. The bank clock pins are estimated from the macro Liberty.
