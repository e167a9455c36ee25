ECO on the routed database
==========================

Route-2 (see *First full pass*) missed setup by 10.9 ps on 16 endpoints, hold by 12.7 ps on one SI pin and the
slew limit on 51 pins, all at SS in sign-off. These runs add an ECO stage between fill and the final database
(``flow/eco.tcl``, ``make route``), each on route-2's filled database in the working build.

What the flow saw
-----------------

The final report of route-2 read -10.85 ps of setup and -7.18 ps of hold, against sign-off's -10.85 and -12.67. The
SDC sets the port delays from the mean clock arrival at the registers, and the report had read it before the
parasitics. Read again after them, the stage's own timer gave sign-off's figures::

    before: setup -10.85 ps (TNS -74.2), hold -12.52 ps, 51 slew and 0 capacitance violations

The final report now reads the SDC after the parasitics as well.

eco-1: new cells and incremental routing (stopped)
--------------------------------------------------

Commit 61c8e32. Repairs on the extracted parasitics (slew with 10% margin, setup and hold with 5 ps margin), then
legalization with every unchanged cell locked, the wires of the touched nets destroyed, incremental global route
and detailed route. Before routing the repairs looked sound::

    [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
    [INFO RSZ-0051] Resized 22 instances: 1 up, 0 up match, 0 down, 21 VT
    [INFO RSZ-0032] Inserted 24 hold buffers.
    after repair, before placement: setup 5.33 ps (TNS 0.0), hold 5.08 ps, 0 slew and 0 capacitance violations
    cells added 32, resized 22, moved 0, removed 0; nets to reroute 69

The detailed router did not keep to the 69 nets. Its first pass walked the whole die::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:46, memory = 20113.82 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:07:12, memory = 36757.96 (MB).
        Completing 30% with 1292166 violations.
        elapsed time = 00:08:53, memory = 42283.99 (MB).

It was stopped there, with the machine's memory used up (43 GB resident of 47). A full detailed route of this block
takes 2 h 14 min and 36 GB, so an ECO that needs routing costs as much as routing again. Fixes that need a new
cell belong to the repairs before detailed routing.

eco-2: threshold swaps only
---------------------------

Commit 826ecce. An LVT, RVT and SLVT cell of one kind share their layout above the implant, so a swap moves no wire.
The stage repairs setup with ``repair_timing -sequence vt_swap``, gives the driver of each pin over its slew limit
the SLVT flavour, places the fillers again (they follow their neighbours' implant) and stops with an error if a
cell was added, removed or resized to another drive::

    [INFO RSZ-0051] Resized 27 instances: 0 up, 0 up match, 0 down, 27 VT
    after setup swaps: setup 5.17 ps (TNS 0.0), hold -12.52 ps, 51 slew and 0 capacitance violations
    slew round 1: 1 drivers swapped to SLVT
    after slew swaps: setup 5.17 ps (TNS 0.0), hold -12.52 ps, 0 slew and 0 capacitance violations
    cells swapped: 28
    [INFO DPL-0001] Placed 142606 filler instances.

The 51 slew misses were all loads of one net in bank 1, driven by ``u_bank1/place16556`` (BUFx5, RVT to SLVT).
The final report then read +5.44 ps of setup and -12.53 ps of hold. Two earlier tries of this version stopped on
a missing wire model for the resizer (``RSZ-0089``) and on a crash in the global router's callback during the
first swap (``grt::GlobalRouter::addDirtyNet``), which ``global_route -start_incremental`` ahead of the swaps
avoids.

The hold miss stays: it needs a delay cell after ``scan_in_buffer_6``, whose RVT flavour is already the slowest.

eco-3 and eco-4: swaps that keep the wires
------------------------------------------

Sign-off on eco-2's GDS failed LVS and parasitics on the nets of the swapped cells::

    FAIL  lvs          5 of 7 items passed, 337 s
            fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 65.223 um, ...
            fail opens: 77 of 95794 nets open: u_bank1/net16556 (u_bank1/_3432_/B on M1 at 98.091 161.343 um does not reach u_bank1/_3427_/B), ...
    FAIL  parasitics   0 of 3 items passed, 449 s
            fail SS: 77 of 95387 loaded nets have no or partial parasitics (unrouted or open?): head_bank\[7\], ...

Ending the incremental global route was suspected first, since it reroutes the nets of swapped cells; without it
(eco-3, commit in the README) 75 nets were still open. Extraction in the same session was suspected next and moved
to a session of its own, with the same 75 opens. The databases then showed the cause: the net from
``u_spine/u_table/_19218_`` (swapped by the resizer, XOR2x2 RVT to SLVT) had 55 wire shapes in the filled database
and none after the ECO, while ``u_bank1/net16556``, whose driver the stage had swapped by the database's own
``swapMaster``, kept all 1,412. The resizer's cell swap destroys the wires of the swapped cell's nets.

In eco-4 the resizer only chooses: a first session extracts, runs ``repair_timing -sequence vt_swap`` and writes
the list of swaps (``flow/eco_swaps.tcl``) without writing a database, and the second session applies them with
``swapMaster`` on the routed database.

clean-1: the first make signoff from a clean checkout
-----------------------------------------------------

A clean clone of commit 826ecce with an empty build folder and an empty HOME ran ``make signoff NUM_CORES=8``.
During its global route the clone was fast-forwarded to 35f2b15, which changes only the ECO stage, the sign-off
script, the pending list and documents; no input of a stage before the ECO stage differs between the two commits,
and the stages hash their inputs by content, so the run is the one a clean checkout of 35f2b15 makes. Synthesis,
placement, stitch, clock-tree and global-route logs read the same slacks, buffer counts and wire lengths as
route-2's, and the synthesized netlist differs only in its source-path attributes.

The run took 259.5 min in all, detailed routing 2 h 20 min of it. Its ECO report equals eco-4's byte for byte
(28 swaps, setup +5.17 ps). Sign-off ended::

    OPEN  slack        30 of 36 items passed, 253 s
    OPEN  clocks       13 of 16 items passed, 1735 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dagupan_dir (not signed off): 26 passed; open: slack, clocks; ...

and the own scripts: scan shift PASS (127 s, Icarus), four-state reset PASS (685 cycles), final checks PASS (SLVT
2,366 of 94,498 cells, 2.504%; outline; M8 and M9 straps; 17 chains). ``make signoff`` exits 1, since only PASS is
signed off.

Worst slack by mode and corner (ps), setup / hold:

=====  ==============  ==============  ==============
mode   SS              TT              FF
=====  ==============  ==============  ==============
func   +5.2 / -12.7    +207.4 / -10.2  +279.0 / -9.9
shift  +91.9 / -12.7   +375.6 / -10.2  +529.7 / -9.9
=====  ==============  ==============  ==============

The worst setup path at SS runs from ``u_bank4/update_tag_words[62]`` to ``u_spine/u_table/open_q[5]``; every hold
miss is the one path from ``scan_in[6]`` to the SI pin of ``u_spine/u_snoop/g_queue[4].g_entry[1].held_rtag[1]``.
Power 127.7 mW, IR drop 1.53% on VDD and 1.24% on VSS (estimates), DRC 0, LVS 0 opens and 0 shorts, 857,244 um
of wire, no router marker. The clock figures are insertion 478 ps at SS, port skew 63.6 ps and clock slew 89.0 ps
at TT.

eco-5: why a new cell costs a whole detailed route
--------------------------------------------------

eco-1's router grew past 42 GB in its first pass. To find out whether it rerouted the whole design or only renewed
the guides, one delay buffer was put ahead of the SI pin that missed hold in clean-1, on clean-1's routed
database before fill (``5_2_route.odb``), in a session of its own at 6 threads: the buffer placed with every other
cell locked, the wire of the SI net destroyed, ``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route`` with the layer settings of the routing stage. The global router kept its routes (``grt::have_routes``
read 1), but the detailed router's track assignment and first pass took in the whole die::

    [INFO DRT-0184] Done with 428522 vertical wires in 10 frboxes and 310233 horizontal wires in 8 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:04:31, memory = 15658.30 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:12:21, memory = 29627.07 (MB).

It was stopped there, at 37 GB used on the machine, so that the release run beside it kept its memory. The
existing wires were kept (no violation at 20%), so the cost is the router walking every guide of the design, as a
full route does, and not rerouting. eco-1's million violations came after this point, on the filled database,
and were not traced further. A stage that adds a cell therefore needs the changed nets routed apart from the rest,
for example in a scratch session from the DEF with every other net held as special wiring and the result spliced
back. That is not built, so misses that need a new cell still go back to the repairs before detailed routing.

eco-6: hold buffers on clean-6's routed design, whole-design detailed route (stopped by the router)
---------------------------------------------------------------------------------------------------

Script in the working build, not committed; commit baff7bf's flow files. clean-6's final database and its SPEF
for both corners, the SDC read after them, at 6 threads. The resizer's hold repair (4 ps margin, test inputs free)
put 137 BUFx2 (RVT) buffers on the 139 endpoints that missed hold (all input-port paths, worst -9.81 ps). Each
cell other than the new ones was locked, the new ones were legalized (at most 15.7 um moved), the 274 nets of the
new cells lost their wires, and ``global_route -start_incremental`` / ``-end_incremental`` and ``detailed_route``
followed. The router's first pass took the whole die again, and added violations where no new cell stood::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        elapsed time = 00:12:44, memory = 30828.97 (MB).
        Completing 60% with 1537 violations.
        elapsed time = 00:30:32, memory = 36543.33 (MB).
    [ERROR DRT-1231] Pin u_spine/g_lane\[4\].u_lane/g_response\[0\].slot_word\[18\]$_DFF_P_/SE does not have access point

It stopped after 49 min (37.8 GB peak) on a pin of a net that the ECO had not touched. So a detailed route of the
whole routed design costs a full first pass and can fail on untouched nets.

eco-7: the other nets parked as special wiring (prototype)
----------------------------------------------------------

Scripts in the working build, on eco-6's placed database (new buffers placed, their nets without wire). Every
other net with a wire got a copy of its shapes as special wiring and was marked special, so that the router takes
its shapes as fixed and routes only the nets without a wire. 84,428 nets and 1,620,939 shapes were parked in
12 s. The first try stopped at once on ``DRT-0218`` (guide not connected to the design) for parked nets, whose
global-route guides were still in the database; the second cleared each parked net's guides too::

    park: 84428 nets, 1620939 shapes parked in 14 s
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 164 violations.
        elapsed time = 00:04:32, memory = 9292.11 (MB).
    [INFO DRT-0199]   Number of violations = 185.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 90% with 68 violations.

The first pass took 4 min 32 s and 9.3 GB, against 36 min and 31 GB for the first pass of a full route. It was
stopped during the second pass, when the release run clean-7 began its detailed route and the machine's memory
could not hold both. The violations were falling (185, then 68 at 90% of the second pass); whether they reach 0
and whether the unparked database passes LVS and DRC was not seen in this run.

eco-8: the ECO hold scripts (not converged)
-------------------------------------------

The prototype became four scripts (``flow/eco_hold.tcl``, ``flow/eco_extract.tcl``, ``flow/eco_park.py``,
``flow/eco_route.tcl``), which run on a build that holds ``5_4_eco.odb``. They are not in the make chain yet. The
main session extracts in a session of its own and writes the database unchanged when nothing misses hold. Otherwise
it repairs hold, places the new buffers with every other cell locked, parks the other nets, routes, stops with an
error if the router leaves a violation, places the fillers, unparks (stopping if a parked net lost its wire) and
judges the result on its own extraction. Every test ran on clean-6's ECO database::

    before: hold -9.81 ps (test inputs free), setup 5.11 ps (func)
    hold buffers added: 138; nets to route: 276
    eco park: 84428 nets, 1620939 shapes parked in 15 s

The first try, at 2 threads beside clean-7's detailed route, reached 8.1 GB in the router's first pass, and the
memory guard stopped it when the machine had 3 GB left. The second, at 6 threads after clean-7's route, went from
185 violations to 6 in three passes and then stayed at 6 shorts on M2 for three more::

    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M2
    Short                6

Parked wires cannot move, and some of them ran over the spots where the new buffers had been legalized. The park
step now also releases every net with a shape from M1 to M3 within 0.3 um of a new cell: such a net loses its wire
and keeps its guides, so the router reroutes it. On clean-6 that released 923 nets, and the first pass then took
more memory and left more violations (20.4 GB, 1,507), falling to 231 after the second pass. That test was stopped
there so that clean-7's sign-off run had the machine's cores. So the scripts cut the first pass from 36 to 5 min,
but no test has yet reached zero violations, and none has been through LVS and DRC. On clean-7's ECO database (eco-9, below) the same 4 ps margin asked for 70 buffers.

The unpark step's own check was seen to fail once on a bad input: given a list that named ``net2``, a net whose wire
the park step had released, it stopped without writing a database::

    eco unpark: 4 of 4 nets restored in 0 s
    eco unpark: 0 parked nets missing, 1 without a wire: ['net2']

The route step's check (no violation left in the router's report) has not yet been seen to fire, since every test
that ended with violations was stopped before the router finished.

eco-9: the ECO hold scripts on clean-7 (routed clean, crashed on write-back)
----------------------------------------------------------------------------

Commit 078d2c5's scripts, run by hand on a copy of clean-7's ECO database at 8 threads, after clean-7's sign-off::

    before: hold -2.81 ps (test inputs free), setup 5.40 ps (func)
    hold buffers added: 70; nets to route: 140
    eco park: 992 nets over the new cells released for routing
    eco park: 86219 nets, 1657504 shapes parked in 26 s

The 4 ps margin asked for 70 buffers, not only for the four endpoints that miss. The router's passes went from
2,384 violations to 290, 148, 16, 5, 5 and 0, in 18 min 52 s at a 23.4 GB peak. It then crashed while writing its
pin access points back to the database::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

So the parked route converges on clean-7, but no routed database came out, and LVS and DRC were not reached. The
crash is in the write-back of access points, most likely for pins of the parked (special) nets. That was not
traced in this session. The next things to try are keeping the router from writing access points for those pins,
and releasing fewer nets (only M1 and M2 within the cell, for instance), which would also shorten the route.

eco-10: the parked route from DEF, and the routed nets spliced back (clean)
---------------------------------------------------------------------------

The tool notes of the sign-off command report the same crash for a parked route started from a database, and a
route started from DEF that does not crash. eco-10 took eco-9's placed and parked databases (clean-7, 70 hold
buffers at the 4 ps margin, 992 nets released) and routed them in a session of its own that read the kit's LEFs, the
parked design as DEF and the guides of the 1,132 nets to route as a guide file, at 8 threads. The DEF reader refuses
a placement blockage that is both soft and partial, so the DEF goes out without the eight channel blockages, which
routing does not read. The router's passes went from 2,373 violations to 288, 153, 12 and 0::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:08:32, elapsed time = 00:17:38, memory = 21687.20 (MB), peak = 23389.87 (MB)
    route_def 1290.16 s 23951228 kB

