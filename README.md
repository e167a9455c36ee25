# Dagupan-DIR

Dagupan-DIR is the coherence directory slice of a 16-host CXL memory accelerator. It takes coherent requests on
four request ports, looks each one up in an eight-bank directory held in 16 SRAM macros, answers on four response
ports, sends back-invalidate snoops, keeps the in-memory directory bits of lines that leave the directory over a
credit-based link to the memory controller, and has AHB-Lite registers. A 576-bit bus of the memory controller
crosses it with one register stage. The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Routed design, run clean-11](runs/final.png)

Cells of the routed design by unit: macros in grey, banks in blue, the pending table in red, the spine lanes in pink, crossbar and snoop generator in
orange, ports in green, registers in purple and the passing bus in brown.

## Targets and results

Figures are from run clean-11, unless a row names another run. Clean-11 is ``make views signoff/bumps.toml
NUM_CORES=8`` in a clean clone of c5c0d5f with an empty build folder and an empty HOME, fast-forwarded to 02d8c2e
before its swap ECO stage (the only stage whose inputs that commit changes). Its timing models were then committed
(b0ee75e) and ``make signoff NUM_CORES=8`` ran in the same clone. Every stage ran, and the verdict is SIGNOFF PASS.
The SRAM macros have only a typical view, so power, IR drop and every path through a macro are estimates.

HEAD's flow differs from release 1.2 in three ways, none of them signed off yet: 70 clusters of spare cells
(840 cells) placed before global placement, repair margins by path class before detailed routing (run notes on
timing drift), and the global-route stage's slew repair with a 20% margin and no buffer removal (3c44bcb, run
clean-12). The figures below and the committed views are still clean-11's, and a ``make signoff`` at HEAD rebuilds
different ones. Release 1.3 is being built from HEAD.

| target | limit | result | status |
|---|---|---|---|
| sustained lookups per cycle, workload run | at least 2.0 | 2.071 | met |
| hit latency, every bank | at most 8 cycles | 6 on each of banks 0 to 7, in the RTL bench and in sign-off's gate-level runs of the synthesized and the final netlist (``hit_latency_bank0_cycles`` to ``bank7`` all 6, four seeds each) | met |
| hit latency spread between banks and edges | 0 | 0 | met |
| passing bus latency | exactly 1 cycle | 1 | met |
| outline | frozen die 263.25 x 210.60 um | 263.25 x 210.60 um (55,440 um2) | met |
| setup slack, func | at least 0 at SS, TT and FF | +5.2 ps at SS, +177.3 at TT, +269.6 at FF | met |
| setup slack, shift | at least 0 | +138.6 ps at SS, +397.6 at TT, +544.4 at FF | met |
| hold slack, both modes | at least 0 | +12.4 ps at SS, +6.7 at TT, +0.16 at FF (the flow's extraction read -10.27 ps before four threshold swaps in the hold ECO stage) | met, with little margin at FF |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst data slew 317.3 ps against 320 at SS | met |
| clock slew | at most 60 ps at TT | 46.0 ps, no clock pin over (clean-6: 114.1 ps) | met |
| clock skew at port registers | 5% of the period (aim 40 ps) | 47.3 ps at worst, at SS (38.1 at TT) | met, over the aim |
| clock insertion, ``core_clk`` mean at SS | planned well below 478 ps | 375.3 ps | met |
| SRAM clock lead | about 60 ps (window 50 to 70) ahead of the driving flops | 52.2 to 64.6 ps, all 16 in the window, at the tree stage; 49.1 to 81.8 ps, 8 of 16 in the window, on the routed design | met before routing, missed once routed |
| SLVT share | at most 25% | 5.50% (4,640 of 84,436 cells) | met |
| routing layers | signals M1 to M7, M8 and M9 power only | routed on M2 to M7, no router marker | met |
| DRC and LVS | no marker beyond a stock block's | DRC passes, 0 opens and 0 shorts | met |
| static IR drop | within 3% per rail | 1.53% on VDD, 1.86% on VSS (estimate) | met |
| power, workload run at TT | reported | 131.3 mW, 98.6 of it in the macros (estimate) | reported |
| scan | about 16 core chains and one fabric chain | 16 chains of 799 flops and one of 95, scan shift simulation passes | met |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | met |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | met |
| hold buffers before detailed routing | below 2,000 | 1,901 (1,448 at the stitch, 453 at global route) | met |
| detailed routing time, 8 threads | under 1 hour | 1 h 58 min, 0 violations, 862,048 um of wire, with other runs on the machine. Three changes tried against it (fewer hold buffers, delay cells, thinner M2 and M3) came no nearer | missed |
| cell count | about 50,000 (estimate) | plan now 75,879 by unit; 75,879 synthesized, 84,436 placed and routed | plan corrected |
| ECO stage that can add a cell | new cells routed with LVS and DRC clean | hold buffers routed alone with LVS clean and hold met, but 353 spacing violations against the parked nets (clean-8); off by default | missed |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, ``signoff/pending`` empty, own scripts pass | met |

## Releases

| release | commit | figures from | verdict |
|---|---|---|---|
| 1.0 (tag ``v1.0``) | 6348a07 | run clean-7 | SIGNOFF OPEN, not signed off: hold at FF misses by 2.8 ps on four register-to-register paths |
| 1.1 (tag ``v1.1``) | 9c655fb | run clean-9 | SIGNOFF PASS, signed off |
| 1.2 (tag ``v1.2``) | b0ee75e | run clean-11 (``runs/signoff.csv`` records its figures) | SIGNOFF PASS, signed off |

Release 1.2 is handed off from clean-11's routed database. Against 1.1 it has the repeated SRAM clock branches, the
delay cells in the stitch stage's hold repair (1,901 hold buffers where 1.1 had 3,477) and 1,567 fewer cells, and
it is the first release built from an empty build folder. The views are built by ``make views`` and are listed under
Building and testing. The abstract, the three timing models and the pin order are committed in ``views/`` and equal
clean-11's build (sign-off's ``rebuilt`` check); the abstract and pin order are unchanged since 1.0.

