Runs
====

Each row is a run that decided something. Timing is at SS with 5% OCV and the locked
uncertainties, from the flow's own reports (placement parasitics, ideal clocks before the
tree, global-route estimates at global route, and the flow's own extraction after routing).
Hold before the tree is with ideal clocks too. Overflow is from the global router, and the DRC
count is the detailed router's own violation count.

.. list-table::
   :header-rows: 1
   :widths: 6 24 12 10 10 9 9 8 12

   * - run
     - design and change
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area
   * - S1
     - first RTL, ``INGRESS_DEPTH`` 4
     - synthesis
     -
     -
     -
     -
     -
     - 64,371, 20,681 um2
   * - P1
     - S1, routability-driven global placement
     - global placement
     - -1,508
     - -916,000
     -
     -
     -
     - 65,329
   * - P2
     - S1, without routability mode, repaired
     - detailed placement
     - -156
     - -594
     - -7.5
     -
     -
     - 65,329, 22,131 um2
   * - P3
     - RTL of 08:10 (two adders a lane, payload select in S2), ``INGRESS_DEPTH`` 4
     - detailed placement
     - +0.11
     - 0
     - -4.8
     - 709 (probe)
     -
     - 66,506, 22,350 um2
   * - P4
     - ``INGRESS_DEPTH`` 2 (commit be03372)
     - detailed placement
     - +8.6
     - 0
     - +2.9
     -
     -
     - 64,393, 21,919 um2
   * - C1
     - P4, clock trees, repair at SS and FF
     - clock tree
     - +1.3
     - 0
     - +10.7
     -
     -
     - 72,425, 22,654 um2

   * - R1
     - P3 (``INGRESS_DEPTH`` 4), clock trees and routing
     - detailed routing, 30 rounds, then stopped
     - 0.0 at global route
     -
     - 0.0 at global route
     - 0
     - 172 after 30 rounds, stopped
     - 73,876
   * - C2
     - P4, clock trees with the port window
     - global route
     - +0.3
     - 0
     - +10.0
     - 0
     -
     - 72,865
   * - C3
     - P4, gated branches balanced (commit b15588a)
     - global route
     - +0.4
     - 0
     - +3.8
     - 0
     -
     - 72,848, 22,698 um2
   * - R2
     - C3, strip 29.8 um, 15 routing rounds
     - detailed routing
     - -82.0
     - -2,296
     - -27.2
     - 0
     - 264
     - 22,698 um2
   * - R3
     - strip 38.0 um, placement to routing, 15 rounds
     - detailed routing
     - -101.4
     - -22,034
     - -28.6
     - 0
     - 28
     - 71,869, 22,610 um2
   * - F1
     - R3 filled and extracted, no ECO; whole ``signoff run`` (commit 1cccae5)
     - GDS, sign-off
     - -101.4
     - -22,030
     - -26 (func), -204 (shift)
     - 0
     - 28 (router), 588 (kit deck)
     - 71,869, 22,610 um2
   * - P5
     - sliced capture selects, frozen outline, pin-side keep-out; tree stage of F1
     - global route
     - +0.1
     - 0
     - +4.9
     - 0
     -
     - 22,419 um2
   * - C4
     - P5's placement, leaf nets split at 50 um, scan leaves in arrival bands, HB cells for hold
     - clock trees
     - +1.2
     - 0
     - +4.2
     -
     -
     - 22,313 um2
   * - F2
     - C4 with the bundle landings (commit ea9e388), routed, filled and extracted; whole
       ``signoff run`` (ECO not taken)
     - GDS, sign-off
     - -78.0
     - -8,783
     - -9.2 (FF)
     - 0
     - 0 (router), no kit-deck class beyond a stock block's
     - 65,624, 22,333 um2
   * - E1
     - ECO stage on F2's routed database: repair, then every signal net rerouted (commit d14b927)
     - ECO route, extracted
     - -273.9
     - -81,475
     - -2.5 (FF)
     -
     - 14
     -
   * - C5
     - F2's placement, a buffer beside each clock port and far-driving gate (commit 3eb4b7f)
     - clock trees
     - +1.5
     - 0
     - +4.5
     -
     -
     - 22,287 um2
   * - E2
     - ECO stage on F2's routed database with unchanged cells locked around legalization
       (commit b6e3462); every signal net rerouted in 73 minutes
     - ECO route, extracted
     - -59.6
     - -2,044
     - -2.6 (FF)
     -
     - 12
     - 22,378 um2
   * - P6
     - F2's floorplan, every port buffer at its pin (commit 4fcbcbe)
     - placement
     - 0 (ideal clocks)
     - 0
     -
     -
     -
     - 21,911 um2
   * - C6
     - P6, clock drivers moved in each of three passes, port reference picked on the bare tree
     - clock trees
     - +0.7
     - 0
     - -11.0
     -
     -
     - 22,423 um2
   * - C7
     - P6, clock drivers moved in the first pass only, drive buffers and repeaters added in
       two more, port reference picked after the parasitics (commit 4fcbcbe)
     - clock trees
     - +2.5
     - 0
     - +4.2
     -
     -
     - 22,346 um2
   * - F3
     - C7 routed (commit 4fcbcbe); stopped in its ECO stage when the build machine was replaced,
       and its databases were lost with it
     - detailed routing, extracted
     - -102.4
     -
     - -39.7 (SS)
     -
     - 15
     -
   * - F4
     - C7 from a clean build of commit ae4fd26: synthesis, placement, tree and routing again
       on a new machine; up to routing every figure equals F3's
     - detailed routing, extracted
     - -102.4
     - -15,401
     - -39.7 (SS)
     - 0
     - 15
     - 66,028, 22,375 um2
   * - E3
     - ECO stage of commit ae4fd26 on F4's routed database; stopped by hand after the first
       pass of its reroute (41,421 violations), which could not finish in time for a sign-off
     - ECO repair, estimates
     - +1.1
     -
     - +8.2 (SS), +5.0 (FF)
     -
     -
     -
   * - F4n
     - F4's routed database, filled and extracted without the ECO stage (final stage of
       commit 4bee8a2); whole ``signoff run`` and own scripts at 4bee8a2, views at fff9c43
     - GDS, sign-off
     - -102.4
     - -15,410
     - -40.2 (SS), -29.3 (FF)
     - 0
     - 15 (router), no kit-deck class beyond a stock block's
     - 66,028, 22,375 um2
   * - C9
     - probe on F4's placement: every clock net over 60 um with a load over 55 ps gives its far
       loads a copy of its driver, three passes (not taken: copies' input nets slow)
     - clock trees
     - +3.0
     - 0
     - +3.0
     -
     -
     - 22,358 um2
   * - G1
     - F4's tree, global-route stage repairing on the fitted wire values; stopped after 50
       minutes of repair in favour of C10 (figures before the repair)
     - global route
     - -153.3
     -
     - -41.7
     -
     -
     -
   * - C10
     - F4's placement; tree stage of commit 533655d (last-level copies over 100 um, trunk
       nets at twice the width) and global route repairing on the fitted wire values
     - global route, fitted values
     - +0.1
     - 0
     - +4.4
     - 0
     -
     - 22,424 um2
   * - F5
     - ECO stage on F4's routed database: repair as in E3, then the route of its 3,032
       touched nets with the other wires kept (commit b009f7c); its third start was stopped
       by hand after nine passes, since it was not converging
     - ECO route, 9 of 15 passes
     - +1.1 (repair)
     -
     - +8.2 (SS), +5.0 (FF) (repair)
     -
     - 13,682 (router)
     -
   * - F6
     - C10 routed (routing stage of commit 533655d at six threads), extracted; the ECO's
       repair on it was stopped before it finished
     - detailed routing, 16 passes
     - -15.3
     - -165
     - -7.3
     - 0
     - 745 (router), 562 of them Rect Only on the trunk rule's nets
     - 22,424 um2
   * - L1
     - probe on F6's tree database: global route with the clock nets' layer range at M6 to M7
       and no trunk rule
     - global route
     -
     -
     -
     - not removed after 25 extra rounds; stopped
     -
     -

   * - N1
     - probe: a small placed design of the same stack routed with each trunk rule (twice the
       width and spacing; the kit's widths 0.12 and 0.16 um with twice the spacing; twice the
       spacing alone), clock layers M4 to M7 and M6 to M7
     - detailed routing
     -
     -
     -
     -
     - 0 for each rule on M4 to M7; 18 Rect Only for twice the width on M6 to M7
     - 1,322 cells
   * - C11
     - F4's placement; tree stage of commit e78dd3c (trunk rule of twice the spacing, width as
       drawn) and global route repairing on the fitted values; stopped by the stage's hold
       limit (-5 ps)
     - global route, fitted values
     - -15.3
     - -69
     - -16.8
     - 0
     -
     - 22,494 um2
   * - C12
     - C11 with the long branches halved (``CTS_BRANCH_LENGTH`` 60 um, as in probe C8)
     - global route, fitted values
     - -21.4
     - -168
     - +1.1
     - 0
     -
     - 22,560 um2

   * - F6e
     - ECO repair (commit 8fe3349) on F6's routed database and extraction, six threads, 10
       minutes; not routed, since F6's tree keeps the illegal trunk rule
     - ECO repair
     - +1.3
     - 0
     - +8.0 (SS), +5.0 (FF)
     -
     -
     - 349 cells changed, 2,024 nets to route
   * - F7a
     - C11 routed from its stopped global-route database (commit e78dd3c, six threads beside
       F7b), as a probe; stopped in its second pass to free the machine
     - detailed routing, pass 2
     -
     -
     -
     -
     - 43,845 (router, pass 1)
     -

   * - F7b
     - C12 routed (routing stage of commit e78dd3c, which the flow runs unchanged since
       bb18176), at twelve threads after a start at six; cut off at the stop of the runs
     - detailed routing, pass 8
     -
     -
     -
     - 0
     - 1,650 (router, pass 7)
     - 22,560 um2

   * - F8
     - C12 routed again by ``make signoff`` (commit e600599, twelve threads, the tree stage
       kept with ``-o``); 3 h 26 min, F7b's counts to the seventh pass
     - detailed routing, extracted
     - -45.4
     - -1,703
     - +1.0 (SS), -6.0 (FF)
     - 0
     - 77 (router, pass 16)
     - 22,560 um2
   * - F8e
     - ECO repair (commit e600599) on F8's extraction, in the same make run, 14 minutes; the
       run was stopped as the full reroute began
     - ECO repair
     - +0.3
     - 0
     - +7.6 (SS), +5.0 (FF)
     -
     -
     - 278 cells changed, 1,532 nets to route
   * - F8n
     - F8's routed database through the final stage and GDS without the ECO or the route fix,
       then ``signoff run`` (commit e600599)
     - sign-off
     - -45.4
     - -1,703
     - -0.1 (TT), -6.0 (FF)
     -
     - 77 (sign-off routing)
     - 22,560 um2
   * - F8f
     - the route-fix stage (commit e600599) on F8's routed database, the 54 nets of its last
       report cleared; a probe beside F8n, stopped at the stop of the runs
     - route fix
     -
     -
     -
     -
     - 1,315 after its first pass, then 407, 228, 141, 130, 113, 100
     -
   * - F9e
     - ECO repair of F8 again with the leaf cut of commit c06a353 (make at commit d42ea57), 14
       minutes; stopped as the full reroute began
     - ECO repair
     - +0.3
     - 0
     - +7.6 (SS), +5.0 (FF)
     -
     -
     - 283 cells changed, 1,571 nets to route
   * - F9
     - F9e's full reroute (make at commit 1b16f4b, 3 h 6 min), then the final stage, GDS, views,
       ``signoff run`` and the own scripts without the route fix (stopped by hand)
     - sign-off
     - -1.1
     - -1.1
     - -1.4 (FF)
     -
     - 47 (sign-off routing)
     - 22,592 um2
   * - F9f
     - the route-fix stage (commit 1b16f4b) on F9's ECO route, the 38 signal nets of its last
       report cleared; a probe beside the records, stopped after 74 minutes in its third start
     - route fix
     -
     -
     -
     -
     - start 2: 1,262 after its first pass, 708 at nine tenths of its second; starts 1 and 2
       stopped on DRT-1231
     -
   * - H1
     - F9's ECO route, the 38 nets of its report routed again with every other signal wire
       held as special wiring (``scripts/probes/held_route.tcl``), four threads
     - probe
     -
     -
     -
     -
     - 883 after the first pass, 69 after the thirteenth; stopped in the fourteenth (12.8 GB)
     -
   * - H2, H3
     - as H1, with every net within 2 um (3,363 nets) or 0.5 um (1,212 nets) of a fault
       routed too
     - probe
     -
     -
     -
     -
     - 28,901 and 17,603 after the first pass; stopped
     -
   * - D1
     - F9's ECO route, single router passes that rip up only the nets of known faults
       (``scripts/probes/router_steps.tcl``)
     - probe
     -
     -
     -
     -
     - no work done: no fault known before a pass
     -
   * - D2
     - as D1 with the 38 nets cleared and a first pass for unrouted nets
     - probe
     -
     -
     -
     -
     - 270 at three tenths of the pass, then DRT-1231 at a scan-enable pin
     -
   * - F10
     - F9's ECO route through the Vt-swap stage (11 LVT gates to SLVT, no wire moved), the final
       stage, GDS, views, ``signoff run`` (normal and release) and the own scripts (commit
       9558f5f)
     - sign-off
     - +6.8
     - 0
     - -1.4 (FF)
     -
     - 47 (sign-off routing, pending)
     - 22,592 um2
   * - F11
     - F10 with a hold step in the Vt-swap stage: 8 gates and registers one Vt slower at a 2 ps
       margin, the kit's RVT cells loaded from that stage on; final stage, GDS, views,
       ``signoff run`` and the own scripts (commit 1fc4de2)
     - sign-off
     - +6.8
     - 0
     - +2.0 (FF)
     -
     - 47 (sign-off routing, pending)
     -
   * - F12
     - F11 at a 6 ps hold margin, for a top level's flat timing (37 hold swaps); final stage,
       GDS, views, ``signoff run`` (normal and release) and the own scripts (commits da5504f
       and 0e04f96); release 1.1
     - sign-off
     - +6.8
     - 0
     - +6.2 (FF)
     -
     - 47 (sign-off routing, pending)
     -
   * - R1
     - ``make signoff`` from a clean checkout of commit 7a566ac into an empty build folder,
       stopped once global route was written, because detailed routing could not end within
       the time that a run can last on the build machine; every database up to the tree equal, byte for byte, to the one
       behind F10 to F12, and the global route equal in its log, guides and DEF
     - global route
     -
     -
     -
     -
     -
     -
   * - HS1
     - probe on F12's extraction and F9's global-route estimate: each hold buffer's worst hold
       path and own delay; 1,144 of 2,538 keep 5 ps without themselves each alone, and the
       estimate puts the clocks about 61 ps later than extraction; in STA, 521 removed together
       keep hold at +6.5 ps at SS and +4.5 ps at FF (func), and shift mode is unchanged
     - probe
     -
     -
     - +4.5 (FF, 521 removed)
     -
     -
     - 2,538 hold buffers
   * - F13
     - F9's ECO repair routed again in full in up to 25 router passes (commit ebb1330), then
       the Vt-swap stage (F12's 48 moves), the final stage and GDS; not signed off, its build
       folder lost with the build machine
     - GDS
     - +6.8
     - 0
     - +6.2 (FF)
     -
     - 7 (47 after pass 15)
     -
   * - F14
     - the present RTL (read data register without reset, commit 3952f97): ``make signoff
       VIEW_RUN=F14`` from an empty build folder; global route repaired (3 h 56 min); routed at
       2e43e6a (3 h 16 min, 43 router violations, extracted setup -66.1 ps, hold -12.3 ps at
       FF); hold trim at 09b8ea2 (369 of 2,723 hold buffers listed); the first ECO repair met
       its estimates (setup +0.4, hold +5.0 ps at FF, 13 hold buffers added) and stopped at its
       incremental global route (GRT-0116); repaired again at c590152, whose congestion check
       read no report and passed, though 95 GCell edges were over capacity (up to 199 tracks);
       its ECO route was stopped by hand. Cause: the global router counts the routed wires as
       blockages. Repaired a third time at 305f9b2, with every signal wire removed and a
       global route of the whole netlist: no overflow, 1,011,997 um; ECO route at 90fc748 (25
       passes, 4 h 7 min, 1 fault), Vt-swap and final stages, GDS, sign-off run (SIGNOFF FAIL
       under F12's pending list), views and own scripts at 90fc748; 10 pins over the slew limit
       at SS
     - sign-off
     - -11.6
     - -72.6
     - +4.3 (FF)
     - 0 (global route)
     - 1 (router); LVS and DRC clean
     - 62,027 synthesized (sign-off), 67,856 cells placed and routed; 2,435 hold buffers
   * - RF1
     - probe: the route fix stage on a copy of F14's ECO route, the fault's two nets routed
       again with every other wire kept: 30, 2, 2, 1, 1 violations in five passes, stopped
     - probe
     -
     -
     -
     -
     - 1 (after pass 5)
     -
   * - F15
     - F14's Vt-swap database through the late repair (setup +10.3 ps and no slew miss on its
       estimates; 86 cells new or resized, three clock pins moved, 611 nets touched) and the
       late route of those nets with every other wire kept (16 passes, 2 h 28 min, 13,911
       violations after the first), then the Vt swaps again and the final stage, at dfc77a0;
       not signed off
     - final
     - -18.5
     - -104.9
     - +6.1 (FF)
     - 0 (global route)
     - 170 (router), 162 in the centre strip
     -
   * - F16
     - F15's repair again at 2716752, without the last route's fault and the nets beside it
       among the touched nets (540); the late route followed F15's pass for pass (884 after
       the ninth pass, F15: 887) and was stopped by hand in its tenth
     - stopped
     -
     -
     -
     -
     - 884 (router, after pass 9)
     -
   * - F17
     - F15's repair again at 3130afa, touching only the nets whose pins changed and those of
       new and resized cells (180); late route 16 passes, 2 h 35 min (half of it beside F16),
       5,614 violations after the first, setup -18.0 ps on its extraction (TNS -27.5 ps); then
       the Vt swaps again (3 setup and 8 hold swaps); not signed off
     - Vt swaps
     - -11.8
     - -11.8
     - +4.0 (FF)
     - 0 (global route)
     - 46 (router), all in the centre strip
     -
   * - F14p
     - F14 with the wire patch (commit e79ee15): final stage and GDS again (setup -11.56 ps,
       hold +4.29 ps, as F14); ``signoff run --only routing`` on it found no fault; its whole
       ``signoff run`` at b599e10 was lost with the build machine after lock, placement, size,
       structure, design, grid, LVS and crossings had passed
     - final, routing check
     - -11.6
     - -72.6
     - +4.3 (FF)
     - 0 (global route)
     - 0 (routing check)
     - as F14
   * - F18
     - F14 built again after the build machine was replaced: ``make THREADS=4`` from an empty
       build folder, every stage's scripts and thread counts as F14's; every figure up to the
       detailed route equals F14's (global route 1,010,527 um of wire, setup -18.1 ps; detailed
       route 15 passes to 43 violations, 884,604 um); global route 1 h 50 min and detailed
       route 1 h 30 min alone on the machine; the hold trim's list equals F14's (369); the ECO
       repair was stopped with the session
     - detailed routing, extracted
     - -66.1
     - -6,763
     - -12.3 (FF)
     - 0
     - 43 (router)
     - 62,039 synthesized
   * - HT1
     - trial of the hold trim stage's driver on F14's global-route database, with the global
       route's estimate written as SPEF in place of an extraction: 2,723 hold buffers, 470
       listed in round 1 (hold -85.3 ps at FF), 210 in round 2 (+1.1 ps at FF, 3 endpoints
       newly under 5 ps), taken in round 3; shift mode unchanged
     - trial
     - -9.3
     -
     - +1.1 (FF, 210 removed)
     -
     -
     - 2,723 hold buffers