It wrote its database, and its violation report was empty. The wiring of its 1,132 regular nets was then copied
into the placed database with ``dbWire.append`` (the wire decoder's patch rectangles cannot be read from Python),
and each copy was compared shape for shape with its source; every connected regular net of the result has a wire.
Fillers went in around the new cells, and the result was extracted::

    eco splice: 1132 nets spliced from the routed database in 2 s
    [INFO DPL-0001] Placed 141117 filler instances.
    supplies: every supply pin connected
    after: hold 2.66 ps (test inputs free), setup 3.42 ps (func)

Hold went from -2.81 to +2.66 ps; the worst hold path is now ``u_spine/g_lane[3].u_lane/stage_rtag[6]`` to the D pin
of ``u_spine/u_snoop/g_queue[3].g_entry[0].held_rtag[6]``, through a hold buffer of the stages before routing. Func
setup at SS fell from +5.40 to +3.42 ps, since the released nets were routed again.

The splice's completeness check was seen to fail once on a bad input: given the placed database as its routed
source, in which the 140 ECO nets have no wire, it stopped without writing a database::

    eco splice: 280 faults: u_bank0/_0127_ has no wire after routing; net10816 has no wire after routing; ...

The scripts went into the make chain as stage ``5_5_eco_hold`` (commit de6c774); run clean-8 is its first run
there and the first with LVS and DRC on an ECO with new cells.

clean-8: the hold ECO with buffers, in the make chain (SIGNOFF FAIL on routing and DRC)
---------------------------------------------------------------------------------------

A ``make views`` in a clean clone of de6c774 whose build folder began as a copy of clean-7's, so that the stages up
to the swap ECO (inputs unchanged) were not rerun, then ``make signoff NUM_CORES=8`` in the same clone once its
timing models were committed and pulled in (62b07de, no stage input changed). The hold stage repeated eco-10 exactly
(70 buffers, 992 nets released, 1,132 nets routed, router at 0 violations, hold +2.66 ps and setup +3.42 ps on its
extraction). Sign-off::

    SIGNOFF FAIL dagupan_dir (not signed off): 26 passed; failed: routing, drc; not applicable: lock, frozen,
    antenna, levels, faults, record

Hold passed at every corner (+12.4 ps at SS, +8.9 at TT, +2.7 at FF, both modes) and setup at SS read +3.4 ps in
func. LVS passed. Routing and DRC did not::

    rules/Corner_Spacing/M2  71    rules/Corner_Spacing/M3  225   rules/Corner_Spacing/M4  13
    (353 router violations in all, with end-of-line keep-out 33, end-of-line spacing 8, metal spacing 2)
    rule/M2.S.6 20, rule/M3.S.6 112 (corner-to-corner spacing), rule/M4.S.2 6, rule/M5.S.2 2

Every violation pairs one of the 1,132 rerouted nets with a net that stayed parked, many of them clock nets, and
every DRC marker lies within 0.5 um of a router violation. The router had reported none, so it did not check its
new wires against the parked special wiring for these rules (corner and end-of-line spacing, and the clock nets'
double spacing, which the special copies do not carry). The parked copies also lacked the wires' patch rectangles,
which the path iterator does not return. So the stage can add and route cells with LVS clean, but not yet with DRC
clean; a fix would have to release every parked net within spacing reach of a new wire and route again, or check
the result with the router's own checker and release the nets it names. That was not tried in this session.

eco-11: hold by threshold swaps (no new cell, no wire)
------------------------------------------------------

Commit e033a9f. The four clean-7 misses each start at a flop in LVT or SLVT whose other paths have 39 to 780 ps of
setup, while every buffer and gate on them is already RVT. The hold stage now swaps cells on each path under 1 ps
(the launching flop and the cells after it, never the capturing flop) to the next slower flavour of the same cell,
keeping a swap only if the endpoint gains, the worst hold does not fall, func setup stays at or above 5 ps and every
path through the cell keeps 5 ps in func and shift. A swap changes only the implant, so no wire moves and the
extraction stays valid. On clean-8's swap-ECO database (the same as clean-7's), at 8 threads, in 22 min::

    before: hold -2.81 ps (test inputs free), setup 5.40 ps (func)
    hold swap round 1: 10 endpoints under 1.0 ps, 10 cells swapped
    hold swap round 2: 0 endpoints under 1.0 ps, 0 cells swapped
    after 10 hold swaps: hold 1.17 ps (test inputs free), setup 5.40 ps (func)