## Status

Closed:

* sign-off: SIGNOFF PASS in run clean-11 (28 checks passed, 6 not applicable), with ``signoff/pending`` empty and
  the scan shift, four-state reset and final checks passing;
* the specification (``doc/plan.rst``) with its frozen outline, designed clock trees and SRAM branches, scan order
  after the tree, the input-port hold margin, the ECO stages and the size by unit; the interface
  (``doc/interface.rst``) with the spare order; the review table (``doc/design_review.rst``) and the integration
  notes (``doc/integration.rst``);
* the RTL, with one fix since clean-1 (review row T2);
* the bench of ten runs, 30 of 30 and 20 of 20 mutants and coverage, all in CI, and the gate-level runs of the
  synthesized and final netlists, with a hit latency of 6 cycles from every bank;
* the clock trees: no clock pin over the slew limit (46.0 ps at TT), port registers within 47.3 ps of the mean,
  insertion 375 ps at SS;
* hold at every corner in both modes, with 1,901 hold buffers before detailed routing, under the target of 2,000;
* equivalence, crossings, structure, power, IR drop, DRC and LVS, the outline and the scan chains;
* the hand-off views and releases 1.0, 1.1 and 1.2;
* CI on a clean checkout of c798f60 with an empty HOME, 12 min 35 s (see Building and testing).

Open:

* an ECO stage that can add a cell with DRC clean. The hold stage's buffer path (``FLOW_ECO_HOLD_BUFFERS``) routes
  only the new cells' nets from DEF with every other net parked as special wiring, and splices them back. In clean-8
  it met hold with LVS clean, but sign-off found 353 spacing violations (140 DRC markers) between the rerouted nets
  and the parked ones, which the router does not check against special wiring (``runs/eco.rst``, eco-6 to eco-10
  and clean-8). It is off by default;
* the SRAM clock lead once routed: the tree stage puts all 16 macros in the 50 to 70 ps window (52.2 to 64.6 ps),
  but on clean-11's routed design the leads spread from 49.1 to 81.8 ps, with 8 of 16 in the window, because the
  branches are aimed on placement parasitics. No setup or hold path misses at a macro pin
  (``runs/clock_tree.rst``);
