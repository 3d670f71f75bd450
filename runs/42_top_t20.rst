..
   ===========================================================================
   42_top_t20.rst : srp_top on the signed-off partition, runs T20 and T20b
   ===========================================================================

###########################################################
T20 and T20b: srp_top on the signed-off partition P21b
###########################################################

Runs T20 and T20b took the top through its global route stage on the
partition views of P21b, the partition of the present RTL signed off at
51f14e1. The views were written from P21b's final database and SPEF, one
corner a session. Both runs used four threads up to global route. T20 ran
commit 04375ad's flow. T20b differs from it only in the repeater stage
(b72d5b6, section 1) and continued from T20's global placement. T20b was
then routed, taken through the ECO and the final stage, and signed off.

.. image:: img/42_top_t20b.png

The picture is T20b's final top.

1. Cause and change
===================

Trial T19's detailed route left 3,797 of the 3,801 markers of its sixth
pass in the south channel between x = 280 and 320 um, under egr0's pins.
Its placement there showed diagonal stripes of fully packed rows with
empty rows between them. The repeater stage puts each egress slice
register at the middle of its pins, and took the channel's rows in turn, so
the register of the next bit went one row higher and 0.19 um further east.
The gates in front of a register go with it, and the skid register of a bit
takes its main register's place. Legalization then packed each diagonal of
about eight cells a bit into full rows.

The rows are now taken with a stride of about 0.618 of the channel's row
count, prime to it, so that neighbouring bits land in distant rows. Over
windows of 2 x 1.08 um in x = 278 to 328 um and y below 11 um, detailed
placement gave the following.

================================== ========== ==========
egr0's channel, detailed placement T20        T20b
================================== ========== ==========
Mean cell area of the windows      67.2%      61.7%
Windows over 90%                   80         43
Windows under 20%                  47         22
================================== ========== ==========

2. Global route
===============

The first global route cleared its overflow in 15 extra iterations in
T20b, against 23 in T20 and 22 in T19, and none was left in any of them.
The stage's figures are below, with T19's on 257809d's partition views.

============================== =========== =========== ===========
srp_top, SS unless named       T19         T20         T20b
============================== =========== =========== ===========
After the tree, SS setup       -197.0 ps   -253.4 ps   -253.4 ps
Before repair, SS setup WNS    -64.5 ps    -100.0 ps   -100.0 ps
After the stage, SS setup WNS  -92.6 ps    -109.9 ps   -104.2 ps
After the stage, SS setup TNS  -2,193 ps   -1,098 ps   -989 ps
After the stage, FF setup WNS  +126.7 ps   +150.4 ps   +162.4 ps
Hold WNS, SS and FF            +19.4,      +17.5,      +17.4,
                               +13.3 ps    +11.2 ps    +10.7 ps
Register spread, SS and FF     86.1,       n/a         69.0,
                               58.3 ps                 60.1 ps
Overflow after the stage       0           0           0
============================== =========== =========== ===========

Every path that fails at the end of the stage ends at u_port3's ingress
pins, as in T19. The worst is ``ing3_valid`` through its enable gate beside
the top pin, then ``ing3_data``.

3. Why ing3 misses
==================

At the end of T20b's route stage the worst path ran as follows (SS, global
route parasitics)::

                      501.4  501.4   clock network delay (propagated)
                      450.0  951.4 ^ input external delay
     1    1.4   15.8    3.2  954.5 ^ ing3_valid (in)
     1    0.6    7.1   17.8  972.3 ^ input7492/Y (BUFx6f_ASAP7_75t_L)
     1    7.4   62.2   59.0 1031.3 ^ _30119_/Y (AND4x2_ASAP7_75t_L)
     1   10.2   29.1   37.7 1069.0 ^ wire8569/Y (BUFx6f_ASAP7_75t_L)
     1    8.0   15.9   29.7 1098.7 ^ wire8568/Y (BUFx12f_ASAP7_75t_L)
     1   21.2   29.7   26.5 1125.2 ^ crossing_part_ing_valid__3___2241/Y (BUFx12f_ASAP7_75t_L)
     ...
     1   19.7   30.2   49.3 1311.3 ^ crossing_part_ing_valid__3___2245/Y (BUFx12f_ASAP7_75t_L)
                51.5   14.4 1325.8 ^ u_port3/ing_valid (srp_port)
                      198.3 1198.3   clock network delay (propagated)
                       53.3 1221.6   library setup time
                             -104.2   slack (VIOLATED)

