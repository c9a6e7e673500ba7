=====================
Spare Cells ECO
=====================

1. Design
=========

Release 1.2 adds spare cells to the routed lane of release 1.0 and the routed
top of release 1.1 (Totanar-PCS Specification, section 14). The runs below
were made on a copy of the release 1.1 build, with the spare flow of the
commit named in each, while the flow was written. None of them is a release
run. Each step runs on 7 or 8 threads.

2. Runs
=======

2.1 Tie Routing over the Whole Lane
-----------------------------------

The first lane run placed 768 spares and routed the 32 tie nets in a scratch
session holding every other net as special wiring, over the whole die. The
router took 28 GB and still left 74 violations after 13 passes, 30 minutes
in, and the run was stopped. Cut down to the clusters it took 8 GB and a
minute a pass, but stopped near 50 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 421.
   ...
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 71.

Every violation was a tie net against an existing net, at the pins of the
spares with closely spaced inputs (XNOR2, OA21, OA211, AOI22). The spares had
been legalized into the gaps left by the fillers, and above those gaps the
routed lane's M2 is full: 713 of the 1,632 tied inputs had no free M2 track
over their pin.

Fix: the spare script places every spare itself, on free sites where one M2
track runs free over the whole cell, and a spare whose tie net the router
cannot finish gives up its site for the next round. The lane then routed
clean in 6 rounds and the top in 2.

2.2 First Sign-off of the Spared Lane
-------------------------------------

``signoff run signoff/pcs_lane_spares.toml`` on that lane gave:

.. code-block:: text

   fail logic: 64 changes: spare_c00_00_sdf_0 (added), ...
   fail clock_tree: 64 changes: spare_c00_00_sdf_0 (added), ...
   fail rules/Short/M2: 182 ... inst:spare_c00_00_sdf_0 and u_block_lock/g_candidate[2].u_candidate/_005_ ...
   fail rules/Min_Area/M2: 83 ... spare_c00_00_lo at 10.341 7.371 um ...
   fail gds/wires: 612 wires, vias or pins of the database are missing from the GDS: on M2 at 0.000 0.000 um ...
   fail rule/V1.M2.EN.2: 33 of 'enclosure of V1 by M2 on one side : 5nm' ...
   SIGNOFF FAIL pcs_lane_spares (not signed off): 25 passed; failed: frozen, routing, drc, lvs, record

The causes and fixes:

1. The frozen check counts the spare flops as added registers and clock
   sinks, though their clocks are tied. Both spared configurations except
   ``spare_*``, with that reason.
2. A scan flop carries M2 wiring of its own, which the first placement did
   not keep off the existing M2 wires. The spare script now also keeps every
   spare off existing M1 wiring and every flop's M2 off existing M2.
3. The router's patches were copied to the origin, since the wire decoder's
   ``getRect`` takes output arguments that Python cannot pass. The offsets
   are now read from the wire's data after the opcode, and the copy is
   compared with the route patches included.
4. The deck found V1 cuts without an M2 end-cap (V1.M2.EN.2) and M2 below
   its minimum area. An end-cap step was added for V1 cuts stacked under a
   V2 with only the vias' own pads. Once the patches of item 3 were copied
   to their places, the top needed no end-cap at all (section 2.3), so the
   router's own patches had been the end-caps, and the step stays as a
   guard that counts them.
5. Ties still touched existing wires where no router violation was
   reported, in both levels: the router overlooked some wires of the nets
   made special, such as one crossing a spare's pin under its access via.
   Holding every other net's shapes as routing obstructions instead took the
   lane's router past the machine's 47 GB (killed by the kernel in its second
   round), so the nets stay special, only their shapes near a cluster are
   kept, and the copied ties are checked for any overlap with other nets on
   M1 to M3. A spare next to an overlap gives up its site as for a
   violation, and the end-cap step checks again and fails on any overlap.

A first test of the end-caps, 13 nm wide beside the pad, cured V1.M2.EN.2
and gave 66 M2.W.1 markers (minimum width), and caps that covered the pads
whole gave Rect_Only markers where they met the router's patches.

2.3 Top after the Fixes
-----------------------

With the fixes of section 2.2, the spared top (flow of commit ``263bb49``
with the pin-shape overlap check added) routed its 55 tie nets clean in 2
rounds, gave 174 lone V1 cuts an end-cap, and the overlap check, spare pins
included, found no tie shape touching other wiring. Its project checks on
the final database:

