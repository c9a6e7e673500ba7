====================================
Totanar-PCS Manufacturability Rules
====================================

1. Design
=========

The dock router's yield rules add three restrictions to the layout of
``pcs_lane`` and ``pcs_top``. The flow applies each of them by script, as a
tightening of what the router and placer would otherwise be allowed, and the
project's rule script ``scripts/check_rules.tcl`` measures each of them on the
routed database of each level (``make check-rules-lane``,
``make check-rules-top``). Every rule must measure zero at both levels.

2. Rules
========

The rules are listed below as the specification states them.

===== ===================================================================== ============
Rule  Requirement                                                           Levels
===== ===================================================================== ============
R1    The clock trunk, from the clock root to the inputs of the last        Both
      buffer stage, has no wire below M4 in the partition and below M6 at
      the top, outside pin access (0.5 um around a pin of its own net)
R2    Every scan flop (``SDFH*``) and every core cell with five or more     Both
      signal pins has one free site on each side in its row
R3    The first M7 track of the top's grid and every fifth track after it   Top
      carry no signal or supply wire of the macro over the whole outline
===== ===================================================================== ============

3. Implementation
=================

Each rule is applied at the stages listed below. The settings are in
``flow/pcs_lane/settings.tcl`` and ``flow/pcs_top/settings.tcl``
(``clock_trunk_layers``, ``padding_sites``, ``padding_min_pins``,
``reserved_layer``, ``reserved_every``).

===== ============ ======================================= ================================================================
Rule  Level        Script                                  Stage and action
===== ============ ======================================= ================================================================
R1    Lane         ``flow/common/global_route.tcl``        ``8_global_route``: trunk nets marked as clock nets and given
                                                           the M4 to M5 clock range
R1    Lane         ``flow/common/detail_route.tcl``        ``9_detail_route``: the same clock range in detailed routing
R1    Lane         ``flow/common/trunk_route.tcl``,        ``9_1_trunk_route`` to ``9_4_trunk_check``: trunk segments left
                   ``flow/common/trunk_check.tcl``         below M4 are rerouted on M4 and M5 as an ECO, in two passes
R1    Top          ``flow/pcs_top/global_route.tcl``,      ``8_global_route``: trunk nets found as the rule script finds
                   ``flow/pcs_top/trunk.tcl``              them, given the M6 to M7 range and routed on their own first
R1    Top          ``flow/pcs_top/detail_route.tcl``       ``9_detail_route``: the same clock range in detailed routing
R1    Top          ``flow/common/trunk_route.tcl``,        ``9_1_trunk_route`` and the check and clean-up stages after it
                   ``flow/common/trunk_check.tcl``         (``mk/route_top.mk``): the lane's trunk ECO on M6 and M7
R2    Both         ``flow/common/padding.tcl``             ``set_placement_padding`` of one site each side on the masters
                                                           found by query, before each placement or repair in
                                                           ``5_global_place``, ``6_place``, ``7_cts`` and
                                                           ``8_global_route``
R3    Top          ``flow/pcs_top/floorplan.tcl``          ``2_floorplan``: a routing obstruction one wire wide on every
                                                           reserved track over the whole height
R3    Top          ``flow/pcs_top/pdn.tcl``                ``4_pdn``: M6 to M8 via stacks only on the track midway between
                                                           two reserved tracks, so M7 carries no strap
R3    Top          ``flow/pcs_top/views.tcl``              Hand-off LEF: M7 obstructed except a wire's width and spacing
                                                           around each reserved track, where no shape of the macro lies
===== ============ ======================================= ================================================================

The rule script finds the trunk by following every input port forward
through buffers, inverters and clock gates, and counts a net as trunk when it
drives a further stage or a partition's clock pin. A wire counts against R1
where its centreline lies more than 0.5 um from every pin of its net. R2 is
measured on the placed cells of every row. R3 counts wire and via shapes of
signal and supply nets that cross a reserved track's centreline. The hand-off
LEF is more strict for R3: it counts every M7 shape within a wire's width and
spacing of the track (``views:`` line of the typical views session).

4. Results
==========

The figures below are those of the rule script on each level's routed
database (the ``FIGURE`` and verdict lines of ``make check-rules-lane`` and
``make check-rules-top``), with the last row from the typical views session
(``views:`` line of ``make views-top``).

Run: release 1.1.1 run, ``make signoff`` from a fresh clone of commit
``1ff7a64``.

=================================================== ============ ============
Figure                                              ``pcs_lane`` ``pcs_top``
=================================================== ============ ============
Clock trunk nets                                    56           63
R1: trunk wire below the trunk layers (um)          0.000        0.000
R2: padded cells                                    5589         1704
R2: padding violations                              0            0
R3: reserved M7 tracks                              none         563
R3: shapes on reserved tracks                       none         0
R3: M7 shapes within a reserved track's room (LEF)  none         0
Verdict                                             PASS         PASS
=================================================== ============ ============

R1 is met at both levels in the release 1.1.1 run. Detailed routing left
14.290 um on 16 of the lane's 56 trunk nets and 3.744 um on 11 of the top's
63; the trunk ECO stages took both to 0, the top's in two rounds, after its
clock-tree stage had moved trunk cells clear of the straps and closed 15
short driver-to-load hops (runs/release_run_1_1_1.rst, runs/pcs_top_trunk.rst).
The earlier release build at ``27037cd`` had missed R1 at both levels
(1.620 um in the lane, 0.449 um at the top).