The crossing from the top pin to u_port3's pin has 270 ps on this path and
301 ps on ``ing3_data``, whose first span is driven by the pin itself
(86.8 ps into 33.3 fF). The descent over the banks takes five repeaters,
about 213 ps, and the enable gate beside the top pin with the two buffers
that repair put behind it takes another 127 ps on ``ing3_valid``. Inside
the partition, ``ing_valid`` passes an input buffer and four gates to the
ready register (212 ps at SS on P21b's final database and SPEF), so the
partition's view returns little of its 675 ps budget. On the same path
before repair, T19 gave -60.7 ps and T20b -100.0 ps. With P21b's views the
library setup term at ``u_port3/ing_valid`` fell from 83.2 to 53.3 ps, and
the top's tree reached u_port3's clock pin at 197.7 ps instead of 224.7 ps,
since it balances the top's registers against the partition's own tree.

4. Detailed route
=================

T20b's detailed route was first run with the router's full schedule at ten
threads, then stopped in its ninth pass, since its count fell by 1% to 11%
a pass. It was run again on the same database at 14 threads with
``DETAILED_ROUTE_END_ITERATION=10`` (1339abe), which gave the same counts
and ended after eleven passes with 442 markers. The passes took 16 to 19
minutes for the first two and 6 to 9 minutes after them, with a peak of
21.5 GB. The counts after each pass are given below, with T19's.

====== =========== ===========
Pass   T19         T20b
====== =========== ===========
0      20,652      18,420
1      6,935       4,021
2      6,063       3,589
3      4,307       1,629
4      3,954       1,148
5      3,801       1,051
6      3,587       933
7      stopped     921
8      n/a         820
9      n/a         623
10     n/a         442
====== =========== ===========

Every one of the 442 markers lies within x = 290 to 310 um and y = 0 to
20 um, where the column's south-east corner meets u_port2's west edge
(x = 292.46 um) and the south channel. In the report of the fifth pass,
974 of the 1,051 markers lie in the strip from x = 292 to 298 um, and the
nets named most often are the outputs of the crossing repeaters of
``part_egr_data`` and ``part_dsc`` (800 of the markers' sources), then the
egress slices' own nets. The route stage's database holds 74 of
``part_egr_data``'s and 69 of ``part_dsc``'s crossing repeaters between
x = 286 and 292.4 um below y = 20 um. These are the crossings from u_port0
to egr0's slice. Each rises to the band's lowest level in the column, and
the last site within a span of its driver, before the band runs over
u_port2, is the column's east edge at that level. From there the outputs
of about 150 BUFx12f fall to the slice registers in the channel below
u_port2's ingress pins.

5. ECO and final stage
======================

The routed ECO found no gate to swap (``11_eco_swaps.txt`` is empty),
since the failing paths are chains of LVT repeaters. The final stage's
report, on the extracted parasitics, gave::

   ss  setup WNS   -210.8 ps  TNS   -14356.2 ps
   ss  hold  WNS      4.7 ps  TNS        0.0 ps
   ff  setup WNS     40.7 ps  TNS        0.0 ps
   ff  hold  WNS      8.3 ps  TNS        0.0 ps

In the stage's skew report, which reads the partitions' registers from
their timing views, the mean clock arrival at the top's own registers rose
from 478.3 to 496.7 ps at SS against the global route stage, and at the
partitions' registers it fell from about 485 to 449 ps, so the spread went
from 69.0 to 104.3 ps (62.7 ps at FF). The flat check of both final
netlists (``make check-clock-skew``) puts the top's registers at a mean of
496.6 ps and the partitions' at 443.1 to 444.8 ps, and passes with a
spread of 87.7 ps at SS and 55.2 ps at FF. The route stage balances the
partitions against the top on global route parasitics, and nothing
balances them again after detailed routing. On ``ing3_data[86]`` the
input delay now counts from 516.1 ps and u_port3's clock pin is reached
at 163.0 ps, against 501.4 and 198.3 ps at global route, and the span into
u_port3's pin took 173.6 ps on a 46.3 fF route. Every failing path in the
report still ends at u_port3's ingress pins. 40 pins exceed the 320 ps slew limit, 19
of them the first repeaters on ``ing`` crossings, whose first span the pin
itself drives (worst 413.5 ps on ``crossing_ing0_data_37__150/A``). The
other 21 are 16 pins of top gates, two egress crossing repeaters,
two egress slice registers and one input buffer.

6. Sign-off
===========

Both top configurations were run on T20b's final database with P21b's
sign-off runs beside them (``signoff run signoff/srp_top.toml --record -j
7`` and the same for ``srp_top_mbist``), with the rows of signoff/pending
that were written for T6. Both passed the design, size, structure,
equivalence, crossing, coverage, placement, bench, grid, gate-level,
parasitics, power, corners, RTL, macro, exception, constraint, IR, SDC and
mutant checks. The srp_top-mbist run ended with::

   SIGNOFF FAIL srp_top-mbist (not signed off): 23 passed; failed: routing, drc, lvs, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Its levels and goals checks passed. The srp_top run ended without a
verdict. Its process was gone in its DRC check, with 220 of the 287
windows done, after the kernel's out-of-memory killer had stopped a
9.2 GB Python process while both runs, the flat timing check and the
gate-level memory test shared the machine. Every check that it finished
gave the same result as in srp_top-mbist. The checks that failed or stay
open are listed below.

=========== ===============================================================
Check       srp_top and srp_top-mbist
=========== ===============================================================
slack       SS setup -226.9 ps on ``ing3_valid`` (148 endpoints, 16.66 ns),
            TT -59.5 ps, output setup -41.3 ps to ``ing0_ready``; in
            capture mode rst_n misses setup by 924.5 ps to u_port3's
            ``ing_valid`` through the enables' test-mode bypass, output
            setup by 845.3 ps and recovery by 78.2 ps
electrical  40 pins over the slew limit at SS, 2 at TT, 1 at FF
clocks      clock slew 77.8 ps at TT at ``u_tap.u_done_sync.stage1``
            (26 of 3,784 clock pins over 60 ps)
routing     the router's 442 violations
lvs         51 shorts, from the router's violations
drc         51 violations of M4, M5, V4 and V5 spacing and M4 bends, all
            within x = 292 to 305 um, y = 1 to 13 um (srp_top-mbist; the
            srp_top run did not reach its end)
record      runs/signoff.csv holds T6's figures, and the srp_top-mbist run
            was made without ``--record`` (srp_top-mbist only)
=========== ===============================================================

The power and IR figures below count each SRAM and each partition copy
at its estimate. The functional workload's power figure was not written,
since the srp_top run ended without its report.

================================ ============== ==============
srp_top                          func           mbist
================================ ============== ==============
Power                            not written    154.06 mW
IR drop, VDD                     1.65%          1.31%
IR drop, VSS                     1.70%          1.35%
================================ ============== ==============

Shift timing, with scan_en timed, passed, and rst_n met hold in shift and
capture. The worst hold slack of every mode was +14.3 ps at SS and +8.3 ps
at FF. The own checks on T20b's final netlists gave the following.

================== ======== ==============================================
Check              Result   Figures
================== ======== ==============================================
check-final-top    pass     16 chains of 2,710 to 2,712 flip-flops, scan
                            wire 3.21%, channels 7.78 um, SLVT 0%
sim-xcheck-top     pass     922 cycles, no unknown control output
sim-scan-top       pass     16 chains shifted through the lockup latches
sim-mbist-top      fail     each of the four runs, two at a time, was
                            stopped by its 1,200 s time-out, on a machine
                            that ran both sign-off runs and the flat
                            timing check beside them
check-flat-timing  fail     func and mbist at SS: setup -209.8 ps (TNS
                            -35.3 ns); capture: setup -907.8 ps at SS and
                            -475.8 ps at FF; hold -33.1 ps at SS and
                            -2.8 ps at FF in every mode; shift setup met
check-clock-skew   pass     87.7 ps at SS, 55.2 ps at FF
================== ======== ==============================================

7. Next
=======

Three causes stand between T20b and a signed-off top, each with the
change that follows from it.

* The crossings from u_port0 to egr0's slice all take their last repeater
  at the column's east edge on the band's lowest level, about 150
  BUFx12f in 6 x 20 um, and the router's markers are where their outputs
  fall to the channel. The repeater stage must spread them, for example
  over the band's levels as for the other band paths, which gives the
  last spans to egr1's farthest bits about 140 um, or by a fixed site
  for each group of bits in the south channel west of u_port2.
* The top's tree is balanced against the partitions on global route
  parasitics. Detailed routing then moved the top's registers 52 ps away
  from the partitions' at SS (flat check), which costs the ingress
  crossings as much. The balance must be measured and mended again on the
  routed database, in the routed ECO.
* ``ing3`` needs about 100 ps more than the 675 ps partition budget leaves
  it. The enable gate beside the top pin and its two repair buffers take
  127 ps of ``ing3_valid``'s path, and the pin itself drives a whole span
  on every ``ing`` crossing (86.8 ps on ``ing3_data[33]``). A repeater
  beside each input pin and the enable gate beside the partition's pin
  would each recover part of it, and the partition's ingress path of
  212 ps from pin to register is the rest.
