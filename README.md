# Dagupan-DIR

Dagupan-DIR is the coherence directory slice of a 16-host CXL memory accelerator. It takes coherent requests on
four request ports, looks each one up in an eight-bank directory held in 16 SRAM macros, answers on four response
ports, sends back-invalidate snoops, keeps the in-memory directory bits of lines that leave the directory over a
credit-based link to the memory controller, and has AHB-Lite registers. A 576-bit bus of the memory controller
crosses it with one register stage. The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Routed design, run clean-1](runs/final.png)

Cells of the routed design by unit: macros in grey, banks in blue, the pending table in red, the spine lanes in pink, crossbar and snoop generator in
orange, ports in green, registers in purple and the passing bus in brown.

## Targets and results

Figures are from commit 35f2b15 and run clean-1: one ``make signoff NUM_CORES=8`` from a clean checkout into an
empty build folder (started at 826ecce and fast-forwarded to 35f2b15 during global routing, before any stage whose
inputs differ), which ran every stage from synthesis to GDS and then the whole sign-off run and the project's own
scripts (``runs/README.rst``, ``runs/eco.rst``). The SRAM macros have only a typical view, so power, IR drop and
every path through a macro are estimates.

| target | limit | result | status |
|---|---|---|---|
| sustained lookups per cycle, workload run | at least 2.0 | 2.121 | met |
| hit latency, every bank | at most 8 cycles | 6 | met |
| hit latency spread between banks and edges | 0 | 0 | met |
| passing bus latency | exactly 1 cycle | 1 | met |
| outline | 1.25 : 1 at 50% starting utilization | die 263.25 x 210.60 um, core 257.85 x 206.28 um, 50.06% at the start, 55.8% routed | met, frozen |
| setup slack, func | at least 0 at SS, TT and FF | +5.2 ps at SS, +207.4 at TT, +279.0 at FF | met |
| setup slack, shift | at least 0 | +91.9 ps at SS, +375.6 at TT, +529.7 at FF | met |
| hold slack, both modes | at least 0 | -12.7 ps at SS, -10.2 at TT, -9.9 at FF in both modes, one SI pin fed from ``scan_in[6]`` | missed |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | met |
| clock slew | at most 60 ps at TT | 89.0 ps, 39 clock pins over | missed |
| clock skew at port registers | 5% of the period | ``core_clk`` 63.6 ps at SS on 4 of 1,353 registers (46.6 at TT, 37.7 at FF); ``fabric_clk`` 6.6 ps | missed at SS |
| SLVT share | at most 25% | 2.50% (2,366 of 94,498 cells) | met |
| routing layers | signals M1 to M7, M8 and M9 power only | routed on M2 to M7, no router marker | met |
| DRC and LVS | no marker beyond a stock block's | 0 markers (119 of 594 windows; 82,309 stock markers in 19 rules not judged) and 0 opens, 0 shorts | met |
| static IR drop | within 3% per rail | 1.53% VDD, 1.24% VSS at 127.7 mW (estimate) | met |
| scan | about 16 core chains and one fabric chain | 16 x 799 on ``core_clk``, 1 x 95 on ``fabric_clk``, shift simulation passes | met |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | met |
| cell count | about 50,000 | 75,619 synthesized at ``PT_ENTRIES`` = 8, the smallest accepted | over |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack (hold) and clocks are open, on the pending list; the own scripts pass | open |

## Status

Closed:

* the specification (``doc/plan.rst``) with its frozen outline, interface (``doc/interface.rst``), review table
  (``doc/design_review.rst``) and integration notes (``doc/integration.rst``);
* the two Murphi models, which pass (``make model``, outside CI);
* the full RTL at full size, with a self-checking bench of eight runs that all pass, coverage at 99.8% of lines and
  98.9% of branches, and 28 of 30 and 20 of 20 mutants caught, all in CI;
* a four-state reset simulation in Icarus (``make xcheck``) and a four-state scan shift simulation through every
  chain (``make scan-shift``);
* constraints for the functional and shift modes, and the flow through placement on the designed floorplan with
  checks of constraints, macros and supplies in every stage, the floorplan check and the sign-off early run;
* scan stitching by placement, the clock trees with early SRAM clocks, routing with no marker, fill, an ECO stage of
  threshold swaps on the routed database, and GDS;
* one ``make signoff`` from a clean checkout (run clean-1), in which every stage and every check ran; setup and
  slew are met after the ECO stage.

Open (each sign-off miss is in ``signoff/pending``):

* hold: -12.7 ps at SS on one SI pin fed from ``scan_in[6]``, in both modes. It needs a delay cell, which the ECO
  stage cannot place; the repairs before detailed routing have to see it, with the port delays read after the
  parasitics as the ECO stage and the final report now read them;
* clock slew at TT (39 clock pins up to 89.0 ps against 60) and the skew of 4 ``core_clk`` port registers at SS
  (63.6 ps against 50), both from the clock tree;
* 11,207 hold buffers, about 85% of them on scan paths between neighbouring flops, which crowd M2 and make detailed
  routing take over two hours (see ``runs/route.rst``); restitching the chains after the tree, in order of clock
  arrival, is the planned fix;
* two SRAMs without their planned 60 ps clock lead (bank 2 and bank 7 tag macros);
* the cell count, which is about 50% above the plan's estimate even at the smallest table (see
  ``runs/cell_count.rst``);
* two surviving mutants, which the bars allow, listed in ``runs/mutants.rst``.

Port skew is measured by sign-off's ``clocks`` check, and the clock insertion delay at the registers is one of its
recorded figures (``runs/signoff.csv``), so no own script repeats them.

The design is not signed off.

## Building and testing

The test command is ``make ci``, which ``.ci/run`` calls on a clean checkout. It lints the RTL, runs
``signoff run signoff/dagupan_dir.toml --only lock,design,bench,coverage,mutants``, the four-state reset simulation,
the flow through placement, ``signoff run --early`` on the placed database and the floorplan check. On a clean
checkout at 35f2b15 with an empty HOME it passed in 25 min, with placement taking 1,175 s beside a detailed-routing
run.

| target | what it does |
|---|---|
| ``make lint`` | Verilator lint of the RTL |
| ``make bench`` | sign-off's bench check: the eight bench runs on the RTL |
| ``make mutants`` | the bench check and mutants |
| ``make xcheck`` | four-state reset simulation in Icarus Verilog |
| ``make model`` | the Murphi message and pipeline models (rumur) |
| ``make synth``, ``make place`` | synthesis, then floorplan, macros, pins, power grid, scan flops and placement |
| ``make early``, ``make check-floorplan`` | sign-off's early checks and the floorplan check on the placed database |
| ``make congestion``, ``make picture`` | global route for congestion, and the layout pictures |
| ``make cts``, ``make route``, ``make gds`` | scan stitching and clock trees, global and detailed routing, fill, the ECO stage, the final database and netlist, and the GDS |
| ``make scan-shift``, ``make check-final`` | scan shift simulation of the final netlist, and the targets that the signoff command does not measure |
| ``make bumps``, ``make views`` | bump feed points for the IR check, and the hand-off views (LEF, Liberty by corner, netlist, SDC, SPEF, GDS) |
| ``make signoff`` | everything to GDS, then the whole sign-off run and the project's own scripts (scan shift, four-state reset, final checks); the first run, with no ``runs/signoff.csv``, records its figures there |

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
| ``scripts/`` | CI steps, floorplan and final checks, bump feed points, sign-off script, layout picture |
| ``signoff/`` | sign-off configuration, the specification's limits, open items |
| ``doc/`` | specification, interface, review table, integration notes |
| ``runs/`` | run table and records |
