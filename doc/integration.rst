Dagupan-DIR integration notes
=============================

Dagupan-DIR is delivered as one hard block, ``dagupan_dir``, signed off flat. It sits between the transaction
layer on the west, the memory controller on the east and the passing bus, which enters at the north edge and
leaves at the south. Ports and the behaviour seen at them are given in *Dagupan-DIR interface*, and the function,
floorplan and clocking in *Dagupan-DIR specification*.

Every figure below names the run it comes from. Run rel-13 is the run of release 1.3, and its database gives the
pins, clocks, views, timing, power and IR drop below. It is a ``make signoff NUM_CORES=8`` at commit 7b9a25c in a
clean clone with an empty build folder, an empty HOME and sign-off's lock check running, so every stage was run and
none was copied from an earlier run. That sign-off failed only its ``rebuilt`` check, on the views committed before
the run. Once rel-13's own views had been committed (commit 7e4a302, which changes no input of a stage and is
release 1.3), ``make signoff NUM_CORES=8`` was run again in the same clone and rebuilt nothing. It ended with
SIGNOFF PASS, hold at the fast corner included (see `Open items`_). The SS timing model of rel-13 has been compared
with the flat block, and one point of that comparison is open. The model's earliest clock-to-output is later than
the block's, because the model writer keeps only the latest path to each output, and this makes the parent's hold
check on the block's outputs optimistic. The SRAM macros have a typical view only, so figures marked *estimate*
rest on that view (see `Estimates`_).

Run rel-14, the release run of 1.4 (``make signoff NUM_CORES=8`` at commit 18a479b, set up as rel-13 was), rebuilt
release 1.3's database equal to rel-13's: its views and netlist byte for byte, its GDS apart from the dates. The
figures of rel-13 below therefore hold for it too. Section `Halt-on-error revision (release 1.4)`_ gives what
release 1.4 changes for the parent.

Run rel20-d is main's layout for release 2.0, at 1.0 GHz: main's flow from synthesis, which gives run rel20-b's
layout with one clock buffer added by the flow's clock ECO stage. Its views equal byte for byte those of run
rel20-c, the first run of that stage, which ``views/`` holds, and its abstract and pin order files are those of
releases 1.3 and 1.4. It is not signed off: its sign-off at 1.0 GHz ends SIGNOFF OPEN (27 passed) on the workload run and the two
items that it stops, all in the pending list. Section `Release 2.0 layout (run rel20-d)`_ gives what changes for
the parent. The other sections keep rel-13's figures unless they name rel20-b or rel20-d.

Clocks
------

Each clock has its own tree inside the block, built from its pin. The parent balances its own registers against
the block's registers, not against the block's pins, so it must reach each clock pin earlier by the block's
insertion delay. The timing models carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pins, and every setup, hold and clock-to-output arc of the models counts
from the pin.

.. list-table:: Clock pins (run rel-13)
   :header-rows: 1

   * - pin
     - period
     - pin, edge and layer
     - capacitance at SS
   * - ``core_clk``
     - 1.0 ns
     - south edge, M5, centre 3.276 um from the west corner
     - 3.16 fF
   * - ``fabric_clk``
     - 2.5 ns, asynchronous to ``core_clk``
     - south edge, M5, centre 3.516 um from the west corner
     - 6.09 fF

The table below gives the insertion delay from the clock pin, rising edge, as the timing models give it. These
figures carry no derate and no driver, since the parent adds both. The mean arrival is the reference of the port
budgets in the block's constraints. Sign-off counts it from the clock source, through the ``BUFx2`` driver that the
limits give every port and with the 5% derates.

.. list-table:: Insertion delay in ps (run rel-13)
   :header-rows: 1

   * - clock
     - corner
     - earliest, pin to register or macro
     - latest, pin to register
     - mean arrival at the registers, sign-off
   * - ``core_clk``
     - SS
     - 211.7 (estimate)
     - 407.1
     - 375.2
   * - ``core_clk``
     - TT
     - 162.3 (estimate)
     - 318.9
     - 287.0
   * - ``core_clk``
     - FF
     - 135.2 (estimate)
     - 279.8
     - 240.9
   * - ``fabric_clk``
     - SS
     - 46.3
     - 59.1
     - 80.7
   * - ``fabric_clk``
     - TT
     - 37.7
     - 49.7
     - 60.9
   * - ``fabric_clk``
     - FF
     - 33.6
     - 45.5
     - 51.2

At every corner the earliest ``core_clk`` arrival is at an SRAM clock pin, since each macro is clocked ahead of the
flops that drive its pins (*Dagupan-DIR specification*, section *Clock trees*). At SS in run rel-13 the earliest
is the sharer macro of bank 7, which also has the largest lead.

The lead of a macro is the mean clock latency of the flops that drive its inputs, taken as the capture clock of
their setup paths, less the late arrival at its clock pin. The table gives rel-13's leads at SS on the sign-off
extraction, measured as the run record *Clock trees, SRAM clocks and scan order* describes. They spread from 54.4 to
78.2 ps, and 11 of the 16 are inside the specification's window of 50 to 70 ps. The five outside it lead by more
than 70 ps, and sign-off found no setup or hold miss at any macro pin. The leads end at the macros' clock pins, so
they are estimates.

