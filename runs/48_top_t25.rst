..
   ===========================================================================
   48_top_t25.rst : srp_top on P24, trials T25a and T25b and run T25
   ===========================================================================

##################################################
T25a to T25: srp_top on the partition of run P24
##################################################

Run T25 took the top on P24's final views from synthesis to detailed
route with the flow of cc3dd22, at four threads up to global route and 14
in the detailed route. Trials T25a and T25b tried a narrower global route
over egr0's slice first, T25a on P24's views written after its tree stage
and T25b on its final views.

.. image:: img/48_top_t25.png

The picture is T25's top after its detailed route was stopped.

1. Causes and changes
=====================

* Every run from T20b to T24 left its last router violations over egr0's
  slice under u_port2's ingress pins (T24: 1,637 after seven passes, end
  of line keep-outs and shorts on M2 to M4). egr0's slice is the only one
  whose crossings arrive from the west along the south channel, and ing2's
  bus ends there in u_port2's pins. Global route ends with no overflow
  there, so it counts more room on M2 and M4 than the router finds among
  the slice's abutted cells. The cells within 4 um of egr0's pins (2,473
  in T25) are now legalised with a site of padding on each side.
* Sign-off counts ``u_reset.port_rst_n`` among the port registers, since
  it drives the rst_n pin that gates every partition's readies. The
  partition's timing view has no arc from rst_n to those readies, so the
  tree stage's query missed these four registers and trimmed their leaf at
  40 ps instead of 20 ps (T24: 83.4 ps early in sign-off). The registers
  that drive the partitions' rst_n pins now join the set (1,165 cells).
* T24's largest VDD drop (2.39%) lay at the sixth delay stage of a column
  leaf, whose stages stood 2 um apart in one row on one pair of 0.018 um
  rails. That this caused the drop is inferred, not measured. Each delay stage now
  stands two rows above the one before, on a rail pair of its own.

2. Trials T25a and T25b
=======================

Both trials narrowed M2 and M4 to half their tracks in global route over a
box from 4 um west to 4 um east of egr0's pins, up to u_port2's edge, so
that the buses would run on M6 and drop to each load at its own place. In
this OpenROAD, an adjustment box that reaches u_port2's edge raised M4's
capacity fivefold (1,047,331 to 5,379,318 in the route's resource table)
instead of lowering it, so the box stopped 1.08 um short of it.

Global route then sent ing2's bus to u_port2's pins over u_port2 on M6,
and overflowed there at x = 294 to 310 um. The table gives the first
route's results.

=============================== ============ ============ ============
srp_top                         T24          T25b         T25
=============================== ============ ============ ============
Extra iterations                23           30           24
Overflow after them             0            188 (M6)     0
Wire length                     605,778 um   766,301 um   612,091 um
Setup before repair, SS         -48.1 ps     -579.5 ps    -58.8 ps
=============================== ============ ============ ============

T25a, on views with the partition's tree but placement parasitics, gave
756,754 um and 81 overflows. In T25b the span of ``ing3_data[60]`` over
u_port2 carried 97.1 fF and took 442.1 ps (T24: 45.0 fF and 175.0 ps).
Both trials were stopped during their repair, and the box was dropped.

3. Run T25
==========

The figures below are the flow's reports at SS in func mode.

==================================== ============ ============
srp_top                              T24          T25
==================================== ============ ============
Repeaters inserted                   2,271        2,263
Setup after the tree stage           -18.2 ps     +19.2 ps
First route, extra iterations        23           24
Overflow after them                  0            0
Setup before repair                  -48.1 ps     -58.8 ps
Setup after the stage                -73.4 ps     -77.3 ps
==================================== ============ ============

Every setup miss after the global route stage is an ingress pin of u_port3
(10 endpoints), as in T24. As there, the stage's balance found the top's
registers early against the partitions' (midpoints) and delayed the top's
register tree by a stage, which the ingress budgets lose. After the tree
stage and on placement parasitics, ``u_reset.port_rst_n[0]`` to ``[3]``
were clocked at 565.0 to 568.5 ps against a mean of 586.6 ps over the
top's 1,157 other port registers.

The detailed route ran at 14 threads with ``DETAILED_ROUTE_END_ITERATION=5``
and stopped after six passes. The counts after each pass are given below.

====== =========== ===========
Pass   T24         T25
====== =========== ===========
0      14,235      17,704
1      4,663       5,172
2      3,874       4,412
3      2,167       2,596
4      1,910       2,340
5      1,710       2,097
====== =========== ===========

Every one of the 2,097 markers lies within x = 290 to 310 um and y = 0 to
20 um (1,803 within x = 290 to 300 um), on M4 (740), M2 (644) and M3
(358) above all (Lef58EolKeepOut 896, Short 664). The padding did not
move the corner and left more markers than T24. The nets named most often
are again egr0's slice control nets (``netN``, 1,027), the outputs of the
crossing repeaters of ``part_egr_data`` (883) and ``part_dsc`` (619),
which reach the slice along the south trunk and enter it at u_port2's
west edge (x = 292.5 um), and the slice's gates. The markers thus follow
where egr0's buses from the west enter the slice, not the density of its
cells, which is the same under egr1's and egr2's slices.

4. Not done
===========

T25's routed ECO, final stage and GDS were not run, nor its sign-off or
the own checks on its netlists, since the session ended first. The top is
not signed off, and signoff/pending keeps T24's figures. Whether the delay
stages' new placement removes T24's IR hotspot is not measured.
