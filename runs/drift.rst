Timing drift between global route and extraction
================================================

Runs clean-11 and clean-12 both left global route with setup at +5.01 ps (SS, func) and hold at +4.03 ps (FF, test
inputs free), and both read far worse on the extraction of the routed database: setup -45.94 and -39.58 ps, hold
-10.27 and -10.95 ps. The ECO stages mended it, but they are meant for the last few picoseconds. Run drift-13 timed
both views of both runs endpoint by endpoint and split each endpoint's change into launch clock, data path,
capture clock and check, by path class. The global-route view is ``5_1_grt.odb`` with the global-route parasitic
estimate, the routed view ``5_3_fill.odb`` with its extraction (``5_4_eco_before.spef``), and both read the plain
functional SDC. Scripts and tables are kept with the run outside the repository. Figures are clean-11's; clean-12
agrees within about 1 ps unless both are given.

Clock tree
----------

Once routed, the core clock arrives earlier at every one of its 12,802 sinks: by 42.7 ps at SS (standard deviation
3.4 ps) and by 22.9 ps at FF (2.1 ps). The estimate puts too much capacitance on the clock nets:

.. list-table::
   :header-rows: 1

   * - clock nets
     - routed over estimated capacitance, median
   * - root (levels 0 and 1)
     - 0.51 to 0.58
   * - short trunk nets between gates and leaf buffers
     - 0.60 to 0.73
   * - leaf nets
     - 0.78 to 0.92

The routed capacitance per micron matches the platform's layer figures, so the estimated wire is probably too long;
its length was not measured. The shift is common to launch and capture and mostly cancels, but the units' clocks
move apart by up to 6 ps at FF, and the 16 SRAM clock pins move 5.4 ps less than the registers.

Hold
----

Endpoints under 30 ps of hold at FF in either view, by class:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - mean drift, ps
     - p0.5, ps (clean-11 / clean-12)
     - worst, ps
     - routed below 0
     - cause of the tail
   * - SI, launched in the same unit
     - 11,762
     - -0.43
     - -3.4 / -3.8
     - -11.6
     - 0
     - data path
   * - D, launched in the same unit
     - 2,323
     - -0.08
     - -7.1 / -7.4
     - -9.2
     - 1 / 0
     - data path, then skew
   * - SI, launched in another unit
     - 387
     - -0.76
     - -8.3 / -9.6
     - -16.3 / -17.0
     - 2 / 2
     - data path
   * - D, from an input port
     - 99
     - +1.1
     - -17.0 / -16.0
     - -17.4
     - 0
     - data path
   * - SRAM input
     - 5
     - -8.4
     - -9.4
     - -9.4
     - 0
     - capture clock

The worst endpoint, a scan link from ``u_bank5`` (``write_sharer_words[1]``) to a ``slot_word`` flop of spine lane
2, went from +6.04 to -10.27 ps. Of the -16.3 ps, -9.1 ps is a long scan link that routes faster than estimated
and -3.9 ps is skew, since the bank's clock moved 3.9 ps more than the lane's. The input ports already carry an
18 ps margin in the repairs, which covers their class.

Setup
-----

The setup drift is a one-sided bias on the paths that leave the spine, not scatter. The clock part cancels except
for about 2 ps of common-path credit. All endpoints with the same startpoint in both views:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - data path change, ps
     - mean drift, ps
     - p5, ps
   * - spine to banks
     - 382
     - +31.9
     - -36.4
     - -59.9
   * - spine to lanes
     - 266
     - +31.5
     - -34.6
     - -55.8
   * - spine to ingress
     - 336
     - +17.7
     - -21.4
     - -33.3
   * - banks to spine
     - 154
     - -11.3
     - +15.2
     - +0.1
   * - banks to lanes
     - 60
     - -19.2
     - +24.5
     - +12.0

Of the 300 worst routed endpoints, 160 run from the spine to the banks, 93 to the ingress units and 28 to the lanes.
On the 234 of them whose path keeps its pins, the data path slows by 33.7 ps, 22.6 ps in wires and 11.1 ps in
cells. Fifteen nets give 23 ps of it. The first is ``u_spine/u_xbar/net16584``, a 91.5 um select net from
``u_spine/u_table/offer_bank[0]`` through a BUFx5, on 157 of the 300 paths, whose capacitance grows from 19.3 to
24.4 fF. Next come the crossbar's OR3x1 nets of 56 to 78 um (24 to 33% more capacitance) and select buffers whose
resistance grows by 18 to 38%. Over all 2,284 signal nets longer than 50 um the estimate is unbiased (capacitance
median 1.01), but the crossbar's long nets read 5% high in both capacitance and resistance, and those on the 300
worst paths 11% high in capacitance.

Fix
---

The repairs before detailed routing now give these classes their own margins, each set from the measured drift,
as clock uncertainty on the capturing register's clock pin (which replaces the clock's own, so the SDC's figure is
added):

