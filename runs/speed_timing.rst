Placed timing at 0.909 ns, by path class
=========================================

A faster speed grade of the block is planned at 1.1 GHz (0.909 ns) with the same cycle counts, outline and pins.
Before its limits are fixed we placed release 1.4's function at 0.909 ns with the flow as it is, sorted every
setup path by class, and asked what would close once routed. Timing is read as in *Placed timing*: SS corner,
ideal clocks, 30 ps of setup uncertainty, 5% derates on cells and nets and 10% on the SRAM macros, scan flops and
clock gates in place, parasitics estimated from the placement. Every path through a macro rests on the
typical-only SRAM model, so the read-stage figures are estimates.

Runs
----

All runs are scratch builds outside the repository, started from commit c6d1b76 (release 1.4's tree, flow inputs
equal to release 1.3's). Nothing of their SDC or settings is committed. The class tables come from
``scripts/path_classes.tcl``, committed with this record.

.. list-table::
   :header-rows: 1

   * - run
     - what was run
   * - base
     - rel-14's placed database (release 1.3's function, 1.0 ns), read with the committed SDC
   * - speed-1
     - release 1.4's function synthesized and placed by the flow as it is, at 0.909 ns, 4 threads
   * - speed-1 SLVT
     - speed-1's placed database, every standard cell on a failing path given its SLVT twin until nothing fails
       or twelve rounds have passed, timed at 0.909, 0.870 and 0.830 ns; same sizes, same placement, nothing
       written
   * - speed-2
     - speed-1 SLVT at 0.909 ns, written as the placed database and taken through the flow's tree, stitch,
       global-route, detailed-route, fill and ECO stages at 8 threads

The scratch tree was made in a clone of c6d1b76 with these commands, then built with ``make place NUM_CORES=4``::

    bash eco/apply.sh $SCRATCH/patched
    cp $SCRATCH/patched/src/rtl/dir_regfile.sv rtl/
    sed -i 's/^set core_period 1000$/set core_period 909/; s/^set_max_delay 1000 /set_max_delay 909 /' \
      constraints/func.sdc
    sed -i 's/\[expr {0.4 \* \$core_period}\]/400/g' constraints/func.sdc
    sed -i 's/^set_max_delay 1000 /set_max_delay 909 /' constraints/shift.sdc

The first two lines put release 1.4's function (``eco/rtl.patch``) in place of the RTL. The core clock is 909 ps
in func, and the crossing and reset bounds are 909 ps in both modes. Every port budget keeps its absolute value:
450 ps at the request, response and snoop ports, 500 ps at the memory link, 400 ps on the passing bus, and 400 ps
at the scan ports, which the committed SDC gives as 40% of the period. The fabric clock stays at 2.5 ns. The
0.870 and 0.830 ns files were made from the 0.909 ns one with
``sed 's/^set core_period 909$/set core_period 870/; s/^set_max_delay 909 /set_max_delay 870 /'`` (and 830).

The class tables were written by::

    CLASS_ODB=build/flow/3_place.odb CLASS_SDC=constraints/func.sdc CLASS_OUT=classes.txt \
      openroad -no_init -no_splash -threads 4 -exit scripts/path_classes.tcl

with ``CLASS_SLVT_ROUNDS=10`` (0.909 ns) or ``12`` (0.870 and 0.830 ns) for speed-1 SLVT, and with
``CLASS_WRITE_ODB`` naming speed-2's ``3_place.odb``, after which speed-2 ran ``make build/flow/5_1_grt.odb
NUM_CORES=8``, then ``make build/flow/final.odb NUM_CORES=8``. Its classes at global route and at extraction were
read with ``CLASS_PARASITICS=global_routing`` and ``CLASS_PARASITICS=build/flow/5_4_eco_before.spef``.

The bench at this configuration
-------------------------------

The bench now takes the fabric period from ``+fabric_period_ns``. The workload run of the committed bench at the
speed grade's periods passed, and sign-off's probe in the bench measured both clocks. The binary is the one that
``make bench`` builds under ``build/signoff/bench/bench/obj``::

    $ bench +verilator+seed+1 +test=workload +period_ns=0.909 +fabric_period_ns=2.5
    test workload seed 1 core period 0.909 ns fabric period 2.500 ns
    FIGURE lookups_per_cycle 2.088
    workload: 14323 responses, 1498 memory reads, 254 victim writes, 4012 snoops
    BENCH PASS
    SIGNOFF clock core_clk 0.910000 0
    SIGNOFF clock fabric_clk 2.500000 3855

