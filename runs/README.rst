Layout runs
===========

Each run that decided something about the layout flow is listed here, with a record of its
own where the reports are read. Slack is in ps at the worst scene of its kind: setup at SS and
hold at FF, over the functional and the shift mode. Slack, overflow and DRC markers are the
flow's own, IR is sign-off's worst rail, and area is the standard-cell and macro area that the
router reports.

====  ========================  ===========  =====  ========  ========  ========  ======  ==========  ===================
Run   Stage reached             Setup WNS    TNS    Hold      Overflow  DRC       IR      Area (um2)  Record
====  ========================  ===========  =====  ========  ========  ========  ======  ==========  ===================
0     placement, ideal clock    +44.1        0      --        --        --        --      16,858      00_first_synthesis.rst
1     clock tree                +31.3        0      +10.0     --        --        --      17,532      01_bank_clocks.rst
2     GDS                       +33.4        0      +12.4     0         0         --      17,811      02_first_route.rst
3     GDS, grid and IR          +31.7        0      +6.9      0         0         1.51%   17,782      03_power_grid.rst
4     whole sign-off            +31.7        0      +6.9      0         0         1.51%   17,782      04_signoff.rst
5     GDS, input nets kept      +38.2        0      +7.9      0         0         --      17,935      04_signoff.rst
6     whole sign-off, PASS      +44.6        0      +6.8      0         0         1.58%   17,631      05_signoff_pass.rst
7     GDS, sign-off in part     +20.1        0      +16.0     0         0         1.59%   17,458      06_hold_margin.rst
8     clean checkout, PASS      +33.8        0      +12.3     0         0         1.58%   17,321      07_closure.rst
9     release 1.0, PASS twice   +33.8        0      +12.3     0         0         1.58%   17,321      08_release.rst
10    ECO 1.1, sign-off PASS    +6.0         0      +12.3     0         0         1.58%   17,331      09_eco_error_count.rst
11    release 1.1, PASS         +6.0         0      +12.3     0         0         1.58%   17,331      10_release_1_1.rst
12    1.2 first, PASS twice     +24.2        0      +13.7     1         0         1.59%   17,120      12_release_1_2.rst
13    GDS, slot inputs held     +12.2        0      +14.0     1         0         --      17,161      12_release_1_2.rst
14    GDS, 65 ps clock leaves   +31.0        0      +15.1     2         0         --      17,059      12_release_1_2.rst
15    release 1.2, PASS twice   +31.0        0      +15.1     2         0         1.58%   17,059      12_release_1_2.rst
16    GDS, spare cells          +34.4        0      +14.7     1         0         --      17,168      13_spare_cells.rst
17    GDS, delay cells, slots   +29.6        0      +15.6     --        0         --      16,900      14_release_1_3.rst
18    GDS, delay cells alone    +29.2        0      +15.9     3         0         --      16,925      14_release_1_3.rst
19    release 1.3, PASS twice   +28.5        0      +14.1     4         0         1.58%   17,024      14_release_1_3.rst
20    ECO 1.4, area-mapped      -191.8       --     +14.1     0         0         --      17,024      15_release_1_4.rst
21    ECO 1.4, timed patch      -71.0        --     +14.1     0         0         --      17,024      15_release_1_4.rst
22    ECO 1.4, ring read-back   +28.2        0      +14.1     0         0         1.58%   17,024      15_release_1_4.rst
23    ECO 1.4, release decodes  +28.5        0      +14.1     0         0         --      17,024      15_release_1_4.rst
24    ECO 1.4, wired read-back  +28.3        0      +14.1     0         0         --      17,024      15_release_1_4.rst
25    ECO 1.4, island price     +16.0        0      +14.1     0         0         --      17,024      15_release_1_4.rst
26    release 1.4, PASS twice   +16.0        0      +14.1     0         0         1.58%   17,024      15_release_1_4.rst
27    clock tree, 833 ps trial  -39.2        -343   +0.8      --        --        --      16,893      17_timing_trial_1_5.rst
28    clock tree, RTL changes   -18.5        -266   +0.8      --        --        --      17,008      18_closure_1_5.rst
29    global route              +1.0         0      -8.7      --        --        --      17,091      18_closure_1_5.rst
30    GDS, sign-off timing      +1.9         0      -9.0      --        0         --      17,322      18_closure_1_5.rst
31    GDS, LVT tree             +2.3         0      +2.6      --        0         --      17,303      18_closure_1_5.rst
32    GDS, BUFx4f write inputs  +3.0         0      +1.6      --        0         --      17,334      18_closure_1_5.rst
33    GDS, slots early          +6.5         0      +3.5      --        0         --      17,309      18_closure_1_5.rst
34    GDS, slot gate choices    +7.8         0      +5.3      --        0         --      17,258      18_closure_1_5.rst
35    GDS, SLVT tree            +5.5         0      +8.8      --        0         --      17,255      18_closure_1_5.rst
36    GDS, SLVT hold cells      +11.1        0      +8.4      1         0         --      17,338      18_closure_1_5.rst
37    GDS, LVT slot flops       +6.0         0      +7.0      --        0         --      17,319      18_closure_1_5.rst
38    GDS, SLVT write buffers   +19.3        0      +10.1     --        0         --      17,317      18_closure_1_5.rst
39    GDS, hold margin 14       +12.2        0      +12.0     --        0         --      17,322      18_closure_1_5.rst
40    GDS, bank clock leaves    +18.8        0      +16.1     --        0         --      17,324      18_closure_1_5.rst
41    global route, 8 KB        +15.0        0      +14.2     0         --        --      14,278      22_derivative_8k.rst
42    GDS, 8 KB first layout    +8.7         0      +17.0     0         0         --      14,409      22_derivative_8k.rst
43    GDS, 8 KB RVT hold cells  +11.3        0      +14.0     0         0         --      14,420      22_derivative_8k.rst
44    GDS, 8 KB HB2 to HB4      +8.0         0      +14.1     0         0         --      14,358      22_derivative_8k.rst
45    GDS, 8 KB setup kept 10   +12.0        0      +17.0     0         0         --      14,392      22_derivative_8k.rst
46    GDS, 8 KB slots bounded   +20.7        0      +17.0     0         0         --      14,367      22_derivative_8k.rst
47    GDS, 8 KB head RTL        +16.0        0      +14.3     0         0         2.48%   14,374      22_derivative_8k.rst
48    GDS, 16 KB at the head    +18.7        0      +16.1     0         0         --      17,324      22_derivative_8k.rst
49    GDS, 8 KB bank straps     +23.4        0      +16.7     0         0         --      14,369      22_derivative_8k.rst
50    GDS, 8 KB spare lattice   +16.8        0      +17.0     0         0         2.29%   14,355      22_derivative_8k.rst
====  ========================  ===========  =====  ========  ========  ========  ======  ==========  ===================

