# Dagupan-DIR

Dagupan-DIR is the coherence directory slice of a 16-host CXL memory accelerator. It takes coherent requests on
four request ports, looks each one up in an eight-bank directory held in 16 SRAM macros, answers on four response
ports, sends back-invalidate snoops, keeps the in-memory directory bits of lines that leave the directory over a
credit-based link to the memory controller, and has AHB-Lite registers. A 576-bit bus of the memory controller
crosses it with one register stage. The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

Release 1.4 (commit 18a479b) is the release that is signed off. Main carries release 1.4's function in its RTL,
with the AHB-Lite slave's mends that the locked bench of release 2.0 asks for (the slave now decides a fabric
reset from its synchronized reset alone), and the flow of release 2.0. Three attempts at the 1.1 GHz speed grade
(0.909 ns) missed; the last one, grade-3, stopped at the global-route gate 20.3 ps short on the pending table's
offer through a spine lane. So the flow closes the layout at 1.0 GHz, and the speed grade stays open. Main's
layout is run rel20-d, main's flow run from synthesis in an empty build: rel20-b's layout with one clock buffer
that the flow's clock ECO stage adds for the 13 flops whose clock slew failed rel20-b's sign-off. Its views equal
byte for byte those in ``views/``, written by rel20-c, the first run of that stage. Its sign-off at 1.0 GHz ends
SIGNOFF OPEN (27 passed): the clock slew is 47.9 ps at worst against 60, and what stays open is the listed workload run at 1.994
responses a cycle against 2.0 and the goal and coverage run that it stops. The 1.1 GHz configuration on the same
layout ends SIGNOFF OPEN (25 passed): it misses setup by 81.7 ps, and its gate-level workload runs give 1.981 and 1.983 a cycle.
Main's layout is therefore not signed off.

![Routed design, run rel20-c, equal to rel20-d](runs/final.png)

Cells of the routed design by unit: macros in grey, banks in blue, the pending table in red, the spine lanes in pink,
crossbar and snoop generator in orange, ports in green, registers in purple, the passing bus in brown, and the 70
spare-cell clusters in black (drawn larger than they are).

## Targets and results

Figures are from run rel20-d, main's layout at 1.0 GHz, unless a row names another run. Rel20-d is ``make
build/flow/final.odb NUM_CORES=8`` from synthesis in an empty build at commit 392f2b9, then ``make views``, ``RECORD=1
make signoff NUM_CORES=8`` and ``make model-check`` at commit 9b4096a, which changes only records and documents
(record *Closing the 1.1 GHz speed grade*, section *Rel20-d, main's flow from an empty build, and its sign-off*;
``runs/rel20d_signoff.txt``). It is not signed off: SIGNOFF OPEN (27 passed) at 1.0 GHz and SIGNOFF OPEN (25 passed) at 1.1 GHz,
each on items that ``signoff/pending`` lists. Rows that name rel-14 give release 1.4's signed-off figures
(``runs/rel14_signoff.txt``). The SRAM macros have only a typical view, so power, IR drop and every path through a
macro are estimates.