The core clock reads 0.910 ns because the half period is rounded to the 1 ps time step, 0.1% from 0.909 ns. With
``+period_ns=0.909`` alone the fabric runs at 2.272 ns, as before the change.

The flow as it is
-----------------

Synthesis gave 75,723 cells at 0.909 ns, against 75,879 for release 1.3's function at 1.0 ns, so its mapping
hardly moves with the period.

Placement stopped short: setup repair took the worst slack from -322 ps to -49 ps and gave up with 5,411
endpoints still failing (``RSZ-0062``) and only 3.3% of the cells SLVT, far below the cap of 25%::

    [INFO RSZ-0094] Found 15129 endpoints with setup violations.
        final |  9 | 3363 | 78 | 7 | 111 | +0.1% | -49.009 | -15998.1 | -60804.7 | 5411 | u_spine/g_lane\[0\]...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    place: 2762 of 83016 cells SLVT (3.3%)
    worst slack max -50.43
    tns max -14686.22
    worst slack min 30.86

Each endpoint counts once below, in the class of its worst path, named by the units that launch and capture it.
The routed drift is the mean change between global route and extraction from *Timing drift between global route
and extraction*, where that record measured the class. A negative drift makes the path worse once routed. The
flow's stitch and global-route stages already repair the paths that leave the spine to a 50 ps margin for it.

.. list-table::
   :header-rows: 1

   * - class
     - base, 1.0 ns, ps
     - speed-1, 0.909 ns, ps
     - failing endpoints
     - routed drift, mean (p5), ps
     - cause
   * - table state to table state
     - -3.6
     - -50.4
     - 162
     - not measured
     - an entry's ``bank`` register drives 18 loads through one buffer, then the offer goes to the lane and its
       answer comes back to decide the entry's state in the same cycle
   * - bank update to the table (the victim tag through the line compare)
     - -6.2
     - -50.4
     - 36
     - +15.2 (+0.1)
     - the victim's tag is selected from the registered tag words by ``update_victim_way`` (about 165 ps),
       crosses a lane (about 205 ps), and is compared with every entry before ``open_q`` (about 450 ps)
   * - bank update to the lanes' response slots
     - -5.4
     - -50.2
     - 124
     - +24.5 (+12.0)
     - the hit way's sharer word is selected and decoded in the bank (61 to 470 ps), and the lane counts the
       16-bit snoop mask (470 to 899 ps)
   * - lane response to the response buffers
     - +15.3
     - -43.8
     - 34
     - not measured
     - the spine's egress arbitration over eight lanes, with five buffers on long nets (about 230 ps)
   * - bank update to the snoop generator
     - +5.0
     - -42.6
     - 180
     - not measured
     - the same hit-way select as the response slots, then the snoop count and entry mask
   * - table to the snoop generator
     - +19.7
     - -38.0
     - 19
     - not measured
     - the entry's ``bank`` register through the snoop queue's entry mask
   * - spine to banks (the offer through the crossbar)
     - +16.3
     - -34.3
     - 113
     - -36.4 (-59.9)
     - ``offer_bank`` drives the crossbar's select tree (88 to 240 ps in two buffers), then the bank's queue
       compare
   * - bank update to the spine's error log
     - +48.7
     - -27.7
     - 3
     - +15.2 (+0.1)
     - ``update_valid`` through a lane into the parity log
   * - spine to ingress (the offer back to the skid buffers)
     - +13.2
     - -27.0
     - 147
     - -21.4 (-33.3)
     - the same select tree into the ingress buffers' next-entry logic
   * - bank update to the bank's own write words
     - +41.6
     - -12.6
     - 4
     - not measured
     - the hit way's sharer word into the new set words
   * - spine to lanes
     - +47.2
     - -8.0
     - 21
     - -34.6 (-55.8)
     - the offer into the lanes' queues
   * - skid buffers to the crossbar and bank queues
     - +25.7
     - +35.8
     - 0
     - not measured
     - the per-bank arbiter and crossbar mux
   * - macro read data (read stage)
     - +79.4
     - +22.8
     - 0
     - not measured
     - tag compare of four ways and parity after the macro's clock-to-output (estimate)
   * - register bridge crossing (``set_max_delay`` 909 ps)
     - +172.8
     - +56.5
     - 0
     - not measured
     - the AHB-Lite slave's address into the register file's read data, in both modes

