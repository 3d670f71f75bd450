..
   ===========================================================================
   46_top_t24.rst : srp_top on P23, trial T24a and runs T24b, T24
   ===========================================================================

##################################################
T24a to T24: srp_top on the partition of run P23
##################################################

Trial T24a took the top's changes after run T22 to global route on the
views of partition run P23 written before it was routed, and ran its
detailed route for two passes. Run T24b started on P23's final views and
was stopped after its tree stage. Run T24 took the top on P23's final
views from synthesis to detailed route with the flow of 4f05ed9, and
through the routed ECO, the final stage and GDS with that of 0e198d9.
Every run used four threads up to global route.

.. image:: img/46_top_t24.png

The picture is T24's final top, whose detailed route was stopped after
seven passes with violations left.

1. Causes and changes
=====================

Each change below answers one of T22's misses.

* T22's router left its violations at u_port2's south-west corner, where
  the band's paths to egr0's slice fell into the south channel. A load in
  the south channel less than 40 um east of the column now stays on the
  south trunk (178 paths in T24).
* The ingress crossings to u_port3 rose at one place between the bank
  stacks, turned down in the channel beside u_port3 and ran 145 paths
  along u_port3's south edge on the M6 tracks below the band, where global
  route took their last spans over about twice their length. They now
  rise at places spread over the column's width and turn down over
  u_port3 straight to their pins, one span from the repeater in the
  channel beside it.
* In T24a the farthest site within a span left a hop of about 10 um to the
  column's east edge before the run over u_port2, which cost an ingress
  crossing about 25 ps. A span before a hop of under 20 um to a stretch
  without sites is now halved (68 spans).
* The reset registers ``u_reset.port_rst_n`` were clocked 56 ps before the
  mean of the port registers. Column leaves that hold a register on an
  interface port path are now trimmed at 20 ps from the tree's median
  instead of 40 ps. The tree stage finds 1,161 such cells.
* The command count (``u_config.outstanding``) stood by egr0's pins, and
  its path to ``ing0_ready`` ran back through the accept logic in the
  column, about 310 um in all (T22: -57.1 ps in sign-off). T24a placed it
  midway to the ingress pins on the south tree, whose far end gave its
  registers 96 ps of clock slew (-86.1 ps at global route). T24b took it
  onto the column's tree, and the path then ran 95 um to the accept logic
  and 250 um back, -88.2 ps after the tree stage, so T24b was stopped
  there. The count now stays where global placement puts it, beside the
  accept logic, on the column's tree.
* The routed ECO and the final stage read the SDC again once the extracted
  parasitics are in (7c23f13, which P23 also took), and the routed ECO
  balances the top's mean register arrival against the partitions'
  (section 4).

2. Stages up to global route
============================

The figures below are the flow's reports at SS in func mode. T24a used
P23's clock tree views, whose latency is estimated on placement
parasitics, and T24b and T24 its final views. T24a's repeater stage log
was overwritten by a later trial, and 2,245 of its repeaters were left at
global route (T24: 2,240).

==================================== ========== ========== ========== ==========
srp_top                              T22        T24a       T24b       T24
==================================== ========== ========== ========== ==========
Repeaters inserted                   2,435      n/a        2,271      2,271
Setup after the tree stage           -30.2 ps   -134.9 ps  -88.2 ps   -18.2 ps
First route, extra iterations        29         23         stopped    23
Overflow after them                  0          0          stopped    0
Wire length                          608,836 um 613,960 um stopped    605,778 um
Setup before repair                  -57.4 ps   -86.1 ps   stopped    -48.1 ps
Setup after the stage                -59.4 ps   -125.4 ps  stopped    -73.4 ps
==================================== ========== ========== ========== ==========

At global route in T24a and after the tree stage in T24b the worst path
was the command count's to ``ing0_ready``. In T24 it is ``ing3_data`` into
u_port3 again. Before the stage's repair
its path ran through four repeaters::

                      502.7  502.7   clock network delay (propagated)
                      450.0  952.7 v input external delay
     1    2.4   19.2    5.1  957.9 v ing3_data[22] (in)
     1   23.5   12.6   23.5  981.4 v crossing_ing3_data_22__854/Y (BUFx12f_ASAP7_75t_L)
     1    9.4   18.6   83.0 1064.4 v crossing_ing3_data_22__855/Y (BUFx12f_ASAP7_75t_L)
     1   45.0   13.9   37.2 1101.6 v crossing_ing3_data_22__856/Y (BUFx12f_ASAP7_75t_L)
     1   14.5   27.3  175.0 1276.6 v crossing_ing3_data_22__857/Y (BUFx12f_ASAP7_75t_L)
                67.3   20.2 1296.8 v u_port3/ing_data[22] (srp_port)
                      198.0 1198.0   clock network delay (propagated)
                       80.7 1248.7   library setup time
                            -48.1   slack (VIOLATED)

