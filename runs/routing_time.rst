Hold buffers and detailed-routing time
======================================

Clean-7 inserted 3,477 hold buffers before detailed routing (2,746 in the stitch stage, 731 in the global-route
stage), and its detailed routing took 2 h 42 min at 8 threads. The targets are 2,000 buffers and one hour. Clean-6
had already shown that the buffers were not what made routing slow: with 704 of them it still took 2 h 31 min. The
two were therefore taken on separately, each on clean-9's databases (whose stages up to the swap ECO are clean-7's).

hb-1: delay cells for hold repair
---------------------------------

Every one of the 2,700 hold buffers left in clean-9's global-routed database is a ``BUFx2_ASAP7_75t_R``. Of the pins
that their chains end on, traced back through the chain to its source, 560 lead to a ``pass_in`` port, 294 to the
other input ports, 478 to a flop's output and the rest to logic. The input ports need the most delay, because while
hold is repaired before routing the earliest input arrival is taken 18 ps before the mean clock arrival on top of
the 4 ps hold margin (*Clock trees, SRAM clocks and scan order*, clean-6). At FF and a light load a ``BUFx2`` gives
13 to 19 ps for 0.073 um2, and the kit's ``HB4xp67`` delay cell 34 to 41 ps for 0.102 um2. The platform bars every
fractional drive (``*xp*``), the delay cells with them, so the stitch and global-route stages now lift the bar on
the four RVT delay cells around their hold repairs only (commit dc0db54).

The stitch stage, run alone at 4 threads on clean-9's tree database (``4_cts.odb``)::

    [INFO RSZ-0046] Found 1898 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1526 hold buffers.
    worst slack max 19.59
    worst slack min -23.07

against clean-9's 1,898 endpoints and 2,746 buffers, with +20.06 ps of setup and -12.24 ps of hold after the stage's
setup repair. That repair took 391 of the delay cells out again and resized 23 (1,112 ``HB4xp67`` and 23 ``BUFx4``
remain), so the global-route stage's hold repair has more to do. The hold slack here is read with the input-port
margin.

drt-1: layer adjustments for global route
-----------------------------------------

The first pass of clean-7's detailed routing left 26,145 violations, 15,748 of them on M2 (end-of-line keep-out
8,640, recheck 3,435, short 1,762, end-of-line spacing 1,313). M2 is where the router reaches the cells' M1 pins,
and global routing had given it 36% of its capacity with an adjustment of 0.5. Run drt-1 took clean-9's
global-routed database, routed it again globally with an adjustment of 0.75 on M2, 0.45 on M3 and 0.3 on M4 to M7,
and ran the detailed router's first pass only, at 8 threads (the stitch test of hb-1 shared the machine for its
first 10 minutes)::

    M2   313724   137543   43.84%   0 / 0 / 0
    M3   906468   417661   46.08%   0 / 0 / 0
    M7   889826    96489   10.84%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 1066827 um
    [INFO DRT-0199]   Number of violations = 22073.
    [INFO DRT-0267] cpu time = 04:31:07, elapsed time = 00:35:00, memory = 32934.07 (MB), peak = 34584.27 (MB)

.. list-table::
   :header-rows: 1

   * - figure
     - clean-7 (0.5 on M2, 0.25 above)
     - drt-1
   * - global-route demand on M2, M3, M7
     - 240,463, 518,610, 33,667
     - 137,543, 417,661, 96,489
   * - global-route wire, um
     - 1,020,232
     - 1,066,827
   * - first-pass violations, of them on M2
     - 26,145, 15,748
     - 22,073, 11,644
   * - first-pass time
     - 37 min 46 s
     - 35 min 0 s
   * - wire after the first pass, um
     - 866,191
     - 886,952

The M2 demand fell by 43%, but its violations by only 26%, and the end-of-line keep-outs (6,543) and rechecks
(3,398) remain most of them. So most of the M2 violations come from reaching the pins of abutting cells, which a
global-route setting cannot change. The adjustments went into the global-route stage (commit 181682f). Padding the
cells in legalization, or a lower placement density in the middle band, where the pending table, the spine and the
crossbar sit, would act on the cause, but both change the placement and were not tried.

