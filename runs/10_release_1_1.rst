Release 1.1 run
===============

Commit ``cd4f067`` was cloned into a new folder with ``build/`` linked to an empty one, and ``make signoff`` ran there
on 8 threads, with the lock beside the checkout. It rebuilt release 1.0 from synthesis to GDS with its views, ran the
whole sign-off and the project's own scripts on ``build/flow/11_final``, and then built the 1.1 ECO from the patches
onto a copy of that database, wrote its views and ran the ECO's sign-off and the same scripts on
``build/eco/4_eco_repair``. As soon as the ECO's sign-off had given its verdict,
``signoff run signoff/brunig_lcm_eco.toml --release --out build/signoff/eco_release`` started on the same database,
beside the ECO's scripts. The commit changes no RTL, patch, constraint or flow stage since the ECO run of
``runs/09_eco_error_count.rst``.

The verdicts::

   make signoff, 1.0:     SIGNOFF PASS brunig_lcm: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff, 1.1:     SIGNOFF PASS brunig_lcm_eco: 31 passed; not applicable: antenna, levels, faults
   signoff run --release: SIGNOFF PASS brunig_lcm_eco: 31 passed; not applicable: antenna, levels, faults
   again at 867ded7:      SIGNOFF PASS brunig_lcm_eco: 31 passed; not applicable: antenna, levels, faults

``make signoff`` ended with exit status 0 after 12,764 s (3 hours 33 minutes). The release run's report marks itself
as a release run with no check left out. Its record check compared 23 figures with ``runs/signoff.csv`` and passed.
The plain ECO run's record check passed too. In the first ECO run it was not applicable, because that run wrote the
rows.

The ECO's goals then bounded the cells moved and added, but not the cells removed. Commit ``867ded7`` adds the goal
``cells_removed`` at most 0, since the read patch keeps every release cone and the ECO sweeps no gate, and changes
nothing else. The release run was repeated with it in the same checkout, pulled to that commit, on the same database
(``signoff run signoff/brunig_lcm_eco.toml --release --out build/signoff/eco_release2``, 54 minutes), and passed with
the goal reading 0 (excerpt in ``signoff/report_excerpt_eco_release.txt``)::

   PASS  goals        7 of 7 items passed, 0 s

``make signoff`` itself was not repeated for that commit, because the goal reads a figure of the frozen check and
changes no build step.

Time
----

=================================  ============  ============
step                               1.0           1.1 (ECO)
=================================  ============  ============
patches, synthesis, layout stages  10 min        4 min
views                              2 min         2 min
sign-off                           54 min        46 min
own scripts                        41 min        54 min
=================================  ============  ============

The ECO's scripts ran beside the release run (57 minutes), which slowed them. The whole fits in a session's six hours,
so ``make signoff`` is not split.

Own scripts
-----------

On the ECO database::

   scan-shift: PASS
   xcheck: PASS
   slvt-share: 1757 SLVT of 68648 standard cells, 2.6% (of their area 1.4%), limit 35.0%
   clock-skew: SS: skew 36.0 ps over 16824 sinks, within the limit of 80 ps
   clock-skew: FF: skew 30.9 ps over 16824 sinks, within the limit of 80 ps
   ir-scaled: VDD: 11.21 mV (1.60%) with dynamic power times 1.25, at g_bank\[7\].u_bank.u_sram VDD (202.9420, 23.3280 um), limit 3.0%
   ir-scaled: VSS: 7.42 mV (1.06%) with dynamic power times 1.25, at g_bank\[4\].u_bank.u_sram VSS (132.7820, 22.9440 um), limit 3.0%
   power-compare: test=virus draws 23.974 mW, test=workload 21.389 mW in standard cells (1.12 times)
   check-views: timing: SS: 3425 values of 1183 ports compared, worst difference 1.6 ps (rd_data[284] hold slack), 0 over the limit
   check-views: timing: FF: 3425 values of 1183 ports compared, worst difference 0.7 ps (rd_data[16] hold slack), 0 over the limit
   check-views: constraints: 9414 slacks of 1182 ports in scenes ss ff shift_ss shift_ff compared, worst difference 0.000 ps (wr_w[9] ss setup), 0 over 0.001 ps
   check-views: PASS

On the release 1.0 database the scripts printed the figures of ``runs/08_release.rst`` line for line (SLVT 2.5%, skew
36.0 and 30.9 ps, scaled drop 1.60% and 1.06%, power 23.962 against 21.377 mW, views 1.6 and 0.6 ps).

Figures
-------

Every sign-off figure of both releases came out equal to the earlier runs (``runs/08_release.rst`` for 1.0 and
``runs/09_eco_error_count.rst`` for 1.1), the simulation's run time aside. The flow and the ECO stages repeat exactly
at a fixed thread count.

================================  ============  ============  ============
Figure                            1.0           1.1           1.1 release
================================  ============  ============  ============
setup slack, func, SS             +41.4 ps      +18.2 ps      +18.2 ps
hold slack, FF, both modes        +11.3 ps      +11.3 ps      +11.3 ps
clock skew (sign-off)             31.1 ps       31.1 ps       31.1 ps
IR drop, VDD                      1.58%         1.58%         1.58%
power                             71.6 mW       71.6 mW       71.6 mW
logic cells                       60,139        59,609        59,609
placed standard cells             68,572        68,648        68,648
standard-cell area                11,569.7 um2  11,579.1 um2  11,579.1 um2
ECO: cells added, removed, moved  --            76, 0, 0      76, 0, 0
ECO: nets rerouted                --            128           128
================================  ============  ============  ============

The frozen check passed in every ECO run, with no release cell moved and the ports, pins, pin order, outline and clock
tree of release 1.0 kept, the eight new registers excepted. The rebuilt check passed against the committed abstract
and pin order.

Not run
-------

No chip-level timing of the block was run, since there is no chip top here. Antenna rules are not checked (the kit's
technology LEF has none). The SRAM's figures rest on its typical view and the assumed power, so they are estimates.
The DRT-1231 recovery did not run: the release's routed repair stage found nothing to repair, and the ECO's route
stage finished in its first attempt.
