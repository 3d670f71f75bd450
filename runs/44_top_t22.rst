..
   ===========================================================================
   44_top_t22.rst : srp_top on P22, trials T21a to T21c and runs T22a, T22
   ===========================================================================

###############################################################
T21a to T22: srp_top on the partition of the wider core
###############################################################

Trials T21a to T21c tried the top's changes after run T20b on views of
partition run P22 written before it was routed. Runs T22a and T22 took the
top on P22's final views, T22a at ca04855 and T22 at 89f87c3. Every run
used four threads up to global route.

.. image:: img/44_top_t22.png

The picture is T22's final top, whose detailed route was stopped with
1,498 violations left.

1. Causes and changes
=====================

Each change below answers one of T20b's misses.

* About 150 crossing repeaters of ``part_egr_data`` and ``part_dsc`` stood
  at the column's south-east corner, where all 442 of T20b's router
  violations lay. They were the last repeaters of band paths into the south
  channel beyond the column. u_port2's south rows hold no site, so the
  farthest site within a span was the column's east edge on the band's
  lowest level for every such path. The last repeater of these paths now
  takes one of the sites from which its load lies within a span, chosen by
  multiples of the golden ratio, which spreads 433 of them over the
  column's width. In T22's detailed placement 42 repeaters of these buses
  stand between x = 286 and 292.46 um below y = 20 um, against 143 in
  T20b's route stage database.
* 307 top input pins drove their first crossing repeater 120 um away,
  since ``buffer_ports`` leaves a pin that already drives a buffer alone
  (T21a). With the ports' BUFx4 driver such spans reached 413.5 ps of slew
  in T20b's sign-off. Each top input pin that starts a crossing now drives
  a repeater beside it.
* ``ing_valid``'s enable gate stood beside the top pin, and the gate and
  two buffers behind it took 127 ps of ``ing3_valid``'s crossing in T20b.
  The gates that feed ``ing_valid`` alone now stand in the channel below
  the partition pin, their placement buffers are removed, and the nets
  into them from the top pin and the enable become planned crossings.
* The crossings to u_port3 ran above the banks, about 575 um from the pin,
  and ``ing3_data``'s crossing took 385 ps at global route in T21b. T21c
  and T22a moved all 216 of them to levels between the band and the banks,
  about 320 um long. The band's 640 paths then had no room to spread, and
  global route ended with overflow at u_port2's west edge. Since T22 the
  145 ingress crossings take the ten levels just below the banks and the
  other 70 keep the levels above them.
* tck had no tree, and reached 26 of the TAP's registers at 77.8 ps of
  clock slew at TT in T20b. The tree stage now builds one.
* The tree stage's setup repair could remove buffers, unlike the repeater
  and global route stages. It now keeps them.
* After detailed routing, T20b's top registers came 52 ps after the
  partitions' at SS. The routed ECO now moves the top's register tree to
  the faster threshold voltage of the same footprint, a level at a time
  from the root, until the gap is under 10 ps, and takes back a level that
  overshoots.

2. Stages up to global route
============================

The figures below are the flow's reports at SS in func mode. T21b and T21c
used P22's clock tree views, whose latency is estimated on placement
parasitics, and T22a and T22 its final views.

================================== ========== ========== ========== ==========
srp_top                            T21b       T21c       T22a       T22
================================== ========== ========== ========== ==========
u_port3 ingress descent levels     above the  below the  below the  below the
                                   banks      banks      banks      banks,
                                                                    others
                                                                    above
Repeaters inserted                 2,750      2,293      2,285      2,435
Setup after the tree stage         -289.3 ps  -70.1 ps   -34.6 ps   -30.2 ps
Setup TNS after the tree stage     -21,034 ps -110 ps    -49 ps     -182 ps
First route, extra iterations      19         30         30, not    29
                                                         ended
Overflow after them                0          8          stopped    0
Wire length                        637,709 um 661,884 um n/a        608,836 um
Setup before repair                -153.1 ps  -271.3 ps  n/a        -57.4 ps
================================== ========== ========== ========== ==========

T21b, T21c and T22a were stopped in their global route stage. In T21c the
electrical repair left ``u_port3/ing_data[84]`` at -416.8 ps, where the
route had taken it round the overflow at u_port2's west edge.