The ports keep their absolute budgets, and every port path holds:

.. list-table::
   :header-rows: 1

   * - ports, worst path in and out
     - base, 1.0 ns, ps
     - speed-1, 0.909 ns, ps
   * - request, response and snoop ports (450 ps)
     - +164.7, +267.3
     - +103.6, +183.8
   * - memory link (500 ps)
     - +163.7, +295.1
     - +109.0, +207.2
   * - passing bus (400 ps)
     - +387.1, +354.2
     - +296.3, +262.4
   * - AHB-Lite (fabric clock, 1,000 ps)
     - +1,147.8, +1,241.3
     - +1,153.0, +1,241.9

In shift only the register bridge crossing (+56.5 ps) and the reset bounds (+387.9 ps) are timed to within
400 ps, as the mode holds both test inputs high.

A threshold mix at the same sizes
---------------------------------

The placement stage's repair left most of its SLVT budget unused. Speed-1 SLVT gave every standard cell on a
failing path its SLVT twin, round after round, at the same sizes and places:

.. list-table::
   :header-rows: 1

   * - period
     - rounds
     - cells given SLVT
     - SLVT share
     - worst slack, ps
     - classes still failing, ps
   * - 0.909 ns
     - 8 (nothing fails after)
     - 3,920
     - 8.0%
     - +0.1
     - none
   * - 0.870 ns
     - 12
     - 9,416
     - 14.7%
     - -18.2
     - victim tag -18.2, response slots -5.1
   * - 0.830 ns
     - 12
     - 12,701
     - 18.6%
     - -58.2
     - victim tag -58.2, response slots -43.6, table state -22.3

At 0.830 ns every other class holds, with the egress arbitration at +2.3 ps and the read stage at +5.2 ps. Between
0.870 and 0.830 ns the victim-tag class loses exactly the 40 ps of period, so the threshold mix has nothing more to
give it. It reaches zero at about 0.888 ns. Standard-cell leakage at TT rises from 57.5 µW (base)
and 70.8 µW (speed-1) to 114.8 µW at 8.0% SLVT, against 132 mW for the block.

Through routing
---------------

Speed-2 took speed-1 SLVT at 0.909 ns through the flow's tree, stitch and global-route stages, whose repairs raised
the SLVT share from 8.0% to 13.1%, and then routed it.

.. list-table::
   :header-rows: 1

   * - figure
     - rel-13, 1.0 ns
     - speed-2, 0.909 ns
   * - tree stage: setup at its end, placement parasitics
     - +4.82 ps
     - +4.92 ps
   * - tree stage: ``core_clk`` mean arrival
     - 441.4 ps
     - 487.6 ps
   * - tree stage: worst port register from the mean
     - 37.1 ps
     - 53.6 ps
   * - stitch stage: setup at its end, placement parasitics
     - +20.14 ps
     - +15.92 ps
   * - stitch stage: hold buffers, hold at its end
     - 1,151, -21.90 ps
     - 1,585, -48.70 ps
   * - stitch stage: time
     - 1,117 s
     - 2,310 s
   * - global route: registers under the spine margin at its second round
     - 2
     - 19
   * - global route: setup and hold at its end (hold with the input-port margin)
     - +5.19 and +4.01 ps
     - +5.35 and -15.54 ps
   * - global route: hold buffers, and with the stitch stage's
     - 1,080, 2,231
     - 1,273, 2,858
   * - global route: overflow, wire
     - 0, 1,017,418 µm
     - 0, 1,036,512 µm
   * - global route: time
     - 941 s (rel-14)
     - 1,498 s

Setup holds through global route as it did at 1.0 ns, with the paths that leave the spine repaired to their
margin. Hold is where the threshold mix costs. The stitch stage ended 27 ps further from its hold target than
rel-13, and the two stages placed 2,858 hold buffers, against 2,231 in rel-13 and the target of 2,000. The
global-route stage ended at -15.54 ps, counting the 18 ps margin that it gives the input ports. A session of ours
on the same database, with the same corners and parasitics, reads one path short without that margin::

    Startpoint: pass_in[3] (input port clocked by core_clk)
    Endpoint: u_pass_reg/pass_out[3]$_DFF_P_
    Corner: fast
     270.1  270.1   clock network delay (propagated)
     315.2  315.2   clock network delay (propagated)
            -6.8   slack (VIOLATED)