clean-10, up to detailed routing
--------------------------------

Run clean-10 is ``make views signoff/bumps.toml NUM_CORES=8`` in a clean clone of dc0db54 with an empty build
folder and an empty HOME, fast-forwarded to 181682f during its stitch stage, before the global-route stage that the
commit changes. Synthesis, placement and the tree stage gave clean-9's figures line for line (``cts:`` lines and
slacks). The drt-1 router ran beside the stitch stage for its first 25 minutes, so that stage's time is not
comparable.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-9 (stages of clean-7)
     - clean-10
   * - hold buffers, stitch stage
     - 2,746
     - 1,526
   * - hold buffers, global-route stage
     - 715 and 16
     - 379 and 7
   * - hold buffers before detailed routing, in all
     - 3,477
     - 1,912
   * - global-route wire, um
     - 1,020,232
     - 1,056,761
   * - setup before the global-route stage's repair, ps
     - -54.07
     - -227.57
   * - setup and hold after it, ps
     - +5.08 and +3.27
     - -13.13 and +4.03

The global-route stage missed its setup goal. Two sessions of 4 threads routed clean-10's stitched database
globally, once with the old adjustments and once with the new, and read setup before any repair: -80.2 ps
(TNS -5,256 ps) and -144.1 ps (TNS -8,158 ps), against clean-9's -54.07 ps. So the delay cells cost about 26 ps
on paths that the stitch stage's setup repair had left close, and the adjustments another 64 ps, through detours
of weak drivers. The worst path with the new adjustments runs in bank 2, from ``read_set[5]`` to
``update_snoop_possible``, through an ``AO21x1`` that drives 28.1 fF with 361 ps of slew.

Detailed routing of clean-10 took 2 h 28 min at 8 threads (8,908 s for the stage, 36.7 GB peak), against 2 h 42 min
for clean-7, with 0 violations and 881,835 um of wire. The clean-11 stages shared the machine for most of it.

.. list-table::
   :header-rows: 1

   * - pass
     - clean-7 violations after it
     - time
     - clean-10 violations after it
     - time
   * - first
     - 26,145
     - 37 min 46 s
     - 21,463
     - 42 min 27 s
   * - 1
     - 4,170
     - 49 min 44 s
     - 2,566
     - 59 min 20 s
   * - 2
     - 3,008
     - 34 min 5 s
     - 1,562
     - 26 min 27 s
   * - 3 and on
     - 68, 10, 6, 6, 0
     - 34 min 36 s
     - 49, 4, 0
     - 14 min 17 s
   * - all passes
     - 
     - 2 h 36 min 18 s
     - 
     - 2 h 22 min 35 s

The adjustments cut the violations of every pass. The first two passes still took 14 minutes longer (with the
machine shared), and the later ones 28 minutes less, so routing gained 14 minutes, while the global-route stage
lost its setup goal. Three changes have now been
tried against the routing time: fewer hold buffers (clean-6, 704 buffers, 2 h 31 min), fewer cells through delay
cells (clean-10), and thinner M2 and M3 in global route (drt-1 and clean-10). None came near one hour. In 10 um bins
outside the macros, clean-9's global-routed design has a median cell density of 0.50, 0.61 at the 90th percentile
and 0.79 at most, so the router is not slowed by a few crowded spots. Its first two passes, where most of the time
goes, are spent on end-of-line and spacing rules at the M1 pins and their M2 landings all over the die.

clean-10, swap ECO to sign-off
------------------------------

The swap ECO stage read the extracted design at -2.49 ps of setup, better than the global-route stage's -13.13 ps,
and stopped on its own check::

    before: setup -2.49 ps (TNS -3.2), hold -1.08 ps, 148 slew and 0 capacitance violations
    Error: eco.tcl, 84 setup swap hold22108 HB4xp67_ASAP7_75t_R BUFx4_ASAP7_75t_SL does not apply to the routed database