| target | limit | result | status |
|---|---|---|---|
| sustained lookups per cycle, workload run | at least 2.0 | main's bench, runs bench-35 and bench-40, with every cold request on a new line: 1.994 at 1.0 ns and 2.048 at the 1.1 GHz grade's clocks (0.909/2.5 ns); 1.983 at 0.909 ns in the mutant build's base run; rel20-b's sign-off: 1.994 | missed at 1.0 GHz |
| hit latency, every bank | at most 8 cycles | 6 on each of banks 0 to 7, in the RTL bench and in sign-off's gate-level runs of the synthesized and the final netlist (gatesim 22 of 22) | met |
| hit latency spread between banks and edges | 0 | 0 | met |
| passing bus latency | exactly 1 cycle | 1 | met |
| outline | frozen die 263.25 x 210.60 um | 263.25 x 210.60 um (55,440 um2) | met |
| setup slack, func | at least 0 at SS, TT and FF | +9.3 ps at SS, +176.6 at TT, +268.3 at FF; at the 1.1 GHz grade's 0.909 ns -81.7 ps at SS (1,429 endpoints) | met at 1.0 GHz, missed at 1.1 GHz |
| setup slack, shift | at least 0 | +173.9 ps at SS, +437.6 at TT, +585.5 at FF, with ``fabric_rst_n`` held high in shift (review row A5) | met |
| hold slack, both modes | at least 0 | +2.66 ps at SS, +2.15 at TT, +0.01 at FF | met, with almost no margin at FF |
| setup at SS before the ECO stages, flow's extraction | within 10 ps of zero | +4.46 ps; +9.26 ps after the swap ECO and after the clock ECO | met |
| hold at FF before the hold ECO, both modes, flow's extraction | at least 0 | +0.01 ps, so the hold ECO changed nothing (rel20-a: -0.66; rel-14's database: -2.97) | met, with almost no margin |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst data slew 304.6 ps against 320 at SS | met |
| worst data slew | at least 10% under the 320 ps limit | 304.6 ps at SS (``input248/A``) | missed |
| clock slew | at most 60 ps at TT | 47.9 ps at worst, 0 of 12,955 clock pins over (``u_bank6/write_tag_words[98]``), in both modes and both configurations; rel20-b: 87.8 ps on 13 pins of one leaf net, which the clock ECO stage gives a buffer of its own | met |
| clock skew at port registers | 5% of the period (aim 40 ps) | 22.0 ps at SS, 30.4 at FF on ``core_clk``; 1.1 ps on ``fabric_clk`` | met |
| clock insertion, ``core_clk`` mean at SS | planned well below 478 ps | 382.6 ps | met |
| SRAM clock lead | about 60 ps (window 50 to 70) ahead of the driving flops | 51.6 to 63.7 ps, all 16 in the window, at the tree stage; not measured once routed (rel-13: 54.4 to 78.2 ps, 11 of 16, an estimate) | met before routing, open once routed |
| spare cells | about 1% of the cells, in clusters of about ten | 840 cells in 70 clusters of 12 (0.99% of 84,563), listed in ``views/spare_cells.txt`` | met |
| SLVT share | at most 25% | 7.07% (5,974 of 84,563 cells) | met |
| routing layers | signals M1 to M7, M8 and M9 power only | routed on M2 to M7, no router marker | met |
| DRC and LVS | no marker beyond a stock block's | DRC passes, 0 opens and 0 shorts | met |
| static IR drop | within 3% per rail | 1.51% on VDD, 1.57% on VSS (estimate) | met |
| power, workload run at TT | reported | 131.1 mW (estimate) | reported |
| scan | about 16 core chains and one fabric chain | 15 core chains of 799 flops, one of 800 and a fabric chain of 95; scan shift simulation passes on all 17; the 70 spare flops are off the chains | met |
| coverage | 90% of lines and branches | not measured at 1.0 GHz, where the workload run fails; 99.8% of lines and 98.9% of branches in the 1.1 GHz configuration (run bench-35) | open at 1.0 GHz |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at 1.0 GHz; at 1.1 GHz the mutant build's base run fails on the workload (runs bench-35 and bench-40) | met at 1.0 GHz, open at 1.1 GHz |
| hold buffers before detailed routing | below 2,000 | 1,491 (980 at the stitch, 511 at global route); rel-14's database 2,231 | met |
| detailed routing time, 8 threads | under 1 hour, and the spare cells to add at most 5% to clean-12's 2 h 1 min | 1 h 45 min (6,330 s), 0 violations, 941,423 vias, 36.5 GB, with nothing heavy beside it; rel20-b routed the same layout in 2 h 35 min (9,282 s) on the machine of that run | missed |
| cell count | about 50,000 (estimate) | plan now 75,879 by unit; 75,590 synthesized, 84,563 placed and routed | plan corrected |
| ECO stage that can add a cell | new cells routed with LVS and DRC clean | hold buffers routed alone with LVS clean and hold met, but 353 spacing violations against the parked nets (clean-8); off by default | missed |
| sign-off | SIGNOFF PASS | rel20-d: SIGNOFF OPEN (27 passed) at 1.0 GHz and SIGNOFF OPEN (25 passed) at 1.1 GHz (slack, gatesim, power, ir and mutants open), all listed; ``clocks``, ``rebuilt``, ``crossings``, DRC and LVS pass in both; release 1.4: SIGNOFF PASS (run rel-14) | met in release 1.4; open on main |

