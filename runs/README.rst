..
   ===========================================================================
   README.rst : table of implementation runs
   ===========================================================================

###########################
Embayment-SRP run records
###########################

Each run that decided something has a record in this folder. The table below
gives the stage each run reached and its main figures. Timing is func mode at
the SS corner (setup) and the worse of SS and FF (hold), with ideal clocks
before the clock tree and estimated parasitics before routing. Figures that
rest on the SRAMs' typical-only view are estimates.

===== ============================= ======== ========== ========== ========= ========= ===== ============ =============================
Run   Level and stage reached       WNS (ps) TNS (ps)   Hold (ps)  Overflow  DRC       Cells Cell area    Record
                                                                                             (um2)
===== ============================= ======== ========== ========== ========= ========= ===== ============ =============================
P1    srp_port, detailed placement  -98.7    -17,137    -1.9       not run   not run   55306 8,045        01_port_first_place.rst
T1    srp_top, detailed placement   -21.8    -21.8      +2.9       not run   not run   13008 1,837        02_top_first_place.rst
P2    srp_port, detailed placement  -75.5    -2,462     +1.0       not run   not run   61206 8,326        03_port_loops_precomputed.rst
P3    srp_port, detailed placement  -1.2     -2.7       +1.2       not run   not run   62295 8,492        05_port_timing_closed.rst
P4    srp_port, global route        -384.2   -106,974   +10.9      0         not run   n/a   n/a          07_port_tree_route_trial.rst
T2    srp_top, detailed route       -877.0   -314,994   -597.0     708       39        13008 1,837        06_top_route_trial.rst
P5    srp_port, detailed placement  -13.6    -397       +11.1      not run   not run   67403 n/a          08_port_clock_gates.rst
P6    srp_port, GDS                 -48.2    -8,595     +6.2       0         0         72952 13,748       09_port_routed.rst
P7    srp_port, GDS                 -51.5    -9,391     -3.8       0         0         72952 13,751       10_port_utilization.rst
T3    srp_top, global route         -856.9   -188,382   -562.2     1,032     not run   10523 n/a          11_top_clock_route.rst
T4    srp_top, global route (trial) -376.3   -52,105    -130.8     1,021     not run   10523 n/a          11_top_clock_route.rst
T5    srp_top, GDS                  -91.7    -1,227     -30.4      1,305     0         14542 n/a          12_top_routed.rst
P8    srp_port, GDS after ECO       -78.9    -2,999     +10.7      0         0         72952 13,780       13_port_eco.rst
T6    srp_top, GDS                  -297.8   -31,789    -13.9      0         0         14344 n/a          14_top_eco.rst
P9    srp_port, detailed route      -11.3    n/a        n/a        0         n/a       74417 n/a          17_port_budgets.rst
T7a   srp_top, global route (trial) -572.0   n/a        n/a        471       not run   n/a   n/a          18_top_repeaters.rst
T7b   srp_top, global route (trial) -1962.0  n/a        n/a        989       not run   n/a   n/a          18_top_repeaters.rst
T7c   srp_top, global route (trial) -1184.0  n/a        n/a        383       not run   n/a   n/a          18_top_repeaters.rst
T7d   srp_top, global route (trial) -1592.0  n/a        n/a        330       not run   n/a   n/a          18_top_repeaters.rst
P10   srp_port, GDS after ECO       -11.3    -45.1      -6.1       0         0         74417 13,905       19_port_final.rst
P10b  srp_port, GDS after ECO       -11.3    -45.1      -6.1       0         0         74417 13,905       19_port_final.rst
P11   srp_port, global route        -46.0    -6,673     +11.3      0         not run   74417 n/a          19_port_final.rst
                (trial)
P12   srp_port, global route        -22.9    n/a        +12.0      0         not run   74417 n/a          19_port_final.rst
      (trial)
T7    srp_top, global route         -1301.4  -115,567   +4.8       235       not run   10428 n/a          20_top_repeaters_routed.rst
T8    srp_top, detailed placement   -469.0   -257,336   -186.9     not run   not run   18086 n/a          21_egress_slice_trial.rst
      (trial, failed)
P13   srp_port, GDS after ECO       -4.4     -8.4       +5.9       0         0         74261 10,307       23_port_p13.rst
P13b  srp_port, GDS after repair    -8.5     -8.5       +4.9       0         0         74261 n/a          23_port_p13.rst
      ECO (dropped)
T9a   srp_top, detailed placement   -684.6   -324,230   +19.3      not run   not run   18597 n/a          22_top_egress_slices.rst
      (trial)