The ten swaps are launching flops, eight from LVT to RVT and two from SLVT to LVT
(``u_bank3/update_sharer_words[39]``, ``u_bank5/side_tag[8]``, ``u_bank1/update_victim_way[1]``,
``u_spine/g_lane[2].u_lane/stage_rtag[2]`` and six more flops under 1 ps). The buffers and their parked route stay in
the stage behind the setting ``FLOW_ECO_HOLD_BUFFERS``, for a miss that the swaps cannot reach.

clean-9: the hold ECO by threshold swaps, release run (SIGNOFF PASS)
--------------------------------------------------------------------

A ``make views`` in a clean clone of e033a9f, whose build folder began as a copy of clean-8's (the stages up to the
swap ECO are clean-7's, with unchanged inputs), then ``make signoff NUM_CORES=8`` in the same clone once its timing
models were committed and pulled in (9c655fb). The hold stage repeated eco-11 exactly (10 swaps, hold +1.17 ps,
setup +5.40 ps on its extraction, 22 min). Sign-off::

    SIGNOFF PASS dagupan_dir: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    signoff        PASS   1671 s  build/signoff/own/signoff.log
    scan_shift     PASS    121 s  build/signoff/own/scan_shift.log
    xcheck         PASS      1 s  build/signoff/own/xcheck.log
    final_checks   PASS      5 s  build/signoff/own/final_checks.log

Sign-off's worst hold at FF is +1.167 ps, from ``u_spine/u_snoop/g_queue[5].g_entry[0].held_host[0]`` to an SI pin
in ``u_spine/g_lane[4]``; the flow's extraction read +1.17 ps.

Before and after the hold ECO stage (sign-off figures, ps):

===================  ====================  ===================  =================
figure               clean-7 (no stage)    clean-8 (buffers)    clean-9 (swaps)
===================  ====================  ===================  =================
hold, FF             -2.8                  +2.7                 +1.2
hold, TT             +3.7                  +8.9                 +3.7
hold, SS             +7.8                  +12.4                +7.8
setup, func, SS      +5.4                  +3.4                 +5.4
new cells            0                     70                   0 (10 swapped)
router violations    0                     353                  0
DRC markers          0                     140                  0
LVS                  clean                 clean                clean
verdict              SIGNOFF OPEN          SIGNOFF FAIL         SIGNOFF PASS
===================  ====================  ===================  =================
