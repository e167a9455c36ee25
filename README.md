# Dagupan-DIR

Dagupan-DIR is the coherence directory slice of a 16-host CXL memory accelerator. It takes coherent requests on
four request ports, looks each one up in an eight-bank directory held in 16 SRAM macros, answers on four response
ports, sends back-invalidate snoops, keeps the in-memory directory bits of lines that leave the directory over a
credit-based link to the memory controller, and has AHB-Lite registers. A 576-bit bus of the memory controller
crosses it with one register stage. The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

Release 1.4 (commit 18a479b) is the release that is signed off. Main carries release 1.4's function in its RTL,
with two mends of the AHB-Lite slave that the locked bench of release 2.0 asks for, and the flow of release 2.0,
which closes one layout in the same outline and pins and signs it off against both grades' limits. Three attempts
at the 1.1 GHz speed grade (0.909 ns) missed. The last one, grade-3 on the present RTL, stopped at the
global-route gate 20.3 ps short on the pending table's offer through a spine lane, so the flow now closes the layout
at 1.0 GHz and the speed grade stays open. That layout (run rel20-a) passed the global-route gate with +5.73 ps
of setup with the drift margins in, and its detailed routing had not finished when the session stopped. Main's own layout is
not signed off.

![Routed design, run rel-13](runs/final.png)

Cells of the routed design by unit: macros in grey, banks in blue, the pending table in red, the spine lanes in pink,
crossbar and snoop generator in orange, ports in green, registers in purple, the passing bus in brown, and the 70
spare-cell clusters in black (drawn larger than they are).

## Targets and results

Figures are from run rel-14, the release run of 1.4 at commit 18a479b, unless a row names another run. Rel-14 is
``make signoff NUM_CORES=8`` at 18a479b in a clean clone placed beside the specification's locked limits, with an
empty build folder and an empty HOME (15,885 s). It built release 1.3's database, signed it off, then applied the
halt-on-error ECO and signed off the ECO revision with its own configuration: SIGNOFF PASS for both. The 1.3
database came out equal to release 1.3's own (run rel-13): the same router counts and wire length, the views and
netlist byte for byte, and the GDS equal apart from its dates. So the figures below are those of release 1.3's
database, and a row gives release 1.4's figure where it differs. Rows that name grade-2, grade-3 or bench-35 add main's
figures, none of them signed off. The SRAM macros have only a typical view, so power, IR drop and every path through a macro are estimates.

