..
   ===========================================================================
   28_top_t12.rst : srp_top on P14's views, global route and its repair
   ===========================================================================

#######################################################
T12: srp_top on P14's views, global route and repair
#######################################################

Trials T12a to T12d took the top from synthesis through the global route
stage on the views of the partition's final database of run P14 (which run
P15 reproduced byte for byte in its DEF and netlist), with ``make
TOP_THREADS=4 build/srp_top/10_global_route.odb`` in a scratch checkout of
main with the changes of each trial. Two further global route trials, R1
and R2, routed T12a's clock tree database without the stage's repair.

1. Clear bus (T12a, commit 9e1e65d)
===================================

Run T11f's global route left ``u_config.clr_conn[1]`` to u_port3 at
-1117.0 ps, through an INVx4 that drove 154.5 fF. A global route trial of
the same database found the route of that inverter's net (three pins: the
two sides' first repeaters and one local gate)::

  NET clr_conn\[1\] guide-span-sum 581.97 um

The router had taken it from (236.6, 42.9) um, 35 um north of the south
channel, up the column to y = 125 and 131 um on M6 and M7 and back down to
the repeaters at (152.4, 8.5) and (323.0, 9.0) um, around the crowded
south end of the column. A weak gate that drives two spans of 120 um pays
heavily for such a detour. The repeater plan now gives a top gate that
feeds crossings on both sides one repeater for each side, beside it (24
repeaters); the gate keeps its local loads. T12a's clock tree gave the
same figures as T11f's (SS setup +29.5 ps, hold +15.7 and +10.5 ps, spread
88.4 and 62.6 ps), and before the global route stage's repair no clear-bus
path was among the misses::

  ss  setup WNS   -275.4 ps  TNS   -18904.2 ps   (T11f: -1117.0 ps, -31002.1 ps)
  ff  setup WNS     88.2 ps  TNS        0.0 ps   (T11f: -617.2 ps)

2. Repair at global route (T12b, T12c, commit d1feab4)
======================================================

T12a's stage then inserted its one clock delay stage and did not come
back from it in 14 minutes. A stack of the running process showed where::

  grt::FastRouteCore::mazeRouteMSMD
  grt::FastRouteCore::run
  grt::GlobalRouter::updateDirtyRoutes
  est::EstimateParasitics::updateParasitics
  est::IncrementalParasiticsGuard::~IncrementalParasiticsGuard
  rsz::insert_buffer_before_load_cmd

``global_route -start_incremental`` without further flags sets 50
congestion iterations and forbids congestion, so with overflow left every
parasitics update rerouted until it gave up. T11f's repair, which did not
end in 80 minutes, had the same cause. T12b set the iterations to 0 before
the incremental start, which the start then set back to 50, and stalled
the same way. T12c starts the incremental route with ``-allow_congestion
-resistance_aware -congestion_iterations 0`` and its end with the
settings' 30 iterations. Each repair step's start is now logged::

  23:52:03 repair_design
  00:15:32 repair_timing -setup
  00:23:25 repair_timing -hold
  00:26:20 detailed_placement and incremental global route
  Global route overflow: 0 in 0 gcells (10_congestion_repair.rpt)
  00:29:30 repair done

repair_design found 388 slew and 5 capacitance violations and inserted
443 buffers on 339 nets. Each of its updates still reruns the router's
whole-grid congestion bookkeeping (``Graph2D::updateCongestionHistory``,
``getOverflow2Dmaze`` in the stacks), so it took 23 minutes.

========================== =============== ===============
T12c, SS unless named      Before repair   After repair
========================== =============== ===============
Setup WNS                  -275.4 ps       -270.7 ps
Setup TNS                  -18,904 ps      -1,736 ps
FF setup WNS               +88.2 ps        +28.2 ps
Hold WNS (SS, FF)          +7.5, -1.8 ps   +11.0, +6.5 ps
Register spread (SS, FF)   100.4, 71.1 ps  86.4, 57.3 ps
Overflow                   104             0
========================== =============== ===============

The misses after repair are four classes::

  ss max -270.7 u_port3 u_status_merge.status_pending$_SDFFE_PN0P_
  ss max -152.0 u_egr0_slice.out_dsc[82]$_DFFE_PP_ egr0_dsc[82]
  ss max -149.6 egr0_dsc_ready u_config.outstanding[1]$_SDFF_PN0_
  ss max -128.5 u_xbar.lkp_req_ready[3]$_SDFF_PN0_ u_port3
  ss max  -73.6 u_port3 u_mbist.banks_taken$_SDFFE_PN0P_