.. list-table:: SRAM clock lead in ps, SS, routed (run rel-13, estimates)
   :header-rows: 1

   * - bank
     - tag macro
     - sharer macro
   * - 0
     - 60.2
     - 72.2
   * - 1
     - 59.5
     - 70.7
   * - 2
     - 67.2
     - 54.4
   * - 3
     - 67.9
     - 72.0
   * - 4
     - 71.0
     - 68.0
   * - 5
     - 58.9
     - 62.9
   * - 6
     - 59.8
     - 68.3
   * - 7
     - 58.3
     - 78.2

Port budgets
------------

The block's constraints give every port an input or output delay from the mean clock arrival at the block's
registers (the last column above). In run rel-13 the block meets these budgets in both modes at every corner.
The least input slack is 39.9 ps of setup at SS (from ``req3_valid``) and 11.0 ps of hold at FF (from
``pass_in[328]``). Every port register is clocked within 39.4 ps of the mean arrival (``core_clk`` at FF, against a
limit of 50 ps).

.. list-table:: Port budgets, counted from the mean clock arrival at the block's registers
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - input delay, max and min
     - output delay, max and min
   * - request, response, snoop
     - ``req*``, ``rsp*``, ``snp_*``
     - west
     - ``core_clk``
     - 450 ps, 0
     - 450 ps, 0
   * - memory controller link
     - ``mc_*``
     - east
     - ``core_clk``
     - 500 ps, 0
     - 500 ps, 0
   * - passing bus
     - ``pass_in``, ``pass_out``
     - north in, south out
     - ``core_clk``
     - 400 ps, 0
     - 400 ps, 0
   * - AHB-Lite
     - ``ahb_*``
     - south, west end
     - ``fabric_clk``
     - 1.0 ns, 0
     - 1.0 ns, 0
   * - scan
     - ``scan_in``, ``scan_out``
     - south, west end
     - ``core_clk``, ``fabric_clk`` for bit 16
     - 400 ps, 0 (bit 16: 1.0 ns, 0)
     - 400 ps, 0 (bit 16: 1.0 ns, 0)

These are the functional mode's budgets, and both speed grades keep them, since the neighbours' delays do not
scale with the block's clock. In the shift mode every port gets 40% of the 10 ns shift period.

Each neighbour must therefore meet the mirror of its budget. Data into the block must be stable at the pin no
later than the input delay after the block's mean register clock, and must not change before that clock (min 0).
An output of the block is valid no later than one period less the output delay after the block's mean register
clock, so the neighbour's wire and setup must fit in the output delay, and the neighbour may ask for no hold beyond
the block's clock. In run rel-13 the outputs meet the zero hold budget with at least 96.5 ps of slack at SS
(``mc_req_data[13]``) and 46.2 ps at FF (``mc_req_data[0]``). The least output setup slack at SS is 241.7 ps at the
functional ports (``rsp3_data[23]``) and 116.5 ps at the scan outputs (``scan_out[15]``, in the functional mode).

Resets
------

.. list-table:: Reset pins
   :header-rows: 1

   * - pin
     - clock
     - minimum low time
     - pin, edge and layer
   * - ``core_rst_n``
     - ``core_clk``
     - 32 ``core_clk`` cycles
     - south edge, M7, centre 3.408 um from the west corner
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 16 ``fabric_clk`` cycles (40 ns)
     - south edge, M7, centre 3.664 um from the west corner

Both resets are asserted low and may be asserted and released at any time, asynchronously. Each must stay low for
its minimum length with both clocks running. The transaction layer and the memory controller's end of the link
must be reset together with ``core_rst_n``, because the block drops its link credits and every open request at a
core reset. *Dagupan-DIR interface*, section *Order and collisions*, gives the outcome of an AHB-Lite transfer
offered in or just after a fabric reset. After a core reset the request ports stay not ready for
the 256 cycles of the clearing walk. Software should then set the *hosts clean* bit of ``CONTROL`` only when it knows that no host cache holds a line of this
slice. Until then every line whose memory summary reads none is answered as owned, which is safe but sends extra
snoops.

Rules for the neighbours
------------------------

The transaction layer must take responses on each response port without waiting for progress on any other port or
on the snoop port. It must complete a request towards its host only after the snoops that the request caused and
the earlier requests of the same line have completed, and deliver a snoop of a line to a host only after that
host's earlier response on the line. The memory controller must answer every request, in any order, and return
one credit for each request that it takes from its 8-entry input buffer.

Pin order
---------

Every signal pin is a rectangle that touches the die edge. The pin order files list the pins of each edge that
faces a neighbour, in order from the edge's south-west end, with each pin's layer, the offset of its centre from
that end and its width along the edge. Pins of one interface are in bit order, and each edge's pins are spread
evenly over their span with every pin on a track of its layer.