.. list-table::
   :header-rows: 1

   * - class
     - margin
     - basis
     - endpoints under it at global route (clean-11)
   * - setup, every register and macro reached from a register of the spine
     - 55 ps (5 + 50)
     - close to the p5 of the spine-to-bank drift (-59.9 ps), and a routed worst of -11 and -8 ps in the model below
     - about 290 of the 300 worst
   * - hold, register capturing a scan link between units
     - 17 ps
     - worst drift of the class, -17.0 ps
     - 112
   * - hold, register with a D pin under 8 ps
     - 8 ps
     - p0.5 of the D class, -7.4 ps
     - 85
   * - hold, every other register
     - 4 ps, as before
     - p0.5 of the SI class, -3.8 ps
     - 

The setup margin is applied in the stitch stage's setup repair as well, where the repair is cheaper, and in both
rounds of the global-route stage. The hold margins are applied in both hold repairs of the global-route stage, and
the registers with a D pin under 8 ps are found again in each round. Hold repair itself runs with the setup margins
cleared, since it keeps 20 ps of setup slack on the paths that it delays. A model that moves each of the 300 worst
endpoints to its margin at global route and then adds its measured drift gives a routed worst setup of -11 ps
(clean-11) and -8 ps (clean-12) for a 50 ps margin, against -25 and -18 ps for 40 ps. This is an estimate: the
repair may not reach the margin, and rebuffering the select nets changes their drift.

Not done: the clock nets' estimate was not corrected at its cause (the routed clock would have to be timed before
detailed routing), and the crossbar's select nets were not given upper layers or wider spacing. Fabric-clock paths
were not split into clock and data parts.

Trial before routing
--------------------

Run spares-13 took HEAD's flow with the spare cells and these margins from clean-11's scan database through global
route at 4 threads, and the release run rel-13 reached the same figures from an empty build folder at 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - clean-11
     - spares-13 and rel-13
   * - stitch stage: setup at its end, placement parasitics
     - +20.08 ps
     - +20.14 ps
   * - stitch stage: time at 8 threads
     - 597 s
     - 1,117 s (rel-13)
   * - registers given the spine setup margin, stitch and global-route rounds
     - 
     - 1,236, then 125 and 2
   * - scan links given 17 ps, registers given 8 ps
     - 
     - 398, and 163 then 1
   * - global route: setup and hold at its end (hold with the port margin)
     - +5.01 and -5.58 ps
     - +5.19 and +4.01 ps
   * - hold buffers: stitch, global route
     - 1,448 and 453 (1,901)
     - 1,151 and 1,080 (2,231)

The stitch stage's setup repair took the paths that leave the spine to within 9 ps of the 55 ps margin, so only
125 registers were still under it at global route. The hold margins cost 627 more hold buffers at global route
than clean-11 took, and the total of 2,231 misses the target of 2,000. Much of the excess is likely on D pins, since
the margin is given at the clock pin and so also applies to the D pins of the 398 registers that capture a scan
link between units; this was not measured.

Result after routing
--------------------

Release run rel-13 read these at the flow's own extraction of the routed and filled database, before the ECO
stages:

.. list-table::
   :header-rows: 1

   * - figure
     - clean-11
     - clean-12
     - rel-13
     - target
   * - setup at SS, func
     - -45.94 ps
     - -39.58 ps
     - -0.99 ps (TNS -1.0 ps)
     - within 10 ps of zero
   * - hold at FF, test inputs free
     - -10.27 ps
     - -10.95 ps
     - -2.97 ps
     - at least 0
   * - data pins over the 320 ps slew limit
     - 49
     - 27
     - 12, worst 333.4 ps
     - none, and 10% under the limit

The setup target is met. The swap ECO then took setup to +6.84 ps with 9 swaps, and its slew round gave the 12
hold delay cells over the limit (HB4xp67, 326 to 333 ps) the SLVT flavour.

The hold target is missed by 2.97 ps. The four endpoints under 1 ps are D pins inside ``u_bank3``
(``read_port[0]`` to ``update_port[0]``, ``read_host[3]`` and ``[2]`` to ``update_host[3]`` and ``[2]``,
``read_summary[1]`` to ``update_summary[1]``). At global route they read 10.2 to 11.6 ps, above the 8 ps margin of
their class, and they lost 13.3 ps once routed, more than the worst D-pin drift of clean-11 and clean-12 (9.3 ps).
The scan links between units, the class that failed before, kept at least 1.68 ps. The hold ECO's four threshold
swaps of the launching flops gave +1.56 ps. A margin for the D class set from the worst drift of three runs (14 ps)
would be the next step, with its cost in hold buffers measured against the target of 2,000.

Detailed routing took 6,847 s (1 h 54 min) at 8 threads with 0 violations, 862,318 um of wire and a peak of
37.2 GB, against 7,246 s for clean-12 on an idle machine, so the spare cells and the extra hold buffers did not add
to it. Nothing else ran on the machine during it.