* The command count and the status merge: the config unit sits in the
  column (its registers at x = 244 to 258 um, y = 37 to 85 um), the status
  merge and the decode of ``status_left`` beside egr0's descriptor pins (x
  = 308 um, y = 3 to 5 um), and signals run both ways between them, 60 to
  90 um over the south end of the column, where the routes detour. On the
  worst path, u_port3's ``clr_done`` leaves the partition at 517.6 ps,
  crosses to the column, passes five gates there, and then takes 380 ps
  in two wire stages (213.0 and 167.5 ps) to the merge.
* egr0's descriptor output registers: each register's QN drives its
  output inverter and also XOR gates at x = 278 um, 47 um away (48.3 fF,
  770 ps of slew at SS before repair).
* u_port3's lookup ready and memory-test pins, about 200 um from the
  column.

3. Derating trials (R1, R2)
===========================

Both trials routed T12a's tree database with 30 iterations and
``-critical_nets_percentage 10``:

============================ =============== =============== ===============
Trial                        T12a (stage)    R1              R2
============================ =============== =============== ===============
Derating of M2 to M5         0.15            0.15            0.0
Critical nets                0               10%             10%
Overflow                     104             104             5
Route time                   28 min          24 min          17 min
SS setup before repair       -275.4 ps       -275.4 ps       -223.2 ps
SS setup TNS before repair   -18,904 ps      -18,904 ps      -3,459 ps
Hold WNS (SS, FF)            +7.5, -1.8 ps   +7.5, -1.8 ps   -36.6, -70.5 ps
============================ =============== =============== ===============

The critical nets option changed nothing (R1 equals the stage's route), so
R2's gain comes from the derating alone. R2's hold misses lie at the
egress ready inputs of the slices (``egr3_ready`` to
``u_egr3_slice.data_released``); they are the inputs that the stage's
hold repair buffers. The settings now derate M2 to M5 by 0 (trial T12d).

4. T12d
=======

T12d carries the derating of 0, the repeater plan's removal of repeaters
that no load took (29 removed; T12a's repair had warned of one such net,
``crossing_lkp_req_ready__3___532_y``) and the clock tree stage's split of
register arrivals written once. Its tree gave the same figures as T12a's::

  South channel registers: 1964, root at (397.221, 6.07) um
  clk_column tree at SS: 1740 registers, 308.6 to 387.2 ps, median 317.7 ps
  clk_south tree at SS: 1964 registers, 485.2 to 519.0 ps, median 492.2 ps
  ss  setup WNS     29.5 ps  TNS        0.0 ps

Its global route left 166 overflows in 120 gcells after 30 iterations
(against R2's 5: the database differs by the removed repeaters), and the
stage's repair took 10 minutes::

  01:10:41 repair_design          (165 buffers on 128 nets, 62 resized)
  01:16:20 repair_timing -setup   (109 endpoints; -29.4 ps left on ing0_ready)
  01:17:10 repair_timing -hold
  01:19:52 detailed_placement and incremental global route
  Global route overflow: 0 in 0 gcells (10_congestion_repair.rpt)
  01:20:46 repair done

========================== =============== ===============
T12d, SS unless named      Before repair   After the stage
========================== =============== ===============
Setup WNS                  -126.1 ps       -248.8 ps
Setup TNS                  -5,924 ps       -2,166 ps
FF setup WNS               +167.9 ps       +153.9 ps
Hold WNS (SS, FF)          -9.7, -19.1 ps  +14.6, +10.4 ps
Register spread (SS, FF)   100.4, 71.6 ps  91.5, 69.5 ps
Overflow                   166             0
Pins over the slew limit   n/a             1 (898 ps)
========================== =============== ===============

The repair ended at -29.4 ps, but the incremental route's end, which
cleared the 166 overflows by taking nets around them, left
``u_egr0_slice.out_dsc[89]`` to ``egr0_dsc[89]`` at -248.8 ps and 898 ps
of slew at ``crossing_part_dsc__101___894/A``, after the repair. The next
misses are -51.6 ps (``ing3_data[40]`` into u_port3) and about -20 ps at
the egress ready inputs. The stage now runs a second repair round on the
cleared route (trial T12e).

5. T12e (commit c6e14e7)
========================

T12e is T12d's stage with the second repair round, run on T12d's clock
tree database::

  01:56:54 round 1: repair_design
  02:02:08 round 1: repair_timing -setup
  02:02:52 round 1: repair_timing -hold
  02:05:51 round 1: detailed_placement and incremental global route
  Global route overflow: 0 in 0 gcells (10_congestion_repair_1.rpt)
  02:06:51 round 2: repair_design      (50 slews, 63 buffers on 50 nets)
  02:08:46 round 2: repair_timing -setup   (-19.1 ps left on u_port3/ing_valid)
  02:09:44 round 2: repair_timing -hold
  02:10:30 round 2: detailed_placement and incremental global route
  Global route overflow: 0 in 0 gcells (10_congestion_repair_2.rpt)
  02:11:12 repair done

========================== =============== =============== ============
T12e, SS unless named      After round 1   After round 2   Limit
========================== =============== =============== ============
Setup WNS                  -248.8 ps       -23.7 ps        0 ps
Setup TNS                  -2,166 ps       -50.5 ps
FF setup WNS               +153.9 ps       +178.7 ps       0 ps
Hold WNS (SS, FF)          +14.6, +10.4 ps +18.4, +14.1 ps 0 ps
Register spread (SS, FF)   91.5, 69.5 ps   91.5, 69.5 ps   100 ps
Pins over the slew limit   n/a             36 (898 ps)     0
Overflow                   0               0               0
========================== =============== =============== ============

The paths left are u_port3's ingress inputs (``ing3_data[40]`` -23.7 ps,
``ing3_valid`` -19.1 ps: the partition's input budget of 675 ps against
the about 714 ps that the crossing from ingress 3's pins west of the
column needs, as in T11e) and ``egr3_ready`` into its slice (-4.7 ps).
The 36 pins over the slew limit lie on crossing repeaters, the worst
``crossing_part_dsc__101___894/A`` (898 ps); the repair rounds did not
take them below the limit. A query of T12e's database found two of the
three worst driven straight from a partition pin over a whole planned
span and more::

  == crossing_part_dsc__101___894 net part_dsc\[101\]
    u_port1 egr_dsc[5] srp_port out=1 204.828 15.27
    crossing_part_dsc__101___894 A BUFx12f_ASAP7_75t_R out=0 318.204 8.235
  == crossing_part_dsc__190___992 net part_dsc\[190\]
    u_port1 egr_dsc[94] srp_port out=1 222.108 15.27

The repeater plan lets a partition pin drive a first span of up to 120 um,
as if it were a repeater, and both repair rounds left these nets as they
were (why was not looked into). The next step is a repeater beside each partition
output pin whose first span is long, as for the top's own gates.

.. image:: img/28_top_t12e.png

The picture is T12e's database after the stage, the south end of the
column (x = 225 to 345 um, y = 0 to 70 um): the config unit's cells in the
column from about y = 40 um up, and the egress slices of ports 0 and 1
filling the south channel's rows east of x = 280 um in diagonal bands (the
repeater stage spreads the registers over the rows in turn).