.. list-table:: Pins facing the neighbours (run rel-13)
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span from the south-west end
     - pitch
   * - west
     - 418
     - M4
     - 1.260 to 209.340 um
     - 0.480 to 0.528 um, mean 0.499 um
   * - east
     - 59
     - M4
     - 99.756 to 110.892 um
     - 0.144 to 0.240 um, mean 0.192 um
   * - north
     - 576
     - M5 and M7 in turn
     - 157.596 to 250.448 um
     - 0.108 to 0.212 um, mean 0.161 um
   * - south (``pass_out`` only)
     - 576
     - M5 and M7 in turn
     - 157.596 to 250.448 um
     - 0.108 to 0.212 um, mean 0.161 um

On the west edge, from the north end down, the ports come in the order request 0, response 0, request 1,
response 1, snoop, request 2, response 2, request 3, response 3. Within a port the valid pin comes first, then the
ready pin, then the data bits from bit 0, so the last pin at the south end is ``rsp3_data[23]``. On the east edge
the link is centred on the middle band. From the north end down it has ``mc_req_valid``,
``mc_req_data[0]`` to ``[47]``, ``mc_req_credit``, ``mc_rsp_valid`` and ``mc_rsp_data[0]`` to ``[7]``.

The passing bus lies over bank columns 2 and 3, with bit 0 at the west end. Even bits are on M5 and odd bits on M7,
so pins of one layer stand about 0.32 um apart. Each ``pass_out[i]`` has the same offset and layer as its
``pass_in[i]`` (576 of 576 in run rel-13), so the bus can cross the block straight, and the memory controller and
the host link can use one bit order.

The clocks, resets, AHB-Lite and scan pins sit on the south edge between 3.2 and 20.2 um from the west corner,
under the west strip. They face the parent, not a neighbour, and have no pin order file. Their places are in the
abstract.

Test
----

Scan is full and uses the scan flop ``SDFH``, whose only output is inverted, so every stage of a chain inverts.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - length
     - ports
   * - 0 to 14
     - ``core_clk``
     - 799
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``core_clk``
     - 800
     - ``scan_in[15]``, ``scan_out[15]``
   * - 16
     - ``fabric_clk``
     - 95
     - ``scan_in[16]``, ``scan_out[16]``

The tester sees ``scan_out[i]`` as ``scan_in[i]`` from L cycles before, where L is the chain's length: inverted on
chains 0 to 14 and 16, whose lengths are odd, and not inverted on chain 15. These are the chains of runs rel20-b and rel20-d;
release 1.3 had 16 core chains of 799 and a fabric chain of 95, and release 1.4 spliced its halt flop into chain 8. Shift runs with both clocks at 10 ns, with ``scan_en`` and ``scan_mode`` high. With ``scan_mode`` high the
reset pins drive the logic directly and must be held inactive while shifting. Both ``scan_en`` and ``scan_mode``
must be held low in functional use. The shift-mode constraints are delivered with the views. They hold
``fabric_rst_n`` high, since in scan mode the synchronized reset follows it into ``ahb_hreadyout``, and bound ``core_rst_n`` at
one core period. In run rel20-d the chains are connected in the routed database, and the scan shift simulation of
the final netlist passes on all 17.

Power
-----

The block has one ``VDD`` and one ``VSS`` net. Its supply pins are its M9 straps, 1.6 um wide and running north to
south from 2.151 to 208.449 um in run rel-13. ``VSS`` has 33 straps from 2.9 um to 258.9 um (west edges of the
straps) and ``VDD`` 32 straps from 6.9 to 254.9 um, each rail on an 8 um pitch, so the rails alternate every 4 um.
The parent feeds them from bumps with 16 um pads, 20 for each rail, in a staggered array centred on the die
(*Dagupan-DIR specification*, section *Power grid*). ``make bumps`` writes the feed points, which are the four
points under each pad where the bump's own M9 straps cross its M8 straps.

.. list-table:: Static IR drop, run rel-13, at 132.0 mW (estimate)
   :header-rows: 1

   * - rail
     - limit
     - measured
     - worst place
   * - ``VDD``
     - 3%
     - 1.53% (10.7 mV)
     - sharer macro of bank 3
   * - ``VSS``
     - 3%
     - 1.80% (12.6 mV)
     - a ``core_clk`` register-tree buffer in the west strip

The specification's 3% per rail counts from the bump feed points down to the cells, and the block is signed off
against the whole of it. The drop of the package and of the parent's bumps adds to the block's own, so the
parent's share is what the block leaves: 1.47% on ``VDD`` and 1.20% on ``VSS`` at these figures. The power is that
of the testbench's workload run at TT in the functional mode. Note that the power, and so the drop, rests on the
typical SRAM view.

Routing over the block
----------------------

The block routes signals on M2 to M7 and its clock trees on M4 to M7, and M8 and M9 carry its supply straps. The
abstract obstructs M1 to M8 over the whole block, so the parent routes no signal over it. On M9 the parent may only
land its supply on the block's ``VDD`` and ``VSS`` pins from the bump layer above. The passing bus crosses the
block through its own pins and register row.

Spare cells
-----------

