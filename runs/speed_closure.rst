Closing the 1.1 GHz speed grade
===============================

The speed grade runs the same RTL, outline and pins at a 0.909 ns core clock. One layout is closed at that period
and signed off against both grades' limits. Speed-2 (*Placed timing at 0.909 ns, by path class*) routed the block
once at 0.909 ns and left four faults in the flow. This record follows the attempts that mend them, in the form of
that record: placed classes at SS with the drift margins in, then the port registers, hold buffers and setup at
each stage, and what decided whether to route.

Every table reads timing at SS in the functional mode with scan flops, clock gates, 5% derates, the SDC's
uncertainty and, where it says so, the flow's drift margins (``CLASS_MARGINS=1`` in ``scripts/path_classes.tcl``:
50 ps on the registers that the spine reaches, 71 ps on the passing-bus registers). Paths through a macro rest on
the typical-only SRAM model, so they are estimates.

Port registers are the registers on port paths as sign-off finds them: the capturing register of every timed check
from an input and every register in the fan-in of a timed output. Their offset is the clock arrival, midway between
early and late, less the mean of all registers of the clock, at SS and at FF (``report_port_registers`` in
``flow/port_skew.tcl``). Sign-off's bar is 45.45 ps at 0.909 ns and 50 ps at 1.0 ns, and the flow's is 40 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what was run
   * - test-place
     - commit 2efc7d0 with the grade's SDC and the SLVT rounds of the placement stage (later commits b747268 and
       2f2b657), ``make place NUM_CORES=8``, then the tree stage as it was, and ``flow/port_skew.tcl`` tried on its
       tree database in a session of its own
   * - grade-1
     - the first attempt: commit 51efc3b, ``make build/flow/5_1_grt.odb NUM_CORES=8`` from synthesis
   * - grade-2
     - grade-1's stitched database, with the pending table's own margin in the global-route stage (below),
       ``make build/flow/5_1_grt.odb NUM_CORES=8``
   * - grade-3
     - the third attempt, on the RTL with the AHB-Lite slave's mends: commit 751d289 with the spine margin's fix
       (497ff61), ``make build/flow/5_1_grt.odb NUM_CORES=8`` from synthesis

What changed in the flow
------------------------

Speed-2 left four faults, and the study one open margin. Each was mended in its own commit:

.. list-table::
   :header-rows: 1

   * - fault in speed-2
     - cause found
     - fix
     - commit
   * - placement repair gave up at -50.4 ps with 3.3% SLVT
     - ``repair_timing`` works one path and one move at a time, and the failing paths each wanted a few ps from
       many cells
     - SLVT rounds on the paths still failing, then the repair again
     - 2f2b657
   * - 2,858 hold buffers before detailed routing
     - about 690 of the 2,560 chains served the passing bus, whose bits have no logic between port and register
     - the passing bus's input buffer beside the register is a delay cell (``HB4xp67``)
     - d2fd0f2
   * - port registers 53.6 ps from the mean at the tree, 73 ps once routed
     - the old tree report counted every register through ``scan_en``. Read as sign-off reads them, the worst were
       four ``u_ingress3`` registers behind a misplaced tree buffer, and the scan chains' last flops (62 ps early at
       global route), which the stitch took as the earliest of each region
     - port registers balanced at the tree (25 ps) and at global route (35 ps), chain ends at the mean, reports at
       every stage
     - 45ed888
   * - hold ECO stopped on a port path
     - the port's pin has no database instance
     - the swap loop skips port pins (record *Hold ECO on a port path*)
     - d524811
   * - passing-bus inputs lost 71 ps from global route to extraction
     - a hold delay cell at the pin drove the long wire, and the register's clock was early
     - 71 ps setup margin on the passing-bus registers in the stitch and global-route repairs
     - 51efc3b

The SDC now takes the core period and every ``set_max_delay`` bound from each configuration's mode variables
(b747268). ``signoff run --early`` on grade-1's placed database passed ``sdc`` in both configurations, with the
longest ``set_max_delay`` read as 1 ns and 0.909 ns.

Speed-2's port registers, read again
------------------------------------

Speed-2's tree, global-route and filled databases (the last with the flow's extraction, ``5_4_eco_before.spef``)
were read with the port-register definition above, in sessions of their own. Registers that are port registers in
both readings moved between stages by:

.. list-table::
   :header-rows: 1

   * - stages
     - registers
     - SS mean, ps
     - SS range, ps
     - FF range, ps
   * - tree to global route
     - 1,328
     - -2.4
     - -10.8 to +2.1
     - -11.8 to +2.9
   * - global route to extraction
     - 1,359
     - -1.1
     - -7.3 to +6.0
     - -8.1 to +5.2
   * - tree to extraction
     - 1,328
     - -3.6
     - -14.3 to +2.6
     - -14.4 to +3.7

So the tree's reading holds to within 14.4 ps once routed, and the worst register of the tree (+57.0 ps) read
+58.6 ps at extraction. The passing-bus registers stayed between -20.0 and +1.5 ps at extraction. The large offsets
were all there at the tree (the four ``u_ingress3`` registers) or came with the stitch (the chain ends, 31
registers that are port registers only after it, worst -58.4 ps at extraction). The tree's aim of 25 ps is the
40 ps bar less 14.4 ps, and the global-route aim of 35 ps leaves room for the -7.3 ps that followed.

