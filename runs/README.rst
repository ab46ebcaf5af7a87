Runs
====

Each row is a run of the flow that decided something. Placement rows are timed at SS with ideal clocks, so
their hold is the figure before any hold repair, and their overflow is the global router's total in a check
after the stage, with 0.3 adjustment on M2 to M7. Sign-off rows give sign-off's worst slack over its modes and
corners on extracted wires (0 where setup is met), the overflow of the route stage's global route (edges over
the adjusted capacity, all with free tracks), and the DRC markers beyond a stock block's.

===================================== =========== ======== ========= ========== ========== ===== ============
run                                   stage       WNS (ps) TNS (ps)  hold (ps)  overflow   DRC   area (um2)
===================================== =========== ======== ========= ========== ========== ===== ============
`first_synthesis`_ kv_core            synthesis   +3 est.  --        --         --         --    10,699
`first_synthesis`_ calypso_kvc        synthesis   0 est.   --        --         --         --    3,608
`kv_core_placement`_                  placement   0        0         -10.2      43         --    11,495
`top_region_exclusion`_ (before)      placement   -601.7   -117,194  -9.0       --         --    20,874
`top_region_exclusion`_ (after)       placement   -8.8     -14.7     -8.6       --         --    20,502
`top_memory_rows`_ (rows low)         placement   -69.4    -334.6    -8.3       4          --    21,544
`top_memory_rows`_ (rows high)        placement   0        0         -8.6       658        --    21,524
`top_memory_rows`_ (strip blockage)   placement   0        0         -8.6       447        --    21,524
`top_memory_rows`_ (rows apart)       placement   0        0         -8.3       14         --    21,470
`top_clock_gate`_                     placement   0        0         -9.1       7          --    21,522
`top_ground_join`_                    grid        --       --        --         --         --    --
`floorplan_check`_                    check       --       --        --         --         --    --
`equivalence_pulse`_                  check       --       --        --         --         --    --
`kv_core_first_route`_ (first)        sign-off    0        0         +8.0       7          0     11,194
`kv_core_first_route`_ (second)       sign-off    0        0         +9.1       13         0     11,187
`kv_core_first_route`_ (third)        sign-off    0        0         +10.3      32         0     11,202
`kv_core_first_route`_ (frozen RTL)   sign-off    0        0         +10.3      32         0     11,202
`top_first_route`_ (first)            sign-off    0        0         +7.5       8          0     20,866
`top_first_route`_ (second)           sign-off    0        0         +7.5       8          0     20,866
`top_grid_and_views`_ kv_core (4th)   sign-off    0        0         +11.7      32         0     11,266
`top_grid_and_views`_ top (3rd)       sign-off    0        0         +6.9       --         0     --
`top_grid_and_views`_ top (4th)       sign-off    0        0         +13.6      7          0     21,039
`hold_repair`_ kv_core (5th)          sign-off    0        0         +7.6       22         0     11,082
`hold_repair`_ top (5th)              sign-off    0        0         +7.5       7          0     20,888
`release_1_0`_ kv_core                sign-off    0        0         +7.6       22         0     11,082
`release_1_0`_ top                    sign-off    0        0         +7.5       7          0     20,888
`eco_low_mark`_ (direct wiring)       sign-off    0        0         +6.5       --         --    --
`eco_low_mark`_ (taps)                sign-off    0        0         +7.0       --         --    --
`eco_low_mark`_ (taps, LVT)           sign-off    0        0         +7.4       --         --    --
`eco_low_mark`_ (two more LVT)        sign-off    0        0         +7.2       2          0     20,912
`release_1_1`_ ECO top                sign-off    0        0         +7.2       2          0     20,912
`closure_1_2`_ kv_core                sign-off    0        0         +7.4       267        0     11,134
`closure_1_2`_ top                    sign-off    0        0         +5.9       6          0     21,024
`release_1_2`_ kv_core                sign-off    0        0         +7.4       267        0     11,134
`release_1_2`_ top                    sign-off    0        0         +5.9       6          0     21,024
`release_1_3`_ kv_core                sign-off    0        0         +8.3       267        0     11,134
`eco_refused`_ top                    ECO         0        0         +5.9       --         0     21,024
`timing_1g2_before`_ kv_core 833 ps   sign-off    -49.2    -3,045    met        --         --    11,137
`timing_1g2_before`_ top 833 ps       sign-off    -34.7    -705.3    met        --         --    20,748
`closure_1_5`_ round 1, flat          flat        0        0         +0.3       --         --    --
`closure_1_5`_ round 2, flat          flat        0        0         +11.0      --         --    --
`closure_1_5`_ kv_core 1.2 GHz        sign-off    0        0         +5.2       --         0     11,193
`closure_1_5`_ top 1.2 GHz            sign-off    0        0         +6.2       --         0     20,777
`decode_rate`_ first layout, flat      flat        0        0         --         --         --    --
`decode_rate`_ second layout, flat     flat        0        0         +8.8       --         --    --
`decode_rate`_ kv_core 1.2 GHz         sign-off    0        0         +7.5       --         0     11,349
`decode_rate`_ top 1.2 GHz             sign-off    0        0         +8.3       --         0     20,764
`ring_places`_ kv_core first layout   eco         -15.2    -91.3     +5.8       --         --    11,327
`ring_places`_ kv_core second layout  eco         0        0         +5.7       --         --    11,320
`ring_places`_ flat                   flat        0        0         +8.9       --         --    --
`ring_places`_ kv_core 1.2 GHz        sign-off    0        0         +7.2       --         0     11,320
`ring_places`_ top 1.2 GHz            sign-off    0        0         +8.6       --         0     20,795
===================================== =========== ======== ========= ========== ========== ===== ============