.. code-block:: text

   PASS spares pcs_top distance: worst 15.903 um (hb1) against 20.0 um, 5922 logic cells
   PASS spares pcs_top: clusters, mix, distance, ties, outputs, dont_touch, scan on 55 clusters
   check: scan ok, 1082 of 1082 scan flops in 5 chains, 110 spare flops tied and unchained
   PASS floorplan pcs_top: every check ok

A partial sign-off (``--only frozen,routing,placement,grid``) passed
``placement``, ``frozen`` (7 of 7, with ``cells_added`` 1,265,
``cells_removed``, ``cells_moved`` and ``cells_resized`` 0,
``nets_rerouted`` 55 and 7,242 placed cells) and ``grid``, and failed
``routing``:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 8 ... spare_c08_03_lo and u_count_bank/_1295_ at 142.553 51.669 um ...
   fail rules/Metal_Spacing/M2: 130 ... buffer_word[96] and spare_c10_06_lo at 168.925 93.900 um ...
   fail rules/Rect_Only/M2: 522 ... spare_c00_01_lo at 10.043 22.491 um ...

The shorts of section 2.2 are gone. Three markers at each of the 174
end-caps (522) said that a cap merged with the router's own M2 patch is not
a rectangle: the end-cap step had not counted the patches. Counting them, the
top needed no end-cap, and with the same ties the partial sign-off then
failed ``routing`` on 9 markers alone:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 8 ... spare_c08_03_lo and u_count_bank/_1295_ at 142.553 51.669 um ...
   fail rules/Corner_Spacing/M3: 1 ... spare_c08_03_lo and u_count_bank/_0117_ at 144.567 51.211 um

These are ties closer than the corner spacing to wiring that the scratch
router overlooked, which the overlap check, judging contact only, did not
see. The check now also judges side spacing (18 nm) and corner spacing
(20 nm) on M2 and M3. It is stricter than the kit's rules where a via pad
stands next to a wire, so it flagged 54 tie shapes on the first round of
the next top run, whose rounds were still running when this record was
written.

2.4 Lane after the Fixes
------------------------

The lane's tie routing with the fixes took 10 to 15 minutes a round on 8
threads, against 2 to 4 before, because its spare flops stood up to 23 um
from their grid point where the lane's M2 is busy and so widened each
cluster's part of the scratch design. Its first four rounds left 56, 28, 14
and 3 violations on tie nets. The fifth round's placement stopped on a Tcl
error, because the spare script was edited while the run read it.

2.5 Spare Flops out of Reach in the Lane
----------------------------------------

Restarted with the same flow (commit ``b05211f``), the lane's placement left
57 logic cells farther than 20 um from every spare flop (spare check on the
placed database, commit ``b05211f``):

.. code-block:: text

   FAIL spares pcs_lane distance: 57 problems, worst 22.113 um (sdf) against 20.0 um, ...
   u_block_lock/_07679_ is 22.113 um from the nearest sdf spare spare_c01_02_sdf_0

Between the aligner and the block-lock logic the routed lane's M2 is dense.
Counting the sites within 20 um of the two worst cells, with the padding
rule, where a scan flop's own M2 would be clear of existing M2: SDFHx1 had
none near (28.9, 37.4) um and 9 near (11.1, 28.8) um; SDFHx4, whose own M2 is
three short pieces, had 8 and none. Neither cell alone covers the lane.

Fix (commit ``53b5bb1``): flops take rows up to 20 um from their point in
the lane, and a coverage step moves, for the logic cell left farthest, one
flop to the clear site nearest that cell, on SDFHx4 where no SDFHx1 fits.
One move (``spare_c01_02_sdf_0`` to SDFHx4) covered all 57 cells, and the
placed lane then passed the spare check (worst 19.791 um, sdf). The spare
check accepts the variants listed in the spare settings for a mix cell, and
fails on a flop swapped to SDFHx2 (new bad input
``tests/cases/check_spares_bad/unlisted_variant.tcl``).

2.6 Tie Rounds That Did Not Settle
----------------------------------

Each line is one lane run, with the violations on tie nets (or, once there
were none, the tie shapes too close to other wiring) after each round:

