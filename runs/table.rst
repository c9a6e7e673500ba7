===========
Run Table
===========

The lane's back-end runs are listed below, one row a stage. Slacks are the
flow's own, worst over the slow and fast corners; the sign-off row is
``signoff run --only timing,layout`` on the same database. Overflow is the
global router's, DRC the detailed router's violation count, and area the
standard-cell area without fill and taps.

======== =================== ========== =========== ========== ========== ===== ============
Run      Stage               WNS (ps)   TNS (ps)    Hold (ps)  Overflow   DRC   Area (um2)
======== =================== ========== =========== ========== ========== ===== ============
1        Clock tree          -20.0      -156.0      -78.7      --         --    3023.3
1        Global route        -4.4       -5.1        -39.0      0          --    3022.0
1        Detailed route      9.6        0.0         -43.4      --         0     3022.0
2        Clock tree          -20.0      -156.0      -78.7      --         --    3023.3
2        Global route        -4.5       -4.8        -29.5      0          --    3022.1
2        Detailed route      7.6        0.0         -42.7      --         0     3022.1
2        Final               7.6        0.0         -42.7      --         --    3022.1
2        Sign-off            -108.7     --          -46.4      --         0     3022.1
3        Clock tree          -36.4      -215.1      -93.1      --         --    3022.6
3        Global route        0.2        0.0         -32.3      0          --    3021.5
3        Detailed route      14.0       0.0         -44.7      --         0     3021.5
3        Final               14.0       0.0         -44.7      --         --    3021.5
3        Sign-off            15.0       --          -50.3      --         0     3021.5
4        Clock tree          -20.0      -156.0      -92.9      --         --    3022.6
4        Global route        -5.2       -7.8        -39.8      0          --    3022.0
4        Detailed route      9.0        0.0         -43.5      --         0     3022.0
4        Final               9.0        0.0         -43.5      --         --    3022.0
4        Sign-off            9.1        --          -47.5      --         0     3022.0
5        Clock tree          3.7        0.0         12.2       --         --    3006.4
5        Global route        13.7       0.0         11.3       0          --    3006.4
5        Detailed route      53.9       0.0         8.7        --         0     3006.4
5        Final               27.8       0.0         8.6        --         --    3006.4
6        Trunk ECO           54.6       0.0         8.8        --         0     3006.4
6        Final               28.0       0.0         8.8        --         --    3006.4
7        Clock tree          3.7        0.0         12.2       --         --    3006.4
7        Global route        13.7       0.0         11.3       0          --    3006.4
7        Detailed route      53.9       0.0         8.7        --         0     3006.4
7        Trunk ECO           54.6       0.0         8.8        --         0     3006.4
7        Final               28.0       0.0         8.8        --         --    3006.4
7        Sign-off            28.0       --          6.8        --         0     3006.4
======== =================== ========== =========== ========== ========== ===== ============

Run 1 was built stage by stage with the tree's default non-default rule; run 2
was the first through ``make route-lane``, with no tree rule and the trunk
routed again on M4 and M5. Run 3 buffered the scan outputs, gave the scan
inputs the functional view only, and padded the trunk cells. Run 4 is run 3
without the padding. Run 5 is the first with the partition's minimum input
delay at -75 ps (level skew L of the plan, section 5.2), built from an empty
build folder by ``make route-lane views-lane gds-lane`` at commit ``841bb74``;
the whole lane took 21 minutes on 8 threads. Run 6 is run 5 with the clock
trunk routed again by the ECO stages (commit ``e02af86``), which take the
trunk wire below M4 from 14.3 um to 0. SLVT fell from 23.2% to
0.1% of cells in the final stage of runs 2 to 4. The records Lane
Clock Tree and SRAM Clock, Lane Clock Trunk Layers and Lane Input Port Hold
give the causes.

The lane of the earlier release build (commit ``27037cd``) had the stage
figures of run 6 but 1.620 um of trunk wire below M4. Run 7 is the lane of
the release run (commit ``a6215d1``, runs/release_run.rst), whose sign-off
row is its ``--record`` run; its trunk wire below M4 is 0 again.