Test-place
----------

The SLVT rounds were first tried on speed-1's netlist, with the passing bus as it was::

    final |  9 | 3363 | 78 | 7 | 111 | +0.1% | -49.009 | ... | 5411 | u_spine/g_lane\[0\]...
    slvt: round 1, 3562 cells given their SLVT twin, worst slack -39.0 ps, 6324 of 83016 cells SLVT (7.6%)
    slvt: round 4, 80 cells given their SLVT twin, worst slack -20.1 ps, 6751 of 83016 cells SLVT (8.1%)
    slvt: round 10, 0 cells given their SLVT twin, worst slack -20.1 ps, 6939 of 83016 cells SLVT (8.4%)
    final |  0 |   50 |  4 | 0 |   2 | +0.0% |   0.027 | ... |    0 | u_spine/g_lane\[3\]...

The rounds leave flops and clock gates alone, so they stop at -20.1 ps where only those are left on the worst
path, and the second repair closes it. The tree stage as it was then put four ``u_ingress3`` registers 56.3 ps late
at FF. Their leaf buffer's parent, ``clkbuf_5_7_0``, stood at (46.0, 17.0) um while its eleven leaf buffers sat
around (61.5, 83.8) um, 82 um away. ``balance_port_registers`` moved it there, and the worst port register came to
+24.0 ps (-5.5 ps for the four), with 15.6 ps of slew at the moved register.

Grade-1
-------

Placement. The first repair stopped at -37.6 ps with 3,167 endpoints failing, the SLVT rounds took it to -16.5 ps
at 9.0% SLVT, and the second repair to -10.9 ps with 154 endpoints under 0 (``u_bank0/update_snoop_possible``). The
placed report reads -4.49 ps (TNS -47.2 ps) in func and +27.6 ps in shift, hold +33.5 ps. With the drift margins in,
the classes read:

.. list-table::
   :header-rows: 1

   * - class
     - speed-1, no margins, ps
     - grade-1 placed, margins in, ps
     - failing endpoints
     - grade-1 global route, margins in, ps
     - grade-1 global route, no margins, ps
   * - table state to table state
     - -50.4
     - -53.1
     - 107
     - -33.4
     - +16.6
   * - bank update to the table
     - -50.4
     - -51.0
     - 14
     - +10.3
     - +10.3
   * - bank update to the lanes
     - -50.2
     - -46.1
     - 19
     - +8.5
     - +8.5
   * - lanes to the response buffers
     - -43.8
     - -32.4
     - 41
     - +55.4
     - +55.4
   * - table to banks (the offer through the crossbar)
     - -34.3
     - -31.4
     - 85
     - +70.1
     - +70.1
   * - request ports to ingress
     - +103.6
     - +109.5
     - 0
     - +4.0
     - +4.0
   * - passing-bus inputs
     - +296.3
     - +139.4
     - 0
     - +62.1
     - +133.1

The placed classes count the 50 ps spine margin on every register that the spine reaches, the bank classes
included, since a pin's margin acts on every path into it. 9.0% of the cells were SLVT after placement and 14.4%
at global route.

Tree stage (1,185 s). Setup read -104.5 ps on the propagated tree before repair and +4.80 ps after, with the
worst register clock pin slew 39.1 ps at SS. The port registers read +36.6 ps at the tree
(``u_ingress3/head_data[17]``), and moving ``clkbuf_5_1__f`` took that register to +14.8 ps and the worst to +33.1 ps.
No tree buffer above the remaining ones stood more than 40 um from its loads, so the aim of 25 ps was not reached.

Stitch stage (2,555 s). Each chain now begins and ends near the mean (late arrival 425 to 435 ps at SS), and 29
links are clocked more than 10 ps after their source, the chain ends among them. Hold repair inserted 932 buffers
(speed-2: 1,585) and ended at +0.10 ps. The setup repair that follows, from -141.1 ps with the margins in, ended at
-15.4 ps with them and +14.49 ps without, and left hold at -53.4 ps. The port registers, now 1,354 with the chain
ends, read +33.1 ps.

Global-route stage (1,569 s). No overflow on any layer, 1,029,157 um of wire.

.. list-table::
   :header-rows: 1

   * - figure
     - speed-2
     - grade-1
   * - setup and hold after global route, before repair
     - not recorded
     - -46.28 and -49.71 ps
   * - port registers at global route (worst, of 1,354 at SS and FF)
     - +62.9 ps, read again as sign-off reads it; the chain ends up to 62.3 ps early
     - +31.8 ps (``u_ingress2/head_data[1]``), 0 over 40 ps
   * - setup with the margins in, end of each setup repair
     - not recorded
     - -35.7 ps, then -32.9 ps, 12 endpoints in the pending table
   * - hold buffers, global route and with the stitch's
     - 1,273, 2,858
     - 1,034, 1,966
   * - setup and hold at the end (SDC's uncertainty)
     - +5.35 and -15.54 ps
     - +5.64 and +3.77 ps
   * - slew violations at the end, global-route parasitics
     - not recorded
     - 34
   * - time
     - 1,498 s
     - 1,569 s

Two of the three conditions for detailed routing held: no overflow, and every port register within 40 ps. Setup
with the margins in did not, so grade-1 was not routed. Only the pending table's own state paths fell short, by
33.4 ps against the spine's 50 ps margin, and without the margins they read +16.6 ps. That margin came from run
drift-13, where the paths that leave the spine through the crossbar's select and OR nets lost 36 ps on average (p5
-60 ps). The table's state paths were not in that measurement, and in speed-2 their worst endpoint lost 9.3 ps from
global route to extraction. So the global-route stage now gives the registers of the pending table a margin of
10 ps in place of 50 ps, and prints its setup with all margins in at its end. Grade-2 reruns only that stage.

