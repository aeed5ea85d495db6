Release 1.0 run
===============

Commit ``c562f76`` was cloned into a new folder with ``build/`` linked to an empty one, and ``make signoff`` ran there on
8 threads, with the lock beside the checkout. It rebuilt every stage from synthesis to GDS, wrote the hand-off views,
ran the whole sign-off and then the project's own scripts. As soon as the plain sign-off had given its verdict,
``signoff run signoff/brunig_lcm.toml --release --out build/signoff/release`` started on the same database, beside the
scripts. The commit carries the hand-off constraints with resolved port budgets (``flow/views_sdc.tcl``) and their
check, and no change to the RTL, the constraints or a flow stage since the closure run.

The two verdicts::

   make signoff:          SIGNOFF PASS brunig_lcm: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run --release: SIGNOFF PASS brunig_lcm: 30 passed; not applicable: frozen, antenna, levels, faults

The release run's report (excerpt in ``signoff/report_excerpt_release.txt``) marks itself as a release run with no check left out. Its record check compared 23 figures
with ``runs/signoff.csv`` and passed. The flow and views took about 15 minutes, the plain sign-off about 46, the
scripts 46 (``make signoff`` ended after 6,402 s) and the release run 53, beside the scripts.

The own scripts on the same database::

   scan-shift: PASS
   xcheck: PASS
   slvt-share: PASS
   clock-skew: SS: skew 36.0 ps over 16816 sinks, within the limit of 80 ps
   clock-skew: FF: skew 30.9 ps over 16816 sinks, within the limit of 80 ps
   ir-scaled: VDD: 11.21 mV (1.60%) with dynamic power times 1.25, at g_bank\[7\].u_bank.u_sram VDD
   ir-scaled: VSS: 7.42 mV (1.06%) with dynamic power times 1.25, at g_bank\[4\].u_bank.u_sram VSS
   power-compare: test=virus draws 23.962 mW, test=workload 21.377 mW in standard cells (1.12 times)
   check-views: timing: SS: 3425 values of 1183 ports compared, worst difference 1.6 ps (rd_data[284] hold slack)
   check-views: timing: FF: 3425 values of 1183 ports compared, worst difference 0.6 ps (rd_data[16] hold slack)
   check-views: constraints: 9414 slacks of 1182 ports in scenes ss ff shift_ss shift_ff compared,
                worst difference 0.000 ps (wr_w[9] ss setup), 0 over 0.001 ps
   check-views: PASS

Figures against the closure run
-------------------------------

Every figure of the sign-off's report came out equal to the closure run's (``runs/07_closure.rst``), the simulation's
run time aside, in both the plain and the release run. The flow repeats exactly at a fixed thread count.

===============================  ============  ============  ============
Figure                           Closure       Release 1.0   --release
===============================  ============  ============  ============
setup slack, func, SS            +41.4 ps      +41.4 ps      +41.4 ps
hold slack, FF, both modes       +11.3 ps      +11.3 ps      +11.3 ps
clock skew (sign-off)            31.1 ps       31.1 ps       31.1 ps
port skew (sign-off)             20.6 ps       20.6 ps       20.6 ps
IR drop, VDD                     1.58%         1.58%         1.58%
power                            71.6 mW       71.6 mW       71.6 mW
logic cells                      60,139        60,139        60,139
standard-cell area               11,569.7 um2  11,569.7 um2  11,569.7 um2
===============================  ============  ============  ============

The hand-off constraints count the ``clk`` budgets from ``u_gather.r2[30]$_DFF_P_/CLK`` and the ``ring_clk`` budgets
from ``u_ring_node.out_data_reg[5]$_DFFE_PP_/CLK``, the registers that the flow's constraints pick with every corner and
both modes loaded. Read one corner and one mode at a time, as the sign-off reads them, the flow's constraints pick
other registers, and port slacks then differ from the hand-off's by up to 6.5 ps of hold at SS in the functional mode
(reported by the check, not judged).

Not run
-------

No chip-level timing of the block was run, since there is no chip top here. Antenna rules are not checked (the kit's
technology LEF has none). The SRAM's figures rest on its typical view and the assumed power, so they are estimates. The
routed repair stage's recovery from DRT-1231 did not run, because the routed design needed no repair.
