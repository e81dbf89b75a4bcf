Runs
====

One row per run that decided something. Slack in ns at the slow corner for
setup and the fast corner for hold, functional mode; area is the standard
cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 8dc820f
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 42,606 cells
     - ``r01_trial_synthesis.rst``
   * - r02
     - 1af0237
     - global placement
     - +1.48 (ideal clocks)
     - 0
     - -0.37 (no tree)
     - -
     - -
     - 762,872
     - ``r02_first_placement.rst``
   * - r03
     - e0034ed
     - GDS, whole sign-off
     - +1.93
     - 0
     - +0.05
     - 0
     - 0
     - 834,000
     - ``r03_first_full_layout.rst``
   * - r04
     - a32af40
     - GDS, whole sign-off
     - +1.73
     - 0
     - +0.14
     - 0
     - 0
     - 836,239
     - ``r04_release_candidate.rst``
   * - r05
     - 0c169b5
     - GDS, sign-off timing
     - +1.75
     - 0
     - +0.055
     - 0
     - -
     - 50,008 cells
     - ``r05_cell_kinds.rst``
   * - r06
     - ece869d
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r06_bench_closure.rst``
   * - r07
     - 5f7edf6
     - GDS, whole sign-off and release
     - +1.955
     - 0
     - +0.074
     - 0
     - 0
     - 838,454
     - ``r07_release.rst``
   * - r08
     - 015ca96
     - clock tree stage, five builds
     - +1.70
     - 0
     - +0.031
     - -
     - -
     - 806,793
     - ``r08_area_recovery.rst``
   * - r09
     - 9363dfe
     - GDS, whole sign-off and release
     - +1.838
     - 0
     - +0.077
     - 0
     - 0
     - 807,963
     - ``r09_release_1_1.rst``
   * - r10
     - adbfe39
     - GDS, whole sign-off of the base layers
     - +1.430
     - 0
     - +0.121
     - 0
     - 0
     - 823,172
     - ``r10_release_1_2_base.rst``
   * - r11
     - 0c34a34
     - metal-only ECO, whole sign-off and release
     - +0.897
     - 0
     - +0.119
     - 0
     - 0
     - 823,172
     - ``r11_release_1_2.rst``
   * - r12
     - 4724c0e
     - release 1.3 (layout of r11), whole sign-off and release
     - +0.897
     - 0
     - +0.119
     - 0
     - 0
     - 823,172
     - ``r12_release_1_3.rst``
   * - r13a
     - 3ee2e8a
     - release 2.0 candidate, whole sign-off and release; pins moved
     - +1.956
     - 0
     - +0.128
     - 0
     - 0
     - 827,065
     - ``r13_release_2_0.rst``
   * - r13
     - 0d1c40d
     - release 2.0, whole sign-off and release
     - +1.950
     - 0
     - +0.124
     - 0
     - 0
     - 827,011
     - ``r13_release_2_0.rst``
   * - r14
     - 90aef4a
     - release 2.1 (layout of r13), whole sign-off and release
     - +1.950
     - 0
     - +0.124
     - 0
     - 0
     - 827,011
     - ``r14_release_2_1.rst``
   * - r15
     - 083cb66
     - release 2.2 (layout of r13 with fill), whole sign-off with density and release
     - +1.950
     - 0
     - +0.124
     - 0
     - 0
     - 827,011
     - ``r15_release_2_2.rst``
   * - r16
     - fd84131
     - release 2.3 (new layout with the RTL mends), whole sign-off with density and release
     - +1.884
     - 0
     - +0.112
     - 0
     - 0
     - 844,894
     - ``r16_release_2_3.rst``
   * - r17
     - 70cb95d
     - release 2.4 (new layout with the R-20 to R-22 mends), whole sign-off with density, release run failing on the mutant bar
     - +1.912
     - 0
     - +0.126
     - 0
     - 0
     - 852,801
     - ``r17_release_2_4.rst``
   * - r18
     - 49a376c
     - release 2.5 (new layout with the R-23 mend), whole sign-off with density, release run failing on the mutant bar
     - +1.844
     - 0
     - +0.119
     - 0
     - 0
     - 850,964
     - ``r18_release_2_5.rst``