Grade-2
-------

Grade-2 ran the global-route stage again on grade-1's stitched database, with the pending table's registers at a
10 ps margin (commit b4a3dcc). Its setup repairs ended at +3.08 ps and +4.82 ps with the margins in (one endpoint
under the margin, ``u_spine/u_table/spare[4]``), and hold repair again inserted 1,032 and 2 buffers. At the end::

    worst slack max 5.64
    worst slack min 3.77
    grt: 34 slew and 0 capacitance violations
    port registers global route, end: core_clk mean 412.1 ps SS, 264.8 ps FF, worst +31.8 ps
      (u_ingress2/head_data[1]$_DFFE_PN_/CLK), 0 of 1354 over 40 ps
    grt: setup with the drift margins in 3.86 ps

No layer overflowed (1,029,157 um of wire), so all three conditions held, and grade-2 went on to detailed routing
with ``make build/flow/final.odb NUM_CORES=8``. The stage took 1,051 s. The hold buffers before detailed routing
are 1,966 (932 at the stitch and 1,034 here), under the target of 2,000 for the first time (rel-13: 2,231).

Detailed routing took 9,173 s at 8 threads to 0 violations (869,631 um of wire, 37.3 GB peak), against 6,524 s in
speed-2. For about five minutes of its third pass a CI run shared the machine and was stopped when memory ran
short, so part of the difference is ours. The flow's extraction of the filled database, before the ECO stages,
read::

    before: setup -4.08 ps (TNS -4.1), hold 0.82 ps, 31 slew and 0 capacitance violations
    port registers extraction: core_clk mean 369.2 ps SS, 238.5 ps FF, worst +33.3 ps
      (u_ingress2/head_data[1]$_DFFE_PN_/CLK), 0 of 1354 over 40 ps
    SLVT share before: 12326 of 88105 standard cells
    after setup swaps: setup 5.75 ps (TNS 0.0), hold 0.82 ps, 31 slew and 0 capacitance violations
    after slew swaps: setup 5.75 ps (TNS 0.0), hold 0.82 ps, 31 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction before the ECO stages
     - target
     - speed-2
     - grade-2
   * - setup at SS
     - within 10 ps of zero
     - -34.69 ps
     - -4.08 ps
   * - hold, test inputs free
     - at or above 0
     - -2.18 ps
     - +0.82 ps
   * - worst port register from the mean, SS and FF
     - 40 ps (sign-off 45.45 ps)
     - +58.6 ps
     - +33.3 ps (+31.8 ps at global route)
   * - slew violations after the slew swaps
     - 0
     - 0
     - 31
   * - SLVT share
     - at most 25%
     - 13.1%
     - 14.0%

The port registers moved by 1.5 ps from global route to extraction, and the setup target and the hold target before
the hold ECO were both met, for the first time at 0.909 ns. The hold ECO stage found no miss and left the database
unchanged, and the final stage's extraction read::

    before: hold 0.82 ps (test inputs free), setup 5.75 ps (func)
    no hold miss: database unchanged
    worst slack max 5.75
    worst slack min 0.82
    port registers final: core_clk mean 369.2 ps SS, 238.5 ps FF, worst +33.3 ps
      (u_ingress2/head_data[1]$_DFFE_PN_/CLK), 0 of 1354 over 40 ps

The slew swaps left 31 pins over the limit, which sign-off's ``electrical`` check will fail unless they are mended.
Those pins, the passing bus's drift once routed, and both configurations' sign-off of grade-2 were not read before
this record was written.

The databases of grade-2 were lost with its machine before either configuration's sign-off ran, so grade-2 was
never signed off.

Grade-3
-------

Grade-3 is the first attempt on the RTL with the AHB-Lite slave's two mends (record *AHB-Lite slave in reset, and
the workload*), which changed synthesis and so every later stage. It ran from synthesis at commit 751d289, with the
global-route gate of 083679e in the flow. Its first stitch stopped in ``set_spine_setup_margin`` with ``Empty
command name``, because scan chain 14 now ends on a spine register and the margin's endpoint list took in the
``scan_out[14]`` port. Commit 497ff61 leaves output ports out of that list. The tree stage sources the same file
but never calls the proc, so its database was kept and its input hash was brought up to date by hand; a clean
build runs the stage again with the same result.

Placement (741 s) ran all twelve SLVT rounds, since with ``scan_mode`` free its input reaches ``ahb_hreadyout``
through the reset multiplexer under the 909 ps crossing bound (-622 ps, a path that neither mode times), and ended
at 11.7% SLVT. With the drift margins in, the placed classes read 2 to 19 ps worse than grade-1's:

.. list-table::
   :header-rows: 1

   * - class
     - grade-1 placed, margins in, ps
     - grade-3 placed, margins in, ps
     - failing endpoints
     - grade-3 global route, end, no margins, ps
   * - table state to table state
     - -53.1
     - -58.3
     - 162
     - -20.3
   * - bank update to the table
     - -51.0
     - -53.5
     - 12
     - +16.5
   * - bank update to the lanes
     - -46.1
     - -56.5
     - 14
     - +7.8
   * - lanes to the response buffers
     - -32.4
     - -51.3
     - 109
     - +54.7

