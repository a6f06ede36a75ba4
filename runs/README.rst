Runs
====

Each row is one flow run, named by the commit whose files it ran. Setup figures are at SS with the 5% derates
and 30 ps uncertainty, with ideal clocks until the clock tree is built. Utilization is the standard-cell area
over the core less the macros. Overflow, hold and DRC figures come with routing and stay empty until then.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells placed
     - Util. (%)
     - Record
   * - size-m1
     - 396f7bb
     - lane
     - placement
     - -58.1
     - -58.1
     -
     -
     -
     - 25,907
     - 51.70
     - ``lane_sizing.rst``
   * - size-m2
     - 396f7bb, ``FFT_MULTIPLIERS`` = 2
     - lane
     - placement
     - +1.2
     - 0
     -
     -
     -
     - 26,170
     - 51.70
     - ``lane_sizing.rst``
   * - size-m3
     - 396f7bb, ``FFT_MULTIPLIERS`` = 3
     - lane
     - placement
     - +10.9
     - 0
     -
     -
     -
     - 26,168
     - 51.52
     - ``lane_sizing.rst``
   * - bank-row-1
     - 143bf68
     - lane
     - placement
     - -186.3
     - -206.0
     -
     -
     -
     - 26,160
     - 51.92
     - ``lane_bank_row.rst``
   * - bank-row-2
     - adf8cfa
     - lane
     - placement
     - +63.5
     - 0
     -
     -
     -
     - 25,730
     - 51.55
     - ``lane_bank_row.rst``
   * - top-place-1
     - 1b355d2
     - top
     - placement
     - +41.5
     - 0
     -
     -
     -
     - 23,547
     - 9.47
     - ``top_response_port.rst``
   * - top-place-2
     - 5f19c0d
     - top
     - placement
     - -4.1
     - -8.0
     -
     -
     -
     - 23,376
     - 9.44
     - ``top_response_port.rst``
   * - top-place-3
     - 0ea2313
     - top
     - placement
     - +58.5
     - 0
     -
     -
     -
     - 23,922
     - 9.79
     - ``top_response_port.rst``
   * - lane-clock-1
     - before 1613bcd
     - lane
     - clock tree
     - -4.0
     - -4.0
     -
     -
     -
     - 29,668
     - 56.08
     - ``lane_clock_tree.rst``
   * - lane-clock-2
     - before 1613bcd
     - lane
     - clock tree
     - +6.7
     - 0
     -
     -
     -
     - 31,713
     - 57.20
     - ``lane_clock_tree.rst``
   * - lane-clock-3
     - before 1613bcd
     - lane
     - clock tree
     - +0.8
     - 0
     -
     -
     -
     - 30,076
     - 56.24
     - ``lane_clock_tree.rst``
   * - lane-clock-4
     - before 1613bcd
     - lane
     - clock tree
     - +35.9
     - 0
     - +6.1
     -
     -
     - 26,772
     - 52.96
     - ``lane_clock_tree.rst``
   * - lane-route-1
     - before 1613bcd
     - lane
     - detailed route
     - +40.1
     - 0
     - +7.7
     - 0
     - 2
     - 27,385
     - 53.49
     - ``lane_clock_tree.rst``
   * - lane-final-1
     - 1613bcd
     - lane
     - final
     - +38.7
     - 0
     - +7.4
     - 0
     - 0
     - 27,097
     - 51.73
     - ``lane_clock_tree.rst``
   * - lane-final-3
     - between 70c0f3b and f943e21
     - lane
     - sign-off (PASS)
     - +52.8
     - 0
     - +7.4
     - 0
     - 0
     - 27,145
     - 52.01
     - ``signoff/rfft_lane.txt``
   * - top-route-1
     - between 70c0f3b and f943e21
     - top
     - global route
     -
     -
     -
     - 2,320 nets, 1,972 tracks
     -
     -
     -
     - ``top_route.rst``
   * - top-route-2
     - between 70c0f3b and f943e21
     - top
     - detailed route
     -
     -
     -
     - 0
     - no pin access
     -
     -
     - ``top_route.rst``
   * - top-route-4
     - between 70c0f3b and f943e21
     - top
     - detailed route
     -
     -
     -
     - 0
     - 604
     - 36,485
     -
     - ``top_route.rst``
   * - top-route-5
     - f943e21
     - top
     - final
     - +40.4
     - 0
     - +0.4
     - 0
     - 8
     - 27,933
     -
     - ``top_route.rst``
   * - lane-final-4
     - e751a2f
     - lane
     - sign-off (PASS)
     - +51.5
     - 0
     - +8.0
     - 0
     - 0
     - 26,955
     - 51.82
     - ``signoff/rfft_lane.txt``
   * - top-final-1
     - e751a2f
     - top
     - sign-off
     - +27.7
     - 0
     - +8.3
     - 0
     - 8
     - 27,465
     -
     - ``top_route.rst``, ``signoff/rfft_top.txt``
   * - skew-1 to skew-4
     - f943e21 to e751a2f
     - both
     - flat timing
     -
     -
     -
     -
     -
     -
     -
     - ``clock_skew.rst``
   * - clock-1 to clock-9
     - 53c87b5 to 19c6950
     - top
     - final (ECO), flat timing
     - +51.7 (clock-9)
     - 0
     - +6.5 (clock-9)
     -
     - 0
     - 26,385 (clock-9)
     -
     - ``clock_structure.rst``
   * - lane-final-2
     - 5c61bbe
     - final lane
     - sign-off
     - +41.5
     - 0
     -
     - 0
     -
     - 28,633
     - 54.70
     - slew at 173 scan-enable pins, mended in 19c6950
   * - closing-1
     - 505c42c
     - lane, top, final lane, final top
     - sign-off, ``make signoff`` from a clean checkout
     - +56.5, +17.6, +49.0, +10.2 flat
     - 0
     - +6.3, +7.5, +6.8, +7.0 flat
     - 0
     - 0, 0, 0, not run
     - 27,253, 26,477, 28,642, 26,477
     - 52.00 lane, 54.71 final lane
     - ``signoff/``, README; the final top's sign-off was stopped when the machine ran out of memory
   * - top-final-lvs
     - c8b5093 on closing-1's databases
     - final top
     - sign-off, ``--only lvs,routing,frozen``
     -
     -
     -
     -
     - 1,206 markers
     -
     -
     - LVS pass after the ECO's reroute (39 shorts before); README
   * - abstract-1
     - 12ec186 and the abstract script, clearance 0.05 um
     - top
     - final
     -
     -
     -
     - 0
     - 24 (router)
     -
     -
     - ``lane_abstract.rst``
   * - abstract-2 (top-abs)
     - the abstract script, clearance 0.1 um
     - top
     - final; sign-off ``--only routing``
     - +33.6
     - 0
     -
     - 0
     - 0 (router), 0 end-of-line markers (check)
     - 26,320 (flow)
     -
     - ``lane_abstract.rst``
   * - topf-abs
     - the abstract script, clearance 0.1 um, final top ECO from the base's parasitics
     - final top
     - sign-off ``--only lvs,routing,frozen``
     - +50.3
     - 0
     -
     - 0
     - 0 (router), 0 end-of-line markers (check)
     -
     -
     - ``lane_abstract.rst``; LVS and frozen pass
   * - lane-rel
     - working files of cd8fd06 (lane layout as in closing-1)
     - lane
     - sign-off ``--release`` (PASS)
     - +56.5
     - 0
     - +6.3
     - 0
     - 0
     - 27,253
     - 52.00
     - README
   * - closing-2
     - cd8fd06
     - lane, top, final lane, final top
     - sign-off, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
     - +56.5, +47.7, +49.0, +37.1 flat
     - 0
     - +6.3, +3.9, +6.8, +3.1 flat
     - 0
     - 0, 2 (deck, V4 at lane pins), 0, not reached
     - 27,253, 26,320, 28,642, 26,320
     - 52.00 lane, 54.71 final lane
     - ``signoff/``, ``lane_abstract.rst``, README; PASS at both lanes; the final top's run was stopped after
       its grid check failed (supply pins of the ECO on no net)
   * - abstract-3
     - a08fa9f
     - top, final top
     - final
     - +33.5, +49.7
     - 0
     -
     - 0
     - 0, 0 (router)
     - 26,348, 26,348 (flow)
     -
     - ``lane_abstract.rst``
   * - closing-3
     - b94445c, build folder of closing-2
     - lane, top, final lane, final top
     - sign-off, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout; PASS at all four
     - +56.5, +45.5, +49.0, +46.4; +37.9 and +36.3 flat
     - 0
     - +6.3, +4.0, +6.8, +4.0; +5.3 and +5.3 flat
     - 0
     - 0, 0, 0, 0
     - 27,253, 26,348, 28,642, 26,348
     - 52.00 lane, 54.71 final lane
     - ``signoff/``, README
   * - rfft_lane_final_release
     - 6ff0659, closing-3's build folder
     - final lane
     - sign-off ``--release`` (PASS, record compared)
     - +49.0
     - 0
     - +6.8
     - 0
     - 0
     - 28,642
     - 54.71
     - README
   * - rfft_top_release
     - 30b3f31, closing-3's build folder
     - top
     - sign-off ``--release`` (PASS, record compared, 16 of 16)
     - +45.5
     - 0
     - +4.0
     - 0
     - 0
     - 26,348
     -
     - README
   * - rfft_top_final_release
     - 30b3f31, closing-3's build folder
     - final top
     - sign-off ``--release`` (PASS, frozen 4 of 4, record compared, 16 of 16)
     - +46.4
     - 0
     - +4.0
     - 0
     - 0
     - 26,348
     -
     - README, ``runs/signoff/release.txt``
   * - rfft_lane_release
     - 7ac5d3f, closing-3's build folder
     - lane
     - sign-off ``--release`` (PASS, record compared, 14 of 14)
     - +56.5
     - 0
     - +6.3
     - 0
     - 0
     - 27,253
     - 52.00
     - README, ``runs/signoff/release.txt``
   * - rebuild-1
     - 7ac5d3f, empty build folder
     - lane, top, final lane, final top
     - hand-off views (``make handoff handoff-final``)
     -
     -
     -
     -
     -
     - 27,253, 26,348, 28,642, 26,348
     -
     - ``rebuild.rst``: the same databases and views as closing-3
   * - keepout-1
     - fe4c9ca (branch keepout-fix)
     - lane, top, final lane, final top
     - final, project checks
     - +46.6, +68.2, +48.7, +58.6; +46.7 flat
     - 0
     -
     - 0
     - 0, 0, 0, 0 (router)
     - 27,369, 26,391, 28,742, 26,394
     - 52.01 lane, 54.98 final lane
     - ``lane_router_marker.rst``; FR-02 arrival missed
   * - keepout-2
     - 14f8bf0 (branch keepout-fix)
     - lane, top, final lane, final top
     - final, project checks
     - +47.3, +46.8, +40.4, +21.5; +39.4 flat
     - 0
     -
     - 0
     - 0, 0, 0, 0 (router)
     - 26,940, 26,867, 28,631, 26,867
     - 51.59 lane, 54.68 final lane
     - ``lane_router_marker.rst``; FR-02 port arrival missed
   * - rebuild-2
     - f421fa6
     - lane, top, final lane, final top
     - final, flat timing
     - +37.9 flat
     - 0
     - +5.3 flat
     -
     - 1, 0, 1, 0 (router)
     - 27,253, 26,348, 28,642, 26,348
     - 52.00 lane
     - ``lane_clock_structure.rst``: closing-3's flat figures again, and the lanes' clock paths
   * - trunk-1 to trunk-5
     - working files between 6e9a643 and 0036a6f; 3d42535 with 3650083's ECO changes (trunk-5)
     - lane, final lane; both tops for trunk-1, trunk-4 and trunk-5
     - final, flat timing (trunk-1, -4, -5)
     - +17.2 to +50.8 flat
     - 0
     - -3.1 to +23.8 flat
     -
     - 0 (router, trunk-5)
     - 26,654 to 28,221 lane
     -
     - ``lane_clock_structure.rst``: the lane's trunk structures, none kept
   * - builder-1 (trial-2)
     - 0f53bb0
     - lane, top, final lane, final top
     - final, sign-off of both lanes, project checks
     - +48.6, +59.5 flat
     - 0
     - +7.5, +7.4 flat (FF)
     -
     - 0, 0, 0, 0 (router)
     - 26,840, 26,018, 28,585, not counted
     - 51.54 lane, 54.74 final lane
     - ``lane_clock_structure.rst``; FR-02 mean missed (-6.07 ps)
   * - builder-2
     - 5e6fa20
     - lane, top, final lane, final top
     - final, project checks
     - +23.4, +23.9 flat
     - 0
     - +7.2, +7.8 flat (FF)
     -
     - 0, 0, 0, 0 (router)
     - 26,948, 26,476, 28,571, 26,887
     -
     - ``lane_clock_structure.rst``; FR-02 met (-1.87, +4.31 ps)
   * - trial-3
     - 5e6fa20
     - lane, top, final lane, final top
     - sign-off of both lanes and the base top, project checks; final top's run stopped
     - +23.4, +23.9 flat
     - 0
     - +7.2, +7.8 flat (FF)
     -
     - 0, 0, 0, 0 (router)
     - 26,948, 26,476, 28,571, 26,887
     -
     - README, Status: the lanes signed off, the base top failed crossings (chain 34's end)
   * - builder-3
     - 0e41a6f
     - lane, top, final lane, final top
     - final, project checks, ``--only crossings`` at both tops
     - +22.3, +23.0 flat
     - 0
     - +5.0, +5.0 flat (FF)
     -
     - 0, 0, 0, 0 (router)
     - 26,948, 26,448, 28,571, 26,676
     -
     - ``lane_clock_structure.rst``; crossings 7 of 7 at both tops
   * - pre1
     - 8df18aa
     - lane, top, final lane, final top
     - final, flat timing; base lane sign-off (pre-lane)
     - +39.9, +50.2 flat
     - 0
     - +7.6, +7.0 flat (FF)
     -
     -
     -
     - 55.93 final lane
     - ``reset_race_and_empty_periods.rst``: pre-lane failed gatesim (the lane bench before a810939) and record
   * - closing-4
     - 18ce0d8, empty build folder
     - lane, top, final lane, final top
     - sign-off, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout; PASS at all four
     - +50.7, +58.4, +30.4, +58.6; +39.9 and +50.2 flat
     - 0
     - +5.0, +8.1, +6.6, +8.1; +7.6 and +7.0 flat
     - 0
     - 0, 0, 0, 0
     - 27,475, 26,767, 29,128, 26,767
     - 52.80 lane, 55.93 final lane
     - ``reset_race_and_empty_periods.rst``, ``signoff/``, README
   * - rel4-lane, rel4-lane-final, rel4-top, rel4-top-final
     - 18ce0d8, closing-4's build folder
     - lane, final lane, top, final top
     - ``signoff run --release`` against closing-4's record; PASS at all four
     - as closing-4
     - 0
     - as closing-4
     - 0
     - 0, 0, 0, 0
     - as closing-4
     -
     - ``reset_race_and_empty_periods.rst``, ``signoff/release_closing4.txt``
   * - lane-0e41a6f
     - 0e41a6f, empty build folder
     - lane
     - final; clock stage read against closing-4's
     -
     -
     -
     -
     -
     -
     -
     - ``lane_clock_budgets.rst``: builder's latency 198.2 to 215.2 ps at the clock stage
   * - budget-1
     - 1e5c871, lane skew limit 30 ps
     - lane, top, final lane, final top
     - final, flat timing
     - +50.5, +41.1 flat
     - 0
     - +7.6, +7.6 flat (FF)
     -
     -
     -
     -
     - ``lane_clock_budgets.rst``
   * - budget-2
     - 1e5c871, limit 30 ps, gates ICGx1 SLVT
     - lane, top, final lane, final top
     - final, flat timing
     - +37.6, +37.9 flat
     - 0
     - +7.3, +7.5 flat (FF)
     -
     -
     -
     -
     - ``lane_clock_budgets.rst``
   * - budget-3
     - 1e5c871, limit 30 ps, gates ICGx2 SLVT
     - lane, top, final lane, final top
     - final, flat timing
     - +48.6, +56.5 flat
     - 0
     - +2.6, +2.6 flat (FF)
     -
     -
     -
     -
     - ``lane_clock_budgets.rst``
   * - budget-4
     - 1e5c871 with 6c5e194's scripts
     - lane, top, final lane, final top
     - final, flat timing, lane clock match, top frozen, router markers
     - +48.6, +56.5 flat
     - 0
     - +2.6, +2.6 flat (FF)
     -
     - 0, 0, 0, 0 (router)
     -
     -
     - ``lane_clock_budgets.rst``
   * - budget-5
     - 6c5e194, trim slew 25 ps (b9cbfdc's scripts)
     - lane, top, final lane, final top
     - final, flat timing
     - +48.6, +56.5 flat
     - 0
     - +2.6, +2.6 flat (FF)
     -
     -
     -
     -
     - ``lane_clock_budgets.rst``
   * - pre2
     - 6c5e194, empty build folder
     - lane, top, final lane, final top
     - base lane sign-off PASS (28 passed); stopped in the base top's
     - as budget-4
     - 0
     - as budget-4
     -
     -
     - 27,101 lane
     - 52.32 lane
     - ``lane_clock_budgets.rst``
   * - closing-5
     - b9cbfdc, empty build folder
     - lane, top, final lane, final top
     - sign-off, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout; PASS at all four
     - +51.7, +107.3, +64.6, +105.8; +48.6 and +56.5 flat
     - 0
     - +5.1, +6.7, +6.6, +6.7; +2.6 and +2.6 flat
     - 0
     - 0, 0, 0, 0
     - 27,101, 26,128, 28,969, 26,128
     - 52.32 lane, 55.78 final lane
     - ``lane_clock_budgets.rst``, ``signoff/``, README
   * - rel5-lane, rel5-lane-final, rel5-top, rel5-top-final
     - b9cbfdc, closing-5's build folder
     - lane, final lane, top, final top
     - ``signoff run --release`` against closing-5's record; PASS at all four
     - as closing-5
     - 0
     - as closing-5
     - 0
     - 0, 0, 0, 0
     - as closing-5
     -
     - ``lane_clock_budgets.rst``, ``signoff/release_closing5.txt``