* detailed routing takes 1 h 58 min at best (clean-11, with other runs on the machine), against the target of one
  hour. Three changes were tried (fewer hold buffers in clean-6, delay cells in clean-10, thinner M2 and M3 in global
  route in drt-1 and clean-10). The first two passes spend most of the time on end-of-line and spacing rules at the
  M1 pins all over the die, where the cell density is moderate (median 0.50 in 10 um bins), so the miss stays with
  its best figure (``runs/routing_time.rst``);
* thin margins in release 1.2: hold at FF is +0.16 ps and the worst data slew 317.3 ps against 320 ps. Run clean-10
  had failed on 20 data pins over the slew limit because the global-route stage's setup repair removed a buffer on a
  160 um net. HEAD's global-route stage therefore repairs slew with a 20% margin and removes no buffer (grt-12: worst
  slew 255.9 ps before detailed routing, setup and hold as before). Run clean-12 took HEAD through routing and the
  ECO stages: 27 slew misses after routing against clean-11's 49, all mended by swaps, but the hold ECO stage left
  one scan link at -0.48 ps, so HEAD is not signed off. In both runs hold drifted by about 14 ps between global route
  and extraction, more than the 4 ps margin of the repairs before routing (``runs/routing_time.rst``);
* setup drift between global route and extraction: in clean-11 the swap ECO stage read -45.94 ps where the
  global-route stage had left +5.01 ps, because long crossbar nets carry about a quarter more capacitance routed than
  estimated (the estimate is unbiased over all long nets, but scattered). Its 34 threshold swaps mended it, but the
  stage is meant for the last few picoseconds (``runs/routing_time.rst``);
* the SS timing model's earliest clock-to-output is later than the flat block's even without derates, so output
  hold timed on the model is optimistic. The integration notes give the margins the parent must add
  (``make model-check``). The model writer keeps one table an edge, from the latest path to each output, so a
  Liberty model cannot carry the earliest path.

The design is signed off (release 1.2, run clean-11).

## Building and testing

The test command is ``make ci``, which ``.ci/run`` calls on a clean checkout. It lints the RTL, runs
``signoff run signoff/dagupan_dir.toml --only lock,design,bench,coverage,mutants``, the four-state reset simulation,
the flow through placement, ``signoff run --early`` on the placed database and the floorplan check. On a clean
checkout of c798f60 with an empty HOME it passed in 12 min 35 s, with only light runs beside it, and on a clean
checkout of d49cd31 in 13 min 47 s beside a detailed-routing run.

| target | what it does |
|---|---|
| ``make lint`` | Verilator lint of the RTL |
| ``make bench`` | sign-off's bench check: the ten bench runs on the RTL |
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
| ``make views`` | the hand-off views in ``build/views``: GDS, netlist, LEF abstract, Liberty at SS, TT and FF, SPEF by corner, SDC of each mode, and the pin order of the four edges that face a neighbour |
| ``make update-views`` | copies the abstract, the three Liberty models and the pin order into ``views/``, where they are committed and checked by sign-off's ``rebuilt`` |
| ``make model-check`` | the SS timing model against the flat block at one port of each interface |
| ``make signoff`` | everything to GDS and the views, then the whole sign-off run and the project's own scripts (scan shift, four-state reset, final checks); a run with no ``runs/signoff.csv`` records its figures there |

Tools: the ``signoff`` command (the project's sign-off, which it needs and does not contain), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its SystemVerilog front end, Verilator, Icarus Verilog,
KLayout with its Python module (``$PYTHON_EXE``), and rumur from Debian's packages for the models.

## Layout of the repository

| folder | contents |
|---|---|
| ``rtl/`` | SystemVerilog, one module per file |
| ``tb/`` | the top-level bench and its SRAM and clock-gate models |
| ``tests/`` | the four-state reset and scan shift simulations and the lint configuration |
| ``model/`` | Murphi models and the reference model used by the bench |
| ``constraints/`` | one SDC for each mode |
| ``flow/`` | synthesis settings and our own OpenROAD stages |
| ``scripts/`` | CI steps, floorplan and final checks, bump feed points, pin order, model check, sign-off script, layout picture |
| ``signoff/`` | sign-off configuration, the specification's limits, open items |
| ``views/`` | the committed hand-off abstract, timing models and pin order, written by ``make update-views`` |
| ``doc/`` | specification, interface, review table, integration notes |
| ``runs/`` | run table and records |