Records:

- `placement.rst <placement.rst>`_: P1 to P4, the path from -1.5 ns to a met placement
- `power_grid.rst <power_grid.rst>`_: the bump-fed grid, from 6.3% to 2.5% of drop
- `clock_tree.rst <clock_tree.rst>`_: C1 to C3, the scan shift, the global-route probe, R1 to R3
- `verification.rst <verification.rst>`_: the bench, coverage, mutants and the protocol models
- `signoff.rst <signoff.rst>`_: F1, the final database and the whole sign-off run
- `wire_rc.rst <wire_rc.rst>`_: the flow's wire RC against F1's extraction
- `views.rst <views.rst>`_: the hand-off views and their read-backs, on F1
- `closure.rst <closure.rst>`_: F2 and F4n, the misses of F1 by class, cause, fix and figures;
  the fitted wire values at global route and the trunk rule (G1, C9, C10), the ECO's route and
  the trunk rule's routing faults (F5, F6, L1), the legal trunk rule (N1, C11, C12), C12
  routed, repaired and signed off without the ECO's reroute (F8, F8e, F8n, F8f), the faults'
  area, C12 with the ECO's reroute through sign-off (F9, F9f), the routes with held wires
  (H1 to H3, D1, D2), the Vt swaps through sign-off (F10), the hold swaps (F11, F12), the
  clean rebuild's first part (R1), the hold buffers that the routed timing does not need
  (HS1), the ECO's route in 25 passes (F13), the present RTL's layout through sign-off (F14, RF1),
  the repair on the routed extraction (F15), the late route with fewer nets (F16, F17), the
  wire patch (F14p), the rebuild after the machine's replacement (F18) and the hold trim stage with its trial (HT1)