The block carries 840 spare cells for later metal-only changes, in 70 clusters of twelve spread over its core
(*Dagupan-DIR specification*, section *Spare cells*). They lie wholly inside the block and use none of its pins, so
they leave the pins, the abstract and the pin order files as they were. Every spare input but the flop clocks is
tied low, so the spares lie on no timed path. The spare flops are clocked by ``core_clk`` like any other register
and are left out of the scan chains. The release commits the list of spare cells, with master, place and orientation
(``views/spare_cells.txt``), and a digest of the block's base layers (``views/base_layers.txt``). A later
metal-only change of the block is checked against that digest before it changes anything.

Views
-----

``make views`` writes every view from the final database into the build folder, each timing model and each SDC in an
OpenROAD session with only its own corner or mode loaded. The abstract, the three timing models, the pin order
files, the base-layer digest and the spare-cell list are generated files, committed in ``views/`` so that the chip
team can start without a build. Their first line names the command that writes them. ``make update-views`` rebuilds
them from the final database and copies them into ``views/``, and the sign-off run compares the committed files with
the rebuilt ones. The other views are too large to commit and are built on demand.

.. list-table:: Views (run rel20-d)
   :header-rows: 1

   * - view
     - made by
     - size
     - committed
   * - GDS
     - KLayout, from the final DEF with the kit's cell layouts (the SRAMs are empty cells)
     - 137.4 MB
     - no
   * - netlist
     - ``write_verilog`` of the final database, without filler, decap and tap cells
     - 16.2 MB
     - no
   * - SPEF at SS, TT and FF
     - OpenRCX on the final database. ASAP7 has one set of extraction rules, so the three are the same file.
     - 154.7 MB each
     - no
   * - SDC of the functional and the shift mode
     - ``write_sdc`` after the block's constraints are read on the extracted design, as sign-off reads them
     - 0.86 MB (functional) and 0.75 MB (shift)
     - no
   * - LEF abstract
     - ``write_abstract_lef -bloat_occupied_layers``, with the M9 obstruction taken out so that the supply pins
       stay reachable
     - 0.27 MB
     - yes
   * - Liberty timing models at SS, TT and FF
     - ``write_timing_model``, one session for each corner, from the extracted design and the functional constraints
       without ``set_driving_cell``
     - 1.45 MB each
     - yes
   * - pin order of the west, east, north and south edges
     - ``scripts/pin_order.tcl`` on the final database
     - 3 to 27 kB
     - yes
   * - base-layer digest and spare-cell list
     - ``scripts/base_layers.tcl`` on the final database
     - 26 kB and 71 kB
     - yes

The abstract is checked as it is written. Every port must have exactly one pin on the edge that the flow settings
give it and on a layer from M4 to M7, at the place that the database has, the supply pins must be on M9 only, and
M1 to M8 must be obstructed. The committed views were written by run rel20-c, and run rel20-d, main's flow from
an empty build, wrote every one equal byte for byte; its sign-off's ``rebuilt`` check passed 10 of 10. Against releases 1.3 and 1.4 the three timing models, the base-layer digest and
the spare-cell list have changed, and the abstract and the pin order files are the same.

The timing models leave out what the parent supplies: the driver of every input, clock pins included, the port
delays, the output loads, the clock uncertainty and the derates. Each model has one delay table for each
clock-to-output arc, written from the latest arrival, and the parent's timer uses it for hold as well.

Timing model against the block
------------------------------

``make model-check`` times the SS model in a wrapper with propagated clocks and the flat block on the same
parasitics, one input and one output of each interface, the input and output with the least setup slack. Figures
are counted from the clock edge at the clock pin. Setup is the time before the edge by which data must arrive,
and hold the time after it for which data must stay. The flat block is timed with the block's functional
constraints without the input drivers and without clock uncertainty, which the model also leaves to the parent.
The *flat* column keeps the sign-off derates (5% on cells and nets, 10% on the SRAMs), and the *no derate* column
takes them off.

The table below comes from run rel-13, on its final netlist and parasitics and on the SS model committed in
``views/``. Its routed database has the scan chains, so the scan interface is compared as well, in the functional
mode. The earliest ``core_clk`` insertion ends at an SRAM clock pin, so that row is an estimate. The TT and FF
models have not been compared with the block. The check picks its ports by their setup slack, so the ports that
it compares can change from one release to the next.

