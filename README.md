# Dagupan-DIR

Dagupan-DIR is the coherence directory slice of a 16-host CXL memory accelerator. It takes coherent requests on
four request ports, looks each one up in an eight-bank directory held in 16 SRAM macros, answers on four response
ports, sends back-invalidate snoops, keeps the in-memory directory bits of lines that leave the directory over a
credit-based link to the memory controller, and has AHB-Lite registers. A 576-bit bus of the memory controller
crosses it with one register stage. The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Placed design, run place-8](runs/place.png)

Macros in grey, banks in blue, the pending table in red, the spine lanes in pink, crossbar and snoop generator in
orange, ports in green, registers in purple and the passing bus in brown.

## Targets and results

Figures are from commit b005b51 (RTL, bench and flow), runs place-8 and the bench runs of that commit. Timing is
at placement, at the slow corner with ideal clocks and estimated parasitics, so it is not a sign-off figure. The
SRAM macros have only a typical view, so every figure that includes them is an estimate.

| target | limit | result | status |
|---|---|---|---|
| sustained lookups per cycle, workload run | at least 2.0 | 2.121 | met |
| hit latency, every bank | at most 8 cycles | 6 | met |
| hit latency spread between banks and edges | 0 | 0 | met |
| passing bus latency | exactly 1 cycle | 1 | met |
| outline | 1.25 : 1 at 50% starting utilization | die 263.25 x 210.60 um, 0.50 at the start | met, not frozen |
| setup slack at placement, func | no worse than -50 ps | -24.96 ps (TNS -325 ps) | met |
| setup slack at placement, shift | met | +141.88 ps | met |
| hold slack at placement, ideal clocks | met | +33.62 ps | met |
| SLVT share | at most 25% | 1.7% | met |
| routing layers | signals M1 to M7, M8 and M9 power only | set in the flow, not routed yet | open |
| static IR drop | within 3% per rail | not run | open |
| cell count | about 50,000 | 75,637 at ``PT_ENTRIES`` = 8, the smallest accepted | over |
| sign-off | SIGNOFF PASS | only lock, design, bench and mutants run | open |

## Status

Closed:

* the specification (``doc/plan.rst``), interface (``doc/interface.rst``), review table
  (``doc/design_review.rst``) and integration notes (``doc/integration.rst``);
* the two Murphi models, which pass (``make model``, outside CI);
* the full RTL at full size, with a self-checking bench of eight runs that all pass, and mutants run in CI;
* a four-state reset simulation in Icarus (``make xcheck``);
* constraints for the functional and shift modes, and the flow through placement on the designed floorplan with
  checks of constraints, macros and supplies in every stage, the floorplan check and the sign-off early run.

Open:

* scan stitching, clock tree, routing, GDS, the power grid's IR drop and the whole sign-off run;
* the cell count, which is about 50% above the plan's estimate even at the smallest table (see
  ``runs/cell_count.rst``);
* coverage, which is measured from RTL freeze on;
* six surviving mutants (four of the 30 over all modules, two of the 20 in control logic), which the bars allow
  but which are listed with their reasons in ``runs/mutants.rst``;
* gate-level simulation from random macro contents, which comes with the full sign-off run.

The design is not signed off.

## Building and testing

The test command is ``make ci``, which ``.ci/run`` calls on a clean checkout. It lints the RTL, runs
``signoff run signoff/dagupan_dir.toml --only lock,design,bench,mutants``, the four-state reset simulation, the flow
through placement, ``signoff run --early`` on the placed database and the floorplan check. On a clean checkout at
810cda5 it took 958 s, and its placed timing and cell count matched run place-8 exactly.

| target | what it does |
|---|---|
| ``make lint`` | Verilator lint of the RTL |
| ``make bench`` | sign-off's bench check: the eight bench runs on the RTL |
| ``make mutants`` | the bench check and mutants |
| ``make xcheck`` | four-state reset simulation in Icarus Verilog |
| ``make model`` | the Murphi message and pipeline models (rumur) |
| ``make synth``, ``make place`` | synthesis, then floorplan, macros, pins, power grid, scan flops and placement |
| ``make early``, ``make check-floorplan`` | sign-off's early checks and the floorplan check on the placed database |
| ``make congestion``, ``make picture`` | global route for congestion, and the layout picture |

Tools: the ``signoff`` command (the project's sign-off, which it needs and does not contain), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its SystemVerilog front end, Verilator, Icarus Verilog,
KLayout with its Python module (``$PYTHON_EXE``), and rumur from Debian's packages for the models.

## Layout of the repository

| folder | contents |
|---|---|
| ``rtl/`` | SystemVerilog, one module per file |
| ``tb/`` | the top-level bench and its SRAM and clock-gate models |
| ``tests/`` | the four-state reset simulation and the lint configuration |
| ``model/`` | Murphi models and the reference model used by the bench |
| ``constraints/`` | one SDC for each mode |
| ``flow/`` | synthesis settings and our own OpenROAD stages |
| ``scripts/`` | CI steps, floorplan check, layout picture |
| ``signoff/`` | sign-off configuration, the specification's limits, open items |
| ``doc/`` | specification, interface, review table, integration notes |
| ``runs/`` | run table and records |
