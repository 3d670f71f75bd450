..
   ===========================================================================
   41_port_p21.rst : srp_port routed with SLVT launch registers, run P21
   ===========================================================================

###################################################
P21: srp_port routed with SLVT launch registers
###################################################

Run P21 took the partition of the present RTL (251e6d4's, unchanged at
113cfc7) from P20c's clock tree database to GDS at 113cfc7, with
``make NUM_CORES=8 PORT_ROUTE_CORES=8 port-gds`` in P20c's folder, whose
content stamps kept P20's synthesis and placement (ten threads) and
P20c's tree stage (eight threads). It is the first run of this RTL to reach
detailed routing, and its final database is the one signed off below.

.. image:: img/41_port_p21.png

The picture is P21's routed partition, with the three SRAMs along the west
and east edges.

1. Cause and change
===================

In P20 and P20c the route stage's repair stalled at -24.7 and -36.4 ps on
paths from the read stage's beat registers (``u_conn_state.s2_data``) to
the delineator's rec_start flag and the field extractor's third stage. Every
such path starts at an RVT SDFHx1, whose clock-to-QN delay was 85.4 ps at
SS on P20c's worst path. The resizer never swaps a scan cell, because SDF*
stays on the don't-use list that keeps scan cells out of synthesis. On
P20c's tree database (placement parasitics) the launching register of that
path alone, swapped by hand, moved the path's slack as listed below.

=============================== ==========
Launch register                 Slack (ps)
=============================== ==========
SDFHx1_ASAP7_75t_R (as built)   -17.5
SDFHx1_ASAP7_75t_L              +8.5
SDFHx1_ASAP7_75t_SL             +20.4
=============================== ==========

Since 113cfc7 the route stage swaps every register whose output misses
the setup margin to the SLVT cell of the same footprint ahead of its setup
repair, and leaves the short paths that result to the hold repair after
it. The routed ECO does the same but keeps a register's own cell where the
swap would leave less than 5 ps of hold slack. After the swaps of a trial
on P20c's tree database, the worst slack read -1,126 ps at the SI pin of a
swapped register, where no path missed by more than 21 ps, because the
incremental update had left that pin without a required time. Timing is
now found again in full after the swaps.

2. Stages
=========

The stage figures are given below (SS setup and FF hold in func mode, flow
reports), with P20c's.

=============================== =========== ===========
Stage                           P20c        P21
=============================== =========== ===========
Global route, before repair     -67.0       -67.0
Registers swapped to SLVT       n/a         689
Repair, first step              -67.0       -35.6
Repair, step 500                -36.4 (540) +9.0
Repair, step 1,000              stopped     +9.4
Route stage, after hold repair  n/a         -12.0
Route stage TNS                 n/a         -67.2
Routed, extracted               n/a         -10.7
After the threshold ECO         n/a         +6.6
FF hold, final                  n/a         +0.2
=============================== =========== ===========

The route stage's setup repair took the worst quarter of 618 failing
endpoints (P20c: 1,650) to +9.4 ps against its 30 ps margin in 1,000
steps. Its hold repair then found 1,135 endpoints under the 15 ps margin,
most of them SI pins of scan chains whose previous register had become
faster, and inserted 61 buffers in about 45 minutes under the incremental
global route. One of them (``hold25962``) went on the output of
``u_rec_delineator.prev_state[41]``, ahead of that register's setup
paths, and those paths to ``pend_offset`` and the extractor's third stage
were the stage's worst at -12.0 ps.

The global route had no overflow. The detailed route took 53 minutes at a
peak of 27.3 GB and went from 24,947 violations to none in seven passes,
with 555,333 um of wire. The routed ECO swapped 7 cells and no register,
since every register on a failing path was already SLVT, and raised SS
setup from -10.7 ps (TNS -49.2 ps) to +6.6 ps. The final database has
86,025 standard cells in 14,329 um2.

3. Final checks
===============