The port delay counts from the mean clock arrival (270.1 ps at FF), and this passing-bus register's clock comes
45 ps later. It is the same skew at the port registers that the tree stage showed. Every other endpoint holds,
the next at +0.59 ps (``rsp_valid_q`` in the table) and the rest from +4.0 ps.

Speed-2 then routed in 6,524 s at 8 threads to 0 violations, with a peak of 36.9 GB (rel-13: 6,847 s). The flow's
extraction of the filled database, before the ECO stages, read::

    before: setup -34.69 ps (TNS -199.0), hold -2.18 ps, 17 slew and 0 capacitance violations
    SLVT share before: 11685 of 89383 standard cells
    after setup swaps: setup 6.53 ps (TNS 0.0), hold -2.18 ps, 17 slew and 0 capacitance violations
    after slew swaps: setup 6.53 ps (TNS 0.0), hold -2.18 ps, 0 slew and 0 capacitance violations

Rel-13 read -0.99 ps of setup at the same point. The setup miss lies on the passing bus's inputs, which the drift
record never measured and no margin covers. Its worst path carries a hold delay cell that the global-route
stage put at the pin, driving the long wire to the register (255 ps at SS, 330 ps slew), and the register's clock
comes 73 ps before the mean arrival that the port delay counts from. The swap ECO gave 19 input buffers and three
other cells the SLVT flavour and reached +6.53 ps (rel-13: +6.84 ps after nine swaps). Class by class, from global
route to extraction (worst endpoint of each class):

.. list-table::
   :header-rows: 1

   * - class
     - global route, ps
     - extraction, ps
     - change, ps
   * - passing-bus inputs
     - +36.3
     - -34.8
     - -71.1
   * - spine to banks
     - +82.5
     - +18.0
     - -64.5
   * - spine to ingress
     - +65.3
     - +42.8
     - -22.5
   * - bank update to the bank's own write words
     - +5.9
     - -5.1
     - -11.0
   * - table state
     - +8.9
     - -0.4
     - -9.3
   * - spine to lanes
     - +35.4
     - +32.9
     - -2.5
   * - request ports to ingress
     - +7.7
     - +14.7
     - +7.0
   * - victim tag through the line compare
     - +29.7
     - +41.2
     - +11.5
   * - bank update to the snoop generator
     - +5.4
     - +21.9
     - +16.5
   * - bank update to the lanes' response slots
     - +8.1
     - +25.4
     - +17.3

The paths that leave the spine lost up to 64.5 ps, a little beyond the drift record's 5th percentile (-59.9 ps),
and the 50 ps margin with the repair's surplus still kept them at +18.0 ps. The bank classes gained, as they did at
1.0 ns.

Hold at FF with the test inputs free was -2.18 ps before the hold ECO stage, on a scan link in ``u_bank3``
(``write_sharer_words[1]``), then -0.98 ps on ``pass_out[3]`` from its port and 0.00 ps on one more scan link.
Rel-13 read -2.97 ps at the same point. The hold ECO stage then stopped in its swap loop::

    before: hold -2.18 ps (test inputs free), setup 6.53 ps (func)
    Error: eco_hold.tcl, 171 invalid command name "NULL"

The loop takes every cell on a failing path, and on the port path to ``pass_out[3]`` that includes the top
instance behind the input port, which has no database instance. At 1.0 ns no port path was ever under the
stage's target, so it had never met one. The final stage did not run, and sign-off was not run at 0.909 ns.

What would fix each class
-------------------------

Every class that fails in speed-1 closes at placement with the threshold mix alone, so the first fix belongs in the
flow: the placement stage's repair must use the SLVT budget that it leaves unused. Beyond that, three classes are
set by their logic and need a change inside their stage. The specification binds all three. The pending table
matches and allocates in one cycle, the tag compare shares the SRAM read cycle, and the spine decides in the update
cycle. The gains below are read from the speed-1 paths and were not tried.