T9b   srp_top, detailed placement   -481.3   -32,977    +19.3      not run   not run   18597 n/a          22_top_egress_slices.rst
      (trial)
T9c   srp_top, detailed placement   -231.2   -48,249    +19.3      not run   not run   18597 n/a          22_top_egress_slices.rst
      (trial)
T9d   srp_top, detailed placement   -157.1   -502       +19.3      not run   not run   18597 n/a          22_top_egress_slices.rst
      (trial)
T9e   srp_top, detailed placement   -46.3    -211       +19.3      not run   not run   18597 n/a          22_top_egress_slices.rst
      (trial)
T9f   srp_top, detailed placement   -218.4   -3,440     +1.5       not run   not run   18786 n/a          22_top_egress_slices.rst
      (trial)
T9g   srp_top, detailed placement   -12.6    -35        +0.9       not run   not run   18786 n/a          22_top_egress_slices.rst
      (trial)
T9h   srp_top, clock tree on P13's  -206.5   -3,427     +13.5      not run   not run   18786 n/a          22_top_egress_slices.rst
      routed views
P14   srp_port, GDS after ECO       +5.2     0          +7.8       0         0         74264 n/a          24_port_p14.rst
T10a  srp_top, clock tree with the  -103.5   -701       +9.5       not run   not run   18786 n/a          25_top_clock_branches.rst
      slices' own tree (trial)
T10c  srp_top, clock tree with the  -421.7   -134,817   +0.3       not run   not run   18786 n/a          25_top_clock_branches.rst
      ingress registers by their
      pins (trial, dropped)
T11a  srp_top, clock tree on P14's  -18.7    -33        -2.0       not run   not run   18704 n/a          26_top_t11.rst
      views (trial)
T11d  srp_top, global route, 10     0.0      0          +10.9      33,157    not run   18704 n/a          26_top_t11.rst
      iterations (trial)
T11e  srp_top, global route, 10     -33.5    -38        -5.0       1,517     not run   18704 n/a          26_top_t11.rst
      iterations (trial)
T11f  srp_top, global route         +29.5    0          +10.5      116       not run   18704 n/a          26_top_t11.rst
      (trial)
P15   srp_port, rebuilt at a940821  +5.2     0          +7.8       0         0         74261 n/a          27_port_p15.rst
      (sign-off: +1.0, +3.8 ps)
T12a  srp_top, global route,        -275.4   -18,904    -1.8       104       not run   18704 n/a          28_top_t12.rst
      before repair (trial)
T12c  srp_top, global route         -270.7   -1,736     +6.5       104, 0    not run   18704 n/a          28_top_t12.rst
      (trial)
R2    srp_top, global route on      -223.2   -3,459     -70.5      5         not run   18704 n/a          28_top_t12.rst
      T12a's tree, no derating
      (trial, before repair)
T12d  srp_top, global route         -248.8   -2,166     +10.4      166, 0    32,743    18704 n/a          28_top_t12.rst
      (trial)
T12e  srp_top, global route, two    -23.7    -50.5      +14.1      166, 0    33,890    18704 n/a          28_top_t12.rst
      repair rounds (trial)
T13   srp_top, global route with    -363.1   -24,903    -108.4     95        not run   18704 n/a          29_top_t13.rst
      pin repeaters, before
      repair (trial, stopped)
T14   srp_top, global route, pin    -237.4   -20,999    +14.0      85, 0     not run   18704 n/a          29_top_t13.rst
      repeaters west of the slices
      (trial)
T15   srp_top, global route         -167.1   -1,507     +13.2      101, 0    not run   18704 n/a          31_top_t15.rst
      (trial)
REL1  srp_port, GDS from a clean    +5.2     0          +7.8       0         0         74261 n/a          30_release_rel1.rst
      checkout (sign-off: +1.0,
      +3.8 ps)
REL1  srp_top, detailed route       -232.3   -805       +14.0      129, 0    14,299    18704 n/a          30_release_rel1.rst
      (stopped after eight
      passes)
T16   srp_top, global route         -338.5   -33,692    -80.2      34        not run   18704 n/a          32_top_t16.rst
      before repair, trunks over
      the partitions (trial,
      stopped)
REL2  srp_port, sign-off on REL1's  +1.0     0          +3.8       0         0         74261 n/a          33_release_rel2.rst
      database at e51d96a
REL2  srp_top, detailed route       -180.2   -5,674     +10.9      113, 0    12,074    18704 n/a          33_release_rel2.rst
      (stopped after four
      passes)
T17   srp_top, global route,        -410.4   -13,853    +12.9      26, 0     not run   18704 n/a          34_top_t17.rst
      band levels by reach
      (trial)
