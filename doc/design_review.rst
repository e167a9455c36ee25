Dagupan-DIR design review
=========================

The plan was reviewed before design work by reading it against the requirements and working concrete cases
through it. A second reading of the plan added six more cases. Each row gives the failing case as found, how bad
it is, what the plan now says, and the test or run that covers it. A bench case is named by its run (``+test=``)
and the comment that heads it in the bench. "Open" in the last column means that the run has not been made yet.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A victim write on line V closes in the same cycle in which a lookup of V matches it. The lookup is held
       behind an entry that is already gone, is never replayed, and leaks its entry.
     - high
     - The update decides against the table as it stands after that cycle's closes.
     - Pipeline model (a memory response may arrive in any cycle). Bench ``table``, case "a victim write that
       closes around the update of a lookup on its line", which sweeps the response over the lookup's cycles.
   * - O2
     - The table is full when lookup k reaches its update and lookup k+1 of the same line is in flight. k+1 opens
       the line's read first and overtakes k, or the bank waits for every outcome and runs at a quarter rate.
     - high
     - Queue entries leave at update, the queue has three entries, and a suppressed lookup drops the younger
       queue lookup issued in the same cycle. Both issue again in order.
     - Pipeline model with two entries. Bench ``table``, case "same-line pairs on one port and on two ports"
       with the table held full.
   * - O3
     - Host 4 owns L and L is evicted with summary owned. A read-shared by host 9 misses, the fill installs one
       pointer and sends no snoop, so host 9 reads stale data and a later read-own leaves two owners.
     - high
     - A fill of a shared or owned summary installs the all-ones coarse vector, and a read-shared of an owned
       summary downgrades every other host.
     - Message model (ownership and data invariants). Bench ``directed``, case "an owned line evicted from the
       directory, then read-shared, then read-own".
   * - O4
     - Every fill evicts in steady state and its entry stays open for the victim write, so an entry lives about
       2R + 4 cycles and the table absorbs half the planned miss rate.
     - medium
     - The specification gives the absorbed rate as entries / (2R + 4), the bench's round trip R and the
       workload's miss rate, and the workload run reports the retries of a full table.
     - Bench ``workload`` (``FIGURE lookups_per_cycle`` and ``FIGURE retries``).
   * - O5
     - With fixed read and write edges, a lone hit arriving on the wrong edge waits a cycle, so one bank shows
       5 or 6 cycles.
     - medium
     - No fixed phase. A bank with nothing in flight issues at once.
     - Bench ``latency``, every bank from both edge parities (``FIGURE hit_latency_spread_cycles``).

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The macros have no reset, so the first lookup after a core reset compares against power-up contents,
       drives unknowns onto ``mc_req_valid`` and ``snp_valid``, and may evict a junk victim.
     - high
     - Every bank writes all 256 sets empty with good parity after each core reset, before ``reqN_ready`` rises,
       and ``STATUS`` bit 0 shows completion.
     - Four-state reset simulation (``make xcheck``). Bench runs start from random macro contents. Sign-off's
       gate simulation passed all 16 runs on the synthesized netlist and on the netlist of the global-routed
       database of run route-2, from three random starts and from all ones, which fill the macros as well.
   * - L2
     - A core reset with reads outstanding. Credits and responses arriving during or after the reset are lost
       or land on reused entries, and the credit count can exceed the controller's buffers.
     - high
     - The memory controller's end of the link and the transaction layer are on the core reset tree. The
       specification states it.
     - Bench ``resets``, case "core reset alone in mid-traffic", with the memory model reset with the core and
       requests presented from the first cycle after the reset.
   * - L3
     - An AHB-Lite transfer in the first cycle after ``fabric_rst_n`` rises is sampled while the synchronized
       reset is still asserted, dropped, and answered OKAY.
     - high
     - The slave captures the address phase during those cycles and, once its reset synchronizer has taken the
       pin high, inserts wait states until the synchronized reset has released. While the pin is low it keeps
       ``ahb_hreadyout`` high (A2).
     - Bench ``resets``, case "fabric reset alone, cutting an AHB transfer in each of its cycles", with an access
       at the first edge after the reset.
   * - L4
     - With 8 entries, a replay finds its line closed and needs a new entry, but none is free and it is no queue
       head, so it is dropped or hangs, and a later replay overtakes it.
     - high
     - A replay reuses its own entry as the line's read, or is held again behind the operation it finds.
     - Pipeline model (replays reuse their entries). Bench ``table``, case with only eight usable entries, the
       others held open by memory responses held back.
   * - L5
     - ``rsp0_ready`` held low fills every bank's shared response queue with port-0 responses, and the other ports
       and the snoop port starve.
     - medium
     - Each bank keeps one response slot per port, and a lookup issues only when its slot is free.
     - Bench ``backpressure``, port 0 held for 1,000 cycles while ports 1 to 3 keep their throughput.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - 100 mW on 0.046 mm\ :sup:`2` fed from one point per bump on a 50 um pitch gives about 3.7% static drop on
       average and 4.2% over a bank, against 3%.
     - high
     - Each bump is given as the M9 strap points under its 16 um pad, each rail's bumps 50 um apart, and the M8
       and M9 straps are sized for 2.5 W/mm\ :sup:`2`.
     - Sign-off's ir check on run route-2 with the 20 bumps of each rail as feed points: 1.53% on VDD and
       1.24% on VSS at 127.7 mW of workload power (*First full pass*). The macros' power is the
       specification's figure, so this is an estimate.
   * - B2
     - From the skid buffer through hash, arbiter and crossbar to the farthest macro's address pins, with the
       early SRAM clock and an unflipped macro, the path needs about 905 ps against 845 ps.
     - high
     - The hash moves ahead of the skid buffer, the crossbar ends in a bank queue, a bank issue stage drives the
       macros from local registers (hit latency 6), and the north row is flipped so that its address pins face
       the middle band.
     - Placed timing at the slow corner of the trial netlist, paths from the skid buffers and to the macro pins
       (run records).
   * - B3
     - The pending-table match and allocate from the farthest bank in one cycle needs about 1,031 ps against
       955 ps.
     - medium
     - The spine compares in the read cycle from its own copy of the lookup, and the update cycle carries only
       the decision.
     - Placed timing at the slow corner of the trial netlist, paths through the table (run records).
   * - B4
     - The middle band has about 600 usable M4 and M6 tracks, and full messages to and from the east banks need
       about 824.
     - medium
     - The spine keeps each bank's lookup and forms responses, snoops and memory requests, so a bank exchanges
       about 100 bits, and M6 over the macro rows takes the overflow.
     - Global route of run route-2 (*First full pass*): no overflow on any layer, usage 39.5% on M3, 26.0% on
       M4 and 18.8% on M6, 24.8% in all.
   * - B5
     - As O4, and the 8 to 24 entry range moves the cell count by only about 5,000 either way.
     - medium
     - As O4. The cell count decides the entry count, and the workload run shows what it carries.
     - As O4, with the cell count by unit in the run records.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the table full, a fill issued behind a suppressed queue lookup is suppressed with it, but a fill was
       never in the queue, so it is lost and its line never finishes.
     - high
     - Only a younger queue lookup is dropped. A fill or replay behind a suppressed lookup completes, using the
       macro's data rather than the suppressed write words.
     - Pipeline model. Bench ``table``, case "a fill passes a queue lookup of its own set that the full table
       keeps suppressing".
   * - R2
     - A core reset alone forgets an owner whose memory summary still reads none, so a later read-own is granted
       with no snoop and two hosts own the line.
     - high
     - A summary of none is taken as owned until software sets the *hosts clean* bit of ``CONTROL``, which every
       core reset clears.
     - Bench ``errors``, case "after a core reset with hosts clean still clear, a summary of none is not
       trusted".
   * - R3
     - Held requests of one line replayed in index order let an old evict remove a live sharer, and a new
       request can overtake held ones.
     - high
     - Held requests of a line replay one at a time in arrival order, and a new request is held while an older
       one of its line is still held.
     - Message model (replay order). Bench ``directed``, case "held requests of one line replay in arrival
       order behind an open victim write".
   * - R4
     - A flipped tag bit turns an owned line into a miss whose memory summary reads none, so a second owner is
       granted with no snoop. A memory response with its error bit has the same gap.
     - high
     - A miss in a set with bad tag parity, or with a memory error, is answered as owned. Bad sharer parity is
       taken as the all-ones coarse vector. A bad way is kept with its bad parity.
     - Bench ``errors``, cases on tag parity, memory error bits and sharer parity.
   * - R5
     - A response port that is not ready stops lookups of other ports queued behind it in a bank, against a
       promise of the plan, and a transaction layer that waits on the other port deadlocks.
     - medium
     - The promise is replaced by an interface rule: the transaction layer takes responses on each port without
       waiting for progress on any other port.
     - Bench ``backpressure``, case "port 0 held while the others use every bank: they may stall, and must go on
       afterwards".
   * - R6
     - The hash left out the set bits, so a 512-byte stride over an aligned buffer hit one bank at 0.5 lookups a
       cycle.
     - medium
     - The bank is line [2:0] XOR the fold of line [39:3].
     - Bench ``directed``, case "strided lines over every bank at full rate" (``FIGURE
       strided_lookups_per_cycle``), and ``errors`` case "strided lines reach every bank".

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The first workload run at 8 entries gave 1.44 lookups a cycle against 2.0. Banks had nothing to issue 47% of
       the time while 77% of port cycles waited: a port's oldest request waited for a full bank queue and held up
       the one behind it, a single snoop slot per bank stopped its bank during long snoop bursts, and every one of
       the 8 entries sat as some bank's spare, so a retried bank found nothing free.
     - high
     - The crossbar sees both entries of each port buffer (the younger only for another bank), each bank has a
       two-entry snoop queue, and spares go first to retried banks, taken back from idle banks when nothing else
       is free. Queue depth, pipeline and hit latency are unchanged.
     - Bench ``workload`` (its figure on the plan's workload is in A3) and every other run, which passed on seeds 1
       to 3.
       Placed timing of the changed crossbar and table is in the run records.
   * - T2
     - Every entry is open and a miss waits on every bank. An entry frees and goes to a retried bank as its spare,
       but the bank stops counting as retried when it is given the spare, so in the next cycle it is a donor and
       the spare is taken back for the next retried bank before the retry can use it. The entry moves round the
       banks, and the bank served is whichever retries in the right cycle.
     - medium
     - A bank counts as retried from the retry of its lookup until that lookup allocates.
     - Bench ``spares``, which checks the round-robin order of four rounds of freed entries, and catches mutant 23
       (*Mutants on the bench*).

Protocol model findings
-----------------------

The two protocol models found two faults in the plan before the bank and table RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A host completes read-own of L and then sees an invalidate of L that belongs to an older request of
       another host, or completes before a snoop it caused was answered, so two hosts hold L.
     - high
     - An interface rule: the transaction layer completes a request only after the snoops that it caused and
       the earlier requests of its line have completed, and delivers a snoop of a line to a host only after that
       host's earlier response on the line.
     - Message model. The bench's host model follows the rule and checks it on every response and snoop
       (every run).
   * - M2
     - A younger queue lookup issued in the cycle of a suppression reads, is compared and escapes the
       suppression, so it overtakes the suppressed lookup of its line.
     - high
     - The younger lookup is dropped at issue and issues again in order.
     - Pipeline model. Bench ``table``, case "same-line pairs on one port and on two ports".

Spare cells, timing drift and the metal-only ECO
------------------------------------------------

These cases came up when spare cells and a metal-only ECO were planned for releases 1.3 and 1.4. The ids J1 to J5
follow the order in which they were found, and the two releases each had a J1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A late functional change needs a new placement and a full route, since the block has no spare cells.
     - medium
     - 70 clusters of twelve spare cells, inputs on a tie-low cell, placed FIRM before global placement (plan,
       *Spare cells*).
     - Release run rel-13: 840 spare cells in 70 clusters placed and kept through every stage, listed in
       ``views/spare_cells.txt``; detailed routing took 1 h 54 min against clean-12's 2 h 1 min.
   * - S2
     - The ECO stages mend far more than the last picoseconds: setup -45.94 ps and hold -10.27 ps at extraction in
       clean-11, after +5.01 and +4.03 ps at global route.
     - medium
     - Repair margins by path class, from the measured drift (plan, *Routing and ECO*; run notes on timing drift).
     - Release run rel-13, at the flow's extraction before the ECO stages: setup -0.99 ps at SS (target within
       10 ps of zero, met), hold -2.97 ps at FF on three D pins in ``u_bank3`` that sat at 10.2 to 11.6 ps at global
       route, above the 8 ps class margin (target 0, missed; the hold ECO's four swaps gave +1.56 ps).
   * - J1 (1.3)
     - A rebuilt 1.3 could differ from the released one, and a later ECO would be proved against the wrong base.
     - high
     - The release commits a digest of its base layers (every instance's name, master, place and orientation)
       beside the spare-cell list, and sign-off's ``rebuilt`` check compares both with the run.
     - Release run rel-13: ``views/base_layers.txt`` (236,005 instances in 237 masters) and
       ``views/spare_cells.txt``, both under ``[[rebuilt]]``.
   * - J3 (1.3)
     - A dont-touch spare flop stops the tree builder (ODB-0370), and a flop with its clock tied off is an
       unclocked register that fails the constrained-endpoint checks.
     - high
     - Spare flops hang on ``core_clk`` and are not dont-touch. Only the spare gates and tie cells are.
     - Trial spares-13 and release run rel-13: the tree stage took the 70 flops as sinks (12 moved from trunk nets
       to leaves), and the constrained-endpoint checks of the flow passed.
   * - J1 (1.4)
     - The frozen check compares with the rebuilt base, which differs from 1.3's masks if any base input or tool
       changed.
     - high
     - The ECO stage checks that every flow input equals release 1.3's list (``eco/base_inputs.txt`` at 18a479b,
       written from release 1.3's commit 7e4a302) and that the rebuilt base equals 1.3's committed digest, before
       it changes anything.
     - Run eco-14: 52 flow inputs equal release 1.3's, and 236,005 instances in 237 masters equal
       ``views/base_layers.txt``; the ECO's ``frozen`` check passed (4 of 4). The input check was seen to fail on a
       changed flow file and on an added one, and the digest check on the tree stage's database (trial on
       spares-13). CI ran the input check until the ECO left the branch. Release run rel-14: both checks passed
       on a 1.3 database rebuilt from an empty build folder, and ``frozen`` passed against it (0 cells added,
       removed, moved or resized).
   * - J2
     - A halt bit left off the chains breaks full scan, and a spliced one breaks the scan shift run unless the
       chain list follows.
     - high
     - The halt bit is a spare flop spliced by metal into the nearest core chain, behind a spare buffer that mends
       the new link's hold, and the ECO writes its own chain list and a note of the changed chain.
     - Run eco-14: chain 8 at 800 flops and 800 inverting stages (not inverting); scan shift PASS on the ECO's
       netlist with its chain list, final checks PASS (69 spare flops off the chains and 1 spliced in), hold at
       FF +1.56 ps after the buffer where the first route read -1.37 ps on the new link. Release run rel-14: the
       same splice, scan shift and final checks PASS.
   * - J4
     - One ``views/`` folder cannot pass both configurations once a timing arc moves.
     - medium
     - The ECO's views go in a folder of their own, checked by the ECO configuration's ``[[rebuilt]]`` entries.
     - Run eco-14: ``eco/views`` passed ``rebuilt`` (10 of 10) with ``views/`` left as release 1.3's. The arcs
       did move: ``scan_out[8]``'s clock-to-output by up to 4.5 ps at SS. In run dry-14 both configurations signed
       off in one ``make signoff``. Release run rel-14, from an empty build folder: ``rebuilt`` passed in both
       configurations (10 of 10 each), and both signed off in the one run.
   * - J5
     - An ECO route that stops writes no database, so the ECO's sign-off never runs and nothing can be listed.
     - medium
     - The ECO stage routes only the touched nets, with the nets near them FIXED and the rest parked, releases the
       net of a pin without access point and starts again, writes its database and the router's violation count
       whatever is left, and fails only on a crash or a net without wire.
     - Run eco-14: 47 nets routed to 0 violations in 908 s (20 GB), against a whole-design route that stopped at
       DRT-1231 (eco-13) or took its first pass at 37 GB (eco-14's first try); the ECO's sign-off ran to its end.
       Release run rel-14: the same 47 nets, 0 violations in 916 s (19.9 GB).

Speed grade
-----------

These cases came up when a faster speed grade of the block was planned at 1.1 GHz (0.909 ns), with the same cycle
counts, outline and pins, and its bench and limits were to be fixed before the work. "Next job" in the last column
means that the speed grade's own work will cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The bench derives the fabric period from the core period, so at a 0.909 ns core clock the fabric runs at
       2.27 ns, and sign-off's power check, which holds each clock to its mode's period, fails. Once the bench is
       locked it can't be mended.
     - high
     - The bench takes the fabric period from ``+fabric_period_ns``. Without it every run is as before, and a
       value that is not positive fails the run.
     - The workload at ``+period_ns=0.909 +fabric_period_ns=2.5`` passed, and sign-off's probe read 0.910 and
       2.500 ns (record *Placed timing at 0.909 ns, by path class*). The bench check with its recorded figures,
       the ECO revision's bench and both planted faults passed on the changed bench, and run bars-14 ran the
       bench and gate-level checks of both configurations with it. The power check of a 0.909 ns configuration:
       next job, since that configuration does not exist yet.
   * - K2
     - A release run can't pass ``record`` for a new layout, and ``signoff run --release`` refuses ``--record``.
     - high
     - ``make signoff`` gives a configuration with no recorded rows a record run and says so; once the file is
       committed, ``make signoff-release`` runs the release bars on the same build with no stage built.
     - Run bars-14: ``make signoff-release`` on rel-14's build, SIGNOFF PASS for both configurations with
       ``release`` true in each report (30 and 32 passed). The target was seen to stop on uncommitted rows and on
       a configuration without rows. The record run of a new layout: next job, on the speed grade's first layout.
   * - K3
     - 1.1 GHz at the same cycle counts is unproven. Place-7's classes scale to about -98 ps (table state), -97 ps
       (bank update) and -35 ps (crossbar) at 0.909 ns, before about 36 ps of routed drift, and an extra stage
       would change the miss count that the bench checks.
     - high
     - Place and time release 1.4's function at 0.909 ns by path class before anything is locked.
     - Runs speed-1 and speed-2 (record *Placed timing at 0.909 ns, by path class*): the flow as it is stops at
       -50.4 ps, a threshold mix on the failing paths closes placement at 8.0% SLVT, and about 0.89 ns is
       expected to close with every cycle count kept. Speed-2 routed that placement to +6.53 ps of setup after the
       swap ECO. The grade itself: next job.
   * - K4
     - Once the speed grade's limits are locked, a rebuild of release 1.4's commit fails ``lock`` beside them.
     - medium
     - The README says how a release is rebuilt (check out its commit, run ``make signoff``) and against which
       locked limits, and names each release by its commit alone.
     - README, *Releases*. ``lock`` reported not applicable in a clone with no locked copy beside it.
   * - K5
     - Port budgets given as shares of a shorter period would assume neighbours faster than the specification
       states, and a crossing bound of one core period must hold in every mode.
     - medium
     - Keep the port budgets in absolute picoseconds, and bound crossings and resets at 909 ps in both modes.
     - Run speed-1's scratch SDC: every port path held (worst +103.6 ps at the request ports), and the register
       bridge crossing held at +56.5 ps in both modes. The grade's own SDC: next job.

Speed grade bench
-----------------

These cases came up when the bench was tried under the 1.1 GHz grade's clocks before it is locked, and when this
step and the grade's release were read through. M4 was refuted by a trial.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The halt run fails at 0.909/2.5 ns, at 0.909 ns alone and at 1.0/2.75 ns, and passes only while the fabric
       period is a fixed multiple of the core period. It assumed that a ``CONTROL`` write lands a fixed number of
       core edges after an even fabric edge.
     - high
     - *Dagupan-DIR interface*, section *AHB-Lite timing*, gives the edge at which an access is served from both
       clocks' edge times. The bench computes the edge of each write by that rule, launches its trials only from a
       fabric edge at least 10% of a core period from every core edge, and steps the fabric clock's phase when no
       edge qualifies.
     - Record *The bench at both grades' clocks*: the halt run at nine clock pairs with seeds 1 to 10, 90 of 90
       passed, against failures of the old run at 0.909/2.5, 0.909 alone and 1.0/2.75.
   * - M2
     - A landing edge taken from the ports can't be seen when an error meets a resuming write, and is circular
       where it can be seen, so a design one edge late passes. A fault in which an error and a halt-clearing
       write fall on the same edge showed only on some seeds.
     - high
     - The bench computes the edge, checks it wherever the ports show it (every resuming write of the run), and
       repeats each of the four cases until it has run at its exact offset, failing if one never does. The run
       prints the offsets it ran. The three planted faults, one of them a third synchronizer stage on the
       register request, are in both configurations.
     - Record *The bench at both grades' clocks*: each fault failed all 90 halt runs at the nine pairs, and the
       ``faults`` check caught all three in both configurations. The old run passed with the late-write fault in
       all 20 runs at 1.0/2.5 and 1.0/3.0 ns, and at 0.909/2.5 ns it failed with or without a fault.
   * - M3
     - The ``resets`` run cuts an AHB transfer with a core reset 0 to 11 core edges into its data phase, so at
       0.909 ns the fall of the acknowledge is never cut. Gate simulation reseeds the bench and gives the fabric
       phase values that the RTL runs never had.
     - medium
     - Both cut loops of the ``resets`` run step by time over the whole handshake, taken from both periods, at
       most 0.8 of a core period or of a fabric period apart. The fast configuration's coverage, mutants and gate
       simulation run before the bench is locked.
     - Record *The bench at both grades' clocks*: ``resets``, ``errors`` and ``random`` at nine pairs, and the
       fast configuration's bench, coverage, mutants and gate simulation.
   * - M4
     - A locked ``tb/pending`` row ``*`` might not admit rows of the form NAME:CHECK:ITEM, or the project's own
       rows, so a grade left open could never pass ``lock``.
     - none
     - Refuted by trial: ``lock`` passed with rows of both configurations and an own row under a locked ``*``, and
       failed on the same rows under a narrower locked list. The project's list stays in ``signoff/pending``.
     - A trial in a scratch copy of the project beside a scratch locked folder with the bench and a
       ``tb/pending`` of ``*`` (record *The bench at both grades' clocks*): ``lock`` passed in both configurations
       with the rows ``dagupan_dir:slack:setup``, ``dagupan_dir_fast:slack:*`` and ``scan_shift``, and failed with
       a locked list of the first row alone (2 pending rows are not on the locked list).
   * - M5
     - At 0.909 ns sign-off holds each port register within 45.45 ps of the mean clock arrival. Speed-2's passing-bus
       registers read 73 ps early (setup -34.8 ps) and 45 ps late (hold -6.8 ps) on single paths once routed, and
       useful skew on internal registers would move the mean that every port budget counts from.
     - high
     - The flow finds the port registers as sign-off does and reads them at SS and FF against each corner's mean.
       The tree stage balances them to 25 ps and the global-route stage to 35 ps, by moving a tree buffer that
       legalization left far from its loads or by a delay buffer at an early register's clock pin, and each scan
       chain begins and ends at the flops nearest the mean. No useful skew is applied, so the mean is the tree's.
       Every attempt is judged under both configurations.
     - Record *Closing the 1.1 GHz speed grade*: the port-register report of each attempt at the tree, stitch,
       global-route and extraction stages, and the ``clocks`` check of both configurations on each routed attempt.
   * - M6
     - Routing with the placed spine paths short of their drift margin leaves them short once routed, and the
       passing-bus inputs lost 71 ps from global route to extraction with no margin for them. A try costs about
       three hours of stitch, global and detailed route.
     - medium
     - Detailed routing starts only with setup at or above 0 at global route with the margins in, no overflow, and
       every port register within 40 ps. The passing-bus registers keep a 71 ps setup margin through the stitch
       and global-route repairs, setup and hold alike, to be measured again on the first routed attempt. Their
       input buffer is a delay cell beside the register, so hold repair puts nothing on the long wire.
     - Record *Closing the 1.1 GHz speed grade*: each attempt's path classes at placement, global route and
       extraction, beside speed-2's.

Speed grade release
-------------------

These cases came up when the release of the 1.1 GHz grade was read against both locked limits files and the
project's configurations, sign-off script, SDC and run records, with the bench locked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Port-register skew was read only at the tree stage on placement parasitics, and a tree at 35 ps could end
       past 45.45 ps once routed, after a detailed route of about 6,500 s. The old tree report also counted every
       register through ``scan_en`` (53.6 ps in speed-2).
     - high
     - Every port register is held within 40 ps of the mean at SS and FF and read at the tree, at the end of the
       stitch, on global-route parasitics before detailed routing, at the flow's extraction and at the final
       stage. The tree aims at 40 ps less the largest move of a port register from the tree to extraction in the
       last routed attempt: 14.4 ps in speed-2, read again as sign-off reads them, so 25 ps.
     - Record *Closing the 1.1 GHz speed grade*, the port-register figures of each attempt at each stage.
   * - N2
     - ``make signoff`` ran one configuration, and only ``make bench-fast`` wrote the grade's design file, so the
       grade's configuration stopped on a missing file in an empty build. A record run that commits only
       ``runs/signoff.csv`` leaves old views in ``views/``, and ``rebuilt`` then fails under ``--release``.
     - high
     - ``scripts/signoff.sh`` writes the design file and runs both configurations, each in its own folder, and
       chooses for each a record run, the release bars or a plain run (grade listed open) from that
       configuration's own rows. The record run's views and figures are committed together before the release
       run.
     - The script's choice over 13 cases with a stub sign-off command (commit 288a5c8). The record run and the
       release run of 2.0: not yet run.
   * - N3
     - One SDC served both grades. The func scan budgets were 40% of the core period (363.6 ps at 0.909 ns
       against the grade's 400 ps), chain 16 sat on the fabric clock at 1,000 ps only by the 1.0 GHz period's
       share, and the reset bounds were ``set_max_delay 1000`` against the grade's bar of 0.909 ns.
     - medium
     - The SDC takes the core period and the bound of every ``set_max_delay`` from each configuration's mode
       variables. Chains 0 to 15, ``scan_en`` and ``scan_mode`` keep 400 ps and chain 16 keeps 1,000 ps in both
       grades.
     - ``signoff run --early`` on the first attempt's placed database under both configurations: ``sdc`` 23 of 23
       in each, with the longest ``set_max_delay`` read as 1 ns and 0.909 ns.
   * - N4
     - The plan quoted 6,524 s for a routed run, which is speed-2's detailed route alone. From RTL to extraction
       takes about 12,600 s and two sign-offs about 2,900 s more. DRC draws 119 of the die's 594 windows by signal
       wiring, so a loop until the windows cover the die never ends.
     - medium
     - One routed attempt a session, judged under both configurations. The release run's DRC is repeated with four
       further seeds on the record run's build, and the share of windows that the draws cover is recorded.
     - Record *Closing the 1.1 GHz speed grade*, each attempt's stage times. The four DRC seeds: at the record
       run of 2.0, not yet run.
   * - N5
     - Under ``--release`` a listed item fails, and both configurations share the bench and the RTL, so an RTL
       change that fails gate simulation or drops the mutant score would block the 1.0 GHz release too, with the
       bench locked.
     - medium
     - An RTL change is kept only if bench, gate simulation, coverage, mutants and faults pass in both
       configurations, with a fault planted in the changed logic that the locked bench catches. Otherwise it is
       reverted.
     - No RTL change has been made for the grade's timing. The AHB-Lite slave's two mends (A1, A2) carry a fault
       each, and the eight hand mutants of the halt logic run as faults in both configurations.

AHB-Lite slave and workload
---------------------------

These cases came up when the locked bench was extended for release 2.0 and the global-route stage was read
against the plan's gate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A read that ends with ERROR for its size, or for a core reset, returned the previous read's data. The
       read-data register loaded only with the acknowledge, and a read of an unknown address passes through the
       core, whose read word is 0, so the old size test passed by reading right after such reads.
     - medium
     - The read-data register clears as the slave enters its ERROR response.
     - Bench ``errors``, which reads ``ID`` before each read of another size and checks that every read ended by
       ERROR returns 0: seeds 1 to 3 at both grades (run bench-35). Fault ``fault_error_read_data`` puts the old
       register back and fails ``errors`` in 4 of 4 runs.
   * - A2
     - An address phase in a long fabric reset moved the slave to its launch state, so it held ``ahb_hreadyout``
       low for two cycles, and with it every master and slave on the bus.
     - high
     - In reset, a captured transfer gets one wait state. If the synchronized reset still reads low at the next
       edge, the transfer ends OKAY with no effect; if it reads high, the transfer is served (row A6).
     - Bench ``resets``, case "A write offered while the fabric reset is asserted is not taken", which checks the
       slave idle from the third edge of each reset and allows one wait state after an address phase: seeds 1 to 3
       at both grades (run bench-40). Fault ``fault_reset_wait_states``, which gives two wait states, fails
       ``resets`` in 4 of 4 runs.
   * - A3
     - The workload run sent 40% of its cold requests to lines it had used before, so about 2.4% of requests
       went to new lines instead of the plan's 4%, and 2.071 a cycle was read as met.
     - medium
     - The bench sends every cold request to a new line. The design is unchanged, and the target is listed as
       missed at 1.0 GHz.
     - Bench ``workload``, run bench-35, seed 1: 1.994 a cycle at 1.0 GHz (708 retries) and 2.048 at the 1.1 GHz
       grade's clocks. Listed in the pending list.
   * - A4
     - The global-route stage printed its setup reading and port-register skew but wrote its database whatever
       they were, so detailed routing could start after a negative reading, as in grade-1 (-33.4 ps).
     - high
     - The stage fails and writes no ``5_1_grt.odb`` when setup with the margins is below 0 or a port register is
       past 40 ps. An overflow stops the global route itself.
     - Grade-3, which the gate stopped at -30.27 ps with the margins in, and run gate-35 (``tests/grt_gate.sh``
       on grade-3's stitched database, with the table's margin raised or the port limit lowered), both in record *Closing the 1.1 GHz speed
       grade*.
   * - A5
     - With ``scan_mode`` high the fabric reset pin passes its synchronizer and, through the slave's wait term of
       row A2, reaches ``ahb_hreadyout``. In shift that path fell under the reset pins' bound of one core period,
       which an output with a 4 ns budget can't meet: -3.12 ns at SS on rel20-a's routed design.
     - low
     - The shift SDC holds ``fabric_rst_n`` high, as the tester must while it shifts (integration notes,
       *Scan*). The core reset keeps its bound.
     - Sign-off's ``slack`` on rel20-a: shift setup at SS, TT and FF failed before the change and passed after it
       (run rel20-a, record *Closing the 1.1 GHz speed grade*).
   * - A6
     - The slave told a transfer taken in a fabric reset from one taken at the first edge after the rise by the
       first flop of the fabric reset synchronizer, which so fed ``ahb_hreadyout`` and the slave's state as well as
       the second flop. A pin rising close to a ``fabric_clk`` edge can leave that flop metastable, and the output
       and the state register can then resolve it differently. Sign-off's ``crossings`` failed on rel20-a in both
       configurations.
     - high
     - The slave decides from its synchronized reset alone: a transfer taken while it is low gets one wait state,
       and the next edge, at which the synchronized reset holds the pin as the first flop took it at the edge of
       the address phase, ends or serves it (row A2). A synchronizer's first flop feeds only its second flop, and
       in functional mode each reset pin feeds only its synchronizer's first flop.
     - Sign-off's ``crossings``: 8 of 8 in both configurations on run rel20-b's layout, where rel20-a's failed;
       bench ``errors`` and ``resets``, seeds 1 to 3 at both grades (run bench-40).