.. list-table::
   :header-rows: 1

   * - class
     - change at the same cycle counts
     - estimated gain
     - what the estimate rests on
   * - every class in speed-1
     - SLVT on the failing paths in the placement stage's repair, within the 25% cap
     - 50 ps, to 0 ps at 0.909 ns
     - speed-1 SLVT, 8.0% SLVT
   * - victim tag through the line compare
     - compare each of the four ways' registered tags with the entries and select the result with
       ``update_victim_way``, instead of selecting the tag first
     - about 120 ps
     - the way select takes 165 ps at the head of the path, and an AND-OR select of the match bits about 40 ps.
       It costs three more comparators per bank and entry, about 6,700 cells, not counted in a netlist
   * - response slots and snoop generator
     - count the snoops in the bank from the sharer field (pointers less the requester, or twice the coarse bits
       less the requester's pair) instead of counting the 16-bit mask in the lane
     - 150 to 250 ps
     - the lane's count takes 230 ps (470 to 700 ps on the path) and a count from the field adds about 50 to 80
       ps in the bank. Place-7's record estimated about 400 ps on its build
   * - table state
     - keep each entry's bank one-hot in its own register, and register the lanes' slot state ahead of the
       offer, so that the answer does not make a round trip through the lane
     - 100 to 150 ps
     - the ``bank`` register's fanout costs 160 ps (79 to 239 ps), and the round trip through the lane about 150
       ps
   * - spine to banks, lanes and ingress
     - one register of ``offer_bank`` for each bank's select, placed beside it
     - about 100 ps, and less drift
     - the select tree takes 152 ps in two buffers, and the drift record names this select net as the first
       cause of the spine's drift
   * - egress arbitration
     - place the response buffers next to the spine's egress, or register the lanes' requests one cycle earlier
       in the egress
     - about 100 ps
     - five buffers on long nets take about 230 ps of the path

Conclusion
----------

With every cycle count kept (a hit in 6 cycles on every bank, a miss in 13 cycles beyond the memory round trip,
the passing bus in 1), we expect about 0.89 ns to close after routing with the threshold mix alone, and 0.909 ns
(1.1 GHz) with about 20 ps to spare on its worst class at placement. The limit is the victim tag through the line
compare, whose slack fell by the whole 40 ps between 0.870 and 0.830 ns, so the threshold mix had nothing more to
give it. Its routed drift (banks to the spine) is +15 ps on average but +0.1 ps at its 5th percentile, so no
credit is taken for it, although speed-2 gained 11.5 ps on it. The paths that leave the spine lost 36 ps on
average at 1.0 ns and up to 64.5 ps in speed-2, which the flow's 50 ps margin covered both times. With the three
logic changes above as well, about 0.85 ns should close, set then by the read stage and the egress arbitration
(estimates, typical-only SRAM model).

One uniform extra stage would be the wire stage that the plan allows on the response path, between a bank's update
and its response slot. It adds a cycle to a hit (7 cycles, 6.36 ns at 0.909 ns against 6.0 ns today) and to a miss
(14 cycles beyond the round trip, 12.7 ns against 13.0 ns), since a fill answers through the same path. It needs
about 22 registers for each bank (``update_valid``, hit, the two error bits, no way, the 16-bit snoop mask and the
snoop opcode), 176 in all, plus one more stage of slot reservation, about 250 cells (estimate). It splits only the
response-slot and snoop classes. The victim tag and the table state stay in the update cycle, so the stage alone
moves the closing period nowhere beyond 0.89 ns. The bench checks the miss at 13 cycles, so the stage would also
change a checked count.

So the speed grade looks reachable at 0.909 ns with the same cycle counts, and no RTL change is needed for it.
Speed-2 bears this out through routing: setup +6.53 ps after the swap ECO, and hold -2.18 ps before the hold ECO,
as rel-13 had at 1.0 ns. The grade's flow must mend four things first:

* the placement stage's repair must use SLVT on its failing paths;
* hold must take fewer buffers (2,858 before detailed routing, against the target of 2,000);
* the tree must keep the port registers within 5% of the period (45.5 ps), since the passing-bus registers' spread
  cost both their setup and their hold;
* the hold ECO stage must pass over a path's port, where it stops today.

Not done
--------

* Speed-2 was routed once. Its hold ECO and final stages did not finish, and no sign-off check ran at 0.909 ns.
* The port-register skew was read at the tree stage and on single paths after it. It was not repaired.
* Why the placement stage's repair stopped with its SLVT budget unused was not traced.
* Setup in shift was read at placement only. The fast corner was timed only by the flow's own stages in speed-2.
* No RTL change was tried in the scratch build. Every gain in the table above is read from the paths.
