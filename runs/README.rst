Runs
====

Each run of the flow that decided something is listed here, failed ones too. Slacks are at the slow corner in
the functional mode, with ideal clocks and parasitics estimated from the placement. Hold is the worst hold slack
there. Runs on an uncommitted tree name the commit that they started from and the record that describes the
change. Area is the design area with the 16 macros (16,854 µm²) from ``report_design_area``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS, ps
     - TNS, ps
     - hold, ps
     - overflow
     - DRC
     - area, µm²
   * - synth-16
     - 96c131c
     - synthesis, 80,409 cells
     - 
     - 
     - 
     - 
     - 
     - 27,184
   * - synth-8
     - 96c131c, ``PT_ENTRIES`` = 8
     - synthesis, 67,799 cells
     - 
     - 
     - 
     - 
     - 
     - 25,790
   * - synth-24
     - 96c131c, ``PT_ENTRIES`` = 24
     - stopped in ``fsm_extract`` after 105 min
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-1
     - 96c131c and flow changes
     - detailed placement, DPL-0036
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-2
     - 96c131c and flow changes
     - global placement, GPL-0305
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-3
     - 96c131c and flow changes
     - supply check in placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-4
     - 96c131c and flow changes
     - placed
     - -512.05
     - -265,830
     - 30.69
     - not run
     - not run
     - 28,911
   * - place-5
     - a036d5d, 8 entries and timing changes
     - placed
     - -5.49
     - -202
     - 32.90
     - 0
     - not run
     - 27,297
   * - place-6
     - as place-5, scan enable free
     - electrical repair, RSZ-3006
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-7
     - as place-6, passing bus released
     - placed
     - -6.63
     - -170
     - 33.37
     - 0
     - not run
     - 27,367
   * - place-8
     - b005b51, throughput changes
     - placed
     - -24.96
     - -325
     - 33.62
     - 0
     - not run
     - 28,262

   * - route-1
     - 950bbd4
     - global route, then detailed route stopped at DRT-0509 (a removed option)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - route-2
     - fdc060d
     - GDS and sign-off checks
     - -10.9
     - -74
     - -12.7
     - 0
     - 0
     - 29,396

   * - eco-1
     - 61c8e32, on route-2's database
     - ECO detailed route, stopped at 42 GB
     - +5.3 (before routing)
     - 0
     - +5.1 (before routing)
     - 
     - 1,292,166 in the router at 30%
     - 
   * - eco-2, eco-3
     - 826ecce (eco-2) and an uncommitted change (eco-3, ``eco.rst``), on route-2's database
     - GDS and sign-off; lvs fails on 77 and 75 open nets
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-4
     - 35f2b15, on route-2's database
     - GDS and sign-off's lvs, parasitics and timing
     - +5.2
     - 0
     - -12.7
     - 0
     - 
     - 
   * - clean-1
     - 35f2b15, clean checkout
     - GDS, whole sign-off (SIGNOFF OPEN) and own scripts, 259.5 min
     - +5.2
     - 0
     - -12.7
     - 0
     - 0
     - 29,396
   * - tree-A to tree-D
     - c2889d6 before commit, on clean-1's stitched database
     - clock tree alone, four settings (``clock_tree.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - sram-1 to sram-4
     - c2889d6 before commit, on tree-D
     - SRAM clock branches alone, four versions (``clock_tree.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - clean-5
     - 3b50bbd, clean checkout, RTL before the spare fix
     - global route, then stopped in detailed routing to free the machine for clean-6
     - +2.8
     - 0
     - -11.6
     - 0
     - 
     - 
   * - clean-6
     - 8381b23 to ad993a4, clean checkout
     - GDS, views, whole sign-off (SIGNOFF FAIL) and own scripts, 277 min
     - +5.1
     - 0
     - -13.1 (FF)
     - 0
     - 0
     - 
   * - eco-5
     - 5eb8d65, on clean-1's routed database
     - one inserted buffer, detailed route stopped at 20% of its first pass (29.6 GB)
     - 
     - 
     - 
     - 
     - 0 at 20%
     - 
   * - eco-6
     - baff7bf, on clean-6's final database
     - 137 hold buffers, whole-design detailed route stopped by DRT-1231 after 49 min (37.8 GB)
     - 
     - 
     - -9.81 before
     - 
     - 1,537 at 60%
     - 
   * - eco-7
     - baff7bf, on eco-6's placed database
     - other nets parked as special wiring, first pass 4 min 32 s (9.3 GB), stopped in the second
     - 
     - 
     - 
     - 
     - 68 at 90% of the second pass
     - 
   * - eco-8
     - ECO hold scripts, on clean-6's ECO database
     - 138 hold buffers; 6 M2 shorts left, then with 923 nets released 231 after the second pass (stopped)
     - 5.11 before
     - 
     - -9.81 before
     - 
     - 231
     - 
   * - eco-9
     - 078d2c5 scripts, on clean-7's ECO database
     - 70 hold buffers, 992 nets released, routed to 0 violations in 18 min 52 s, then a crash writing access points
     - 5.40 before
     - 
     - -2.81 before
     - 
     - 0 (no database written)
     - 
   * - clean-7
     - baff7bf to 6348a07, clean checkout
     - GDS, views, whole sign-off and own scripts, see ``clock_tree.rst``
     - +5.4
     - 0
     - -2.8 (FF)
     - 0
     - 0
     - 
   * - eco-10
     - de6c774 scripts, on eco-9's placed database
     - route from the parked DEF, 0 violations in 17 min 38 s (23.4 GB), 1,132 nets spliced back, filled
     - +3.42 after
     - 
     - +2.66 after
     - 
     - 0 (router)
     - 
   * - clean-8
     - de6c774 to 62b07de, clean checkout, stages to the swap ECO from clean-7
     - GDS, views, whole sign-off: SIGNOFF FAIL (routing 353, DRC 140 on the ECO's rerouted nets), hold passes
     - +3.4
     - 0
     - +2.7 (FF)
     - 0
     - 353 (sign-off)
     - 
   * - eco-11
     - e033a9f, on clean-8's swap-ECO database
     - hold by 10 threshold swaps of launching flops, no wire changed
     - +5.40 after
     - 
     - +1.17 after
     - 
     - 
     - 
   * - clean-9
     - e033a9f to 9c655fb, clean checkout, stages to the swap ECO from clean-7
     - GDS, views, whole sign-off and own scripts: SIGNOFF PASS (release 1.1)
     - +5.4
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 
   * - sram-5 to sram-9
     - 8010bf0 and 31cb6a9 before commit, on clean-9's tree database
     - SRAM clock branches alone, five versions (``clock_tree.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - sram-10
     - 31cb6a9, on clean-9's placed database
     - tree stage, all 16 SRAM leads at 52.2 to 64.6 ps (``clock_tree.rst``)
     - +5.05
     - 0
     - 
     - 
     - 
     - 
   * - hb-1
     - dc0db54 before commit, on clean-9's tree database
     - stitch stage alone with the delay cells, 1,526 hold buffers (``routing_time.rst``)
     - +19.59
     - 0
     - -23.07
     - 
     - 
     - 
   * - drt-1
     - on clean-9's global-routed database
     - global route with thinner M2 and M3, router's first pass: 22,073 violations in 35 min
     - 
     - 
     - 
     - 0
     - 22,073 (first pass)
     - 
   * - clean-10
     - dc0db54 to 181682f, clean checkout, empty build folder; 50ab36a and abe7b18 on its branch
     - GDS, views, whole sign-off and own scripts: SIGNOFF FAIL (data slew on 20 pins, clock slew 68.9 ps, port skew 54.8 ps)
     - +5.0
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 
   * - clean-11a to 11c
     - b0a3baa, c6032af, c5c0d5f, clean checkout, empty build folder
     - global route, three versions of the hold repair; 11c: 1,901 hold buffers (``routing_time.rst``)
     - +5.01 (11c)
     - 0
     - +4.03 (11c)
     - 0
     - 
     - 
   * - clean-11
     - 11c fast-forwarded to 02d8c2e before the swap ECO; views committed in b0ee75e
     - GDS, views, whole sign-off and own scripts: SIGNOFF PASS, release 1.2 (``routing_time.rst``)
     - +5.2
     - 0
     - +0.16 (FF)
     - 0
     - 0
     - 
   * - probe-11
     - on clean-9's, clean-10's and clean-11's global-routed databases
     - data slew, clock slew at TT and port-register skew read before detailed routing (``routing_time.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - grt-12
     - 3c44bcb before commit, on clean-11's stitched database
     - global route with a 20% slew margin and no buffer removal; worst slew 255.9 ps (``routing_time.rst``)
     - +5.01
     - 0
     - -5.58 (with the port margin)
     - 0
     - 
     - 
   * - clean-12
     - 3c44bcb, clean clone, build folder copied from clean-11's up to the stitch stage
     - through the views, not signed off: hold ECO left -0.48 ps on one scan link (``routing_time.rst``)
     - +5.01
     - 0
     - -0.48 (flow's extraction)
     - 0
     - 0 (router)
     - 
   * - drift-13
     - on clean-11's and clean-12's global-routed and routed databases
     - timing of both views endpoint by endpoint, by path class (``drift.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - spares-13
     - 14c6dbf before commit, 4 threads, on clean-11's scan database
     - placement with the spare cells, tree, stitch and global route with the margins by path class: 2,231 hold
       buffers before detailed routing (``drift.rst``)
     - +5.19
     - 0
     - +4.01 (with the port margin)
     - 0
     - 
     - 
   * - rel-13
     - 7b9a25c, clean clone beside the locked limits, empty build folder; views committed in 7e4a302
     - GDS, views, whole sign-off and own scripts: SIGNOFF PASS, release 1.3 (``drift.rst``, ``routing_time.rst``)
     - +6.8
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 
   * - eco-13
     - 83d7a04 and 4f933df, ``make eco-route`` on rel-13's database in its clone
     - base check passed and the halt-on-error change made; the first route stopped at DRT-1231, the second was
       stopped unfinished at 30% of the router's first pass (``halt_eco.rst``)
     - 
     - 
     - 
     - 
     - 5,970 open (router, unfinished)
     - 
   * - eco-14
     - 4f933df to a4bd5c2, the ECO stage on rel-13's database in its clone; views committed in 8ecdb7e
     - whole-die route tried again and stopped after its first pass; FIXED and unguided probes; 47 nets routed
       with the nets near the change FIXED and the rest parked, in 908 s; ECO sign-off 30 passed, failed only
       ``rebuilt`` (views not yet committed, then passed) and ``record`` (no ECO figures recorded)
       (``halt_eco.rst``)
     - +6.8
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 
   * - dry-14
     - d50c85b, ``make signoff`` in rel-13's clone on its build and eco-14's ECO folder
     - sign-off half of the release procedure: SIGNOFF PASS for release 1.3 (30 passed) and for the ECO (31
       passed), own scripts pass on both; the ECO's figures recorded (``halt_eco.rst``)
     - +6.8
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 
   * - rel-14
     - 18a479b, clean clone beside the locked limits, empty build folder and HOME, ``make signoff NUM_CORES=8``
     - release 1.4: release 1.3 rebuilt equal to rel-13 (views, netlist, GDS apart from its dates) and signed off
       (30 passed), then the ECO stage (47 nets, 0 violations) and the ECO's sign-off (32 passed), own scripts pass
       on both; 15,885 s (``rel14_signoff.txt``, ``halt_eco.rst``)
     - +6.8
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 
   * - speed-1
     - c6d1b76 in a scratch clone with release 1.4's function and the period at 0.909 ns
       (``speed_timing.rst``), ``make place NUM_CORES=4``
     - placement: setup repair stopped with 5,411 endpoints failing and 3.3% SLVT; every cell on a failing path
       given SLVT (8.0%) closes it at the same sizes
     - -50.4
     - -14,686
     - +30.9
     - 
     - 
     - 
   * - speed-2
     - speed-1's placement with SLVT on its failing paths, ``make build/flow/final.odb NUM_CORES=8``
     - at 0.909 ns: global route with 2,858 hold buffers, detailed route in 6,524 s to 0 violations, setup -34.69
       ps at extraction and +6.53 ps after the swap ECO; the hold ECO stage stopped on a port path
       (``speed_timing.rst``)
     - +6.5
     - 0
     - -2.2 (FF)
     - 0
     - 0
     - 
   * - bars-14
     - 4adaab6, ``make signoff-release`` on rel-14's build in a clone beside the locked limits
     - the release bars alone on release 1.3's database and the 1.4 ECO: SIGNOFF PASS for both (30 and 32
       passed), own scripts pass on both; 3,345 s (``bars14_signoff.txt``)
     - +6.8
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 
   * - test-place
     - 2efc7d0 with the grade's SDC and the placement's SLVT rounds (later b747268, 2f2b657), ``make place
       NUM_CORES=8``, then the tree stage as it was
     - placement at 0.909 ns closed at 8.4% SLVT; ``flow/port_skew.tcl`` tried on its tree
       (``speed_closure.rst``)
     - +0.03
     - 
     - 
     - 
     - 
     - 
   * - grade-1
     - 51efc3b, ``make build/flow/5_1_grt.odb NUM_CORES=8``
     - global route: no overflow, port registers within 31.8 ps, 1,966 hold buffers, setup -33.4 ps with the
       drift margins in (the pending table only), so not routed (``speed_closure.rst``)
     - +5.6
     - 0
     - +3.8 (FF)
     - 0
     - 
     - 
   * - grade-2
     - b4a3dcc, grade-1's stitched database, ``make build/flow/5_1_grt.odb``, then ``make build/flow/final.odb``,
       both ``NUM_CORES=8``
     - global route: setup +3.86 ps with the drift margins in, no overflow, port registers within 31.8 ps;
       detailed route in 9,173 s to 0 violations; setup -4.08 ps and hold +0.82 ps at the flow's extraction,
       +5.75 ps after the setup swaps, 31 slew violations left (``speed_closure.rst``)
     - +5.6
     - 0
     - +3.8 (FF)
     - 0
     - 
     - 
   * - bench-35
     - 4e91714, ``tests/bench_sweep.sh`` (errors and resets, seeds 1 to 3, and the two new faults, seeds 1 and 2, at
       1.0/2.5 and 0.909/2.5 ns), then ``signoff run --only lock,design,bench,coverage,mutants,faults`` in both
       configurations
     - bench only: errors and resets 12 of 12, each fault caught 4 of 4; workload 1.994 a cycle at 1.0 GHz and 2.048
       at 0.909 ns; faults 13 of 13 in both configurations (``ahb_slave.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - grade-3
     - 751d289 with 497ff61's margin fix, ``make build/flow/5_1_grt.odb NUM_CORES=8`` from synthesis
     - global route: no overflow, port registers within 27.6 ps, 1,595 hold buffers, setup -30.27 ps with the
       drift margins in, so the gate stopped the flow (``speed_closure.rst``)
     - -20.3
     - 
     - -9.9 (FF)
     - 0
     - 
     - 
   * - gate-35
     - 751d289, ``NUM_CORES=3 bash tests/grt_gate.sh setup`` and ``ports`` on grade-3's stitched database
     - the global-route stage with the table's margin at 300 ps (setup, -320.27 ps) or the port limit at 5 ps
       (ports, 1,015 registers over) at the gate's reading: both failed, no ``5_1_grt.odb`` (``speed_closure.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-40
     - a75ea38, ``tests/bench_sweep.sh`` (errors and resets, seeds 1 to 3, and the two AHB-Lite faults, seeds 1 and
       2, at 1.0 and 0.909 ns), ``make xcheck``, crossings on the placement of rel20-b, then ``signoff run --only
       lock,design,bench,coverage,mutants,faults`` in both configurations
     - bench only: errors and resets 12 of 12, each fault caught 4 of 4, xcheck passes, crossings 8 of 8; bench
       14 of 15 at 1.0 GHz (workload) and 15 of 15 at 1.1 GHz, faults 13 of 13 in both, mutants 2 of 2 at 1.0 GHz
       and open at 1.1 GHz on the listed base run (``ahb_slave.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - pre-20
     - 2b20885, ``signoff run --only design,gatesim,equiv,rtl,size`` on rel20-a's synthesized netlist, in a
       configuration of its own outside the tree
     - design 14 of 14, size 2 of 2, equiv 6 of 6, rtl 6 of 6, gatesim 22 of 22
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel20-a
     - 2b20885, ``make build/flow/final.odb NUM_CORES=8`` from synthesis at 1.0 GHz, resumed at 2895b82 from its
       global-route database (same flow files); views and ``RECORD=1 make signoff NUM_CORES=8`` at 543389b
     - final, 0 router violations; SIGNOFF OPEN at 1.0 GHz (26 passed), SIGNOFF OPEN at 1.1 GHz (24 passed)
       (``speed_closure.rst``, ``rel20a_signoff.txt``)
     - +7.2
     - 0.0
     - +2.5 (FF)
     - 0
     - 0
     - 28,972
   * - sdc-20
     - 2895b82 with a 10 ns ``set_max_delay`` from ``fabric_rst_n`` to ``ahb_hreadyout`` in the shift SDC, sign-off
       record run on rel20-a's build
     - ``slack`` 36 of 36, ``sdc`` failed its 1 ns limit on ``set_max_delay``; dropped
     - +7.2
     - 
     - +2.5 (FF)
     - 
     - 
     - 
   * - shift-fix
     - 2895b82 with ``fabric_rst_n`` held high in the shift SDC, ``signoff run --only
       slack,sdc,constrained,exceptions,crossings`` on rel20-a's build
     - slack 36 of 36, sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3; crossings found the shift entry's
       ``fabric_rst_n`` crossing nothing, and that entry now names ``core_rst_n`` alone
     - +7.2
     - 
     - +2.5 (FF)
     - 
     - 
     - 
   * - fast-slack
     - as sdc-20, ``signoff run signoff/dagupan_dir_fast.toml --only slack`` on rel20-a's build
     - setup at SS -83.8 ps at 0.909 ns, 1,829 endpoints; nothing else failed
     - -83.8
     - -41,920
     - +2.5 (FF)
     - 
     - 
     - 
   * - drc-20
     - 543389b, ``signoff run signoff/dagupan_dir.toml --only drc --seed N -j 4`` for N = 2, 3, 4 on rel20-a's GDS
     - each seed 119 other windows of 594: drc passed in all three (80,984, 81,276 and 78,160 stock-rule markers)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - rel20-b
     - a75ea38, ``make build/flow/final.odb NUM_CORES=8`` from synthesis at 1.0 GHz with rel20-a's flow files; views,
       ``make model-check`` and ``RECORD=1 make signoff NUM_CORES=8`` at 181981d
     - final, 0 router violations; SIGNOFF FAIL in both configurations on clock slew at TT (87.8 ps on 13 pins of
       one leaf net), now listed; crossings 8 of 8 in both (``speed_closure.rst``, ``rel20b_signoff.txt``)
     - +9.3
     - 0.0
     - +0.01 (FF)
     - 0
     - 0
     - 28,942
   * - rel20-c
     - 5eed66c, ``make build/flow/final.odb NUM_CORES=8`` on rel20-b's build, so that the clock ECO stage and the
       stages after it ran; views at 392f2b9
     - final, one clock buffer added and its two nets routed with 0 violations; worst clock slew at TT 47.9 ps on the
       flow's extraction (87.8 before); no sign-off on record (``speed_closure.rst``)
     - +9.26
     - 
     - +0.01 (FF)
     - 
     - 
     - 
   * - rel20-d
     - 392f2b9, ``make build/flow/final.odb NUM_CORES=8`` from synthesis in an empty build; ``make views``,
       ``RECORD=1 make signoff NUM_CORES=8`` and ``make model-check`` at 9b4096a
     - final, views equal to rel20-c's; SIGNOFF OPEN (27 passed) at 1.0 GHz and SIGNOFF OPEN (25 passed) at 1.1 GHz, every open item listed;
       ``clocks`` passed, clock slew 47.9 ps at TT (``speed_closure.rst``, ``rel20d_signoff.txt``)
     - +9.3
     - 0.0
     - +0.01 (FF)
     - 0
     - 0
     - 28,943

For route-2, eco-4 and clean-1, slacks are sign-off's on the extracted layout, setup in func at SS and hold at SS,
DRC is sign-off's deck, and area is the cells with the macros from sign-off's placement check. The eco runs are the
ECO stage alone, run again on route-2's filled database in the working build; clean-1 started at commit 826ecce and
was fast-forwarded to 35f2b15 during its global route, before any stage whose inputs differ between the two
(``eco.rst``). At global route, route-2 read
-7.54 ps (TNS -14 ps) and +7.81 ps of hold.

For rel20-a, rel20-b and rel20-d the slacks, DRC and area are sign-off's at 1.0 GHz, as for route-2; fast-slack's TNS is in ps.
For rel20-c they are the final stage's, on the flow's extraction.

For grade-1 to grade-3 the slacks are the global-route stage's own at its end, on global-route parasitics with
propagated clocks, and hold counts the 18 ps input-port margin.

Shift mode met setup in every placed run (141.88 ps in place-7). Overflow is the total of a global route on the
placed cells with a layer adjustment of 0.25 (``make congestion``): place-7 routed 854,904 µm of wire with no
overflow on any layer, at most 34% usage on M3. The placed runs have no DRC count.

Records:

* *Cell count of the first synthesis* (``cell_count.rst``): synth-16, synth-8 and synth-24, and the entry count.
* *Legalization of the first placement* (``place_legalization.rst``): place-1 to place-3.
* *Placed timing* (``place_timing.rst``): place-4 to place-7.
* *Checks of the flow through placement* (``flow_checks.rst``): the CI checks on broken inputs, the floorplan
  check and the sign-off early run.
* *Mutants on the bench* (``mutants.rst``): the mutants check, the tests added for its survivors and the
  survivors that remain.
* *First full pass* (``route.rst``): route-1 and route-2, scan stitching, the clock trees, global and detailed
  routing, the hold buffers and an IR estimate before routing.
* *ECO on the routed database* (``eco.rst``): eco-1 to eco-11; clean-1, the first ``make signoff`` from a clean
  checkout; clean-8; and clean-9, the release run of 1.1.
* *Clock trees, SRAM clocks and scan order* (``clock_tree.rst``): tree-A to tree-D, sram-1 to sram-4, clean-5,
  clean-6 and clean-7, the release run of 1.0, sram-5 to sram-10, the SRAM branches with repeaters, and the SRAM
  leads of clean-11 once routed.
* *Hold buffers and detailed-routing time* (``routing_time.rst``): hb-1, drt-1, clean-10 (a whole run from an
  empty build folder, SIGNOFF FAIL), probe-11 (clean-10's misses read on global-route parasitics), grt-12 (the slew
  margin in the global-route stage), clean-11, the release run of 1.2, and clean-12, HEAD's global-route stage
  through the ECO stages.
* *Timing drift between global route and extraction* (``drift.rst``): drift-13, the margins by path class, and
  spares-13.
* *Workload throughput at 8 entries* (``throughput.rst``): the bench runs before and after the crossbar, snoop
  queue and spare changes, and place-8.
* *Halt on error ECO* (``halt_eco.rst``): release 1.4's metal-only change on release 1.3's database, its trial on
  spares-13, eco-13, eco-14, dry-14 and rel-14.
* *Placed timing at 0.909 ns, by path class* (``speed_timing.rst``): speed-1 and speed-2, the path classes at
  the speed grade's period, the threshold mix and the fixes by class.
* *Release bars on rel-14's build* (``bars14_signoff.txt``): bars-14, the first ``make signoff-release``.
* *The bench at both grades' clocks* (``bench_clocks.rst``): the halt run at any clock ratio, the cut loops of the
  resets run, a false failure of the random run, the planted faults and hand mutants of the halt logic, and both
  configurations' bench, coverage, mutants, faults and gate simulation.
* *Hold ECO on a port path* (``hold_eco_port_path.rst``): hold-port-before and hold-port-after, the hold ECO
  stage's stop on speed-2's input-port paths and the fix that skips the port in its swap loop.
* *AHB-Lite slave in reset, and the workload* (``ahb_slave.rst``): bench-35, the slave's two mends and the three
  ways of reading the fabric reset pin that were tried, and the workload on the plan's stream.
* *Closing the 1.1 GHz speed grade* (``speed_closure.rst``): test-place, grade-1 to grade-3 and gate-35, the flow's mends
  for the speed grade, speed-2's port registers read again, and each attempt's classes, port registers and hold
  buffers by stage.

``place.png`` shows the placement of route-2 (``make picture``): macros in grey, bank logic in blue, the pending table in red, the spine lanes in
pink, the crossbar and snoop generator in orange, ingress and egress in green, the register file and AHB-Lite
slave in purple and the passing-bus row in brown.