==================================================== =================================================
Flow                                                 Rounds
==================================================== =================================================
M2-M3, clusters placed afresh (``53b5bb1``)          47, 33, 15, 6, 1, 7, 1, 0; then a tie left its window
M2-M3, pin landing, clusters kept (not committed)    21, 23, 19, 3, 5, 10, 3, 13; stopped
M2-M4, pin landing, clusters kept (not committed)    10, 3, 0; then a tie left its window
M2-M4, flops in sight of their point (``08401c2``)   10, 3, then 254 and 121 close shapes; stopped
M2-M4, close shapes blocked (``8112ec4``)            10, 3, 254 close shapes, 77; stopped
==================================================== =================================================

What was learned:

1. Many violations sat at a spare's pin: the one free M2 track over the cell
   did not cross the pin's M1. A tied pin now needs its own track free for
   45 nm either side where it crosses the pin (21 violations in the first
   round against 47 on the same grid).
2. Placing every cluster afresh each round moved spares that had routed
   clean. Spares on refused sites are now placed again and every other spare
   keeps its site.
3. A flop across an SRAM from its point sent its tie around the SRAM and
   out of the part of the design that the scratch router keeps, three rounds
   running. Flops now stand only where no macro lies between the site and
   the point, and a tie that leaves its window refuses the nearest spare
   instead of stopping the run.
4. On M2 and M3 alone the lane's rounds kept leaving 3 to 13 violations. A
   route of one of those placements on M2 to M4 left none, so the lane's
   ties now use M4 too, and the spacing check covers V3 and M4 (24 nm side,
   48 nm corner).
5. The tie shapes too close to other wiring were all via pads or stubs
   diagonal to another net's pad on the next track, 1 to 8 nm apart along
   it at 18 nm across, under the 20 nm corner spacing. The router judges
   corner spacing against regular wiring but not against the held special
   wiring. Blocking the failing tie shapes, or the other nets' pads, for the
   later rounds made the router fail on spacing to the obstructions (77 and
   47 violations), so those spots go back to refusing the nearest spare.

2.7 Top
-------

The spared top of the flow of commit ``36dbee0``, on 7 threads, placed
1,320 cells in 55 clusters, with no flop moved for coverage; its ties were
clean after 6 rounds, and its spare check passed with a worst distance of
15.903 um (ao21).

With the held tie routes of section 2.8 (commit ``ae53109``), on 7 threads:

.. code-block:: text

   round 1: ties: 2 violations on tie nets after detailed routing, 7 on release 1.1 nets alone
   round 1: ties: 45 tie shapes touch other nets' wiring
   ...
   round 4: ties: 53 ties keep their routes from the round before
   round 4: ties: 0 tie shapes touch other nets' wiring
   ties: clean after 4 rounds
   ties: 0 lone V1 cuts given an M2 end-cap of 13 nm

The 7 markers on release 1.1 nets alone, in the scratch route, involve no
tie net; the sign-off's routing check of the spared top passed (below). Its
project checks on the final database:

.. code-block:: text

   PASS spares pcs_top distance: worst 15.741 um (hb1) against 20.0 um, 5922 logic cells
   PASS spares pcs_top: clusters, mix, distance, ties, outputs, dont_touch, scan on 55 clusters
   check: scan ok, 1082 of 1082 scan flops in 5 chains, 110 spare flops tied and unchained
   PASS floorplan pcs_top: every check ok

``signoff run signoff/pcs_top_spares.toml --only placement,frozen,grid,routing``:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  frozen       7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL pcs_top_spares (not signed off): 4 passed; not run: ...