| target | limit | result | status |
|---|---|---|---|
| sustained lookups per cycle, workload run | at least 2.0 | main's bench, run bench-35, with every cold request on a new line: 1.994 at 1.0 ns and 2.048 at the 1.1 GHz grade's clocks (0.909/2.5 ns); 1.983 at 0.909 ns in the mutant build's base run | missed at 1.0 GHz |
| hit latency, every bank | at most 8 cycles | 6 on each of banks 0 to 7, in the RTL bench and in sign-off's gate-level runs of the synthesized and the final netlist (four starts each) | met |
| hit latency spread between banks and edges | 0 | 0 | met |
| passing bus latency | exactly 1 cycle | 1 | met |
| outline | frozen die 263.25 x 210.60 um | 263.25 x 210.60 um (55,440 um2) | met |
| setup slack, func | at least 0 at SS, TT and FF | +6.8 ps at SS, +189.3 at TT, +263.3 at FF; release 1.4: +6.8, +188.3, +261.9 | met |
| setup slack, shift | at least 0 | +149.1 ps at SS, +416.4 at TT, +565.5 at FF; release 1.4: +89.0, +371.1, +533.2 (the new scan link) | met |
| hold slack, both modes | at least 0 | +14.6 ps at SS, +7.9 at TT, +1.6 at FF; release 1.4: +14.7, +7.9, +1.6 | met |
| setup at SS before the ECO stages, flow's extraction | within 10 ps of zero | -0.99 ps (clean-11: -45.94) | met |
| hold at FF before the hold ECO, both modes, flow's extraction | at least 0 | -2.97 ps on three D pins in ``u_bank3`` (clean-11: -10.27); four threshold swaps gave +1.56 | missed |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst data slew 318.9 ps against 320 at SS | met |
| worst data slew | at least 10% under the 320 ps limit | 318.9 ps at SS after the swap ECO; 12 pins over the limit before it (worst 333.4 ps) | missed |
| clock slew | at most 60 ps at TT | 53.7 ps (at a spare flop), no clock pin over | met |
| clock skew at port registers | 5% of the period (aim 40 ps) | 35.0 ps at SS (39.4 at FF); at 0.909 ns on global-route parasitics, grade-2 31.8 ps and grade-3 27.6 ps, against 45.45 | met |
| clock insertion, ``core_clk`` mean at SS | planned well below 478 ps | 375.2 ps | met |
| SRAM clock lead | about 60 ps (window 50 to 70) ahead of the driving flops | 53.0 to 64.0 ps, all 16 in the window, at the tree stage; 54.4 to 78.2 ps, 11 of 16 in the window, on the routed design (estimate) | met before routing, missed once routed |
| spare cells | about 1% of the cells, in clusters of about ten | 840 cells in 70 clusters of 12 (0.98% of 85,652), listed in ``views/spare_cells.txt``; release 1.4 uses 21 of them | met |
| SLVT share | at most 25% | 6.30% (5,396 of 85,652 cells) | met |
| routing layers | signals M1 to M7, M8 and M9 power only | routed on M2 to M7, no router marker | met |
| DRC and LVS | no marker beyond a stock block's | DRC passes, 0 opens and 0 shorts | met |
| static IR drop | within 3% per rail | 1.53% on VDD, 1.80% on VSS (estimate) | met |
| power, workload run at TT | reported | 132.0 mW (estimate), in both releases | reported |
| scan | about 16 core chains and one fabric chain | 16 chains of 799 flops and one of 95, scan shift simulation passes; the 70 spare flops are off the chains. Release 1.4: the halt flop is spliced into chain 8 (800 flops, not inverting), and its scan shift simulation passes | met |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches; main's bench (run bench-35): the same in the 1.1 GHz configuration, not measured at 1.0 GHz, where the workload run fails | met in the release; open on main at 1.0 GHz |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20; main's bench (run bench-35): 30 of 30 and 20 of 20 at 1.0 GHz, and at 1.1 GHz the mutant build's base run fails on the workload | met in the release; open on main at 1.1 GHz |
| hold buffers before detailed routing | below 2,000 | 2,231 (1,151 at the stitch, 1,080 at global route); at 0.909 ns, grade-2 1,966 (932 and 1,034) and grade-3 1,595 (913 and 682); rel20-a at 1.0 GHz 1,429 (937 and 492); none signed off | missed in the release, met on main |
| detailed routing time, 8 threads | under 1 hour, and the spare cells to add at most 5% to clean-12's 2 h 1 min | 1 h 47 min (6,447 s) on an otherwise idle machine, 0 violations, 862,318 um of wire, 36.8 GB (rel-13: 1 h 54 min) | missed the hour; met against clean-12 |
| cell count | about 50,000 (estimate) | plan now 75,879 by unit; 75,879 synthesized, 85,652 placed and routed | plan corrected |
| ECO stage that can add a cell | new cells routed with LVS and DRC clean | hold buffers routed alone with LVS clean and hold met, but 353 spacing violations against the parked nets (clean-8); off by default | missed |
| sign-off | SIGNOFF PASS | SIGNOFF PASS for release 1.3's database (30 passed) and for release 1.4 (32 passed), ``signoff/pending`` empty, own scripts pass on both | met |

## Releases

| release | commit | figures from | verdict |
|---|---|---|---|
| 1.0 | 6348a07 | run clean-7 | SIGNOFF OPEN, not signed off: hold at FF misses by 2.8 ps on four register-to-register paths |
| 1.1 | 9c655fb | run clean-9 | SIGNOFF PASS, signed off |
| 1.2 | b0ee75e | run clean-11 | SIGNOFF PASS, signed off |
| 1.3 | 7e4a302 | run rel-13 (``runs/signoff.csv`` records its figures, 0994cda) | SIGNOFF PASS, signed off |
| 1.4 | 18a479b | run rel-14 (``runs/rel14_signoff.txt``); ``frozen`` against 1.3: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 47 | SIGNOFF PASS, signed off (both configurations) |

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
On main, ``runs/signoff.csv`` keeps release 1.3's ``dagupan_dir`` rows until 2.0's record run replaces them.
Release 1.4's ``dagupan_dir_eco`` rows are kept at 18a479b.

A checkout holds branch main and no tags, so each release is named by its commit alone. To rebuild a release, check
out its commit and run ``make signoff``: every stage is rebuilt from that commit's files, and sign-off judges the
result against the figures recorded in its ``runs/signoff.csv``. Sign-off's ``lock`` check compares the
configuration's limits with the specification's locked copy placed beside the checkout, and a release passed it
against the locked limits of the time when it was signed off, which equal that commit's own
``signoff/dagupan_dir.limits.toml``. A rebuild beside later locked limits (those of a faster speed grade, say)
fails ``lock``, and a rebuild with no locked copy beside the checkout reports ``lock`` as not applicable.