.. list-table:: SS model against the flat block, in ps (run rel-13)
   :header-rows: 1

   * - interface
     - port
     - figure
     - model
     - flat
     - no derate
     - model less flat
   * - request
     - ``req3_valid``
     - setup
     - 45.9
     - 83.7
     - 45.9
     - -37.8
   * - request
     - ``req3_valid``
     - hold
     - 93.6
     - 127.9
     - 93.6
     - -34.3
   * - request
     - ``req0_ready``
     - clock to output, max
     - 578.9
     - 608.3
     - 579.3
     - -29.4
   * - request
     - ``req0_ready``
     - clock to output, min
     - 576.6
     - 526.9
     - 554.6
     - 49.7
   * - response
     - ``rsp2_ready``
     - setup
     - 31.5
     - 67.2
     - 31.5
     - -35.7
   * - response
     - ``rsp2_ready``
     - hold
     - 153.9
     - 184.7
     - 153.9
     - -30.7
   * - response
     - ``rsp3_data[23]``
     - clock to output, max
     - 631.8
     - 663.8
     - 632.2
     - -32.0
   * - response
     - ``rsp3_data[23]``
     - clock to output, min
     - 625.4
     - 568.3
     - 598.2
     - 57.1
   * - snoop
     - ``snp_ready``
     - setup
     - 16.9
     - 51.4
     - 16.9
     - -34.5
   * - snoop
     - ``snp_ready``
     - hold
     - 181.0
     - 208.2
     - 181.0
     - -27.2
   * - snoop
     - ``snp_data[34]``
     - clock to output, max
     - 528.3
     - 555.5
     - 529.1
     - -27.2
   * - snoop
     - ``snp_data[34]``
     - clock to output, min
     - 526.9
     - 479.1
     - 504.3
     - 47.8
   * - memory link
     - ``mc_rsp_valid``
     - setup
     - -9.0
     - 24.1
     - -9.0
     - -33.1
   * - memory link
     - ``mc_rsp_valid``
     - hold
     - 185.6
     - 211.4
     - 185.6
     - -25.9
   * - memory link
     - ``mc_req_data[10]``
     - clock to output, max
     - 524.7
     - 551.3
     - 525.1
     - -26.6
   * - memory link
     - ``mc_req_data[10]``
     - clock to output, min
     - 519.3
     - 473.8
     - 498.8
     - 45.5
   * - passing bus
     - ``pass_in[30]``
     - setup
     - -3.3
     - 29.3
     - -3.3
     - -32.6
   * - passing bus
     - ``pass_in[30]``
     - hold
     - 53.6
     - 86.7
     - 53.6
     - -33.1
   * - passing bus
     - ``pass_out[263]``
     - clock to output, max
     - 595.8
     - 631.8
     - 601.7
     - -36.0
   * - passing bus
     - ``pass_out[263]``
     - clock to output, min
     - 578.5
     - 534.7
     - 562.9
     - 43.8
   * - AHB-Lite
     - ``ahb_haddr[10]``
     - setup
     - 238.9
     - 254.8
     - 238.9
     - -15.9
   * - AHB-Lite
     - ``ahb_haddr[10]``
     - hold
     - -156.0
     - -143.1
     - -156.0
     - -12.9
   * - AHB-Lite
     - ``ahb_hrdata[27]``
     - clock to output, max
     - 258.3
     - 271.5
     - 258.6
     - -13.2
   * - AHB-Lite
     - ``ahb_hrdata[27]``
     - clock to output, min
     - 257.6
     - 235.2
     - 247.6
     - 22.4
   * - scan
     - ``scan_in[0]``
     - setup
     - -21.0
     - 13.4
     - -21.0
     - -34.4
   * - scan
     - ``scan_in[0]``
     - hold
     - 97.4
     - 130.5
     - 97.4
     - -33.1
   * - scan
     - ``scan_out[15]``
     - clock to output, max
     - 798.5
     - 839.0
     - 799.0
     - -40.5
   * - scan
     - ``scan_out[15]``
     - clock to output, min
     - 797.4
     - 730.6
     - 769.0
     - 66.8
   * - clock
     - ``core_clk``
     - insertion, earliest
     - 211.7 (estimate)
     - 201.1 (estimate)
     - 211.7 (estimate)
     - 10.6 (estimate)
   * - clock
     - ``core_clk``
     - insertion, latest
     - 407.1
     - 427.4
     - 407.1
     - -20.4
   * - clock
     - ``fabric_clk``
     - insertion, earliest
     - 46.3
     - 44.0
     - 46.3
     - 2.3
   * - clock
     - ``fabric_clk``
     - insertion, latest
     - 59.1
     - 62.1
     - 59.1
     - -3.0

Without derates the model agrees with the flat block in everything but the earliest clock-to-output. Setup, hold and
clock insertion are equal within 0.1 ps, and the latest clock-to-output is within 0.5 ps at five of the seven
outputs. At ``snp_data[34]`` the model is 0.8 ps early and at ``pass_out[263]`` 5.9 ps early, for a reason that has
not been traced. With the sign-off derates, 25 of the 32 figures differ by more than 2% of the period (20 ps on
``core_clk``, 50 ps on ``fabric_clk``). The seven that stay within it are the four AHB-Lite figures, the earliest
``core_clk`` insertion and both ``fabric_clk`` insertions.

