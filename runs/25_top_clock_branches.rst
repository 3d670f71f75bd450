..
   ===========================================================================
   25_top_clock_branches.rst : top clock tree with a branch for the slices
   ===========================================================================

##########################################################
T10: top clock tree with a tree of its own for the slices
##########################################################

Trial T9h clocked the egress slice registers about 110 ps ahead of the
partitions' port registers, and the register spread was 147.2 ps at SS
against 100 ps (design review, finding E2). The tree builder had put the
1,956 slice registers in the south channel's east half on one tree with the
column's 1,748 registers, and the slices drew the tree's root to x = 404
um, east of the column. The column's registers were then reached by long
branches, and the top's own arrivals spanned 422 to 539 ps before the late
leaves were fed again.

The trials below ran the clock tree stage on T9h's placement with P13's
routed partition views, four threads, in a scratch checkout.

1. Trial T10a: the slices' own tree
===================================

The clock tree stage (``flow/srp_top/9_cts.tcl``, commit a54eac0) takes the
slice registers, their resets and the egress enables off the clk net before
the tree is built, hangs them on a net of their own under a root buffer at
their centre, and builds both trees in one call. The slices' root is then
fed from the clk pin by repeaters at most 100 um apart, west along the
south channel and up the column. Delay stages bring the slices level with
the column, and the column and slices level with the partitions, as
before. Every leaf more than 40 ps off its own tree's median is trimmed,
early leaves by delay stages and late ones by a feed from the first level.
The stage printed::

  Slice registers: 1956, root at (388.691, 8.762) um
  clk_column tree at SS: 1748 registers, 303.1 to 395.4 ps, median 311.5 ps
  clk_slice tree at SS: 1951 registers, 499.4 to 574.6 ps, median 521.4 ps
  Balance stage 7: slices +5.0 ps from the column
  Balance stage 1: registers +3.5 ps from the partitions

The figures after the stage's repair are given below.

========================== ============== ============== ============
Figure                     T9h            T10a           Limit
========================== ============== ============== ============
Register spread, SS        147.2 ps       77.0 ps        100 ps
Register spread, FF        140.5 ps       63.6 ps        100 ps
SS setup WNS               -206.5 ps      -103.5 ps      0 ps
SS setup TNS               -3,427 ps      -701 ps
Hold WNS (SS, FF)          +18.0, +13.5   +9.5, +10.4    0 ps
========================== ============== ============== ============

The egress ready paths to the slices, which missed by 207 ps, now miss by
17.6 ps at most (``egr3_ready`` to ``u_egr3_slice.data_blocked``). The
worst path is the configuration unit's accept hold: from ``ing0_conn[0]``
across 200 um to the compare in the column, through the command count to
``u_ing0_enable.g_hold.hold_q`` (-103.5 ps), which is clocked 70 ps ahead
of the mean arrival that the input budget counts from. The slices' tree is
about 200 ps slower than the column's, so the column took seven delay
stages and the partitions one. The stage was run again at commit a54eac0, after
T10b and T10c had been taken out (trial T10d), and printed the same tree,
balance and timing figures.

2. Trials T10b and T10c: ingress registers by their pins (dropped)
==================================================================

T10b placed each ingress enable, the command snoop and the command count
by their ingress pins in the repeater stage, so that the accept hold would
stay at port 0's pins. On the column's tree these west-end registers were
50 to 76 ps late, and a feed from the first level did not bring them back.
T10c hung them on the south tree with the slices (2,047 registers). The
south tree then ran 546 to 730 ps, the spread was 123.6 ps at SS, and SS
setup fell to -421.7 ps from u_port3 to the command queue, whose snoop
registers now lay at the far west end. The placement by the ingress pins
was taken out again, and the tree stage keeps T10a's selection.

3. Global route (not finished)
==============================

Global route on T10a's tree ran 30 congestion iterations, dropped the
non-default rule of one slice clock net (``GRT-0273``) and started its 30
iterations again, three times, and it was stopped after about four hours
with no overflow figure. The router drops one clock net's rule a round, so
the stage cannot end this way while overflow remains. The next run needs
the clock nets routed without the wide rule, or the overflow left to the
detailed router as the stage's comment intends, before the top can be
routed with the slices.

4. Not done
===========

No global route figure, detailed route or sign-off run of the top with the
slices exists. T10a's setup miss on the accept hold and the egress ready
misses to the slices are open.