## Releases

| release | commit | figures from | verdict |
|---|---|---|---|
| 1.0 | 6348a07 | run clean-7 | SIGNOFF OPEN, not signed off: hold at FF misses by 2.8 ps on four register-to-register paths |
| 1.1 | 9c655fb | run clean-9 | SIGNOFF PASS, signed off |
| 1.2 | b0ee75e | run clean-11 | SIGNOFF PASS, signed off |
| 1.3 | 7e4a302 | run rel-13 (``runs/signoff.csv`` records its figures, 0994cda) | SIGNOFF PASS, signed off |
| 1.4 | 18a479b | run rel-14 (``runs/rel14_signoff.txt``); ``frozen`` against 1.3: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 47 | SIGNOFF PASS, signed off (both configurations) |
| 2.0, main's layout | 392f2b9 (flow), 9b4096a (sign-off) | run rel20-d, whose views equal rel20-c's (``runs/rel20d_signoff.txt``, record *Closing the 1.1 GHz speed grade*) | SIGNOFF OPEN (27 passed) at 1.0 GHz and SIGNOFF OPEN (25 passed) at 1.1 GHz, on listed items; not signed off and not released |

Release 1.3 is handed off from rel-13's routed database, built in one straight run from an empty build folder with
sign-off's ``lock`` check running. Against 1.2 it has 70 clusters of spare cells for metal-only changes (the
specification's section *Spare cells*), repair margins by path class before detailed routing (section *Routing and
ECO*, run notes on timing drift), and the global-route stage's slew repair with a 20% margin and no buffer removal.
The release commits a digest of its base layers, ``views/base_layers.txt`` (236,005 instances, fill included, in
237 masters), beside the spare-cell list; a later metal-only change is checked against it. The abstract and the pin
order are unchanged since 1.0, and the three timing models were rebuilt. All views are listed under Building and
testing, and sign-off's ``rebuilt`` check found every committed one equal to rel-13's build.

Release 1.4 is handed off from rel-14's ECO database. It adds halt on error (``CONTROL`` bit 2) and reads ``ID``
0x44495231, as a metal-only ECO on release 1.3's routed database (run record *Halt on error ECO*): 21 spare cells
connected, the halt bit in a spare flop spliced into scan chain 8, and 47 nets routed again with 0 router
violations. Sign-off's ``frozen`` check proved it against the rebuilt 1.3 database: no cell added, removed, moved or
resized, and the base layers equal to release 1.3's committed digest. Release 1.4's views are in ``eco/views`` at
18a479b, and ``views/`` stays release 1.3's. The abstract, the pin order and the base-layer digest are unchanged;
the timing models differ from 1.3's by up to 4.5 ps (the clock-to-output of ``scan_out[8]`` at SS). The integration
notes give what changes for the parent.

Commit 18a479b keeps the ECO as it was, with its patches, scripts, make targets, sign-off configuration and views
in ``eco/``. Checking out 18a479b and running ``make signoff`` rebuilds release 1.3 and signs it off, then makes
release 1.4's ECO on that database and signs off release 1.4 with the ECO's configuration. Main has since taken
release 1.4's function into its RTL and bench and dropped the ECO, so neither release is rebuilt from main.
On main, ``runs/signoff.csv`` holds the figures of rel20-d's record runs in both configurations, which replaced
rel20-b's, rel20-a's and, before them, release 1.3's. Commit 18a479b keeps release 1.3's rows with release 1.4's ``dagupan_dir_eco`` rows. The release bars (``make signoff-release``) allow nothing open, so they have not been run on
rel20-a, rel20-b or rel20-d.

