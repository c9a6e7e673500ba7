=====================
Lane Input Port Hold
=====================

1. Finding
==========

After routing, every lane run misses hold on the PHY inputs at FF while the
same paths have little setup slack at SS. Sign-off on the routed lane
(``signoff run --only timing,layout``) reported the lines below.

.. code-block:: text

   fail setup/func/SS: -0.10869 ns (at least 0), scan_in[2] to u_output_stage/stat_mode$_SDFF_PN0_/SI
   fail hold/func/FF: -0.046423 ns (at least 0), phy_data[19] to u_input_stage/word_data[19]$_DFF_P_/D;
        34 of 3683 endpoints miss, by 0.9014 ns in all

2. Diagnosis
============

The lane constraints give the PHY inputs 450 ps of maximum and -150 ps of
minimum input delay against the mean clock arrival. At FF a path from
``phy_data`` to its capture flop therefore needs about 178 ps of delay, while
at SS it may take at most about 464 ps (one path of the first routed run, in
picoseconds):

===================== ====== ======
Quantity              SS     FF
===================== ====== ======
Mean clock arrival    252    128
Capture clock         223    154
Path delay allowed    464    --
Path delay needed     --     178
===================== ====== ======

The HB4xp67 delay cells take 87 ps at SS for 33 ps at FF, a ratio of 2.6, and
BUFx2 2.5. 178 ps at FF is therefore 445 to 465 ps at SS, which the window
holds only with no derate or wire. Repair at global routing split the miss
between the two checks (setup +0.2 ps, hold -32 ps); after detailed routing
hold was -43 ps and setup +8 ps. The scan inputs have the same budgets, and
sign-off times ``scan_in`` to the first flop's SI at 1 GHz in the functional
mode too, so a run that gave them their hold in shift mode alone missed setup
there by 109 ps.

3. Fix and Open Items
=====================

The flow now repairs the scan inputs in the functional view alone, like the
PHY inputs. In the next run sign-off passed setup at every corner (+15 ps at
SS) and no scan input missed hold, while the PHY inputs still did:

.. code-block:: text

   fail hold/func/TT: -0.01131 ns (at least 0), phy_data[3] to u_input_stage/word_data[3]$_DFF_P_/D;
        6 of 3683 endpoints miss, by 0.03161 ns in all
   fail hold/func/FF: -0.050277 ns (at least 0), phy_data[3] to u_input_stage/word_data[3]$_DFF_P_/D;
        38 of 3683 endpoints miss, by 1.144 ns in all

Meeting both checks on the PHY inputs needs a wider window in the
constraints, for example a minimum input delay nearer -100 ps, which the
top's trunk to this partition must then be held to. The constraints do not
belong to the back end, and the miss stands until they change.

4. Budget Change
================

The plan's level skew L was lowered from 150 ps to 75 ps (Totanar-PCS
Specification, section 5.2), because the top's tree is balanced against the
partitions' views and leaves far less than the whole trunk latency between
the two levels. With the partition's minimum input delay at -75 ps, run 5 of
the run table met hold at the clock tree (+12.2 ps) and after routing. The
full sign-off run on run 5 passed slack at every corner and mode:

.. code-block:: text

   setup_slack_ns=0.027824 hold_slack_ns=0.004799 timed_endpoints=7458

The top's clock tree on the routed lane views put the partitions' registers
between -15.8 and +12.6 ps of the top's mean arrival at both corners, inside
the 75 ps that the budget allows. Flat timing across the hierarchy has not
been run on this pair yet.