P16   srp_port, global route        -65.4    -23,200    +5.8       0         not run   77667 n/a          35_port_p16.rst
      before repair (stopped
      in its repair)
T18   srp_top, global route,        -261.2   -10,364    +15.1      70, 0     not run   18704 n/a          36_top_t18.rst
      repeater strip behind the
      east banks (trial)
P17   srp_port, global route        -44.1    -17,945    +6.3       0         not run   78519 n/a          37_port_p17.rst
      stage's repair (stopped
      after 2,890 steps)
P18   srp_port, global route        -12.9    -1,602     +6.3       0         not run   78519 n/a          38_port_p18.rst
      stage's repair, delayed
      clock leaves (trial,
      stopped after 2,040 steps)
P20   srp_port, global route        -24.7    -7,427     +7.2       0         not run   74419 n/a          39_port_p20.rst
      stage's repair (stopped
      after 1,360 steps)
P20c  srp_port, global route        -36.4    -14,013    +7.6       0         not run   74419 n/a          39_port_p20.rst
      stage's repair, leaf delays
      within the tree's spread
      (stopped after 540 steps)
T19   srp_top, global route,        -92.6    -2,193     +13.3      0, 0      3,587     18704 n/a          40_top_t19.rst
      crossings to u_port3
      turning down beside it
      (trial)
P21   srp_port, GDS after ECO,      +6.6     0          -0.5       0         0         74416 14,329       41_port_p21.rst
      SLVT launch registers
P21b  srp_port, sign-off after      +6.6     0          +2.5       0         0         74416 14,329       41_port_p21.rst
      the hold ECO
T20   srp_top, global route on      -109.9   -1,098     +11.2      0         not run   18704 n/a          42_top_t20.rst
      P21b's views (trial)
T20b  srp_top, sign-off, slice      -226.9   -16,660    +8.3       0         442       18704 n/a          42_top_t20.rst
      rows by stride, router
      stopped after 11 passes
P22   srp_port, sign-off in the     +3.9     0          +9.3       0         0         74419 14,283       43_port_p22.rst
      wider core
T21a  srp_top, detailed placement   n/a      n/a        n/a        not run   not run   18704 n/a          44_top_t22.rst
      on P22's placed views,
      stopped (trial)
T21b  srp_top, global route on      -153.1   -4,670     +8.4       0         not run   18704 n/a          44_top_t22.rst
      P22's tree views, before
      repair (trial)
T21c  srp_top, global route, all    -271.3   n/a        +7.3       8         not run   18704 n/a          44_top_t22.rst
      descents below the banks,
      before repair (trial)
T22a  srp_top, global route on      -34.6    -49        +18.2      stopped   not run   18704 n/a          44_top_t22.rst
      P22's final views, all
      descents below the banks,
      stopped in its first route
T22   srp_top, final stage, router  -75.4    -994       +8.5       0         1,498     18704 n/a          44_top_t22.rst
      stopped after nine passes
T23a  srp_top, global route, egr0   -311.0   -85,838    +12.3      8         not run   18704 n/a          44_top_t22.rst
      slice spread west, before
      repair (trial)
P23   srp_port, sign-off, SDC read  +5.0     0          +9.3       0         0         74416 14,283       45_port_p23.rst
      after extraction
T24a  srp_top, global route on      -125.4   -546       +14.9      0         5,507     18704 n/a          46_top_t24.rst
      P23's tree views, router
      stopped after two passes
      (trial)
T24b  srp_top, clock tree on P23's  -88.2    -88        +4.9       not run   not run   18704 n/a          46_top_t24.rst
      final views, stopped
T24   srp_top, final stage, router  -59.3    -437       +2.8       0         1,637     18704 n/a          46_top_t24.rst
      stopped after seven passes
P24   srp_port, sign-off, early     +5.1     0          +6.4       0         0         74392 14,168       47_port_p24.rst
      break mended
T25a  srp_top, global route on      -478.7   -112,365   -0.5       81        not run   n/a   n/a          48_top_t25.rst
      P24's tree views, M2 and M4
      narrowed over egr0's slice,
      before repair (trial)
T25b  srp_top, global route, M2 and -579.5   -50,032    -6.1       188       not run   n/a   n/a          48_top_t25.rst
      M4 narrowed over egr0's
      slice, before repair (trial)
T25   srp_top, detailed route       -77.3    -322       +11.5      0         2,097     n/a   n/a          48_top_t25.rst
      stopped after six passes
===== ============================= ======== ========== ========== ========= ========= ===== ============ =============================