A checkout holds branch main and no tags, so each release is named by its commit alone. To rebuild a release, check
out its commit and run ``make signoff``: every stage is rebuilt from that commit's files, and sign-off judges the
result against the figures recorded in its ``runs/signoff.csv``. Sign-off's ``lock`` check compares the
configuration's limits with the specification's locked copy placed beside the checkout, and a release passed it
against the locked limits of the time when it was signed off, which equal that commit's own
``signoff/dagupan_dir.limits.toml``. A rebuild beside later locked limits (those of a faster speed grade, say)
fails ``lock``, and a rebuild with no locked copy beside the checkout reports ``lock`` as not applicable.

## Status

Closed:

* sign-off of release 1.4: SIGNOFF PASS for both configurations in run rel-14, the straight release run of 1.4:
  release 1.3's database 30 passed (``lock``, ``rebuilt`` and ``record`` among them; frozen, antenna, levels and
  faults not applicable) and the ECO revision 32 passed (``frozen`` with 0 cells added, removed, moved or resized
  and 47 nets rerouted; antenna and levels not applicable), with ``signoff/pending`` empty and the scan shift,
  four-state reset and final checks passing on both;
* release 1.4, halt on error as a metal-only ECO on release 1.3's routed database (run record *Halt on error
  ECO*), with its specification change, bench run, planted faults, ECO script, views and integration notes, all
  kept at 18a479b. Main has its function in the RTL and bench, and its planted faults in ``tests/cases``;
* the AHB-Lite slave decides a fabric reset from its synchronized reset alone (review row A6): a transfer taken in
  the reset gets one wait state, as the locked bench now allows, and no reset pin or synchronizer first stage
  reaches anything but its next stage. ``crossings`` passes 8 of 8 in both configurations on rel20-b, and its row
  is gone from ``signoff/pending``. ``errors`` and ``resets`` pass seeds 1 to 3 at both grades, the new
  ``fault_reset_wait_states`` (two wait states) fails ``resets`` 4 of 4, and faults are 13 of 13 in both
  configurations (run bench-40 and rel20-b's sign-off);
* the layout of release 2.0 at 1.0 GHz, run rel20-b: routed with 0 violations after 1,491 hold buffers (980 at
  the stitch, 511 at global route, under the 2,000 aimed at), setup +4.46 ps before the ECO stages and hold
  +0.01 ps before the hold ECO, and sign-off at 1.0 GHz passing every check but clocks and the listed items (26
  passed), the scan shift, four-state reset and final checks included. Its abstract and pin order files are byte
  for byte those of releases 1.3 and 1.4;
* clock slew, with the flow's clock ECO stage (``5_4_eco_clock``): it gives the 13 flops that missed in rel20-b a
  buffer of their own and routes its two nets with 0 violations. In rel20-d's sign-off ``clocks`` passes 16 of 16
  in both configurations, at 47.9 ps at worst against 60 (87.8 ps in rel20-b's), with port skew and setup and
  hold unchanged;
* main's layout, run rel20-d, main's flow from synthesis in an empty build: every view equal byte for byte to the
  committed ones of rel20-c, ``rebuilt`` 10 of 10, and the scan shift, four-state reset and final checks
  passing. ``views/`` holds its timing models, base-layer digest and spare-cell list. The integration notes give
  what changes for the parent (section *Release 2.0 layout (run rel20-d)*);
* the shift SDC holds ``fabric_rst_n`` high, as the tester does while it shifts, since in scan mode the pin reaches
  ``ahb_hreadyout`` through the slave's reset wait term (review row A5);
* the spare cells: 840 cells in 70 clusters, FIRM through every stage, listed with their places, with the spare
  flops on the clock tree and off the chains;
* the specification (``doc/plan.rst``) with its frozen outline, clock trees, scan order, spare cells, margins and ECO
  stages; the interface (``doc/interface.rst``); the review table (``doc/design_review.rst``) and the integration
  notes (``doc/integration.rst``);
* the RTL, with one fix since clean-1 (review row T2), release 1.4's halt on error and the AHB-Lite slave's
  mends, and the bench, mutants, coverage and planted faults, all in CI;
* on rel20-d at 1.0 GHz: setup and hold at every corner in both modes, clock slew, port skew and insertion, crossings,
  equivalence, structure, power, IR drop, DRC and LVS, the outline and the scan chains;
* the hand-off views and releases 1.0 to 1.4;
* the release bars in ``make signoff``: a layout's first run records its figures, and ``make signoff-release``
  then runs ``signoff run --release`` on the same build. In run bars-14 it gave SIGNOFF PASS for both
  configurations on rel-14's build (``runs/bars14_signoff.txt``);
* the bench's own fabric period (``+fabric_period_ns``), which a configuration with a shorter core period needs;
* the bench at any ratio of the two clocks, ready to be locked for both grades (``runs/bench_clocks.rst``, commit
  0651ae6). The interface document gives the edge at which a register access is served, and the halt run computes
  it, runs each of its four cases at its exact offset and checks every resuming write's edge at the ports. Both
  cut loops of the resets run step by time, and the random run's directory tracker no longer fails on the
  eviction of a miss's own fill (seeds 11 and 31 of 40 failed before). Every test passed at nine clock pairs with
  seeds 1 to 10 (990 runs), and each of the three planted faults failed all 90 halt runs;
* the 1.1 GHz configuration (``signoff/dagupan_dir_fast.toml``) on the bench: bench 15 of 15 and coverage 99.8% and
  98.9% in rel20-b's sign-off, faults 13 of 13 (runs bench-35 and bench-40);
* the speed grade's flow mends, each in its own commit (record *Closing the 1.1 GHz speed grade*): the SDC takes
  the core period and every ``set_max_delay`` bound from each configuration's modes (``sdc`` passed in both on
  grade-1's placement); placement gives SLVT to the paths its repair leaves failing (speed-1's -49.0 ps closed at
  8.4%); the passing bus's input buffer is a delay cell, and hold took 1,966 buffers before detailed routing in
  grade-2 against speed-2's 2,858; port registers are found as sign-off finds them and balanced at the tree and at
  global route, and the scan chains end at the mean (grade-2: 31.8 ps at global route, against 62.9 ps in speed-2
  read the same way); the passing-bus registers and the pending table get their own setup margins; the hold ECO
  passes over a port (record *Hold ECO on a port path*);
* one shared sign-off file for both grades, with the eight hand mutants of the halt logic as faults pinned to the
  runs that caught them, and ``make signoff`` for both configurations;
* the AHB-Lite slave's mends for the locked bench of release 2.0 (record *AHB-Lite slave in reset, and the
  workload*): a read that ends with ERROR returns 0, and a transfer taken in a fabric reset ends OKAY with no
  effect after one wait state. Each mend has a planted fault that the bench catches (runs bench-35 and bench-40);