Areas are the placed design's, memories and kv_core's block included (report_design_area); the synthesis rows
give synthesis's own area with the memories, and the first two sign-off rows of kv_core sign-off's utilisation
times the core, since their databases were rebuilt before the area was read. "est." marks synthesis's estimate of the layout. The two
top_region_exclusion rows placed a provisional top netlist, before the top's RTL was complete. The top's
placement rows rest on kv_core's timing view from its placement, and its sign-off rows on the view from its
routed database; neither includes the paths inside kv_core, and paths through the memories rest on their
typical-only views, so all of these are estimates.

.. _first_synthesis: first_synthesis.rst
.. _kv_core_placement: kv_core_placement.rst
.. _top_region_exclusion: top_region_exclusion.rst
.. _top_memory_rows: top_memory_rows.rst
.. _top_clock_gate: top_clock_gate.rst
.. _top_ground_join: top_ground_join.rst
.. _floorplan_check: floorplan_check.rst
.. _equivalence_pulse: equivalence_pulse.rst
.. _kv_core_first_route: kv_core_first_route.rst
.. _top_first_route: top_first_route.rst
.. _top_grid_and_views: top_grid_and_views.rst
.. _hold_repair: hold_repair.rst
.. _release_1_0: release_1_0.rst
.. _eco_low_mark: eco_low_mark.rst
.. _release_1_1: release_1_1.rst
.. _closure_1_2: closure_1_2.rst
.. _release_1_2: release_1_2.rst
.. _release_1_3: release_1_3.rst
.. _eco_refused: eco_refused.rst
.. _timing_1g2_before: timing_1g2_before.rst
.. _closure_1_5: closure_1_5.rst
.. _decode_rate: decode_rate.rst
.. _ring_places: ring_places.rst

The `spares_decap`_ record gives release 1.2's spare clusters and decap, `decap_cells`_ the decap cells'
leakage and capacitance in circuit simulation, and `mutants`_ the top's surviving mutants and their tests. The
release 1.2 rows' overflow counts edges over the adjusted capacity at the route stage's first global route, all
with free tracks; ``kv_core``'s rose from 22 in release 1.0 to 267, and it still routed with no marker; the
cause was not looked into.

.. _spares_decap: spares_decap.rst
.. _decap_cells: decap_cells.rst
.. _mutants: mutants.rst