Tree stage (1,065 s): port registers +34.1 ps after balancing (+36.9 ps before), and 15 of 16 SRAM leads in the 50
to 70 ps window (43.2 to 62.8 ps, ``u_bank3/u_sharer_ram`` the one below). Stitch stage (1,740 s): hold repair inserted 913
buffers, and the setup repair from -164.1 ps with the margins in ended at -48.9 ps with them and +0.74 ps without.
Port registers +34.0 ps.

Global-route stage (1,262 s). No overflow on any layer, 1,028,283 um of wire. Hold repair added 682 buffers, so
1,595 stood before detailed routing with the stitch's, against grade-2's 1,966. At the end::

    worst slack max -20.27
    worst slack min -9.92
    grt: 0 slew and 0 capacitance violations
    port registers global route, end: core_clk mean 420.6 ps SS, 268.3 ps FF, worst +27.6 ps
      (u_ingress2/next_data[38]$_DFFE_PN_/CLK), 0 of 1357 over 40 ps
    grt: setup with the drift margins in -30.27 ps
    grt: gate failed, no detailed routing: setup -30.27 ps with the drift margins in

The gate stopped the flow, wrote ``5_1_grt_failed.odb`` and no ``5_1_grt.odb``, and ``make`` failed. Port
registers and overflow met their conditions, and setup did not. The worst path, without margins, runs from
``u_spine/u_table/state[8]`` through ``g_lane[2]`` and back into the table's spare registers
(``spare[0]`` to ``spare[7]``, ``revoke_last[0]``): 35 cells, every one SLVT, 856 ps from the clock pin with no wire
over 6 ps. Threshold swaps and sizing have nothing left to give on it, and in speed-2 the table's state paths lost
a further 9.3 ps once routed. It is the table offer's round trip through a lane, one of the three RTL changes
that *Placed timing at 0.909 ns, by path class* lists; hold was -9.92 ps on ``u_spine/u_table/rsp_valid_q``,
which the repair left for want of setup.

Run gate-35 ran ``tests/grt_gate.sh setup`` on grade-3's stitched database at 3 threads, with the table's margin
raised to 300 ps at the gate's reading: ``grt: setup with the drift margins in -320.27 ps``, the stage failed with
status 1 and left no ``5_1_grt.odb`` (``grt_gate: caught (setup)``). The ``ports`` case, with the limit lowered to
5 ps at the gate's reading, listed both misses and stopped the same way::

    grt: gate failed, no detailed routing: setup -30.27 ps with the drift margins in; 1015 port registers over
      5.0 ps from the mean
    grt_gate: caught (ports), status 1, no 5_1_grt.odb

This is the third attempt at 909 ps. Grade-1 and grade-3 stopped at the gate on the pending table's state paths,
and grade-2, which passed it on the RTL before the slave's mends, read -4.08 ps at the flow's extraction and +5.75
ps after the setup swaps, with 31 pins over the slew limit, and was lost before sign-off. The best period reached
on the present RTL is therefore about 0.930 ns at SS on global-route parasitics (grade-3, an estimate, not
extracted). As the plan for release 2.0 provides, the flow now closes the layout at 1.0 GHz (commit 2b20885), and
the speed grade stays open until the table's offer leaves out the lane's round trip.

Rel20-a, the layout at 1.0 GHz
------------------------------

Run rel20-a builds release 2.0's layout from synthesis at 1.0 GHz with the same flow (commit 2b20885,
``make build/flow/final.odb NUM_CORES=8``). Figures as far as it had got when this record was written:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - placement
     - 374 s
     - 3.0% SLVT; the only failing endpoint is ``ahb_hreadyout`` through ``scan_mode`` (-529 ps under the
       1,000 ps crossing bound), which neither mode times
   * - tree
     - 633 s
     - port registers +30.2 ps; SRAM leads 52.6 to 64.0 ps, 16 of 16 in the window; setup +5.06 ps
   * - stitch
     - 1,731 s
     - 937 hold buffers; setup +20.08 ps after its repair with the margins in; port registers +30.4 ps
   * - global route
     - 1,175 s
     - no overflow, 1,026,139 um; 492 hold buffers; setup +5.73 ps with the drift margins in, hold +4.03 ps;
       1 slew violation; port registers +29.3 ps; ``grt: gate passed``

So 1,429 hold buffers stand before detailed routing, under the 2,000 aimed at, and detailed routing started. The
first session stopped in its first optimization pass. The next session ran ``make build/flow/final.odb
NUM_CORES=8`` again on the same build, which reran only detailed routing and the stages after it, since no input
of an earlier stage had changed. Nothing else ran on the machine during detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - detailed route
     - 7,046 s, 36.5 GB
     - violations 25,536 after the initial route, then 4,047, 2,999, 77, 6, 3, 3 and 0 after the seventh
       optimization pass; 864,711 um of wire, 947,650 vias
   * - fill
     - 11 s
     -
   * - swap ECO
     - 260 s
     - on the flow's extraction: setup +7.18 ps, hold -0.66 ps, no slew or capacitance violation, so no cell swapped;
       6,180 SLVT cells of 84,961 (7.27%)
   * - hold ECO
     - 537 s
     - three flops in ``u_bank3`` and ``u_bank1`` swapped from LVT to RVT; hold +2.50 ps with the test inputs free,
       setup +7.18 ps
   * - final
     - 140 s
     - port registers +26.5 ps on ``core_clk`` (0 of 1,355 over 40 ps) and -2.0 ps on ``fabric_clk`` (0 of 83)
   * - GDS
     - 12 s
     -