The last span into u_port3 now carries 14.5 fF, against T22's 45.5 fF,
so the turn over u_port3 cleared that span. The span over u_port2, from
the column's east edge to the channel beside u_port3 (114 um with no site
between), carries 45.0 fF and takes 175.0 ps, about half of the 339 ps
from the pin to u_port3. The stage's clock balance then found the partitions
20.4 ps after the top's registers (midpoints of their arrivals) and
delayed the top's register tree by one 20 ps stage, which moved the mean
arrival that the input budgets count from later by about as much, and the
stage ended at -73.4 ps.

3. Detailed route
=================

T24's detailed route ran with the router's full schedule at 12 threads,
and again at 14 threads with ``DETAILED_ROUTE_END_ITERATION=6``, which
stops it after seven passes, so that the database could be taken through
the routed ECO and the final stage. Both runs gave the same counts. The
counts after each pass are given below, with T22's.

====== =========== =========== ===========
Pass   T22         T24a        T24
====== =========== =========== ===========
0      17,799      15,023      14,235
1      5,044       5,507       4,663
2      4,159       stopped     3,874
3      2,316                   2,167
4      1,970                   1,910
5      1,844                   1,710
6      n/a                     1,637
====== =========== =========== ===========

The router's final report holds 1,661 markers, and every one lies within
x = 280 to 320 um and y = 0 to 20 um (1,167 of the 1,515 that give a box
in the usual form within x = 290 to 296 um), on M2 to M4 above all
(Lef58EolKeepOut 718, Short 494). The corner did not move with the
changes. The nets named most often are the outputs of the crossing
repeaters of ``part_egr_data`` (649) and ``part_dsc`` (483), now arriving
along the trunk, then the buffered control nets of egr0's slice (``netN``,
944). The slice's gates that feed all of its registers, such as the load
enable and the skid multiplexer selects, stand at the mean place of those
registers, and their buffer trees put thirteen drivers of 30 to 49 loads
each within x = 286 to 298 um and y = 6 to 11 um. egr1's and egr2's slices
have the same piles, but no violation, so the piles alone do not explain
the corner. What sets x = 292 um apart, where u_port2's west edge meets
the south channel and egr0's trunk paths enter the slice from the west,
was not found.

4. Routed ECO and final stage
=============================

The routed ECO first balanced the top's register tree by the midpoints of
the two spreads (+20.0 ps to +6.0 ps, two levels to LVT). The final
stage, now reading the SDC after the extracted parasitics, then found the
top's mean arrival 35 ps after the partitions', and ``ing3_data`` at
-96.4 ps. The input budgets count from the top's mean, so the ECO now
balances the means. It moved six levels of the tree to LVT (+49.2 ps to
+1.0 ps) and swapped 29 cells in all. The final stage's figures are given
below.

=============================== ============== ==============
srp_top, func                   Midpoints      Means
=============================== ============== ==============
SS setup WNS                    -96.4 ps       -59.3 ps
SS setup TNS                    -1,429 ps      -437 ps
FF setup WNS                    +122.8 ps      +136.1 ps
Hold WNS, SS and FF             +22.5, +1.9 ps +22.5, +2.8 ps
Top registers at SS             399.0 to       370.6 to
                                518.9 ps,      482.4 ps,
                                mean 488.4     mean 453.9
Partitions' registers at SS     422.2 to 483.6 422.2 to 483.6
                                ps             ps
Pins over the slew limit, SS    46             46
=============================== ============== ==============

