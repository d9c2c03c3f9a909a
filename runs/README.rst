Runs
====

Each run that decided something has a record beside this file. Figures
are slow-corner setup and fast-corner hold over both modes, in ns, from
the run named in the first column. Flow runs time estimated wires (global
routes or placement) and are estimates. Sign-off runs time extracted
wires at every corner. DRC counts the kit's deck on the GDS, with the
kit's SRAMs as black boxes at the partition and the signed-off partition
as a black box at the top. Overflow is that of global routing against
the real track capacity. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - ``trial-synthesis``
     - synthesis, both levels
     - -1.17 (partition, synthesis estimate)
     - 
     - 
     - 
     - 
     - 231,337 (partition)
   * - ``placement``
     - placement, both levels
     - +1.549 (partition), +0.403 (top)
     - 0
     - 
     - 
     - 
     - 261,762 (partition, with scan)
   * - ``mutants``
     - bench and mutants, both levels
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``band-route-0`` (``band-clock-tree``)
     - partition, detailed route
     - +1.637 (estimate)
     - 0
     - +0.100 (estimate)
     - 0
     - 0 (router)
     - 292,149
   * - ``band-gates-at-root`` (``band-clock-tree``)
     - partition, clock tree
     - +1.650 (estimate)
     - 0
     - +0.100 (estimate)
     - 
     - 
     - 
   * - ``band-signoff-1``
     - partition, sign-off, FAIL
     - +1.623
     - 0
     - +0.076
     - 0
     - 0
     - 292,600
   * - ``band-signoff-2``
     - partition, sign-off, FAIL on stale pending rows
     - +0.970
     - 0
     - +0.088
     - 0
     - 0
     - 291,128
   * - ``band-signoff-3``
     - partition, sign-off, PASS
     - +0.970
     - 0
     - +0.088
     - 0
     - 0
     - 291,128
   * - ``top-timing-1``
     - top, sign-off timing, ERROR, then PASS
     - +2.133
     - 0
     - +0.096
     - 0
     - 
     - 
   * - ``top-decks-1``
     - top, sign-off decks, stopped
     - 
     - 
     - 
     - 
     - 10,240 (the kit's SRAMs inside the unsigned partition)
     - 
   * - ``top-signoff-1``
     - top, sign-off, PASS
     - +2.127
     - 0
     - +0.127
     - 0
     - 0
     - 110,929
   * - ``make-signoff-1``
     - both levels, sign-off PASS, own bus plan check FAIL
     - +0.970 (partition), +2.127 (top)
     - 0
     - +0.088, +0.127
     - 0
     - 0
     - 
   * - ``top-signoff-2``
     - top with fenced stations, sign-off, PASS
     - +2.508
     - 0
     - +0.113
     - 0
     - 0
     - 112,665
   * - ``eco-margin-0.1`` (``eco-hold-margin``)
     - both levels, routed ECO in OpenROAD's commands
     - +1.068 (partition), +1.563 (top), estimates from the flow's extraction
     - 0
     - +0.136, +0.147
     - 0
     - 0 (router)
     - 
   * - ``eco-margin-0.03`` (``eco-hold-margin``)
     - both levels, routed ECO
     - +1.068 (partition), +2.363 (top), estimates from the flow's extraction
     - 0
     - +0.090, +0.102
     - 0
     - 0 (router)
     - 
   * - ``band-signoff-4``
     - partition, sign-off, PASS
     - +0.970
     - 0
     - +0.077
     - 0
     - 0
     - 290,979
   * - ``top-signoff-3``
     - top, sign-off, PASS
     - +2.593
     - 0
     - +0.109
     - 0
     - 0
     - 113,068
   * - ``make-signoff-2``
     - both levels, sign-off PASS, own checks PASS
     - +0.970 (partition), +2.593 (top)
     - 0
     - +0.077, +0.109
     - 0
     - 0
     - 
   * - ``dead-buffers`` (``dead-buffers-slack``)
     - both levels to GDS, sign-off slack and electrical, PASS
     - +0.970 (partition), +2.442 (top)
     - 0
     - +0.077, +0.096
     - 
     - 0 (router)
     - 290,979 (partition), 109,064 (top)
   * - ``mutants-top-before``, ``mutants-band-before`` (``mutants``)
     - bench and mutants, both levels, before ``test=reset_read`` and ``test=reset_bypass``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``reset-during-transfer``
     - bench, ``test=reset_read`` on the RTL and on three bad copies
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``mutants-top``, ``mutants-band`` (``mutants``)
     - bench and mutants, both levels
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-clock-plan``
     - top, trunk clock plan to a trial sign-off of slack and clocks, not kept
     - +2.342 (general tree +2.593)
     - 0
     - +0.114 (general tree +0.109)
     - 
     - 0 (router)
     - 118,787 (general tree 113,068)
   * - ``handoff-1``
     - hand-off views of both levels, read back, flat on their own parasitics and constraints
     - +0.865 (estimate, the router's extraction)
     - 0
     - +0.016 (estimate)
     -
     -
     -
   * - ``top-antenna``
     - top with diodes beside 45 pins of each partition, sign-off PASS
     - +2.601
     - 0
     - +0.120
     - 0
     - 0
     - 108,913
   * - ``band-signoff-5``
     - partition, whole sign-off of the rebuilt flow in the working tree, PASS
     - +0.970
     - 0
     - +0.077
     - 0
     - 0
     - 290,980
   * - ``top-signoff-4``
     - top, whole sign-off in the working tree, FAIL on ``record`` alone (setup 2.215 against the recorded 2.601), which ``make-signoff-3`` then renewed
     - +2.215
     - 0
     - +0.081
     - 0
     - 0
     - 106,940
   * - ``make-signoff-3``
     - both levels from a clean checkout to GDS, sign-off PASS at both, every own check and the hand-off read-back pass
     - +0.970 (partition), +2.215 (top)
     - 0
     - +0.077, +0.081
     - 0
     - 0
     - 290,980 (partition), 106,940 (top)
   * - ``release-1.0``
     - release bars of both levels on the layouts of ``make-signoff-3``
     - +0.970 (partition), +2.215 (top)
     - 0
     - +0.077, +0.081
     - 0
     - 0
     - 290,980 (partition), 106,940 (top)
   * - ``handoff-2``
     - hand-off views of both levels on the layouts of ``make-signoff-3`` with the bound of ``rst_n`` against the clock pins, read back in both modes at every corner, and the scan count
     - +0.864 (estimate, the router's extraction)
     - 0
     - +0.077 (estimate)
     -
     -
     -

   * - ``eco1``
     - release 1.1 ECO stage on the routed 1.0 top: 130 cells added, 98 removed, none moved
     - +0.950 (top, estimate, the router's extraction)
     - 0
     - +0.094 (estimate)
     - 0
     - 0 (router)
     - 107,367 (top)
   * - ``make-signoff-4`` (``eco1-signoff``)
     - clean checkout of 15be09a: 1.0 and the ECO to GDS, sign-off PASS for all four configurations, equivalence of the ECO; own checks FAIL on the netlist workload's cases
     - +0.970 (partition), +0.948 (ECO top)
     - 0
     - +0.077, +0.079
     - 0
     - 0
     - 290,980 (partition), 107,367 (ECO top)
   * - ``eco1-signoff``
     - working tree: the partition around the patched top and the ECO's top, sign-off PASS with ``--record``, every own check and the hand-off read-back pass on the ECO
     - +0.970 (partition), +0.948 (ECO top)
     - 0
     - +0.077, +0.079
     - 0
     - 0
     - 290,980 (partition), 107,367 (ECO top)
   * - ``release-1.1``
     - release bars of the ECO's configuration on the layouts of ``eco1-signoff``
     - +0.948 (ECO top)
     - 0
     - +0.079
     - 0
     - 0
     - 107,367 (ECO top)
   * - ``spare-cells``
     - both levels to GDS in the working tree with spare islands, own-spares PASS
     - +1.228 (partition), +2.514 (top), estimates from the flow's extraction
     - 0
     -
     -
     - 0 (router)
     - 300,650 (partition, its first sign-off)
   * - ``antenna-margin``
     - both levels to GDS in the working tree with the antenna margin, own-antenna and the sign-off's antenna check PASS
     - +1.246 (partition), +2.446 (top), estimates from the flow's extraction
     - 0
     -
     -
     - 0 (router)
     -
   * - ``make-signoff-5``
     - make signoff from a clean checkout of release 2.0, both levels SIGNOFF PASS, 9 own checks and the hand-off read-back PASS
     - +1.330 (partition), +2.012 (top)
     - 0
     - +0.080 (partition), +0.110 (top)
     - 
     - 0 (both levels)
     - 301,248 (partition), 120,647 (top)
   * - ``release-2.0``
     - release bars of both levels in the working tree, SIGNOFF PASS
     - as ``make-signoff-5``
     - 0
     - as ``make-signoff-5``
     - 
     - 0 (both levels)
     - as ``make-signoff-5``
   * - ``metal-eco-1`` to ``metal-eco-4``
     - the metal-only stage on the 2.1 change in the working tree; 1 failed the load check, 2 the antenna margin (194.49 of 200), 3 passed and missed a load limit at sign-off, 4 passed
     - +1.967 (top, 4, the flow's extraction)
     - 0
     - +0.106 (top, 4)
     - 
     - 0 (router)
     - unchanged: no cell added, removed, resized or moved
   * - ``eco2-signoff-0``, ``eco2-signoff-1``, ``eco2-quick``
     - sign-off of the change in the working tree: the planted connection first not refused, then ``electrical`` failed at 301.9 of 300 fF, then passed
     - +1.985 (top, ``eco2-quick``)
     - 0
     - +0.110 (top)
     - 
     - 0 (top, ``eco2-signoff-1``)
     - as 2.0
   * - ``make-signoff-6``
     - make signoff from a clean checkout of release 2.1: 2.0 and 2.1 at both levels SIGNOFF PASS, 9 own checks on each, the mask list and both hand-off read-backs PASS
     - +1.330 (partition), +2.012 (2.0 top), +1.985 (2.1 top)
     - 0
     - +0.080 (partition), +0.110 (both tops)
     - 
     - 0 (all four)
     - 301,248 (partition), 120,647 (top, both releases)
   * - ``release-2.1``
     - release bars of the change's two configurations in the working tree, SIGNOFF PASS
     - as ``make-signoff-6``
     - 0
     - as ``make-signoff-6``
     - 
     - 0
     - as ``make-signoff-6``
   * - ``trial-synthesis-35b``
     - synthesis of the 35b partition
     - -1.49 (synthesis estimate)
     - 
     - 
     - 
     - 
     - 234,445
   * - ``band35-layout-1``
     - 35b partition, final stage and GDS
     - +1.135 (placed), +1.283 (the flow's extraction)
     - 0
     - 0.000 (the flow's repair)
     - 18 before the reroute, then 0
     - 0 (router)
     - 304,538
   * - ``band35-signoff-1`` (``band35-signoff``)
     - 35b partition, sign-off, FAIL: no bench, specification or cases yet
     - +1.285
     - 0
     - +0.078
     - 
     - 0
     - 304,538
   * - ``band35-signoff-2`` (``band35-signoff``)
     - 35b partition, sign-off, FAIL on ``record`` alone; the spare check failed at 200.3 um
     - +1.143
     - 0
     - +0.081
     - 
     - 0
     - 307,180
   * - ``band35-signoff-3`` (``band35-signoff``)
     - 35b partition with a spare cover of 160 um, sign-off recorded, SIGNOFF PASS
     - +0.885
     - 0
     - +0.080
     - 
     - 0
     - 307,739
   * - ``trial-synthesis-35b``, top
     - synthesis of the 35b top against the partition's slow view
     - +0.41 (synthesis estimate)
     - 
     - 
     - 
     - 
     - 68,734 (top's own logic)
   * - ``top35-placement``
     - 35b top, placement judged, then the final stage and GDS: scan outputs below their chains' ends, the packer's region, stray cells brought back into the strips
     - +0.331 (place), +2.113 (flow's extraction)
     - 0
     - 0 (flow)
     - 0 after repair
     - 0 (router)
     - 
   * - ``top35-signoff-1`` to ``-3`` (``top35-signoff``)
     - 35b top, sign-off, stopped or FAIL: no specification, bench or cases and a stale file list; then ``lvs`` without a partition run; then ``parasitics`` and ``electrical`` (``hwrite`` without a port buffer)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top35-signoff-4`` (``top35-signoff``)
     - 35b top on the signed-off partition, sign-off recorded, SIGNOFF PASS
     - +2.278
     - 0
     - +0.094
     - 
     - 0
     - 142,019
   * - ``top35-signoff-5`` (``top35-signoff``)
     - 35b top, the same layout, sign-off with the record compared, SIGNOFF PASS
     - +2.278
     - 0
     - +0.094
     - 
     - 0
     - 142,019
   * - ``make-signoff-7``
     - both products from a clean checkout of 7cb7c7a: five configurations SIGNOFF PASS, the 35b top FAIL on ``electrical`` (``hwrite`` without a port buffer); 35b partition shown
     - +1.119
     - 0
     - +0.074
     - 
     - 0
     - 306,115
   * - ``top35-signoff-6`` (``make-signoff-7``)
     - 35b top of release 3.0 (baae204), sign-off, FAIL on ``parasitics`` (one spare tie input outside its net)
     - +1.394
     - 0
     - +0.082
     - 
     - 0
     - 152,346
   * - ``tie-check`` (``top35-tie-net``)
     - the same top with each net's paths written in order from its driver, sign-off ``parasitics`` and timing groups, both passed
     - +1.394
     - 0
     - +0.082
     - 
     - 
     - 
   * - ``stray-*`` (``top35-stray-cells``)
     - 35b top to the clock stage, seven settings against cells left over the stack
     - -5.661 to +0.385 (clock stage)
     - 
     - 
     - 2 to 1,731 edges
     - 
     - 
   * - ``band35-spares``
     - 35b partition with spare islands on every row, to GDS, sign-off ``slack`` alone
     - +1.139
     - 0
     - +0.075
     - 
     - 0 (router)
     - 
   * - ``handoff-35b``
     - 35b top with ``clk`` at the middle, east and west of the south edge, to the final stage, hand-off read-back
     - +0.695 / +0.967 / +1.598 (flow, final)
     - 0
     - 
     - 
     - 0 (router)
     - 
   * - ``top35-budgets``
     - 35b top with the budget repair in the route and ECO stages, to the final stage, hand-off read-back passed
     - +1.023 (flow, final)
     - 0
     - +0.068 (flat, fast)
     - 
     - 0 (router)
     - 
   * - ``make-signoff-8``
     - both products from a clean checkout of 04afb21: all six configurations SIGNOFF PASS; 35b partition / top shown
     - +1.139 / +2.274
     - 0
     - +0.075 / +0.071
     - 
     - 0
     - 317,137 / 141,556
   * - ``power-301``
     - stage power report on the 3.0.1 layouts at every stage of both 35b levels (``runs/power-35b.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``band31-1`` to ``band31-7``
     - 35b partition trials of release 3.1 to the final stage, each a sign-off run of power, slack and clocks (``runs/power-35b.rst``); first / last shown
     - +0.619 / +0.605
     - 0
     - +0.085 / +0.096
     - 
     - 
     - 
   * - ``power-31``
     - stage power report on the clock stage of ``band31-6``, and of gates inferred by synthesis (``runs/clock-gates-35b.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top31-1`` to ``top31-7``
     - 35b top trials of release 3.1 to the final stage, sign-off runs of power, slack and clocks (``runs/power-35b.rst``); first / last shown
     - +1.820 / +1.281
     - 0
     - +0.019 / +0.097
     - 
     - 
     - 
   * - ``make-signoff-9``
     - both products from a clean checkout of 75f328b: all six configurations SIGNOFF PASS, release 3.1; 35b partition / top shown
     - +0.559 / +2.034
     - 0
     - +0.085 / +0.075
     - 
     - 0
     - 319,474 / 138,834
   * - ``power-31r``
     - stage power report on the 3.1 layouts at the clock and final stages of both 35b levels (``runs/power-35b.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``mutants-31``
     - the bench script's runs on the sign-off mutants that survived ``make-signoff-9`` (``runs/mutants-35b.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``make-signoff-10``
     - both products from a clean checkout of 417684c, the chains' heads kept off the spare flops: all six configurations SIGNOFF PASS, the 35b port share ``access_in`` over its budget (6.02 of 6.0 ns); 35b partition / top shown
     - +0.572 / +1.949
     - 0
     - +0.086 / +0.093
     - 
     - 0
     - 318,877 / 143,869
   * - ``clone-31``
     - 35b partition clock stage with the register gates copied to their leaf clusters, placement estimate (``runs/power-35b.rst``)
     - +0.254
     - 0
     - 
     - 
     - 
     - 
   * - ``make-signoff-11``
     - both products from a clean checkout of 4cfd573, the top's budget repair bounding the partitions' inputs too: all six configurations SIGNOFF PASS, release 3.1; 35b partition / top shown
     - +0.572 / +1.804
     - 0
     - +0.086 / +0.089
     - 
     - 0
     - 318,877 / 142,559
   * - ``power-31f``
     - stage power report on the layouts of ``make-signoff-11`` at the clock and final stages of both 35b levels (``runs/power-35b.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top31-8``
     - 35b top without the AHB slave's clock gates, on the 3.1 partition, to the final stage (``runs/power-35b.rst``)
     - -0.101 (flow, final)
     - -0.281
     - 
     - 
     - 
     - 
   * - ``reset-crossing``
     - the AHB slave's synchronizers without reset: sign-off ``crossings`` with ``rst_n`` held to the reset control, on the 17a top of commit 9be3730, fails; ``make reset-crossing`` and the bench's ``reset_read`` before and after (``runs/reset-crossing.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``make-signoff-12``
     - both products from a clean checkout of 9152eb1, both tops laid out again with the reset mend: all four configurations SIGNOFF PASS, release 2.1.1 and a first layout of 3.1.1, which ``metal-35b`` replaces; 17a top / 35b top shown
     - +2.156 / +1.326
     - 0
     - +0.106 / +0.070
     - 
     - 0
     - 127,861 / 148,280
   * - ``metal-35b``
     - release 3.1.1 of the 35b top as a change in the metal layers of the routed 3.1 top: the rebuilt 3.1 layouts equal a clean checkout of 4cfd573, two nets rerouted, no cell changed, the clock arrivals of 3.1 (``runs/metal-35b.rst``); flow's slack shown
     - +1.475
     - 0
     - +0.093
     - 
     - 0
     - 
   * - ``make-signoff-13``
     - both products from a clean checkout of bf86f58: all four configurations SIGNOFF PASS, release 3.1.1 of the derivative as the metal-only change; 17a top / 35b top shown
     - +2.156 / +1.804
     - 0
     - +0.106 / +0.089
     - 
     - 0
     - 127,861 / 142,559

The layouts that ``make`` now builds are those of ``make-signoff-13``:
release 2.1.1, whose partition is that of release 2.0
(``make-signoff-5``) and whose layouts are those of ``make-signoff-12``
byte for byte, and release 3.1.1 of the derivative, the routed top of
release 3.1 (``make-signoff-11``) with its change in the metal layers.
``signoff.csv`` holds the main figures of ``make-signoff-13`` for its four
configurations, which the sign-off's ``record`` check compares later runs
with; the rows of the 2.1 configurations (``feq_band_eco2``,
``kowmung_feq_eco2``) are those of ``make-signoff-6``, and they are
judged only at commit 9be3730. Records of releases 1.0 and 1.1 name the
commits that rebuild their layouts.