Before its repair, T22's worst path ran from ``ing3_data[58]`` through
four repeaters, with 104.1 and 134.7 ps for its second and fourth
stages::

                      535.4  535.4   clock network delay (propagated)
                      450.0  985.4 v input external delay
     1    2.4   19.2    5.1  990.5 v ing3_data[58] (in)
     1   37.8   21.0   26.2 1016.8 v crossing_ing3_data_58__1010/Y (BUFx12f_ASAP7_75t_L)
     1    7.5   19.9  104.1 1120.9 v crossing_ing3_data_58__1011/Y (BUFx12f_ASAP7_75t_L)
     1   45.5   18.0   30.8 1151.7 v crossing_ing3_data_58__1012/Y (BUFx12f_ASAP7_75t_L)
     1   15.4   24.0  134.7 1286.4 v crossing_ing3_data_58__1013/Y (BUFx12f_ASAP7_75t_L)
                71.8   22.1 1308.4 v u_port3/ing_data[58] (srp_port)
                      222.3 1222.3   clock network delay (propagated)
                       58.7 1251.0   library setup time
                            -57.4   slack (VIOLATED)

The top's registers had a mean arrival of 503.2 ps at SS and the
partitions' 511.2 to 516.3 ps, a spread of 69.4 ps. The wire of this path's
second span carried 37.8 fF and of its fourth 45.5 fF. At M6's 0.176
fF/um that is about 215 and 258 um of wire, about twice the distance of 119
and 117 um between the repeaters. Where the global route took these spans
was not looked into.

The stage's two repair rounds held SS setup at -57.4 ps on that path
(they found no move on it) and cut the TNS. At the end of the stage T22
gave the figures below, with T20b's.

============================== =========== ===========
srp_top, SS unless named       T20b        T22
============================== =========== ===========
After the stage, SS setup WNS  -104.2 ps   -59.4 ps
After the stage, SS setup TNS  -989 ps     -332 ps
After the stage, FF setup WNS  +162.4 ps   +151.1 ps
Hold WNS, SS and FF            +17.4,      +19.2,
                               +10.7 ps    +12.4 ps
Register spread, SS            69.0 ps     68.1 ps
Overflow after the stage       0           0
============================== =========== ===========

3. Detailed route
=================

T22's detailed route ran with the router's full schedule at 14 threads.
The counts after each pass are given below, with T20b's.

====== =========== ===========
Pass   T20b        T22
====== =========== ===========
0      18,420      17,799
1      4,021       5,044
2      3,589       4,159
3      1,629       2,316
4      1,148       1,970
5      1,051       1,844
====== =========== ===========