Every setup miss is an ingress pin of u_port3 (10 endpoints in the
report's list). The 46 slew misses (worst ``_17271_/Y``, 380.2 ps) are
gates of egr0's slice at the corner, whose wires the router left
unfinished.

5. Sign-off and own checks
==========================

``signoff run signoff/srp_top_mbist.toml --record -j 6`` ran on T24's
final database at 0e198d9's flow with P23's sign-off reports beside it.
``signoff run signoff/srp_top.toml``, started beside it, was killed by the
kernel when the machine ran out of memory while the flat timing check and
the memory-test simulation ran too, and was run again alone. The items
that fail or stay open are listed below. Hold passed in every mode, and so
did tck's clock slew, power, the grid, the gate-level, bench, equivalence
and crossing checks.

=========== ===============================================================
Check       srp_top-mbist
=========== ===============================================================
slack       SS setup -53.3 ps from ``ing3_data[56]`` (13 of 8,627
            endpoints, 0.34 ns in all); in capture mode rst_n misses setup
            by 904.2 ps, output setup by 879.7 ps and recovery by
            169.2 ps
electrical  46 pins over the slew limit at SS, 2 at TT and 2 at FF (worst
            ``_17271_/Y``, 380.2 ps)
clocks      port skew 83.4 ps against 50 ps at ``u_reset.port_rst_n[3]``
            (370.6 ps against the mean of 453.9 ps at SS)
ir          VDD drop 2.33% against 2.1% in the memory test, at
            ``clk_column_leaf_delay_0_5`` (244.08, 132.57 um)
routing     the router's violations
lvs         70 shorts, one of them between VDD and VSS through signal nets
drc         206 violations of M4 to M6 spacing, V3 to V6 spacing, V3 width
            and M4 bends; the markers that the report names lie within
            x = 291.8 to 294.3 um and y = 1.6 to 9.4 um
=========== ===============================================================

The run ended::

   SIGNOFF FAIL srp_top-mbist (not signed off): 22 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its IR drop had no row in signoff/pending when it ran, so it failed
rather than stayed open. The row has been added since. The memory test
drew 154.16 mW at TT, and hold passed at +2.8 ps at FF.

The srp_top run, run again alone, gave the same items, failed its IR
check on the workload's VDD drop of 2.39% (1.66% on VSS) at the same delay
stage (T22: 1.63% and 1.66%), and ended::

   SIGNOFF FAIL srp_top (not signed off): 22 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The workload drew 193.66 mW at TT.

The project's own checks on T24's and P23's final netlists and databases
gave the results below.

========================= ====================================================
Check                     Result
========================= ====================================================
``check-final-top``       PASS: 16 chains of 2,710 to 2,712 flip-flops, scan
                          wire 3.25% of routed signal wire
``sim-xcheck-top``        PASS: 922 cycles, no unknown control output
``sim-scan-top``          PASS: 16 chains, 2,710 to 2,712 flip-flops
``sim-mbist-top``         PASS: a clean run and three injected faults, 882 s
                          two at a time; ``bist_done`` 2,566 cycles after
                          ``bist_req``
``check-flat-timing``     FAIL: SS setup -98.2 ps in func and mbist on
                          ``ing3_data`` into u_port3's ingress registers,
                          capture -899.2 ps at SS (rst_n); hold met in every
                          mode (+2.8 ps at FF, +22.5 ps at SS)
``check-clock-skew``      FAIL: register spread 108.4 ps at SS (370.6 to
                          478.9 ps, the four ``u_reset.port_rst_n`` earliest),
                          68.2 ps at FF
``check-ir-split``        FAIL: the top's VDD drop over its 2.1% share in both
                          cases, and the sums on VDD 2.609% (workload) and
                          2.540% (memory test) against 2.4%
========================= ====================================================

6. Next
=======

* The column's south-east corner holds every router violation in T20b,
  T22 and T24, whatever carries the egress paths into it (band or trunk).
  Four attempts have now missed it. The piles of buffered control nets at
  the middle of each slice are common to all four slices, so what sets
  x = 292 um apart has still to be found from the routed wires there.
* ``ing3_data`` misses by 53.3 ps. The span over u_port2 takes 175 ps, and
  no repeater site lies within it. A wider M6 rule for those 145 spans
  would cut their resistance, at the cost of M6 tracks over u_port2.
* ``u_reset.port_rst_n`` is clocked 83 ps before the mean of the port
  registers. Why the tree stage's port-path trimming left it early was
  not traced.
* The memory test's IR drop at a column leaf's delay stage rose from
  T22's 1.56% to 2.33%, and the cause was not traced.