The resizer's threshold swap treats a ``BUFx4`` as a faster flavour of the delay cell, although its layout differs.
The stage now marks the delay cells dont-touch before the resizer chooses its swaps (commit 50ab36a on the run's
branch, bacdaac on the main line), and the stage ran again::

    after setup swaps: setup 5.04 ps (TNS 0.0), hold -1.08 ps, 148 slew and 0 capacitance violations
    slew round 1: 65 drivers swapped to SLVT
    after slew swaps: setup 5.04 ps (TNS 0.0), hold -1.08 ps, 20 slew and 0 capacitance violations
    before: hold -1.08 ps (test inputs free), setup 5.04 ps (func)
    after 7 hold swaps: hold 1.15 ps (test inputs free), setup 5.04 ps (func)

Twenty pins stay over the 320 ps slew limit at SS, up to 456.7 ps. Eighteen are the loads of three long nets
from the crossbar to the queues of banks 7 and 3 and spine lanes 7 and 3, each driven by a ``BUFx6f`` that is
already SLVT. ``net13890`` runs from ``place13890`` at (38, 99) um to loads at x = 141 to 199 um and carries 47.8 fF of
wire. The buffer stands where it stood in clean-9, whose routed design met every slew limit. The longer route of the
thinner M2 and M3 was first taken for the cause; read again on the global-route databases (probe-11 below), the
cause is a buffer that the global-route stage's setup repair removed. The other two are the output of a delay cell (``hold21560``, already SLVT) and the input buffer that it drives. The swap stage
cannot mend them, since a larger buffer has another layout.

clean-11, up to global route
----------------------------

Run clean-11 is ``make build/flow/5_1_grt.odb NUM_CORES=8`` in a clean clone with an empty build folder and an
empty HOME. It carries the SRAM clock branches with repeaters (runs sram-5 to sram-10 in *Clock trees, SRAM clocks
and scan order*) and the old layer adjustments. Its tree stage gave sram-10's leads line for line (52.2 to 64.6 ps,
all 16 in the window). The global-route stage was run three times, each fast-forwarded to the commit that changed
it, and only the stages whose inputs changed ran again:

.. list-table::
   :header-rows: 1

   * - version
     - commit
     - hold buffers, stitch and global route
     - setup after the global-route stage, ps
     - hold after it, ps
   * - 11a, delay cells in both stages
     - b0a3baa
     - 1,449, 301 and 8
     - -13.86 (``req3_data[53]``)
     - +4.00
   * - 11b, as 11a, hold repair keeps 20 ps of setup slack
     - c6032af
     - 1,448, 300 and 8
     - -6.12 (``req3_data[51]``)
     - +4.03
   * - 11c, as 11b, global-route stage with ``BUFx2`` only
     - c5c0d5f
     - 1,448, 435 and 18
     - +5.01
     - +4.03

The setup margin on hold repair barely changed what the repair did: in 11b the stage's hold repair still put an
``HB4xp67`` (122.5 ps at SS) ahead of the input buffer of ``req3_data[51]``, whose other loads are setup-critical.
With ``BUFx2`` in that stage, 11c met its setup goal and needed 1,901 hold buffers before detailed routing, under the
target of 2,000. Read in a separate session without the input-port margin, 11c's worst hold is +4.03 ps in both
modes (register to register); with the margin, the ``pass_in`` paths read -5.58 ps, so they hold +12.4 ps against
sign-off's input delay. Detailed routing of 11c did not start in this session, since it needs the machine's memory
for 2.5 hours and clean-10's sign-off run was using part of it.