``make views`` wrote the abstract and the pin order of the four edges equal, byte for byte, to the committed ones,
which are release 1.3's and equal to release 1.4's. The timing models, the base-layer digest (235,466 instances in
240 masters, 840 spare cells) and the spare-cell list changed with the layout, and ``make update-views`` committed
them.

Sign-off of rel20-a
~~~~~~~~~~~~~~~~~~~

The first record run (``RECORD=1 make signoff NUM_CORES=8``) failed ``slack`` in shift at all three corners:
-3.12 ns at SS from ``fabric_rst_n`` to ``ahb_hreadyout``, the only one of 843 output endpoints that missed. With
``scan_mode`` high the fabric reset pin passes its synchronizer, and since the slave's mend (review row A2) its
level reaches ``ahb_hreadyout`` through the wait term. The shift SDC bounds the reset pins at one core period, and
``ahb_hreadyout`` has a 4 ns output delay in shift, so the path had to end 3 ns before the edge it starts from.
Everything else passed or was listed.

Two SDC changes were tried on the routed database, each in sign-off runs of their own folders:

- A ``set_max_delay`` of the 10 ns shift period from ``fabric_rst_n`` to ``ahb_hreadyout``. A second record run of
  the 1.0 GHz configuration, started beside the fast configuration's run of the first make, passed ``slack``, but
  ``sdc`` failed its limit ``set_max_delay: 10 (at most 1)``, so the change was dropped. The two runs together
  took 45 GB, and the fast configuration's was stopped for lack of memory.
- ``set_case_analysis 1`` on ``fabric_rst_n`` in shift, since the tester holds the pin high while it shifts
  (integration notes, *Scan*). ``slack`` passed 36 of 36 (run shift-fix), and ``crossings`` then found that the
  shift-mode entry for the reset pins named ``fabric_rst_n``, which crosses nothing there any more. The entry now
  names ``core_rst_n`` alone, and ``crossings`` is as before: 7 of 8, the listed fabric reset item failing.

The 1.1 GHz configuration's ``slack`` alone on the same build, with the 10 ns bound in the shift SDC (run
fast-slack), failed only setup in func at SS: -83.8 ps at 0.909 ns, 1,829 of 27,597 endpoints, -41.92 ns in all,
worst from ``u_spine/u_table/bank[7]`` to the enable of a snoop queue's clock gate. It is listed in the pending
list.

With both changes in, ``RECORD=1 make signoff NUM_CORES=8`` ran again on the same build. No stage or committed
view was made again; only the two shift SDC views were rewritten for the SDC change. It recorded both configurations' figures in ``runs/signoff.csv``:

- 1.0 GHz: SIGNOFF OPEN, 26 passed; open: ``bench`` (the workload run, 1.994 a cycle), ``coverage`` (the run it
  stops), ``crossings`` (the fabric reset synchronizer) and ``goals`` (no lookups figure); frozen, antenna, levels
  and record not applicable. Setup +7.18 ps at SS, +179.9 at TT and +270.0 at FF in func, +125.1, +413.8 and +575.3
  in shift; hold +14.66, +8.73 and +2.50 ps in both modes; clock slew 44.2 ps at TT; port registers within
  20.5 ps at SS and 26.5 ps at FF of the ``core_clk`` mean (368.6 ps at SS); worst data slew 318.1 ps against 320;
  IR drop 1.51% on VDD and 1.53% on VSS; 130.9 mW on the workload run at TT (both estimates); DRC clean beyond
  82,394 stock markers on the default draw; 0 router violations; gate simulation 22 of 22, faults 13 of 13,
  mutants 30 of 30 and 20 of 20.
