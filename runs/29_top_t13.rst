..
   ===========================================================================
   29_top_t13.rst : srp_top, repeaters beside the partition output pins
   ===========================================================================

#########################################################
T13, T14: repeaters beside the partition output pins
#########################################################

Trial T13 took the top from synthesis to the global route stage's first
repair round on the views of the partition's final database (run P15), with
``make build/srp_top/10_global_route.odb`` at the default four threads in a
scratch checkout of b12a156 with one change to the repeater stage. It was
stopped in the first round's hold repair. Trial T14 repeated it with the
rule narrowed, through the whole stage. Neither change was kept.

1. Change
=========

A partition output is built for the 10 fF load of the partition's own
constraints (20 fF on egress), but T12e's worst slews were at the first
crossing repeaters behind partition outputs, where the partition pin drove
a whole span::

  crossing_part_dsc__101___894/A        320.00  898.38 -578.38 (VIOLATED)
  crossing_lkp_req_slot__38___568/A     320.00  739.99 -419.99 (VIOLATED)
  crossing_part_dsc__190___992/A        320.00  694.41 -374.41 (VIOLATED)

The partition's SS view gives that output 270 ps of transition at 46 fF
and no capacitance limit, so the top's repair does not see the load as an
error. T13 gave every partition output whose farthest load lies more than
50 um away (10 fF of M6 at 0.17 fF/um, less the repeater's input) a
BUFx12f beside its pin, which took all of the output's loads::

  Crossing nets buffered: 1439
  Repeaters inserted: 2259, of them beside a top gate driving both sides: 24
  Repeaters beside a partition output pin: 819

2. Result
=========

Placement and the clock tree gave T12e's figures, but the global route
made the top's register clock arrivals spread twice as far, and hold failed
at the egress slices:

=========================== =============== ===============
Global route, before repair T12c            T13
=========================== =============== ===============
Derating of M2 to M5        0.15            0.15
Overflow                    104             95
SS setup WNS                -275.4 ps       -363.1 ps
SS setup TNS                -18,904 ps      -24,903 ps
Hold WNS (SS, FF)           +7.5, -1.8 ps   -80.7, -108.4 ps
FF hold TNS                 n/a             -59,997 ps
Top registers, SS (ps)      n/a             426.5 to 614.5
Register spread (SS, FF)    100.4, 71.1 ps  188.1, 161.3 ps
=========================== =============== ===============

The first repair round took setup from -246.6 to -98.8 ps, and its hold
repair then found 1,534 endpoints (worst
``u_egr0_slice.data_released``, -108.5 ps). The run was stopped there,
since buffering 60 ns of hold would crowd the south channel further.

Of the 819 repeaters, 263, 264, 264 and 24 stand in the south channel under
u_port0 to u_port3 (u_port3's egress slice lies within 50 um of its pins).
The 264 under u_port2 are in the east half, where the egress slices and
their own clock tree are placed, so the slices' leaf nets share that
channel's lower layers with them. That the slices' leaf nets detour there is the
likely cause, but it is not confirmed: a second route of the same tree,
read back from its guides outside the stage, did not reproduce the stage's
clock figures and was not pursued.

3. T14: west of the slices only
===============================

Trial T14 kept the rule to partition outputs that do not lie on the south
edge east of the die's middle, so that no repeater stood in the slices'
rows (531 repeaters, of 1,183 buffered crossings). It ran the whole global
route stage with its two repair rounds. The global route of release run
REL1, which has no pin repeaters, is the reference:

=========================== =============== ===============
Global route stage          Release run     T14
=========================== =============== ===============
First route overflow        129             85
Before repair, SS setup     -288.7 ps       -319.5 ps
Before repair, spread       102.5, 87.3 ps  100.4, 75.4 ps
After round 1, SS setup     -159.5 ps       -167.5 ps
Final SS setup WNS          -232.3 ps       -237.4 ps
Final SS setup TNS          -805 ps         -20,999 ps
Final hold (SS, FF)         +17.2, +14.0 ps +22.2, +14.0 ps
Final register spread       99.7, 70.8 ps   158.8, 124.4 ps
Pins over the slew limit    73              65
=========================== =============== ===============

The register spread held until the second round's incremental route and
then grew to 158.8 ps, and the slews moved rather than went away: the
input of the first chain repeater of ``part_dsc[101]``, which now has a
repeater at its partition pin, still sees 593 ps::

  crossing_lkp_req_valid__3___646/A     320.00  723.16 -403.16 (VIOLATED)
  crossing_part_dsc__101___943/A        320.00  593.23 -273.23 (VIOLATED)

So the long slews come from the routed length of the span (detours at a
derating of 0.15), not from the partition's drive. T14 was not taken
further.

4. What follows
===============

Neither form of the change is kept. A repeater beside a partition output
does not shorten a detoured span, so the slews need the spans' routes
themselves: a shorter planned span where the south channel is crowded, or
a routed repair of the few nets left over.

.. image:: img/29_top_t13.png

The picture shows T13's global route database from x = 180 to 360 um and
y = 0 to 60 um: u_port1 (left), the column and u_port2 (right), with the
south channel at the bottom, where the slices stand on the right.