6. Detailed route
=================

T12d's detailed route (ten threads) was stopped after three passes, in
favour of T12e's: its violations fell slowly, from 44,138 after the first
pass to 33,738 and 32,743 (34 minutes, peak 20.8 GB)::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 44138 violations.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 100% with 33738 violations.
  [INFO DRT-0195] Start 2nd optimization iteration.
      Completing 100% with 32743 violations.

T12e's detailed route (ten threads, on T12e's global route) went the same
way, and was stopped after three passes (39 minutes, peak 21.3 GB):
51,816, 35,125 and 33,890 violations. After the third pass they lay on
M2 to M5 above all::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    969      0   1012      0    202      0     94      0
  EOL                  0   1003      0    629      0    891      0    264      0    146      0     18
  Metal Spacing        1    795      0    694      0    642      0    224      0    196      0     19
  Short                0   4434    257   1420     57   4033     69    422     19    828     13     26
  eolKeepOut           0   3864      0   2164      0   5860      0   1452      0    801      0     57

Shorts and end-of-line keep-outs on the horizontal layers M2 and M4 lead.
The global route of T12d and T12e, with no derating of M2 to M5, packed
those layers to their full capacity, and the detailed router finds no room
there; run T6, routed with a derating of 0.15, routed clean. The derating
of 0 is therefore not a setting to keep: with the repair now fast at any
overflow (T12c took 37 minutes with 104 overflows and ended with none),
the next run goes back to 0.15 with the two repair rounds, and adds a
repeater beside each partition output pin with a long first span
(section 5).

7. Open
=======

* No detailed route of the top has finished; the next runs are those of
  section 6.
* The command count and status merge (the config unit in the column, the
  merge and the decode of ``status_left`` beside egr0's descriptor pins)
  and egr0's descriptor output registers, which also drive the slice's
  ``data_blocked`` compare 47 um away, were the worst paths of T12c and
  T12d before the second repair round; T12e repaired them at global route,
  so whether they hold after detailed routing is not known.
* u_port3's ingress inputs need about 714 ps against the partition's 675
  ps budget (T12e: -23.7 ps at global route).