The final database, the GDS and the views followed, the views were committed on the run's branch (abe7b18, with the
figure record cleared), and ``make signoff NUM_CORES=8`` ran the whole sign-off run and the project's scripts::

    FAIL  electrical   7 of 13 items passed, 210 s
            fail slew/func/SS: 20 pins over; worst u_bank7/side_tag[3]$_DFF_P_/D 0.4566 ns (at most 0.32), ...
    FAIL  clocks       11 of 16 items passed, 1472 s
            fail port_skew/func/SS/core_clk: 0.054844 ns (at most 0.05), u_spine/g_lane[1].u_lane/stage_valid$_SDFF_PN0_/CLK at 0.4355, mean 0.3807; 1 of 1357 port registers over
            fail slew/func/TT: 68.876 ps (at most 60), u_bank2/write_tag_words[79]$_SDFF_PN0_/CLK; 6 of 12884 pins over
    SIGNOFF FAIL dagupan_dir (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen,
      antenna, levels, faults, record
    scan_shift     PASS    111 s
    xcheck         PASS      0 s
    final_checks   PASS      5 s

Setup and hold passed at every corner in both modes (func setup +5.0 ps at SS, hold +1.1 ps at FF), and so did DRC,
LVS, the gate-level runs, equivalence, IR drop (1.85%) and power (131.2 mW, estimate). So the delay cells are clean
in the kit's rules, LVS and simulation. The misses are all routing: the data slews above, and the clock pins of the
same leaf net that read 59.5 ps at TT in clean-9 (68.9 ps here), with one port register 54.8 ps from the mean. The
tree and its placement equal clean-9's, so the clock misses also come from the routes of the thinner M2 and M3,
which the main line no longer uses (clean-11). Probe-11 below reads the three misses again on the global-route
databases.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-9
     - clean-10
   * - verdict
     - PASS
     - FAIL (slew, clock slew, port skew)
   * - setup at SS, func
     - +5.4 ps
     - +5.0 ps
   * - hold at FF
     - +1.2 ps
     - +1.1 ps
   * - hold buffers before detailed routing
     - 3,477 (clean-7's stages)
     - 1,912
   * - detailed routing
     - 2 h 42 min (clean-7's stage)
     - 2 h 28 min
   * - placed cells
     - 86,003
     - 84,523
   * - wire, um
     - 864,065
     - 881,835
   * - data pins over the slew limit, SS
     - 0
     - 20
   * - worst clock pin slew at TT
     - 59.5 ps
     - 68.9 ps

probe-11: clean-10's misses read on global-route parasitics
-----------------------------------------------------------

Three short sessions of 4 threads read the global-routed databases of clean-9, clean-10 and clean-11 (and
clean-10's final database with its SPEF) at the slow corner for data slew and at TT for the clock pins, with the
clock arrivals of every register propagated. The port-register skew is taken as in the tree stage's check, from
the mean arrival at every ``core_clk`` register; on clean-10's final database it reads 59.1 ps at TT where
sign-off reads 55.6 ps, so it runs a few picoseconds above sign-off's.

*Data slew.* In clean-9 and clean-11, ``place13890`` (``BUFx6f`` at (38, 99) um) drives one pin, ``place13889``, a
``BUFx3`` at (140, 89) um that drives the seven queue flops. In clean-10 the global-route stage's setup repair
removed 15 buffers, ``place13889`` among them, so ``net13890`` reached the seven loads from the one ``BUFx6f``: 724 ps
on global-route parasitics and 457 ps at sign-off. The stage checked no slew after its repairs. Clean-11's
global-routed database has no pin over the limit, but nine at 316 to 318 ps (the enable pins of the update gates of
bank 6 and spine lane 6, and logic of bank 6 and the table), where clean-10's pins read up to 20% higher once routed
(``input599/A``: 351 ps on global-route parasitics, 421 ps routed).

*Clock slew at TT.* The leaf net ``clknet_4_1__leaf_u_bank2/write_clk`` reads 68.1 ps (clean-9) and 68.4 ps
(clean-10) on global-route parasitics, and 59.5 ps and 68.9 ps routed. So this reading is no bound on the routed
figure: the detailed routes of the two runs made the difference. In clean-11, whose SRAM branches changed the tree
stage's legalization, no register clock pin reads over 50 ps; the worst is 49.5 ps on
``clknet_4_2__leaf_u_bank2/write_clk``.

*Port-register skew.* Clean-10's ``u_spine/g_lane[1].u_lane/stage_valid`` reads 59.2 ps late on global-route
parasitics and 59.1 ps routed, so the miss was already there before detailed routing. Clean-11's worst port
register is 41.6 ps early (``u_bank7/update_tag_words[97]``), as clean-9's 41.0 ps, which sign-off read as 45.8 ps.

grt-12: slew margin in the global-route stage
---------------------------------------------

The global-route stage now repairs slew to 20% under the limit before setup repair in both of its rounds, its setup
repair removes no buffer (``-skip_buffer_removal``), and it reports the slew and capacitance violations it ends with
(commit 3c44bcb). The hold delay cells from the stitch are kept dont-touch through the slew repair only, since hold
repair cannot buffer a port whose net reaches a kept cell (the first try stopped on ``RSZ-3009`` at
``mc_rsp_data[0]``). The cells are found through the timer by their master: looked up by their database names, 213
of the 1,425 were missed (``STA-0349``), and the swap ECO had the same lookup (fixed in 02d8c2e).

Run grt-12 is the stage alone at 4 threads on clean-11's stitched database, from the working tree of 3c44bcb::

    [INFO RSZ-0034] Found 56 slew violations.
    [INFO RSZ-0038] Inserted 111 buffers in 55 nets.
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    [INFO RSZ-0032] Inserted 436 hold buffers.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    worst slack max 5.01
    worst slack min -5.58
    input326/A                            320.00  255.92   64.08 (MET)
    grt: 0 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - figure
     - clean-11c
     - grt-12
   * - slew buffers
     - 6 on 3 nets (and 3 removed by setup repair)
     - 111 on 55 nets
   * - worst slew at SS, global-route parasitics
     - 317.7 ps
     - 255.9 ps
   * - setup at SS after the stage
     - +5.01 ps
     - +5.01 ps
   * - hold after the stage, with the 18 ps input-port margin
     - -5.58 ps
     - -5.58 ps
   * - hold buffers in the stage
     - 453
     - 450
   * - stage time
     - 19 min 35 s (8 threads)
     - 21 min 54 s (4 threads)

clean-11, detailed routing to sign-off
--------------------------------------

Clean-11 went on from 11c with ``make views signoff/bumps.toml NUM_CORES=8`` in the same clone, fast-forwarded to
02d8c2e before its swap ECO stage (the delay cells found by master). Detailed routing took 1 h 58 min for the stage
(7,120 s, 36.5 GB peak), with 0 violations and 862,048 um of wire. For its first 100 minutes it shared the machine
with the probes above, grt-12 at 4 threads and clean-12's global route at 8 threads.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - first
     - 25,495
     - 27 min 40 s
   * - 1
     - 3,996
     - 41 min 5 s
   * - 2
     - 3,019
     - 27 min 34 s
   * - 3 and on
     - 121, 2, 0
     - 18 min 25 s
   * - all passes
     - 
     - 1 h 54 min 49 s

The swap ECO stage read the extracted design well below the global-route stage's +5.01 ps::

    before: setup -45.94 ps (TNS -2412.1), hold -10.27 ps, 49 slew and 0 capacitance violations
    after setup swaps: setup 5.22 ps (TNS 0.0), hold -10.27 ps, 49 slew and 0 capacitance violations
    slew round 1: 25 drivers swapped to SLVT
    after slew swaps: setup 5.22 ps (TNS 0.0), hold -10.27 ps, 0 slew and 0 capacitance violations

The worst setup endpoint before the swaps was ``u_bank5/g_queue[0].entry_tag[20]``, at the end of a crossbar path
from ``u_spine/u_table/offer_bank[0]``. Read in two short sessions on the global-routed and the routed database,
that path went from +10.69 ps to -45.94 ps. Both clock arrivals fell by about 40 ps once routed (launch 444.3 to
406.2 ps, capture 378.4 to 338.5 ps), so the loss is in the data path, 872.4 ps on global-route parasitics and
924.1 ps routed. Its long crossbar nets carry about a quarter more capacitance than the global-route estimate
(``place16584``, 19.3 to 24.4 fF, and ``_06673_``, 13.7 to 17.2 fF), and the weak drivers on them (``BUFx2``,
``OR3x1``) turn that into 52 ps. The 34 threshold swaps of the ECO stage took this and 309 other endpoints to
+5.22 ps, so the stage covered a drift of 51 ps, more than the last few picoseconds it is meant for.

A scale on the global-route stage's wire capacitance would not help. Over the 2,292 signal nets longer than 60 um
(half-perimeter), the extracted wire capacitance is 1.01 times the global-route estimate at the median and 0.998
times in total, but 0.75 times at the 10th percentile and 1.23 times at the 90th. The estimate is unbiased and
scattered, and the drift comes from paths whose nets fall in the upper tail. A larger setup margin in the
global-route stage's repair, in place of its 5 ps, would cover that scatter, and was not tried. The hold ECO stage found its
worst hold on scan links and swapped four launching flops from LVT to RVT::

    before: hold -10.27 ps (test inputs free), setup 5.22 ps (func)
    hold swap round 1: 4 endpoints under 1.0 ps, 4 cells swapped
    hold swap round 2: 1 endpoints under 1.0 ps, 0 cells swapped
    after 4 hold swaps: hold 0.16 ps (test inputs free), setup 5.22 ps (func)

``make update-views`` changed only the three timing models, which were committed on the run's branch with the
figure record cleared (b0ee75e), and ``make signoff NUM_CORES=8`` in the same clone gave::

    SIGNOFF PASS dagupan_dir: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    signoff        PASS   1531 s  build/signoff/own/signoff.log
    scan_shift     PASS    124 s  build/signoff/own/scan_shift.log
    xcheck         PASS      1 s  build/signoff/own/xcheck.log
    final_checks   PASS      5 s  build/signoff/own/final_checks.log

Clean-11 is the first whole run from an empty build folder to pass sign-off, and release 1.2 is made from it. The
margins are thin in two places: hold at FF is +0.16 ps (a scan link from ``u_bank5/write_sharer_words[1]``), and the
worst data slew is ``input418/A`` at 317.3 ps against 320 ps, a pin that the global-route stage of HEAD (grt-12)
repairs with its slew margin.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-9
     - clean-10
     - clean-11
   * - verdict
     - PASS
     - FAIL (slew, clock slew, port skew)
     - PASS
   * - setup at SS, func
     - +5.4 ps
     - +5.0 ps
     - +5.2 ps
   * - hold at FF
     - +1.2 ps
     - +1.1 ps
     - +0.16 ps
   * - hold buffers before detailed routing
     - 3,477 (clean-7's stages)
     - 1,912
     - 1,901
   * - detailed routing
     - 2 h 42 min (clean-7's stage)
     - 2 h 28 min
     - 1 h 58 min
   * - placed cells
     - 86,003
     - 84,523
     - 84,436
   * - wire, um
     - 864,065
     - 881,835
     - 862,048
   * - data pins over the slew limit, SS
     - 0
     - 20
     - 0 (worst 317.3 ps)
   * - worst clock pin slew at TT
     - 59.5 ps
     - 68.9 ps
     - 46.0 ps
   * - port-register skew at SS
     - 45.8 ps
     - 54.8 ps
     - 47.3 ps
   * - ``core_clk`` mean insertion at SS
     - 372.7 ps
     - 380.7 ps
     - 375.3 ps

Detailed routing is 30 minutes faster than clean-10's, on a database with the old layer adjustments and nearly the
same number of cells, so the machine's load during each run accounts for part of the difference. The one-hour target
is still missed by about an hour.

clean-12, HEAD's global-route stage through the ECO stages
-----------------------------------------------------------

Run clean-12 is ``make views signoff/bumps.toml NUM_CORES=8`` in a clean clone of 3c44bcb whose build folder was
copied from clean-11's up to the stitch stage, whose inputs had not changed. Its global route gave grt-12's figures
line for line at 8 threads (1,092 s), with 1,898 hold buffers before detailed routing. Its first detailed route
was stopped by the kernel for lack of memory after 13 minutes, when clean-11's sign-off run shared the machine, and
was started again. The second took 2 h 1 min (7,246 s, 36.4 GB peak) with the machine to itself, 0 violations and
862,207 um of wire.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - first
     - 25,570
     - 29 min 34 s
   * - 1
     - 4,327
     - 39 min 44 s
   * - 2
     - 3,147
     - 26 min 56 s
   * - 3 and on
     - 119, 10, 0
     - 20 min 31 s

So a detailed route of this design takes about two hours whether the machine is shared or not. The ECO stages::

    before: setup -39.58 ps (TNS -1945.8), hold -10.95 ps, 27 slew and 0 capacitance violations
    after setup swaps: setup 5.01 ps (TNS 0.0), hold -10.95 ps, 27 slew and 0 capacitance violations
    slew round 1: 14 drivers swapped to SLVT
    after slew swaps: setup 5.01 ps (TNS 0.0), hold -10.95 ps, 0 slew and 0 capacitance violations
    before: hold -10.95 ps (test inputs free), setup 5.01 ps (func)
    hold swap round 1: 4 endpoints under 1.0 ps, 4 cells swapped
    hold swap round 2: 1 endpoints under 1.0 ps, 0 cells swapped
    after 4 hold swaps: hold -0.48 ps (test inputs free), setup 5.01 ps (func)
    hold still misses after the swaps; hold buffers are not inserted without FLOW_ECO_HOLD_BUFFERS

The slew margin halved the slew misses after routing (27 against clean-11's 49), but did not remove them. All 27 are
hold delay cells from the stitch and the input buffers they drive, at 320.7 to 332.7 ps routed where the
global-route stage read at most 255.9 ps: on these short nets with a weak driver, the routed pin access adds more
than the estimate holds. The swaps mended every one.

Hold is the miss. The hold ECO stage swapped the same four launching flops as in clean-11, and one scan link stays
at -0.48 ps, where clean-11's ended at +0.16 ps. Its launching flop is already RVT, the slowest flavour, and there is
no logic between it and the SI pin, so no swap is left. In clean-11 the worst register-to-register hold went from
+4.03 ps after the global-route stage to -10.27 ps once extracted, and clean-12 read -10.95 ps there, so the 4 ps
hold margin of the repairs before routing, set from clean-1's 2 ps drift, no longer covers the scan links between
units (in clean-11, from bank 5 to spine lane 2 at FF). Clean-12
was not taken through sign-off, which would fail on hold at FF by about half a picosecond. A hold margin set from
this drift, or a delay cell added by the ECO stage, is the next step.


Rel-13: release 1.3 with spare cells and margins by path class
--------------------------------------------------------------

Run rel-13 is ``make signoff NUM_CORES=8`` at 7b9a25c, from an empty build folder in a clean clone placed beside the
locked limits, with the spare cells and the repair margins by path class of the timing-drift record. Nothing else
ran on the machine during its detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - clean-11
     - clean-12
     - rel-13
   * - stitch
     - 597 s
     - (copied)
     - 1,117 s
   * - global route
     - 1,175 s
     - 
     - 945 s
   * - detailed route
     - 7,120 s (shared machine)
     - 7,246 s
     - 6,847 s, 0 violations, 862,318 um, 37.2 GB
   * - hold buffers before detailed routing
     - 1,901
     - 1,898
     - 2,231
   * - whole ``make signoff``
     - 
     - 
     - 13,076 s

The ECO stages::

    before: setup -0.99 ps (TNS -1.0), hold -2.97 ps, 12 slew and 0 capacitance violations
    after setup swaps: setup 6.84 ps (TNS 0.0), hold -2.97 ps, 12 slew and 0 capacitance violations
    slew round 1: 7 drivers swapped to SLVT
    after slew swaps: setup 6.84 ps (TNS 0.0), hold -2.97 ps, 0 slew and 0 capacitance violations
    before: hold -2.97 ps (test inputs free), setup 6.84 ps (func)
    hold swap round 1: 4 endpoints under 1.0 ps, 4 cells swapped
    after 4 hold swaps: hold 1.56 ps (test inputs free), setup 6.84 ps (func)

The spare cells and the 330 extra hold buffers did not lengthen the detailed route, which took 5.5% less than
clean-12's on an idle machine. The margins took the swap ECO's work from 34 swaps for -45.94 ps to 9 swaps for
-0.99 ps. All 12 slew misses were HB4xp67 hold delay cells at 326 to 333 ps, which the swaps gave the SLVT flavour.
Hold missed by 2.97 ps before the hold ECO on D pins inside ``u_bank3`` (``drift.rst``), and the hold ECO's four
swaps of the launching flops gave +1.56 ps, which sign-off read too (+1.564 ps at FF). Sign-off passed in the
second run, after the run's views were committed.