Most of the difference is the derate, which the model does not carry because ``write_timing_model`` sets every
derate aside. At the ``core_clk`` ports the flat block needs data 32.6 to 37.8 ps earlier and held 25.9 to 34.3 ps
longer, and its latest clock-to-output is 26.6 to 40.5 ps later. At the AHB-Lite ports on ``fabric_clk`` these
differences are 15.9, 12.9 and 13.2 ps. The flat block's clock-to-output and insertion figures are its no-derate
figures scaled by 1.05 for the latest and 0.95 for the earliest, within 0.1 ps. A parent that applies its own 5%
late derate to the model's clock-to-output arcs therefore comes within 0.8 ps of the flat figure, except at
``pass_out[263]``, where it is 6.2 ps short. A cell delay derate does not reach the model's setup and hold arcs,
which are timing checks, so the parent must add the input margins below itself. The insertion figures serve to
balance the parent's tree, which must itself allow for the flat block's latest ``core_clk`` insertion coming
20.4 ps later than the model's and its earliest 10.6 ps earlier (an estimate).

The earliest clock-to-output does not follow the derate, and this is an open point for the integrator. At every
output the model's earliest clock-to-output is later than the flat block's, by 22.4 to 66.8 ps with the sign-off
derates and by 10.0 to 28.4 ps even without them. With the parent's 5% early derate on the model's arcs it is
still 9.5 to 26.9 ps late.

.. list-table:: Earliest clock-to-output of the SS model against the flat block, in ps (run rel-13)
   :header-rows: 1

   * - port
     - model
     - flat, no derate
     - model less flat, no derate
     - model with a 5% early derate, less flat with derates
   * - ``req0_ready``
     - 576.6
     - 554.6
     - 22.0
     - 20.9
   * - ``rsp3_data[23]``
     - 625.4
     - 598.2
     - 27.2
     - 25.8
   * - ``snp_data[34]``
     - 526.9
     - 504.3
     - 22.6
     - 21.5
   * - ``mc_req_data[10]``
     - 519.3
     - 498.8
     - 20.5
     - 19.5
   * - ``pass_out[263]``
     - 578.5
     - 562.9
     - 15.6
     - 14.9
   * - ``ahb_hrdata[27]``
     - 257.6
     - 247.6
     - 10.0
     - 9.5
   * - ``scan_out[15]``
     - 797.4
     - 769.0
     - 28.4
     - 26.9

On the model, then, a block output appears to change later than it does, and the parent's hold check on that
output is optimistic by these amounts. The parent must time hold on the block's outputs flat, from the netlist and
SPEF, or take the model's earliest clock-to-output as earlier by the output hold margin in the table below. At TT
and FF, where the models have not been compared, hold on the outputs must be timed flat. A neighbour that keeps
within the zero hold budget of `Port budgets`_ is covered in any case, because sign-off checks that budget on the
flat block.

The cause is in the model writer. In the OpenSTA source of ``write_timing_model`` (``MakeTimingModel``, its
function ``findClkedOutputPaths``), the arrivals of every path at an output are merged into one figure for each
output edge at the model's own analysis point, the latest, and that figure becomes the output's one delay table for
the edge. The model's earliest clock-to-output is therefore the lesser of its rising and falling tables for the
latest path: at ``req0_ready`` its latest and earliest figures differ by 2.3 ps, the block's by 24.7 ps, because the
block's earliest path is a shorter one. A Liberty arc has no separate table for the earliest path, so no setting of
the writer mends this; a parent that needs the output hold checks from the model takes the margins below.

The margins below cover the differences above at SS. Each is the largest difference of its group, rounded up to
5 ps. An input margin is added to the model's setup or hold requirement. An output margin makes the model's latest
clock-to-output later, or its earliest earlier. The margins rest on the one input and one output of each interface
that the check times, and the other ports have not been compared.

.. list-table:: Margins for timing the parent on the SS model, in ps (run rel-13)
   :header-rows: 1

   * - check at the parent
     - ports
     - largest model less flat (port)
     - margin, model without derate
     - margin, model with the parent's 5% derate
   * - input setup
     - ``core_clk`` inputs
     - -37.8 (``req3_valid``)
     - 40
     - 40
   * - input setup
     - ``fabric_clk`` inputs
     - -15.9 (``ahb_haddr[10]``)
     - 20
     - 20
   * - input hold
     - ``core_clk`` inputs
     - -34.3 (``req3_valid``)
     - 35
     - 35
   * - input hold
     - ``fabric_clk`` inputs
     - -12.9 (``ahb_haddr[10]``)
     - 15
     - 15
   * - latest clock-to-output
     - ``core_clk`` outputs
     - -40.5 (``scan_out[15]``)
     - 45
     - 10
   * - latest clock-to-output
     - ``fabric_clk`` outputs
     - -13.2 (``ahb_hrdata[27]``)
     - 15
     - 5
   * - earliest clock-to-output, output hold
     - ``core_clk`` outputs except ``scan_out``
     - 57.1 (``rsp3_data[23]``)
     - 60
     - 30
   * - earliest clock-to-output, output hold
     - ``scan_out`` on ``core_clk``
     - 66.8 (``scan_out[15]``)
     - 70
     - 30
   * - earliest clock-to-output, output hold
     - ``fabric_clk`` outputs
     - 22.4 (``ahb_hrdata[27]``)
     - 25
     - 10

Note that with ideal clocks OpenSTA takes the model's clock tree path off each of its arcs, as if the parent's
tree already balanced the block's registers, so figures read on the model before the parent's clock tree is built
are early by the insertion delay.