## Status

Closed:

* sign-off: SIGNOFF PASS for both configurations in run rel-14, the straight release run of 1.4: release 1.3's
  database 30 passed (``lock``, ``rebuilt`` and ``record`` among them; frozen, antenna, levels and faults not
  applicable) and the ECO revision 32 passed (``frozen`` with 0 cells added, removed, moved or resized and 47 nets
  rerouted; antenna and levels not applicable), with ``signoff/pending`` empty and the scan shift, four-state reset
  and final checks passing on both;
* release 1.4, halt on error as a metal-only ECO on release 1.3's routed database (run record *Halt on error
  ECO*), with its specification change, bench run, planted faults, ECO script, views and integration notes, all
  kept at 18a479b. Main has its function in the RTL and bench, and its planted faults in ``tests/cases``;
* the spare cells: 840 cells in 70 clusters, FIRM through every stage, listed with their places, with the spare
  flops on the clock tree and off the chains;
* setup before the ECO stages: -0.99 ps at SS where clean-11 read -45.94 ps, from the margins by path class that the
  timing-drift record derives;
* the specification (``doc/plan.rst``) with its frozen outline, clock trees, scan order, spare cells, margins and ECO
  stages; the interface (``doc/interface.rst``); the review table (``doc/design_review.rst``) and the integration
  notes (``doc/integration.rst``);
* the RTL, with one fix since clean-1 (review row T2) and release 1.4's halt on error, and the bench, mutants,
  coverage and planted faults, all in CI;
* hold at every corner in both modes, clock slew, port skew and insertion, equivalence, crossings, structure,
  power, IR drop, DRC and LVS, the outline and the scan chains;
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
* the 1.1 GHz configuration (``signoff/dagupan_dir_fast.toml``) on the bench: bench 15 of 15, coverage 99.8% and
  98.9%, mutants 30 of 30 and 20 of 20, faults 3 of 3, and gate simulation 22 of 22 on main's synthesized netlist
  and on release 1.4's final netlist. The 1.0 GHz configuration gives the same bench, coverage, mutant and fault
  figures;
* the speed grade's flow mends, each in its own commit (record *Closing the 1.1 GHz speed grade*): the SDC takes
  the core period and every ``set_max_delay`` bound from each configuration's modes (``sdc`` passed in both on
  grade-1's placement); placement gives SLVT to the paths its repair leaves failing (speed-1's -49.0 ps closed at
  8.4%); the passing bus's input buffer is a delay cell, and hold took 1,966 buffers before detailed routing in
  grade-2 against speed-2's 2,858; port registers are found as sign-off finds them and balanced at the tree and at
  global route, and the scan chains end at the mean (grade-2: 31.8 ps at global route, against 62.9 ps in speed-2
  read the same way); the passing-bus registers and the pending table get their own setup margins; the hold ECO
  passes over a port (record *Hold ECO on a port path*);
* one shared sign-off file for both grades, with the eight hand mutants of the halt logic as faults pinned to the
  runs that caught them (11 of 11 caught in each configuration), and ``make signoff`` for both configurations;
* the AHB-Lite slave's two mends for the locked bench of release 2.0 (record *AHB-Lite slave in reset, and the
  workload*): a read that ends with ERROR returns 0, and a transfer taken in a fabric reset while the pin is low
  ends at once. ``errors`` and ``resets`` pass seeds 1 to 3 at both grades, each mend has a planted fault that the
  bench catches, and faults are 13 of 13 in both configurations (run bench-35);
* on the 1.0 GHz layout's synthesized netlist (run pre-20): sign-off's design, size, equiv, rtl and gatesim checks
  pass (gate simulation 22 of 22);
* the global-route gate: the stage fails and writes no ``5_1_grt.odb`` when setup with the margins is below 0 or a
  port register is past 40 ps, and ``tests/grt_gate.sh`` shows it stop (run gate-35);
* CI on a clean checkout of 2b20885 with an empty HOME, 14 min 29 s while a flow run used the machine (see
  Building and testing).

Open:

* the workload on the plan's stream, with every cold request on a new line: 1.994 responses a cycle at 1.0 GHz
  against 2.0 (run bench-35), 2.048 at the 1.1 GHz grade's clocks, and 1.983 there in the mutant build's base run.
  The design is unchanged, and ``signoff/pending`` lists the workload run, its goal, the 1.0 GHz coverage run and the
  1.1 GHz mutant run that it stops;