Run 12 is the first layout of release 1.2 (clock gating), 13 a trial of the scoreboard slots' inputs held still, 14 a
trial of the clock tree built to 65 ps leaves, and 15 the release. The power breakdown of release 1.1
(``11_power_breakdown.rst``) ran on run 11's database and is not a layout run. The overflow in runs 12 to 19 is
global routing's count of gcell edges short of a track, which detailed routing resolved with no violation. Runs 17
and 18 are trials of release 1.3's hold changes on run 15's netlist without spare cells, 18 at 4 threads, and run 19
is release 1.3. The log of run 17's global routing was overwritten before its overflow was read.

Runs 20 to 26 are release 1.4's ECO on run 19's database, whose cells, places and clock tree they keep, so their area
is run 19's. Their setup column is the flow's worst at SS over the whole block, in runs 20 and 21 a path through the
patch. The overflow is that of the ECO's global route of the changed nets, and runs 20 and 21 routed them without the
held route, so their figures are the flow's only. Run 26 is the release: ``make signoff`` from a clean checkout and the
release run of the sign-off on the ECO configuration. The power breakdown of release 1.4 (``16_power_breakdown_1_4.rst``) ran on run 26's
sign-off and is not a layout run.

Run 27 is the first trial of the 1.2 GHz grade: release 1.4's RTL synthesized and placed with ``clk`` at 833 ps and
taken through the clock tree, without spare cells and without routing. Its slack is at 833 ps, where every other run's
is at 1.0 ns, and its area is the flow's design area at the tree stage. Its hold column is the shift mode's FF scene,
and the functional FF scene read +12.1 ps.

Runs 28 to 40 close the 1.2 GHz grade (``18_closure_1_5.rst``). Their slack is at 833 ps and their hold column is the
shift mode's FF scene, the worse of the two modes on these layouts. Their overflow was read only for run 36, whose log
was kept, and the others' global route logs were overwritten by the next run. Runs 35 to 40 ran in scratch copies of
the repository. Power breakdown of release 1.5 ran on run 39's sign-off at 1.2 GHz and is not a layout run.

Runs 41 to 47, 49 and 50 lay out the 8 KB derivative, ``brunig_lcm_8k`` (``22_derivative_8k.rst``), at 833 ps on its
198.38 um outline, and run 48 rebuilds the 16 KB block from the head. Their hold column is the worse of the two modes' FF scenes
and their overflow is global routing's count after its rip-up rounds. Run 41 stopped at global route, before the
derivative's RTL freeze, runs 43 to 46 ran in scratch copies of the repository on run 42's netlist, and run 50 is the
derivative's release layout. Power breakdown of the 8 KB derivative ran on run 50's power checks in the
development build and is not a layout run.