Halt-on-error revision (release 1.4)
------------------------------------

Release 1.4 adds halt on error to release 1.3 as a metal-only ECO on its routed database (run record *Halt on error
ECO*). The figures here are from run rel-14, the straight release run, which rebuilt release 1.3's database (equal
to run rel-13's), signed it off, and then made the ECO and signed it off with the ECO's own configuration: SIGNOFF
PASS for both. Release 1.4 is what the block hands off. Its views are in ``eco/views`` at commit 18a479b, and
``views/`` keeps release 1.3's for a parent that stays on 1.3. The ECO made in run eco-14 on rel-13's database gave
the same figures.

What changes for the parent:

* **Register map.** ``CONTROL`` bit 2 (RW, reset 0) is halt on error, reserved in release 1.3. With it set, a lookup
  that sees a parity error and a memory response with the error bit or with no open operation each clear
  ``CONTROL`` bit 0 at the edge at which their counter takes them, and the request ports stop taking requests
  until software sets bit 0 again (*Dagupan-DIR interface*, sections *Registers*, *Halt on error* and *Order and
  collisions*). With bit 2 clear the block behaves as release 1.3.
* **ID.** ``ID`` reads 0x44495231 (release 1.3: 0x44495230).
* **Scan.** The halt bit is spare flop ``spare_66_flop``, spliced into chain 8 between ``u_bank5/side_summary[1]``
  and ``u_bank5/side_set[5]`` with spare buffer ``spare_66_buf`` ahead of its scan input. Chain 8 has 800 flops
  and 800 inverting stages, so ``scan_out[8]`` gives ``scan_in[8]`` from 800 shift cycles before, not inverted;
  every other chain is as in *Test*. The ECO writes its own chain list and a note of the changed chain (index,
  clock, length, inverting stages), and the scan shift simulation of the ECO's netlist with that list passed on all
  17 chains.
* **Pins, abstract, pin order.** Unchanged: release 1.4's views hold the same abstract and pin order files as
  ``views/``, and the same base-layer digest.
* **Timing models.** Release 1.4's views hold the ECO revision's models. Against release 1.3's, the
  clock-to-output of ``scan_out[8]`` is up to 4.5 ps later at SS, and every other arc moves by under 0.7 ps; input
  capacitances move by under 0.006 fF.
* **Timing, clocks, power.** Sign-off's worst setup at SS is +6.84 ps and worst hold at FF +1.56 ps in both modes,
  as in release 1.3. Shift-mode setup at SS falls from +149.1 to +89.0 ps (+371.1 ps at TT, +533.2 ps at FF). Clock arrivals move by under 0.01 ps,
  and the power estimate stays at 132.0 mW.

Release 2.0 layout (run rel20-d)
--------------------------------