- 1.1 GHz: its first run in that make failed ``gatesim``, ``power`` and ``ir`` besides the listed setup miss.
  The workload run at the grade's clocks gives 1.981 a cycle on the synthesized netlist and 1.983 on the final
  one, under 2.0, and ``power`` and ``ir`` take their activity from that run, so they have no figure. The RTL
  gives 2.048 there, and at 1.0 GHz the gate-level workload runs pass while the RTL run gives 1.994, so the
  target has no margin at either grade. With the three listed, a second record run of the configuration alone
  ended SIGNOFF OPEN, 24 passed; open: slack (setup at SS -83.8 ps), gatesim, power, ir, mutants (the mutant
  build's base run at 1.983) and crossings. Hold, clocks, port skew, sdc, constrained, drc, lvs and the rest
  passed as at 1.0 GHz. Its recorded figures equal the first run's.
- Own scripts: scan shift simulation through all 17 chains, four-state reset simulation and final checks passed
  (SLVT 7.27%, outline, straps, 17 chains with the 70 spare flops off them).

``make model-check`` on rel20-a's SS model: 25 of 32 figures differ from the flat block by more than 2% of the
period, as in rel-13; the largest earliest clock-to-output difference is +64.1 ps (``scan_out[14]``), and
``ahb_hreadyout``'s is +51.0 ps, over the 25 ps margin that the integration notes gave for ``fabric_clk`` outputs.

Run drc-20: ``signoff run signoff/dagupan_dir.toml --only drc --seed N -j 4`` on rel20-a's GDS for seeds 2, 3
and 4, each drawing 119 other windows of the 594: all passed, with 80,984, 81,276 and 78,160 markers in the rules
that stock blocks break too, against 82,394 on the default draw.

Rel20-b, the layout after the slave's mend
------------------------------------------

Run rel20-b lays out the RTL of commit a75ea38, in which the AHB-Lite slave decides from its synchronized reset
(review row A6), at 1.0 GHz with rel20-a's flow files, from synthesis (``make build/flow/final.odb NUM_CORES=8``).
Every stage ran again, since synthesis's input changed. Nothing else heavy ran on the machine during detailed
routing.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 99 s
     -
   * - placement
     - 338 s
     - 3.1% SLVT (2,451 of 80,240 cells); the only failing endpoint is again ``ahb_hreadyout`` through
       ``scan_mode`` (-516 ps under the 1,000 ps crossing bound), which neither mode times
   * - tree
     - 692 s
     - port registers +32.2 ps; SRAM leads 51.6 to 63.7 ps, 16 of 16 in the window; setup +4.75 ps
   * - stitch
     - 1,093 s
     - chains of 799 (0 to 14), 800 (15) and 95 (16, ``fabric_clk``); 980 hold buffers; setup +20.12 ps after its
       repair with the margins in; port registers +32.2 ps
   * - global route
     - 886 s
     - no overflow, 1,023,727 um; 511 hold buffers; setup +5.18 ps with the drift margins in, hold +4.00 ps; no
       slew violation; port registers +35.1 ps on ``core_clk``, -1.2 ps on ``fabric_clk``; ``grt: gate passed``
   * - detailed route
     - 9,282 s, 36.9 GB
     - violations 26,030 after the initial route, then 4,150, 2,995, 109, 9, 1, 1 and 0 after the seventh
       optimization pass; 865,262 um of wire, 941,423 vias. Each of the first three passes took about a quarter
       longer than in rel20-a (35, 53 and 34 min against 28, 41 and 27)
   * - fill
     - 14 s
     -
   * - swap ECO
     - 317 s
     - on the flow's extraction: setup +4.46 ps before, +9.26 ps after one input buffer (``input870``) was swapped
       to SLVT; hold +0.01 ps; no slew or capacitance violation; 5,973 SLVT cells of 84,562 (7.06%)
   * - hold ECO
     - 199 s
     - no hold miss with the test inputs free (+0.01 ps), so the database is unchanged
   * - final
     - 162 s
     - port registers +30.4 ps on ``core_clk`` (0 of 1,350 over 40 ps) and +1.1 ps on ``fabric_clk`` (0 of 82)

So 1,491 hold buffers stood before detailed routing (980 at the stitch, 511 at global route).

``make views`` wrote the abstract and the pin order of the four edges equal, byte for byte, to the committed ones.
The timing models, the base-layer digest (234,892 instances in 239 masters, 840 spare cells) and the spare-cell
list changed with the layout, and ``make update-views`` committed them.

Sign-off of rel20-b
~~~~~~~~~~~~~~~~~~~

``RECORD=1 make signoff NUM_CORES=8`` at commit 181981d, in the working clone, recorded both configurations'
figures in ``runs/signoff.csv``:

- 1.0 GHz: SIGNOFF FAIL, 26 passed; failed: ``clocks``; open: ``bench`` (the workload run, 1.994 a cycle),
  ``coverage`` (the run it stops) and ``goals`` (no lookups figure); frozen, antenna, levels and record not
  applicable. ``crossings`` passed 8 of 8: the fabric reset synchronizer's first stage now feeds its second stage
  alone. Setup +9.27 ps at SS, +175.2 at TT and +268.6 at FF in func, +173.9, +437.6 and +585.5 in shift; hold
  +2.66, +2.15 and +0.01 ps in both modes; port registers within 22.0 ps at SS and 30.4 ps at FF of the
  ``core_clk`` mean (382.6 ps at SS); worst data slew 304.6 ps against 320; IR drop 1.51% on VDD and 1.57% on VSS;
  131.1 mW on the workload run at TT (both estimates); DRC clean beyond 81,484 stock markers on the default draw;
  0 router violations; gate simulation 22 of 22, faults 13 of 13, mutants 30 of 30 and 20 of 20.
- ``clocks`` failed on slew at TT in both modes: 87.8 ps against 60 at ``u_bank2/write_tag_words[40]``, 13 of
  12,955 clock pins over. All 13 are the flops of one leaf net, ``clknet_4_2__leaf_u_bank2/write_clk`` (15.6 fF in
  the final SPEF, against 4.6 and 6.9 fF for two of its sibling leaves), whose ``BUFx16f`` the tree placed at
  (176.5, 148.8) um, about 28 um from its flops at x 145.8 to 153.6 um and y 158.5 to 168.5 um. The buffer has not
  moved since the tree stage, whose check on estimated parasitics read 56.8 ps at worst at SS, under 60. No later
  stage checks the clock slew, so the routed figure was first seen at sign-off. The row is now in
  ``signoff/pending``; the mend is a scripted ECO that moves the buffer to its flops and routes its two nets again.
- 1.1 GHz on the same build: SIGNOFF FAIL, 24 passed, on the same ``clocks`` item; open and listed: ``slack`` (setup at SS
  -81.7 ps at 0.909 ns, 1,429 of 27,599 endpoints, -34.76 ns in all, worst from ``u_spine/u_table/state[17]`` to a
  snoop queue's clock-gate enable), ``gatesim`` (the workload run at 1.981 a cycle on the synthesized netlist and
  1.983 on the final one), ``power`` and ``ir`` (no activity), ``mutants`` (the base run at 1.983). ``crossings``
  passed 8 of 8.

``make model-check`` on rel20-b's SS model: 26 of 32 figures differ from the flat block by more than 2% of the
period; the largest earliest clock-to-output difference is +75.9 ps (``scan_out[11]``), and ``ahb_hreadyout``'s
is +72.5 ps.
- Own scripts: scan shift simulation through all 17 chains (chain 16 of 95 flops included), four-state reset
  simulation and final checks passed (SLVT 7.06%, 5,973 of 84,562 cells; outline; straps; 17 chains with the 70
  spare flops off them).

The pending row for the clock slew was written after this record run, so the run reads ``clocks`` as failed;
``runs/rel20b_signoff.txt`` has both consoles. With the row in, ``signoff run signoff/dagupan_dir.toml --only
clocks`` on the same build reads ``clocks`` OPEN, 14 of 16, the two TT slew items listed (SIGNOFF PARTIAL).

Rel20-c, the clock ECO on rel20-b's routed database
---------------------------------------------------

Run rel20-c adds the flow stage ``5_4_eco_clock`` (``flow/eco_clock.tcl``, commit 5eed66c) to rel20-b's build:
``make build/flow/final.odb NUM_CORES=8`` at 5eed66c on rel20-b's databases, so that only the new stage and the
stages after it ran. The stage reads clock slew at TT over every register clock pin on the flow's extraction, with
an aim of 55 ps against the limit of 60. For a leaf net with pins over the aim it places a buffer of the driver's
master at the centroid of those pins, moves them onto it, legalizes it with every other cell locked, and routes the
two touched nets with the route scripts of ``eco/`` (*Routing a metal-only change*).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - clock ECO
     - 1,123 s, 9.8 GB
     - before: setup +9.26 ps, hold +0.01 ps; worst clock slew 87.8 ps at ``u_bank2/write_tag_words[40]``, 13 of
       12,971 register clock pins over 55 ps. One ``BUFx16f_ASAP7_75t_SL`` (``eco_clkbuf_0``) placed at
       (147.744, 162.810) um, 1.1 um from the centroid of the 13 flops, driving them on ``eco_clknet_0``; the old
       leaf keeps its other load and the new buffer. 757 nets kept near the change, 84,305 parked; one round and
       one router session, 512 s, 0 violations, no parked net within reach. After: worst clock slew 47.9 ps
       (``u_bank6/write_tag_words[98]``, another leaf), none over 55 ps; setup +9.26 ps, hold +0.01 ps
   * - hold ECO
     - 257 s
     - no hold miss, so the database is unchanged
   * - final
     - 217 s
     - setup +9.26 ps, hold +0.01 ps; port registers 0 of 1,350 over 40 ps on ``core_clk`` (+30.4 ps at worst) and
       +1.1 ps on ``fabric_clk``

The buffer is a new level, not the tree's buffer moved onto the flops. Moved, it would clock the 13 flops about
27 ps earlier at FF, and the scan link from ``u_bank2/write_tag_words[5]`` to
``u_spine/g_lane[1].u_lane/stage_tag[20]/SI``, which holds by 27.2 ps at FF, would fall below zero. With the new
level that link holds by 16.2 ps.

``make update-views`` then wrote new timing models and a new base-layer digest (commit 392f2b9). The abstract and
the pin order were unchanged. Against rel20-b's models the largest change is the setup requirement of
``scan_in[11]`` at SS, -164.4 to -154.6 ps; clock-to-output arcs moved by under 0.1 ps.

A sign-off of rel20-c (``RECORD=1 make signoff NUM_CORES=8`` at 392f2b9) was started, and its build, logs and
reports were lost with the machine before they were read, so rel20-c has no sign-off on record. Run rel20-d
rebuilt its layout from committed files and signed it off (next section).

Rel20-d, main's flow from an empty build, and its sign-off
----------------------------------------------------------

Run rel20-d runs main's flow, clock ECO stage included, from synthesis in an empty build folder on a new machine:
``make build/flow/final.odb NUM_CORES=8`` at commit 392f2b9, then ``make views``, then ``RECORD=1 make signoff
NUM_CORES=8`` and ``make model-check``, all at commit 9b4096a, which changes only records and documents against 392f2b9 (the README's CI sentence was
also being edited in the working tree). CI ran on
the same machine from synthesis into the tree stage, and nothing else heavy ran beside the flow.

Every stage gave the figures of rel20-b, and the clock ECO stage those of rel20-c: the same 2,451 SLVT cells at
placement, 980 hold buffers at the stitch, +5.18 ps at global route, 26,030 violations after the router's initial
route and 0 after its optimization passes, +4.46 to +9.26 ps in the swap ECO. ``make views`` wrote the abstract,
the three timing models, the pin order files, the base-layer digest and the spare-cell list equal, byte for byte,
to the committed views of rel20-c, so rel20-d is rel20-c's layout rebuilt from committed files.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to placement
     - 604 s
     - 2,451 of 80,240 cells SLVT (3.1%)
   * - tree and stitch
     - 725 s and 987 s
     - 980 hold buffers at the stitch
   * - global route
     - 817 s
     - setup +5.18 ps with the drift margins in; ``grt: gate passed``
   * - detailed route
     - 6,330 s, 36.5 GB
     - 26,030 violations after the initial route, 0 after the last optimization pass; rel20-b took 9,282 s on the
       machine of that run
   * - fill and swap ECO
     - 13 s and 291 s
     - setup +4.46 ps before the swaps and +9.26 ps after, hold +0.01 ps, no slew or capacitance violation
   * - clock ECO
     - 803 s, 9.6 GB
     - before: worst clock slew 87.8 ps at TT, 13 of 12,971 register clock pins over 55 ps; ``eco_clkbuf_0``
       placed at (147.744, 162.810) um; 757 nets kept near the change, 84,305 parked; one round, one router
       session of 323 s with 0 violations; no parked net within reach. After: 47.9 ps at worst, none over 55 ps;
       setup +9.26 ps, hold +0.01 ps
   * - hold ECO
     - 201 s
     - no hold miss, so the database is unchanged
   * - final
     - 162 s
     - port registers +30.4 ps on ``core_clk`` (0 of 1,350 over 40 ps) and +1.1 ps on ``fabric_clk`` (0 of 82)

``make model-check`` on the SS model: 26 of 32 figures differ from the flat block by more than 2% of the period,
as on rel20-b's model. The largest earliest clock-to-output difference is +74.3 ps at ``scan_out[11]`` (rel20-b:
+75.9 ps) and +72.5 ps at ``ahb_hreadyout`` (unchanged); the latest clock-to-output is up to 40.7 ps earlier than
the flat block's (``scan_out[11]``; rel20-b: 41.2 ps), and the setup and hold requirements up to 39.5 ps smaller
(``req2_data[30]``, unchanged). The three margins that rel20-b's model needed raised still suffice: 25 ps of input
setup on ``fabric_clk`` (``ahb_htrans[1]``, 20.1 ps), 80 ps of output hold on ``scan_out`` and 75 ps on
``fabric_clk``.