P13's figures are its sign-off run's, and P13b's the flow's final report. T9a to T9g used P13's placed partition views, whose clock is ideal. The cell counts exclude taps and macros. P5 gives its first step (no inferred clock gates) and P6 the cell count at synthesis; P6's area is the final design area with the three SRAMs. Run T2 repeats T1's cell count, which its stages did not recount. T3 and T4 give the cell count at synthesis and the timing after global route, before repair. T4 is the column placement trial in T3's record. T5 gives the final figures with extracted parasitics, the overflow of its first global route (cleared by the detailed router) and the standard cells of the final database without taps and fillers. P8 gives the partition's figures after its routed ECO, with P7's cell count at synthesis. T6 gives the final figures with extracted parasitics and the standard cells of the final database without taps and fillers; its first global route had no overflow. P9's figures are its routed figures before the ECO, whose database was lost. T7a to T7d and T7 give the timing after global route before its repair, and T7 the cell count at synthesis. T8 gives the figures after its repeater stage, before detailed placement failed. P10's sign-off found 81 nets without wires after its ECO, and P10b is the same database with the ECO applied again (``19_port_final.rst``). The FIELD_SLOTS choice and the cell
counts at synthesis and placement are recorded in ``04_sizing.rst``. P14 gives the flow's final figures (the hold figure is FF's) with its cell count at synthesis. T10a and T10c give the timing after the clock tree's repair, on P13's routed views, with T9's cell count at synthesis. T11a to T11f give the timing after the clock tree's repair on P14's final views, the overflow of their global route (T11d and T11e of a 10-iteration trial on their tree) and the cell count at synthesis. P15 gives the flow's final figures, which equal P14's. T12a to T12e give the timing of the global route stage (T12a and R2 before its repair), the overflow of the first route and, where two are given, after the repair's incremental route, and the cell count at synthesis; their DRC figure is the detailed router's violations when it was stopped after three passes. T13 gives the global route before its repair, T14 after it, both with T12's cell count at synthesis. T15 gives the timing after the global route stage. REL1 gives the partition's flow figures, which equal P15's, and the top's global route stage after its repair, with the detailed router's violations when it was stopped. T16 gives the first global route before repair, with T12's cell count at synthesis. REL2 gives the partition's sign-off figures and the top's global route stage after its repair, the overflow of its first route and after the repair, and the detailed router's violations when it was stopped. T17 gives the global route stage after its repair, the overflow of its first route and after the repair, with T12's cell count at synthesis. P16 gives its global route before the stage's repair, in which it was stopped, with its cell count at synthesis. T18 gives the global route stage after its repair, the overflow of its first route and after the repair, with T12's cell count at synthesis. P17 gives the route stage's setup repair when it was stopped (endpoint TNS), the FF hold before that repair, and its cell count at synthesis. P18 gives the same figures on P17's placement and netlist, P20 on its own, and P20c on P20's placement. T19 gives the same figures as T18, with the detailed router's violations when it was stopped. P21 and P21b give their sign-off runs' setup and hold (hold at FF), the router's final violations, the cell count at synthesis and the final design area with the SRAMs. T20 gives the global route stage after its repair and the cell count at synthesis. T20b gives its sign-off run's setup and hold, the overflow after its first route's extra iterations, and the router's violations when it stopped after eleven passes. P22 gives its sign-off runs' setup and hold (hold at FF), the router's final violations, the cell count at synthesis and the final design area with the SRAMs. T21a gives no timing, since its partition views had no clock tree; it was stopped in its tree stage after the repeater stage's counts were read. T22a gives the timing after its tree stage, and was stopped in its first route's extra iterations. T21b, T21c and T23a give the global route stage before its repair and the overflow after the first route's extra iterations. T22 gives its final database's timing with the SDC read after the extracted parasitics (section 4 of its record), the overflow after its first route, and the router's violations when it stopped after nine passes; all six give the top's cell count at synthesis, as in T20b. P23 gives its sign-off runs' setup and hold (hold at FF), the router's final violations, the cell count of sign-off's synthesis and the final design area with the SRAMs. T24a gives the global route stage after its repair and the router's violations after its second pass, when it was stopped. T24b gives the tree stage's timing, after which it was stopped. T24 gives the flow's final report, with the SDC read after the extracted parasitics, the overflow after its first route, and the router's violations after its seventh pass; all three give the top's cell count at synthesis, as in T20b. P24 gives the same figures as P23. T25a and T25b give the global route before its repair and the overflow after the first route's 30 extra iterations. T25 gives the global route stage after its repair, the overflow after its first route, and the router's violations after its sixth pass.
