..
   ===========================================================================
   33_release_rel2.rst : release run REL2, trunks over the partitions
   ===========================================================================

#######################################################
REL2: release run with the crossing trunks moved
#######################################################

Release run REL2 is ``make -j3 NUM_CORES=10 PORT_ROUTE_CORES=10 signoff``
in REL1's checkout, advanced by ``git pull``. Make found every partition
stage up to date by content, so the partition is REL1's, and rebuilt the
top from the stage that each change touched. The run was started three
times, at 48327f8, bf58e33 and e51d96a (attempts a, b and c). Attempts a
and c signed the partition off again. Attempt b's partition runs were
overwritten by attempt c's before their verdicts were read. No attempt
reached the top's sign-off, so REL2 is not a release and v1.0 is not
tagged.

1. Partition
============

Attempts a and c ran both partition configurations on REL1's final
database.
With the locked limits now beside the checkout, the lock check ran and
passed, and both configurations gave SIGNOFF PASS with 29 checks passed
(attempt c, commit e51d96a)::

   SIGNOFF PASS srp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS srp_port-mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are REL1's: SS setup +1.0 ps and hold +3.8 ps in every mode,
36.91 mW functional and 28.66 mW in the memory test.

2. Top, attempts a and b
========================

Attempt a (48327f8) carried the repeater stage of trial T16: crossings
east of the column on M6 over the partitions' south rows, and the command
count by egr0's pins. Its global route gave the slices' clock the same
lateness as T16 (register spread 161.5 ps at SS before repair, FF hold
-91.9 ps, 37.3 ns of FF hold misses), and it was stopped in the first
repair round.

Attempt b (bf58e33) fed the slices' tree up the channel between u_port2 and
u_port3 instead of along the south channel. Before repair the spread was
104.0 ps at SS and 72.1 ps at FF, SS setup -190.3 ps (TNS -28.2 ns) and
hold -13.0 ps at SS and -0.1 ps at FF. The attempt was stopped in its
first repair round, because attempt a's report, still in the build folder,
was read as its own. A route of attempt b's tree in a separate session,
saved and read back, also gave 104.0 ps, with the south tree 8.5 ps ahead
of the column's registers.

3. Top, attempt c
=================

Attempt c (e51d96a) adds to the route stage a levelling of the south tree
with the column on routed parasitics. The tree stage gave the same figures
as attempt b (six delay stages in front of the column's tree, register
spread 88.9 ps at SS, SS setup -24.1 ps on the count's output to
``ing0_ready``). The first route left 113 overflows, 96 of them on M6::

   M6             1697029        181561           10.70%             1 /  0 / 96
   Total          8598921       1053919           12.26%             4 /  0 / 113

   South tree +4.1 ps from the column after global route, 0 stages of 25.4 ps at clk_south_delay_5/A
   Top -27.6 ps from the partitions after global route, 1 stages of 25.4 ps at clk_registers/A

The same tree gave SS setup -190.3 ps before repair in attempt b and
-284.7 ps in attempt c, with the same spread, so two routes of one
database at four threads did not agree.

After the first repair round SS setup was -243.7 ps and no overflow was
left. The stage ended after the second round at 14:40 (global route
13:16 to 13:42, repairs 13:46 to 14:40):

============================== =============== =============== ===============
srp_top, SS unless named       REL1            REL2 (c)        Target
============================== =============== =============== ===============
Crossing repeaters             1,440           1,786           n/a
First route overflow           129             113             n/a
Overflow after repair          0               0               0
Setup WNS                      -232.3 ps       -180.2 ps       0 ps
Setup TNS                      -805 ps         -5,674 ps       0 ps
FF setup WNS                   -35.5 ps        +39.4 ps        0 ps
Hold WNS, SS and FF            +17.2, +14.0 ps +19.6, +10.9 ps 0 ps
Register spread, SS and FF     99.7, 70.8 ps   109.6, 85.4 ps  100 ps
Pins over the slew limit       73              40              0
============================== =============== =============== ===============

The command count's path is gone from the worst paths. All ten worst
setup paths now run from the ``ing3_data`` pins to u_port3, whose trunks
pass u_port2's west rows on M6; the last span of ``ing3_data[7]`` drove
71.8 fF after round 1 (about 400 um of M6 for a 118 um span), and the
worst slew (492.5 ps) is on ``crossing_ing3_data_9__670``::

     1   71.8   18.8   47.7 1266.4 v wire10119/Y (BUFx16f_ASAP7_75t_L)
     1    7.5   30.7  248.2 1514.6 v crossing_ing3_data_7__625/Y (BUFx12f_ASAP7_75t_L)

The trunk band is 28 um high, and its lowest level takes every crossing
whose load is in the south channel, while the buses of egr0, egr1, ing2
and ing3 alone need about 110 um of M6 at seven tracks a micron. The
first route's 96 M6 overflows lie there, and global route took the rest
round them. The register spread is 9.6 ps over the target at SS, with
the top's registers from 477.2 to 577.0 ps after the repairs, against
104.0 ps before them. Which registers moved was not looked into.

4. Detailed route
=================

The detailed route (M2 to M7, ten threads) started at 14:41. Its
violations after each pass, against REL1's:

====== =========== ===========
Pass   REL1        REL2 (c)
====== =========== ===========
0      45,059      32,097
1      24,267      18,497
2      22,391      16,200
3      17,469      12,074
====== =========== ===========

The first three passes took 13.5, 14 and 5.5 minutes with a peak of
23.2 GB. The route had fewer violations than REL1's at each pass and fell
by 12% and 25% in the third and fourth passes, where REL1's had fallen by
8% and 22%. It was stopped in its fifth pass at 15:28 to land the
session's work, so whether it would have converged is not known. No top
sign-off, top hand-off views or own checks were made.

5. Next
=======

The trunk band must be as high as the M6 tracks that the crossings need,
with the span rule kept by a repeater on the rise in the column, and the
loads in the south channel spread over it too. Where the router's
markers lie after the change was not read, since the report is written
every fifth pass.

.. image:: img/33_release_rel2.png

The picture shows REL2's global route database from x = 180 to 420 um and
y = 0 to 60 um: u_port1 (left), the column with the crossing repeaters
along its east edge, u_port2, and the south channel with the slices.