* the global-route gate: the stage fails and writes no ``5_1_grt.odb`` when setup with the margins is below 0 or a
  port register is past 40 ps, and ``tests/grt_gate.sh`` shows it stop (run gate-35). Rel20-b passed it at
  +5.18 ps;
* CI on a clean checkout with an empty HOME (see Building and testing).

Open:

* the workload on the plan's stream, with every cold request on a new line: 1.994 responses a cycle at 1.0 GHz
  against 2.0 (runs bench-35 and bench-40 and rel20-b's sign-off), 2.048 at the 1.1 GHz grade's clocks, and 1.983 there in the
  mutant build's base run. The design is unchanged, and ``signoff/pending`` lists the workload run, its goal, the
  1.0 GHz coverage run and the 1.1 GHz mutant run that it stops;
* the 1.1 GHz speed grade (record *Closing the 1.1 GHz speed grade*): on rel20-d's layout its configuration misses
  setup at SS by 81.7 ps at 0.909 ns on 1,429 endpoints, worst from ``u_spine/u_table/state[17]`` to a snoop
  queue's clock-gate enable (listed in ``signoff/pending``; rel20-a: -83.8 ps). Grade-1 and grade-3 stopped at the
  global-route gate on the pending table's state paths (grade-3: -30.27 ps with the drift margins in, -20.27 ps
  without), and grade-2, on the RTL before the slave's mends, routed but was lost with its machine before
  sign-off. The best period on the present RTL is about 0.930 ns at SS on global-route parasitics (an estimate).
  Closing it needs the RTL change that *Placed timing at 0.909 ns, by path class* lists, the table's offer
  without the lane's round trip;