The top's runs are listed below in the same form. Runs A and B are in the
record Top Sign-off; run D is a development build of the trunk ECO, run R
the top of the earlier release build (commit ``27037cd``, trunk 0.449 um
below M6), and run S the top of the release run (commit ``a6215d1``, trunk
0 um), whose sign-off row is its ``--record`` run.

======== =================== ========== =========== ========== ========== ===== ============
Run      Stage               WNS (ps)   TNS (ps)    Hold (ps)  Overflow   DRC   Area (um2)
======== =================== ========== =========== ========== ========== ===== ============
A        Clock tree          110.2      0.0         12.3       --         --    838.0
A        Global route        92.2       0.0         12.3       0          --    838.0
A        Final               98.6       0.0         7.8        --         0     838.0
B        Final               96.4       0.0         7.2        --         0     838.0
D        Final               106.8      0.0         3.1        --         0     838.0
D        Sign-off            113.2      --          3.1        --         0     838.0
R        Clock tree          110.9      0.0         14.1       --         --    842.3
R        Global route        84.9       0.0         10.4       0          --    842.3
R        Detailed route      92.8       0.0         7.5        --         0     842.3
R        Trunk ECO           92.1       0.0         7.8        --         0     842.3
R        Sign-off            102.8      --          7.8        --         0     842.3
S        Clock tree          111.0      0.0         13.0       --         --    842.1
S        Global route        84.4       0.0         10.4       0          --    842.2
S        Detailed route      94.6       0.0         7.4        --         0     842.2
S        Trunk ECO           93.9       0.0         7.5        --         0     842.2
S        Final               93.9       0.0         7.5        --         --    842.2
S        Sign-off            104.8      --          7.5        --         0     842.2
T        Clock tree          49.4       0.0         13.7       --         --    870.6
T        Global route        47.8       0.0         13.5       0          --    870.6
T        Detailed route      76.0       0.0         6.7        --         0     870.6
T        Trunk ECO           75.8       0.0         6.7        --         0     870.6
T        Final               75.8       0.0         6.7        --         --    870.6
T        Sign-off            85.0       --          6.7        --         0     870.6
======== =================== ========== =========== ========== ========== ===== ============

Run T is the top of the release 1.1.1 run (commit ``1ff7a64``,
runs/release_run_1_1_1.rst), laid out from the RTL that holds LOCK_LOST and
the APB reset mend, whose sign-off row is its ``--record`` run. The lane of
that run gave every stage figure of lane run 7 and is not listed again.

The release 1.1 ECO's runs on the routed release 1.0 top (commit ``a6215d1``)
are listed below in the same form (runs/lock_lost_eco.rst). Each is one run
of ``make eco-route``, whose slacks are the flow's own after extraction. Run
E4 is at commit ``bc738e1``, and its sign-off row is that of the sign-off
run on it, whose ``drc`` and ``lvs`` read a stale GDS. Run F is the ECO of
the release 1.1 run (commit ``63d53df``, runs/release_run_1_1.rst), whose
sign-off row is its ``--record`` run.

======== =================== ========== =========== ========== ========== ===== ============
Run      Stage               WNS (ps)   TNS (ps)    Hold (ps)  Overflow   DRC   Area (um2)
======== =================== ========== =========== ========== ========== ===== ============
E1       ECO routed          95.6       0.0         7.5        --         0     --
E2       ECO routed          92.5       0.0         -2.8       --         0     861.7
E3       ECO routed          92.7       0.0         7.5        --         0     863.1
E4       ECO routed          93.9       0.0         7.5        --         0     863.2
E4       Final               93.6       0.0         7.5        --         --    863.2
E4       Sign-off            104.3      --          7.5        --         --    863.2
F        ECO routed          93.9       0.0         7.5        --         0     863.2
F        Final               93.6       0.0         7.5        --         --    863.2
F        Sign-off            104.3      --          7.5        --         0     863.2
======== =================== ========== =========== ========== ========== ===== ============