Run rel20-b lays out main's RTL at 1.0 GHz from synthesis in the same outline, pins and floorplan (record *Closing
the 1.1 GHz speed grade*, section *Rel20-b, the layout after the slave's mend*). Its sign-off at 1.0 GHz failed,
not signed off, on one clock slew miss, which the pending list lists with the other open items: the workload
run (1.994 responses a cycle against 2.0), its goal and the coverage run it stops. The 1.1 GHz grade's
configuration on the same layout misses setup at SS, so rel20-b serves at 1.0 GHz only. The flow's clock ECO stage
now gives the 13 flops of that miss a buffer of their own (same record, section *Rel20-c, the clock ECO on
rel20-b's routed database*). Run rel20-d runs that flow from synthesis and gives rel20-b's layout with that buffer
(section *Rel20-d, main's flow from an empty build, and its sign-off*). Its sign-off at 1.0 GHz ends SIGNOFF OPEN (27 passed), with
``clocks`` passing and the workload run, its goal and the coverage run open and listed. The figures below are
rel20-d's unless they name another run.

What changes for the parent against release 1.4:

* **Function.** Release 1.4's, with two mends of the AHB-Lite slave (*Dagupan-DIR interface*, sections
  *Registers* and *Order and collisions*): a read that ends with ERROR returns 0, and an address phase offered in a
  fabric reset is not taken, with the outcome that *Order and collisions* gives.
  ``ID`` reads 0x44495231, as in release 1.4.
* **Pins, abstract, pin order.** Unchanged: byte for byte the files of releases 1.3 and 1.4.
* **Base layers and spare cells.** A new layout: the base-layer digest holds 234,892 instances in 239 masters
  (rel20-b's had one ``BUFx16f_ASAP7_75t_SL`` fewer and one ``DECAPx10_ASAP7_75t_R`` more), and the 840
  spare cells stand in new places (``views/spare_cells.txt``). A metal-only change made for release 1.3 or
  1.4 does not apply to it.
* **Scan.** Chains 0 to 14 have 799 flops, chain 15 has 800 and chain 16 has 95 (see Test_). The halt flop is
  a flop of the RTL on its chain, not a spare flop.
* **Shift constraints.** The shift SDC holds ``fabric_rst_n`` high, since in scan mode the synchronized reset
  follows the pin into ``ahb_hreadyout`` through the slave's reset wait term, and bounds ``core_rst_n`` at one core
  period.
* **Timing models.** All three are new. Against rel20-b's they differ most in the setup requirement of
  ``scan_in[11]`` at SS (-164.4 to -154.6 ps), and clock-to-output by under 0.1 ps. The largest changes against release 1.3's models are at the smallest
  load and slew: the earliest ``scan_out[12]`` clock-to-output at SS is 160.1 ps later (721.69 against
  561.54 ps), and the hold requirement of ``pass_in[141]`` at SS rises from 61.7 to 279.6 ps. A parent built on
  release 1.3's or 1.4's models must be timed again.
* **Model against the block.** ``make model-check`` on rel20-d's SS model: 26 of 32 figures differ from the flat
  block by more than 2% of the period. The model's setup and hold requirements are up to 39.5 ps smaller than the
  flat block's with the sign-off derates (``req2_data[30]``), its latest clock-to-output up to 40.7 ps earlier
  (``scan_out[11]``) and its earliest clock-to-output up to 74.3 ps later (``scan_out[11]``; 72.5 ps at
  ``ahb_hreadyout``). The margins of `Timing model against the block`_ (model without derate) cover these
  differences except three: input setup on ``fabric_clk`` needs 25 ps in place of 20 (``ahb_htrans[1]``, 20.1 ps),
  output hold on ``scan_out`` 80 ps in place of 70, and output hold on ``fabric_clk`` 75 ps in place of 25. The
  column for a model with the parent's 5% derate was not worked out again for rel20-b or rel20-d.
* **Timing, clocks, power.** Sign-off at 1.0 GHz: worst setup +9.26 ps at SS in func (+173.9 ps in shift), worst
  hold +0.01 ps at FF in both modes (+2.66 ps at SS, +2.15 ps at TT); ``core_clk`` mean insertion 382.6 ps at SS and
  247.4 ps at FF (rel-13: 375.2 at SS), ``fabric_clk`` 63.1 and 38.9 ps; port registers within 22.0 ps of the mean
  at SS and 30.4 ps at FF. Clock slew at TT is 47.9 ps at worst against 60 (rel20-b: 87.8 ps on 13 flops of
  ``u_bank2``, which now have a buffer of their own).
  Power on the workload run at TT is 131.1 mW, and static IR drop 1.51% on ``VDD`` and 1.57% on ``VSS``
  (estimates), so the parent's share of the 3% limit is 1.49% on ``VDD`` and 1.43% on ``VSS``.

Open items
----------

Run rel-13 ended with SIGNOFF PASS (29 checks passed, 5 not applicable), and nothing stands in the pending
list. The project's own sign-off scripts (scan shift, four-state reset simulation and final checks) passed. Hold
passes at every corner in both modes after the threshold swaps of the hold ECO stage (*Dagupan-DIR
specification*, section *Routing and ECO*, and the run record *ECO on the routed database*, eco-11). In rel-13
the stage gave four launching flops in ``u_bank3`` the next slower flavour of the same cell, all four from LVT to
RVT, so no cell was added and no wire changed. On the stage's own extraction, with the test inputs free, hold went
from -2.97 ps to +1.56 ps, and func setup at SS stayed at +6.84 ps. The margin at FF is thin. Sign-off's worst hold
there is the path from ``u_bank3/read_op[1]`` to ``u_bank3/update_op[1]``, in both modes.

.. list-table:: Worst hold slack in ps (run rel-13)
   :header-rows: 1

   * - corner
     - functional mode
     - shift mode
   * - SS
     - 14.64
     - 14.64
   * - TT
     - 7.86
     - 7.86
   * - FF
     - 1.56
     - 1.56

The hold ECO stage can also add hold buffers and route them with the other nets parked, but that path is off by
default, because it left spacing violations against the parked nets (same run record).

Two items stay open. The SS timing model of rel-13 puts the block's earliest output change 10.0 to 28.4 ps
later than the flat block does without derates, and 22.4 to 66.8 ps later than it does with the sign-off derates, so
the parent's hold check on the outputs is optimistic on the model. The model writer keeps one delay table an edge,
from the latest path to each output (`Timing model against the block`_), and the TT and FF models have not been
compared. Until this is resolved, the parent times hold on the block's outputs flat or adds the margins in
`Timing model against the block`_. Figures that rest on the SRAMs' typical-only view stay estimates until the
macros have slow and fast views (see `Estimates`_).

Estimates
---------

These figures rest on the SRAMs' typical-only view and are estimates: the power (132.0 mW, run rel-13) and both IR
drops (run rel-13), the earliest ``core_clk`` insertion and the SRAM clock leads, which end at SRAM clock pins, and
every timing path through an SRAM. No port path passes through an SRAM, so the port budgets and the port figures of
the model comparison do not depend on it. In sign-off and in the functional constraints the SRAMs get a 10% derate
in place of slow and fast views. The timing models carry no derate, so their SRAM delays are the typical ones at
every corner.