Sign-off of rel20-d
~~~~~~~~~~~~~~~~~~~

The first ``RECORD=1 make signoff NUM_CORES=8`` at 9b4096a ran with the clock slew row back in the pending list,
as the records had it while no sign-off of rel20-c was on record. Every slew item passed, at 47.906 ps against 60
with 0 of 12,955 pins over, and ``clocks`` failed in both configurations on the row alone ("nothing fails under
the pending row ...: remove the row"); everything else read as below. The row was taken out, and the record run
repeated on the same build (68 min 31 s for both configurations side by side and the project's scripts), which
recorded both configurations' figures in ``runs/signoff.csv``:

- 1.0 GHz: SIGNOFF OPEN, 27 passed; open: ``bench`` (the workload run, 1.994 a cycle), ``coverage`` (the run it stops) and
  ``goals`` (no lookups figure); frozen, antenna, levels and record not applicable. ``clocks`` passed 16 of 16:
  clock slew at TT 47.906 ps at worst at ``u_bank6/write_tag_words[98]``, 0 of 12,955 pins over, in both modes
  (rel20-b: 87.807 ps, 13 over); port registers within 22.0 ps at SS, 26.6 ps at TT and 30.4 ps at FF of the
  ``core_clk`` mean (382.6 ps at SS). ``rebuilt`` passed 10 of 10 against the views of rel20-c, and ``crossings``
  8 of 8. Setup +9.26 ps at SS, +176.6 at TT and +268.3 at FF in func, +173.9, +437.6 and +585.5 in shift; hold
  +2.66, +2.15 and +0.01 ps in both modes; worst data slew 304.6 ps against 320; IR drop 1.51% on VDD and 1.57%
  on VSS; 131.1 mW on the workload run at TT (both estimates); DRC clean beyond 81,485 stock-rule markers on the
  default draw; 0 router violations, opens and shorts; gate simulation 22 of 22, faults 13 of 13, mutants 30 of 30 and 20 of 20.
- 1.1 GHz on the same build: SIGNOFF OPEN, 25 passed; open and listed: ``slack`` (setup at SS -81.7 ps at 0.909 ns, 1,429 of
  27,599 endpoints, -34.76 ns in all, worst from ``u_spine/u_table/state[17]`` to a snoop queue's clock-gate
  enable), ``gatesim`` (the workload run at 1.981 a cycle on the synthesized netlist and 1.983 on the final one),
  ``power`` and ``ir`` (no activity), ``mutants`` (the base run at 1.983). ``clocks`` passed 16 of 16 and
  ``crossings`` 8 of 8.
- Own scripts: scan shift simulation through all 17 chains, four-state reset simulation and final checks passed
  (SLVT 7.07%, 5,974 of 84,563 cells; outline; straps; 17 chains with the 70 spare flops off them).

Not run on rel20-d: the release bars, since items are listed open; DRC windows other than the default draw; the
SRAM clock leads once routed. ``runs/rel20d_signoff.txt`` has the consoles and the clock slew lines of rel20-b's
sign-off and of both record runs.