- ``f6_route.txt``: excerpts of F6's routing log and clock-slew figures
- ``f8_route.txt``: excerpts of F8's routing, extraction and ECO repair, and its clock-slew
  figures
- ``f8n_signoff.txt``: F8n's sign-off run and the own scripts' result lines
- ``f8_fault_area.txt``: what lies under F8's routing faults, written by
  ``scripts/probes/fault_area.tcl``, and the strip's pin density by
  ``scripts/probes/strip_pins.tcl``
- ``f9_route.txt``: excerpts of F9's ECO route and its extraction
- ``f9_signoff.txt``: F9's sign-off run, the own scripts', views' and hold-buffer count's
  result lines
- ``f9_fault_area.txt``: what lies under F9's routing faults
- ``f10_route_probes.txt``: excerpts of probes H1 to H3, D1 and D2
- ``f10_signoff.txt``: F10's Vt swaps, its sign-off runs (normal and release) and the own
  scripts', views' and hold-buffer count's result lines
- ``f12_signoff.txt``: F12's Vt swaps, its sign-off runs (normal and release) and the own
  scripts', views' and hold-buffer count's result lines, with F11's hold step and sign-off
  lines
- ``f12_hold_surplus.txt``: the hold-buffer probes on F12 and on F9's global route (HS1)
- ``f14_route.txt``: excerpts of F14's global route, routing, hold trim, ECO repairs, ECO
  route, Vt-swap and final stages
- ``f14_signoff.txt``: F14's sign-off run and the own scripts', views' and hold-buffer count's
  result lines
- ``f15_route.txt``: excerpts of F15's late repair, late route, second Vt swaps and final stage
- ``f16_f17_route.txt``: excerpts of F16's and F17's late repairs and late routes, and F17's
  faults by type, place and layer
- ``signoff.csv``: the main figures of the last whole run, written by ``signoff run --record``