The floorplan and scan check of the final database (``make
check-final-port``) gave::

   NOTE SLVT 12230 of 86025 standard cells (14.2%), not counting 3111 TAPCELL, 377478 FILLER
   NOTE utilization 56.3% (cells 10817 um2 without fill, macros 3511 um2, core 25442 um2), accepted 52.5% to 55.5%
   NOTE chains 2482 2483 2483 2483 flip-flops
   NOTE scan wire 21454 um of 555334 um routed signal wire (3.86%), and 47001 um (8.46%) counting shared nets whole
   FAIL utilization 56.3% lies outside 52.5% to 55.5%

The partition met 54% at placement (53.8%). Its cells then grew from about
8,750 um2 at synthesis to 10,817 um2 with the scan swap, the tree, the hold
buffers and the repairs, which left the final utilization 0.8 points above
the check's band. The miss is listed in signoff/pending as
srp_port_final_utilization.

4. Sign-off of P21
==================

``signoff run signoff/srp_port.toml --record -j 7`` and the same for
srp_port-mbist ran on P21's final database at 113cfc7, with the locked
limits beside the checkout. Both failed on one item, hold at FF in every
mode::

   fail hold/func/FF: -0.000505 ns (at least 0), scan_in[0] to u_field_extractor.s3_data[14]$_DFFE_PP_/SI; 1 of 20194 endpoints miss, by 0.000505 ns in all
   SIGNOFF FAIL srp_port (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The path runs from the port through the LVT input buffer ``input21890``
and a BUFx12f wire buffer to the SI pin, and the flow's final report gave
it +0.2 ps. Every other check passed, with SS setup +6.6 ps, power 41.97
mW (func) and 33.37 mW (memory test) and IR drop of 0.118% on VDD and
0.124% on VSS (func).

5. Hold ECO and sign-off of P21b
================================

The routed ECO now also takes each path under its 5 ps hold margin and
gives the gate nearest its endpoint that keeps 20 ps of setup slack the
next slower threshold voltage (51f14e1). Run P21b repeated the ECO, final
and GDS stages on a copy of P21's folder at 51f14e1. The ECO swapped the
same 7 cells for setup and ``input21890`` from LVT to RVT, which raised
that path to +3.4 ps at FF in the flow's report. Two endpoints stayed under
the margin, the worst at +2.5 ps with no gate between two registers of a
scan chain. The flow's final report gave SS setup +6.6 ps and FF hold
+2.5 ps.

``signoff run signoff/srp_port.toml --record -j 7`` and the same for
srp_port-mbist ran on P21b's final database in its checkout at 51f14e1,
with the locked limits beside it. Both passed::

   SIGNOFF PASS srp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srp_port-mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the two runs are given below (TT power with each SRAM
at its estimate, slack at the worst corner of any mode).

=============================== ================ ================
Figure                          srp_port         srp_port-mbist
=============================== ================ ================
SS setup (func, capture, mbist) +6.6 ps          +6.6 ps
SS setup (shift)                +4,207.9 ps      +4,207.9 ps
Hold (FF, every mode)           +2.5 ps          +2.5 ps
Power                           41.97 mW         33.37 mW
IR drop, VDD                    0.118%           0.100%
IR drop, VSS                    0.124%           0.115%
Mutants caught                  28 of 30, 20     28 of 30, 20
                                of 20            of 20
Router and DRC violations       0, 0             0, 0
Clock skew at the registers     38.7 ps          38.7 ps
=============================== ================ ================

runs/signoff.csv holds these runs' figures. The netlist checks of the
final database passed in P21b's checkout: ``make sim-xcheck-port`` (356
cycles), ``make sim-scan-port`` (four chains of 2,482 and 2,483
flip-flops) and ``make sim-mbist-port`` (a clean run and two injected
faults), and ``make check-final-port`` failed only on the utilization
above.

6. Not run
==========

The top was not laid out on P21b's views, so the top's checks (flat timing
across the levels, rst_n's hold in shift and capture, the top's power and
IR with each partition at P21b's power, and the IR split between the
levels) have not run. No CI rehearsal ran after 51f14e1, whose change lies
outside the CI flow.