* release 2.0 itself: with items listed open, the release bars can't pass, so no straight release run was made,
  and its sign-off runs are record runs. Besides sign-off's default draw of DRC windows, seeds 2, 3 and 4 drew
  other windows and passed (run drc-20);
* hold margin: rel20-d's worst hold at FF is +0.01 ps at sign-off and on the flow's extraction, so the hold ECO
  had nothing to do (rel20-a: -0.66 ps before it; rel-14's database: -2.97 ps). A D-class margin from the worst
  drift of three runs (about 14 ps) is the next step (``runs/drift.rst``);
* the worst data slew: 304.6 ps at SS on rel20-d, against the aim of 10% under the 320 ps limit;
* detailed routing takes 1 h 45 min in rel20-d (2 h 35 min for the same layout in rel20-b on the machine of that run; 1 h 57 min in rel20-a, 1 h 47 min in rel-14), against the target
  of one hour (``runs/routing_time.rst``);
* the SRAM clock lead once routed: the branches are aimed on placement parasitics; rel20-d's leads were not
  measured once routed, and 11 of rel-13's 16 routed leads were in the 50 to 70 ps window (54.4 to 78.2 ps). No
  setup or hold path misses at a macro pin;
* an ECO stage that can add a cell with DRC clean (``runs/eco.rst``); it is off by default;
* the SS timing model's earliest clock-to-output is later than the flat block's, so output hold timed on the model
  is optimistic. The integration notes give the margins the parent must add (``make model-check``); on rel20-d's
  model, as on rel20-b's, the ``fabric_clk`` output margin must rise from 25 to 75 ps, the ``scan_out`` one from 70 to 80 ps and the
  ``fabric_clk`` input setup one from 20 to 25 ps;
* the bench's remaining weaknesses (``runs/bench_clocks.rst``, *Left as they are*): the edge of a ``CONTROL`` write
  is checked in the halt run alone, and the tracker checks a victim write after a miss's own fill by its summary
  alone. Sign-off's mutant draw has no mutant in the halt logic, and the eight hand mutants now run in CI as
  faults;
* the route scripts for a metal-only change in ``eco/`` (*Routing a metal-only change*). The flow's clock ECO
  stage runs them (rel20-c and rel20-d: two nets, 0 violations); a metal-only change of its own has not called them since
  release 1.4's ECO stage, at commit 18a479b, which ran the change and the route in one session. The 60 nm
  reach of their parked-net check covers the spacing rules of M2 to M7 as read from the LEF, so a rule with a
  longer reach would go unchecked, and they repeat about eleven lines of the flow files.

The design is signed off as release 1.4 (run rel-14, commit 18a479b), and release 1.3 was rebuilt and signed off
in the same run. Main's own layout, rel20-d, is not signed off.

## Building and testing

The test command is ``make ci``, which ``.ci/run`` calls on a clean checkout. It lints the RTL, runs
``signoff run signoff/dagupan_dir.toml --only lock,design,bench,coverage,mutants,faults`` with the planted faults
and hand mutants of ``tests/cases``, the bench of the 1.1 GHz configuration, the four-state reset simulation, the
flow through placement with the spare cells, ``signoff run --early`` on the placed database and the floorplan
check. On a clean checkout of 392f2b9 with an empty HOME it passed in 16 min 15 s (7 steps: bench 188 s, placement
645 s), while the flow of run rel20-d used the same machine at 8 threads. Its bench step reads bench and coverage as open (the workload run at
1.0 GHz and the coverage run it stops, both in ``signoff/pending``) and mutants and faults as passed.

The 1.1 GHz speed grade's limits are locked (``signoff/dagupan_dir_fast.limits.toml``), and its configuration runs
the bench in CI. What both configurations share is in ``signoff/dagupan_dir_common.toml``. The flow closes the
layout at 1.0 GHz (``CORE_PERIOD_PS`` and ``MAX_DELAY_PS`` in ``flow/Makefile.inc``), and ``tests/grt_gate.sh``
runs the global-route stage with one of its gate's conditions made to fail.

| target | what it does |
|---|---|
| ``make lint`` | Verilator lint of the RTL |
| ``make bench`` | sign-off's bench check: the eleven bench runs on the RTL |
| ``make bench-fast`` | the same check in the 1.1 GHz configuration (``signoff/dagupan_dir_fast.toml``), on the design description that ``scripts/fast_design.py`` writes from ``design.json`` into ``build/design_fast.json`` |
| ``make mutants`` | the bench check and mutants |
| ``make xcheck`` | four-state reset simulation in Icarus Verilog |
| ``make model`` | the Murphi message and pipeline models (rumur) |
| ``make synth``, ``make place`` | synthesis, then floorplan, macros, pins, power grid, scan flops and placement |
| ``make early``, ``make check-floorplan`` | sign-off's early checks and the floorplan check on the placed database |
| ``make congestion``, ``make picture`` | global route for congestion, and the layout pictures |
| ``make cts`` | clock trees with the SRAM branches, then scan stitching in order of clock arrival |
| ``make route``, ``make gds`` | global and detailed routing, fill, the threshold-swap ECO stage for setup and slew, the hold ECO stage, the final database and netlist, and the GDS |
| ``make scan-shift``, ``make check-final`` | scan shift simulation of the final netlist, and the targets that the signoff command does not measure |
| ``make bumps`` | bump feed points for the IR check |
| ``make views`` | the hand-off views in ``build/views``: GDS, netlist, LEF abstract, Liberty at SS, TT and FF, SPEF by corner, SDC of each mode for both grades, the pin order of the four edges that face a neighbour, the base-layer digest and the spare-cell list |
| ``make update-views`` | copies the abstract, the three Liberty models, the pin order, the base-layer digest and the spare-cell list into ``views/``, where they are committed and checked by sign-off's ``rebuilt`` |
| ``make model-check`` | the SS timing model against the flat block at one port of each interface |
| ``make signoff`` | everything to GDS and the views, then sign-off under both configurations (``signoff/dagupan_dir.toml`` at 1.0 GHz and ``signoff/dagupan_dir_fast.toml`` at 1.1 GHz), each in its own folder, and the project's own scripts (scan shift, four-state reset, final checks). Each configuration gets a record run when it has no rows in ``runs/signoff.csv`` or ``RECORD=1`` is set, a plain run when ``signoff/pending`` lists its grade open, and otherwise the release bars (``signoff run --release``). The last lines say which ran, with each verdict |
| ``make signoff-release`` | the release bars alone (``signoff run --release``) on the build as it is, with no stage built or rebuilt, and the project's own scripts; it stops unless ``runs/signoff.csv`` has both configurations' rows and they are committed. A new layout is released in two steps: ``make signoff`` records its figures, the file is committed, then ``make signoff-release`` runs on the same build |

Tools: the ``signoff`` command (the project's sign-off, which it needs and does not contain), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its SystemVerilog front end, Verilator, Icarus Verilog,
KLayout with its Python module (``$PYTHON_EXE``), and rumur from Debian's packages for the models.

## Layout of the repository

| folder | contents |
|---|---|
| ``rtl/`` | SystemVerilog, one module per file |
| ``tb/`` | the top-level bench and its SRAM and clock-gate models |
| ``tests/`` | the four-state reset and scan shift simulations, the lint configuration, and the planted faults in ``tests/cases`` |
| ``model/`` | Murphi models and the reference model used by the bench |
| ``constraints/`` | one SDC for each mode, with the grade's core period and bound from the configuration |
| ``flow/`` | synthesis settings and our own OpenROAD stages |
| ``scripts/`` | CI steps, floorplan and final checks, bump feed points, pin order, model check, sign-off script, layout picture, the speed grade's design description |
| ``signoff/`` | sign-off configurations at 1.0 GHz and at 1.1 GHz and the file they share, the specification's limits for each, open items |
| ``views/`` | the hand-off abstract and pin order (unchanged since release 1.0), and the timing models, base-layer digest and spare-cell list of rel20-c, equal to rel20-d's, written by ``make update-views`` |
| ``eco/`` | the route of the nets that a metal-only change touched, outside the default flow |
| ``doc/`` | specification, interface, review table, integration notes |
| ``runs/`` | run table and records |