* sign-off's ``crossings`` check: the first flop of the fabric reset synchronizer also feeds ``ahb_hreadyout`` and
  the slave's state, which the locked bench's ``resets`` run needs (review row A2). It is listed in
  ``signoff/pending``;
* hold before the hold ECO stage: -2.97 ps at FF on three D pins inside ``u_bank3``, which sat at 10.2 to 11.6 ps at
  global route, above their class's 8 ps margin, and lost 13.3 ps once routed. The hold ECO's four swaps mended it
  (+1.56 ps). A D-class margin from the worst drift of three runs (about 14 ps) is the next step
  (``runs/drift.rst``);
* hold buffers before detailed routing in the release: 2,231 against the target of 2,000. Since the passing bus's
  port buffer is a delay cell, grade-2 placed 1,966 and grade-3 1,595 at 0.909 ns; neither was signed off;
* the worst data slew: 12 hold delay cells (HB4xp67) read 326 to 333 ps once routed and were given the SLVT flavour
  by the swap ECO; sign-off's worst is 318.9 ps, against the aim of 10% under the limit;
* detailed routing takes 1 h 47 min in rel-14 (1 h 54 min in rel-13), against the target of one hour
  (``runs/routing_time.rst``);
* the SRAM clock lead once routed: the branches are aimed on placement parasitics, and 11 of rel-13's 16 routed
  leads are in the 50 to 70 ps window (54.4 to 78.2 ps; clean-11 had 8). No setup or hold path misses at a macro
  pin;
* an ECO stage that can add a cell with DRC clean (``runs/eco.rst``); it is off by default;
* release 2.0 (record *Closing the 1.1 GHz speed grade*). The 1.1 GHz grade is open: grade-1 and grade-3 stopped
  at the global-route gate on the pending table's state paths (grade-3: -30.27 ps with the drift margins in, -20.27
  ps without, on 35 SLVT cells from ``u_spine/u_table/state[8]`` through ``g_lane[2]`` into the table's spare
  registers), and grade-2, on the RTL before the slave's mends, routed to 0 violations and read +5.75 ps after the
  setup swaps with 31 pins over the slew limit, but was lost with its machine before sign-off. The best period on
  the present RTL is about 0.930 ns at SS on global-route parasitics (an estimate). Closing it needs the RTL change
  that *Placed timing at 0.909 ns, by path class* lists, the table's offer without the lane's round trip. The
  layout of 2.0 is now closed at 1.0 GHz (commit 2b20885, run rel20-a, through the global-route gate); still to
  come are its detailed routing,
  both configurations' sign-off, the hand-off views of 2.0 and their integration notes, the record run and the
  straight release run, and four further DRC seeds;
* the SS timing model's earliest clock-to-output is later than the flat block's, so output hold timed on the model
  is optimistic. The integration notes give the margins the parent must add (``make model-check``);
* the bench's remaining weaknesses (``runs/bench_clocks.rst``, *Left as they are*): the edge of a ``CONTROL`` write
  is checked in the halt run alone, and the tracker checks a victim write after a miss's own fill by its summary
  alone. Sign-off's mutant draw has no mutant in the halt logic, and the eight hand mutants now run in CI as
  faults;
* the route scripts for a metal-only change in ``eco/`` (*Routing a metal-only change*). They were last run in
  release 1.4's ECO stage and not since in their present form, with the change in a session of its own. The 60 nm
  reach of their parked-net check covers the spacing rules of M2 to M7 as read from the LEF, so a rule with a
  longer reach would go unchecked, and they repeat about eleven lines of the flow files.

The design is signed off as release 1.4 (run rel-14, commit 18a479b), and release 1.3 was rebuilt and signed off
in the same run. Main's own layout is not signed off.

## Building and testing

The test command is ``make ci``, which ``.ci/run`` calls on a clean checkout. It lints the RTL, runs
``signoff run signoff/dagupan_dir.toml --only lock,design,bench,coverage,mutants,faults`` with the planted faults
and hand mutants of ``tests/cases``, the bench of the 1.1 GHz configuration, the four-state reset simulation, the
flow through placement with the spare cells, ``signoff run --early`` on the placed database and the floorplan
check. On a clean checkout of 2b20885 with an empty HOME it passed in 14 min 29 s (7 steps: bench 191 s, placement
563 s), with a flow run on the same machine. Its bench step reads bench and coverage as open (the workload run at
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
| ``views/`` | release 1.3's hand-off abstract, timing models, pin order, base-layer digest and spare-cell list, written by ``make update-views`` |
| ``eco/`` | the route of the nets that a metal-only change touched, outside the default flow |
| ``doc/`` | specification, interface, review table, integration notes |
| ``runs/`` | run table and records |