The report of the sixth pass put 1,686 of the 1,844 markers in x = 280 to
300 um, y = 0 to 20 um, and 1,203 of them in x = 290 to 294 um, on M2 to
M4 (shorts and end-of-line keep-outs above all). The nets named most often
are again the outputs of ``part_egr_data``'s and ``part_dsc``'s crossing
repeaters (1,231 of the markers' sources), then the egress slices' own nets
and the south tree's leaves. So the spread of the last repeaters did not
clear the corner. T22's detailed placement shows why: egr0's slice, about
480 registers with their gates, fills the channel from x = 277 to 330 um
at every row, the band's paths fall into it from x = 292.46 um east, and
u_port2's ingress pins above it take the crossings of ``ing2`` there,
while the channel under the column west of x = 277 um stands nearly empty.
The route was stopped in its seventh pass and run again with
``DETAILED_ROUTE_END_ITERATION=8`` at 14 threads, so that the database
could be taken through the routed ECO and the final stage. The second run
repeated the first's counts and ended after nine passes with 1,748 after
the eighth and 1,498 after the ninth.

4. Routed ECO and final stage
=============================

The routed ECO found the top's registers 15.4 ps after the partitions'
(midpoints of their arrivals at SS), moved the first level of the register
tree (``clk_registers``) to LVT, which left 8.1 ps, and stopped under its
10 ps tolerance. It swapped three more cells for setup. The final stage's
report gave SS setup -93.6 ps on ``ing0_ready`` and hold misses of 11.6 ps
at SS and 7.7 ps at FF on inputs (``tid_slot[5]``, ``egr2_ready``), with
28 pins over the 320 ps slew limit, none of them at a crossing's first
repeater.

That report reads the SDC before the extracted parasitics, so the register
that the port budgets count from was chosen on unrouted wires. The input
paths counted from 438.8 ps at SS, where the top's registers' mean was
503.8 ps. A session that read the final SPEF first and the SDC after it
counted them from 503.0 ps and gave the figures below.

=============================== ============== ==============
srp_top, func                   Final stage    SDC after SPEF
=============================== ============== ==============
SS setup WNS                    -93.6 ps       -75.4 ps
SS setup TNS                    -315 ps        -994 ps
Worst ``ing3_data``             -45.5 ps       -75.4 ps
Worst ``ing3_valid``            n/a            -28.1 ps
Worst ``ing0_ready``            -93.6 ps       -63.7 ps
Hold WNS, SS                    -11.6 ps       +11.9 ps
Hold WNS, FF                    -7.7 ps        +8.5 ps
=============================== ============== ==============

5. Sign-off
===========

``signoff run signoff/srp_top.toml --record -j 7`` and the same for
srp_top_mbist ran side by side on T22's final database at 6a8e534, with
P22's sign-off runs beside them. The items that fail or stay open are
listed below. Hold passed in every mode (+51.2 ps at SS, +21.2 ps at FF),
and so did tck's clock slew, power, IR, the grid, the gate-level, bench,
equivalence, crossing and mutant checks.

=========== ===============================================================
Check       srp_top and srp_top-mbist
=========== ===============================================================
slack       SS setup -82.1 ps from ``ing3_data[58]`` (49 of 8,627
            endpoints, 1.19 ns), output setup -57.1 ps to ``ing0_ready``;
            in capture mode rst_n misses setup by 884.8 ps, output setup
            by 908.4 ps and recovery by 58.7 ps
electrical  28 pins over the slew limit at SS and 1 at TT (worst
            ``_17286_/Y``, 375.9 ps)
clocks      port skew 56.1 ps against 50 ps at ``u_reset.port_rst_n[3]``
            (447.8 ps against the mean of 503.8 ps at SS)
routing     the router's 1,498 violations
lvs         54 shorts, from the router's violations
drc         180 violations of M4, M5 and M6 spacing, V4 to V6 spacing and
            M4 bends, all within x = 289.9 to 305.0 um and y = 0.2 to
            12.2 um
=========== ===============================================================

Both runs ended with these items open, since each has its row in
signoff/pending::

   SIGNOFF OPEN srp_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL srp_top-mbist (not signed off): 23 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

srp_top-mbist's record check failed because its row in signoff/pending,
written when T20b's run had not recorded its figures, no longer named a
miss. The row was removed after the run.

The top's IR drop, with each SRAM and partition copy at its estimate, is
1.63% on VDD and 1.66% on VSS in the workload and 1.56% and 1.57% in the
memory test, within the top's 2.1% share, and ``make check-ir-split``
passed with sums of 1.843% and 1.856% (workload) and 1.777% and 1.762%
(memory test) against 2.4%. ``make check-final-top`` passed on T22's final
database (16 chains of 2,710 to 2,712 flip-flops, scan wire 3.23%), and
``make sim-xcheck-top`` (922 cycles, no unknown control output) and ``make
sim-scan-top`` (16 chains of 2,710 to 2,712 flip-flops) passed on T22's and
P22's netlists. The flat timing and flat clock skew checks and the top's
memory-test simulation were not run on them.

6. Trial T23a: egr0's slice over the column's channel
=====================================================

Trial T23a spread egr0's slice registers west over 0.4 of its pins' span,
so that its west half stood under the column, where its paths from the
west end on the south trunk instead of falling from the band. It ran from
the repeater stage on P22's final views. Detailed placement filled the
channel from x = 260 to 330 um at a lower density, but the global route
ended with 8 overflows after 30 extra iterations (at x = 217 to 229 and
292 to 299 um), and SS setup before the stage's repair was -311.0 ps with
a TNS of -85.8 ns, against T22's -57.4 ps and -0.78 ns. The trial was
stopped there and the change was not kept.

7. Next
=======

* The column's south-east corner still holds the router's markers. The
  channel from x = 277 to 330 um carries egr0's whole slice under u_port2's
  ingress pins, and spreading the slice west (T23a) overflowed the global
  route and lost timing. The slice or the crossings into u_port2's ingress
  pins need another place.
* ``ing3_data`` misses by 82.1 ps in sign-off. Global route took its
  descent spans over about twice the distance between their repeaters.
* ``ing0_ready`` misses by 57.1 ps on its path from the command count
  beside egr0's pins to ingress port 0's ready across the die.
* The reset registers ``u_reset.port_rst_n`` are clocked 56 ps before the
  mean of the port registers, 6 ps outside the port skew limit.
* The routed ECO and the final stage must read the SDC again once the
  extracted parasitics are in.