The top's metal-only trial (``make spare-trial-top``, scratch copy) took
``spare_c08_01_buf_0`` into ``u_apb_regs/_068_`` ahead of the D pin of
``u_apb_regs/apb_prdata[15]$_SDFF_PN0_``, with no detour; three nets were
routed again (the net, the new branch ``trial_spare_c08_01_buf_0`` and the
cluster's tie net) with no violation. ``signoff run
signoff/pcs_top_spares_trial.toml --only logic``:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   SIGNOFF PARTIAL pcs_top_spares_trial (not signed off): 6 passed; not run: ...

``frozen`` keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``
against the spared top, so the trial changed metal and vias alone. Its
slack was not measured, since the top's timing needs the spared lane's
views.

2.8 Lane of the Current Flow
----------------------------

The spared lane of the same flow passes the spare check on its first
placement (worst 19.791 um, sdf, after one flop moved for coverage). Its tie
rounds left 10 and 1 violations, 265 tie shapes too close to other wiring,
1 violation, and 113 close shapes; the sixth round's placement then found
the only clear flop site near ``u_block_lock/_05801_`` refused. With commit
``3a87f9f`` a flop that must cover logic cells may go back to a refused
site, and the lane went on from its sixth round (the first five are
unchanged by that commit) with 83 close shapes, then 76 with 29 spares moved.

then 61 with 27 moved, and was stopped.

The count of close shapes falls slowly with the spares moved: every round
routes all 32 tie nets again from the placed DEF, so a tie whose spares did
not move can take a new route with new pads next to other nets' pads. A
first trial of held routes held the route of every tie that passed, and
none of whose spares moved, as special wiring in the next round, and
checked ties against each other as well. Its lane rounds left 10
violations (0 routes kept), 1 (25 kept), 193 close shapes (31 kept), 1
violation, and 74 close shapes with 31 of 32 ties kept: a round that
stopped on a violation did not check its ties for close shapes, so ties
routed in that round were kept unchecked.

Commit ``ae53109`` runs every check in every round, whatever the router's
violations, and keeps only the ties that passed them all. Its lane rounds:

=====  =========================  ==================  ==================
Round  Ties keeping their route   Router violations   Close tie shapes
=====  =========================  ==================  ==================
1      0                          10                  225
2      5                          2                   102
3      13                         0                   74
4      18                         0                   45
5      22                         0                   29
6      22                         0                   28
=====  =========================  ==================  ==================

In the sixth round the 7 ties that failed were those of clusters
``c00_03``, ``c01_01``, ``c01_02``, ``c01_03`` and ``c02_03``, over the
block-lock logic, and ``c06_00`` and ``c07_01``. By the tenth round 26 ties
kept their routes and 29 close shapes remained, and the run was stopped.

To see which close shapes the sign-off counts, the ties of one round (the
scratch route of the seventh round's placement, with the other nets' via
pads added as obstructions, which left 22 close shapes) were copied into the
placed lane, and ``signoff run --only routing`` was run on that database
with a scratch copy of the lane's spare configuration. It reported 2 corner
violations, both between a spare flop's own M2 and another net's via pad,
and none on the tie wires. A check that judged the spares' own shapes with
the corner spacing, and routed shapes with a corner only where the gap
across the tracks was under the side spacing, found exactly those 2 there
(commit ``916aa6c``). With it the lane's ties were clean after 3 rounds and
the top's after 2, and both passed the spare check and the floorplan and
scan check, but ``signoff run --only placement,frozen,grid,routing`` on the
two final databases failed ``routing``:

.. code-block:: text

   lane: fail rules/Corner_Spacing/M2: 22 ... block_locked and spare_c01_01_lo at 24.186 23.319 um, ...
         fail rules/Corner_Spacing/M3: 27 ... net2403 and spare_c07_01_lo at 111.951 23.087 um, ...
   top:  fail rules/Corner_Spacing/M2: 6 ... spare_c08_03_lo and u_count_bank/_1295_ at 142.553 51.669 um, ...
         fail rules/Corner_Spacing/M3: 1 ... spare_c08_03_lo and u_count_bank/_0117_ at 144.567 51.211 um

All 49 in the lane are tie via pads diagonal to another net's via pad on the
next track: on M2 8 nm along and 18 nm across (22), on M3 18 nm across and
2 to 20 nm along (27). So the sign-off does count those diagonals, the rule
drawn from the scratch copy was wrong, and commit ``03ed803`` goes back to
the check of ``ae53109``. The M3 cases 14 and 20 nm along, 22.8 and 26.9 nm
apart corner to corner, are counted too, so the corner spacing is judged
across and along rather than corner to corner, and the check of
``ae53109``, which judges 20 nm corner to corner, is itself too loose for
them; the spared top of ``ae53109`` passed ``routing`` all the same.

The lane's tie routing therefore remains open: its ties need routes whose
via pads keep 20 nm along from other nets' pads on the next track, which the
router does not keep against the held special wiring.

Letting the router see the held via pads, so that it keeps the corner
spacing itself, would remove the cause.

3. Not Run
==========

The full sign-off of both spared levels, the spare and project checks on a
final spared lane, the flat timing across the spared levels, the LEF
comparison of the spared levels, the lane's metal-only trial and the slack
of both trials were not run on the current flow. No figure of this record
comes from a release run.
