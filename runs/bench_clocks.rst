The bench at both grades' clocks
================================

The 1.1 GHz speed grade runs the same bench with ``core_clk`` at 0.909 ns and ``fabric_clk`` at 2.5 ns, and the
bench will be locked once it serves both grades. We ran every test under both grades' clocks and under other
clock pairs, found one test tied to a fixed clock ratio, two loops that stepped across a handshake in core edges,
and a false failure of the random run that had been there all along, and fixed the bench for each. The RTL is
release 1.4's function throughout (commit 8d4f41f) and did not change.

All sweeps ran with ``tests/bench_sweep.sh``, which builds the bench as sign-off does (Verilator, timing on) and
runs it over clock pairs and seeds, on the RTL as it stands or with a fault patch. A pair is the core and fabric
period in ns. A pair given as 0.909 alone leaves the bench's default fabric period of 2.5 core periods (2.272 ns).

The halt run at any clock ratio
-------------------------------

The halt run of release 1.4 took the edge at which a ``CONTROL`` write lands from the ports. It measured the
write twice from an even ``fabric_clk`` edge and then placed errors one edge before, at and after it. That holds
only while the fabric period is a whole or half multiple of the core period. The clocks are unrelated, so a
write lands one core edge earlier or later depending on their phase, and the design is right to do so. On the
bench before this change:

.. list-table::
   :header-rows: 1

   * - pair, seed
     - result
   * - 0.909/2.5, seeds 1, 4
     - ``BENCH FAIL halt: error counted before a resuming write: request ports ready 0000 at edge 1430, write at
       1428``
   * - 0.909/2.5, seed 2; 1.0/2.75, seed 1
     - ``BENCH FAIL halt: CONTROL write landed 12 and then 11 edges after an even fabric edge``
   * - 0.909/2.5, seed 3
     - ``landed 11 and then 12``
   * - 0.909 alone, seed 1
     - ``BENCH FAIL halt: error counted after a resuming write: request ports ready 1111 at edge 1595, write at
       1594``
   * - 1.0/2.5, 0.8/2.0, 1.0/3.0, seed 1
     - BENCH PASS

Reading the edge from the ports cannot work in general. When an error meets a resuming write the ports never go
ready, so the edge cannot be seen, and where it can be seen the check is circular: a design that is one edge late
passes. With the old run a third synchronizer stage on the register request (planted fault
``fault_request_third_stage``) passed all 20 halt runs at 1.0/2.5 and 1.0/3.0 ns.

*Dagupan-DIR interface*, section *AHB-Lite timing*, now gives the edge exactly. The slave raises its request at F,
the first ``fabric_clk`` edge of the data phase, and the register file serves the access at C + 2, where C is the
first ``core_clk`` edge after F. A core edge within the first synchronizer flop's window around F may or may not
take the request. The bench now:

* keeps the time of the latest edge of each clock and the clocks' simulated periods, and computes C + 2 from the
  launch time of every write;
* plans each trial from a fabric edge whose launch lies at least 10% of a core period from every core edge, with
  the error's memory response timed from the computed edge. When none of the next ten fabric edges qualifies,
  which only happens at a whole-number period ratio, it lengthens one low phase of ``fabric_clk`` by 0.3 core
  periods and plans again;
* checks after each trial that the address phase, the launch and the error fell on the planned edges, and repeats
  the trial otherwise, up to four times, failing if a case never runs;
* checks the edge at which the ports go ready after every resuming write of the run, and the ready pattern and the
  final ``CONTROL`` value of each trial;
* prints the offsets that ran, for example at 0.909/2.5 ns, seed 1::

    halt offsets run: before -1 with 0 after +1 clearing 0; launch phases 0.57 0.72 0.63 0.53 core periods after a
    core edge; tries 1 1 1 1; fabric phase steps 0

The four cases stay as they were: an error one edge before a resuming write, at its edge, one edge after it, and
an error at the edge of a write that clears halt on error. In the final sweep below every case ran at its first
try, and the phase step was taken in eight runs: 1.0/3.0 ns with seeds 3 and 9, and 0.909/2.717 ns (a ratio of
2.989) with six seeds.

Cut loops of the resets run
---------------------------

The resets run cut an AHB-Lite transfer with a core reset 0 to 11 core edges into its data phase. The handshake
lasts up to 3.5 fabric cycles and 6 core cycles from there to the fall of the acknowledge (about 14.2 ns at
0.909/2.5 ns), so at the faster clock the end of the handshake was never cut. The fabric-reset loop likewise
counted up to six fabric edges after the address phase. Both loops now step by time over the whole handshake,
taken from both periods, with a random point inside each step: the core-reset loop at most 0.8 of a core period
apart (19 cuts at 1.0/2.5 ns, 20 at 0.909/2.5 ns) and the fabric-reset loop at most 0.8 of a fabric period apart
(18 cuts at 1.0/2.5 ns). No other loop of the bench counts one clock's edges across a handshake that the other
clock sets.

A false failure of the random run
---------------------------------

The first sweep of ``resets``, ``errors`` and ``random`` at seven other pairs failed once::

    FAIL random core 0.87 fabric 2.951 seed 1: BENCH FAIL random: victim write of line d33af5553b that the
    directory does not hold

More seeds showed the same at the grade's own clocks: seeds 11 and 31 of 40 at 1.0/2.5 ns, and a ``second victim
write`` at 1.0/2.951 ns, seed 15. The bench before this change gave the same failures, so they were not new. A
trace of seed 11 at 1.0/2.5 ns for the line, by core cycle::

    3247  victim write of the line (shared): the directory no longer holds it
    4454  READ_OWN of host 2 taken
    4566  memory read of the line
    4617  response: owned, miss, 15 snoops sent
    4907  victim write of the line (owned), while the request still waits for its snoops
    4978  last snoop taken: the request completes, and the tracker fails

The directory filled the line, answered, and then a fill of another line in the same set evicted it. The bench's
directory tracker counted a request as open until its last snoop, and took any victim write of its line in that
time as the eviction of the copy that the request would have found. For a miss there is no such copy, so the
tracker failed. The tracker now takes a first victim write as that earlier copy only when the directory held the
line before the request; any other write, and a second one, is checked as the eviction of the line as the request
left it. A third write fails.

With the fix, ``random`` passed at six pairs with seeds 1 to 40 (240 of 240), among them every case above.

Results
-------

Each sweep ran on the final bench of this change, in the working tree on 8d4f41f that became commit 0651ae6 (two
comments of the halt run were reworded after the runs). The nine pairs are 1.0/2.5, 0.909/2.5, 0.909 alone, 1.0/2.75, 1.0/3.0, 0.8/2.0, and three ratios that are
not simple: 0.909/2.717, 1.0/2.613 and 0.87/2.951.

.. list-table::
   :header-rows: 1

   * - sweep
     - runs
     - result
   * - every test, nine pairs, seeds 1 to 10
     - 990
     - 990 passed
   * - ``halt``, nine pairs, seeds 1 to 10, with ``fault_halt_bit_before_write``
     - 90
     - 90 failed: ``CONTROL, error counted with a write that clears halt reads 00000002, expected 00000003``
   * - the same with ``fault_halt_parity_only``
     - 90
     - 90 failed: ``response with no open operation: request ports ready 1111 at edge 743, after the last edge
       742`` (edge numbers by seed)
   * - the same with ``fault_request_third_stage``
     - 90
     - 90 failed: ``resuming write, parity error: request ports ready 0000 at edge 665, after the write took effect
       at 663`` (edge numbers by seed)
   * - ``random``, six pairs, seeds 1 to 40
     - 240
     - 240 passed

Halt logic mutants
------------------

Sign-off's mutant draw (below) has no mutant in the halt logic, so eight were made by hand, each one change to
``rtl/dir_regfile.sv`` as a patch in a scratch folder, and run through ``halt`` at the nine pairs with seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - m1
     - the halt bit loaded from 0 in place of write data bit 2
     - 27 of 27 failed
   * - m2
     - parity errors left out of the counted error
     - 27 of 27 failed
   * - m3
     - the halt bit stuck at 1 in the clear of the enable bit
     - 27 of 27 failed
   * - m4
     - the clear of the enable bit lost
     - 27 of 27 failed
   * - m5
     - the halt bit reset to 1
     - 0 of 27 failed in ``halt``, which writes ``CONTROL`` before it reads it. ``errors`` and ``resets`` fail at
       1.0/2.5 and 0.909/2.5 ns: ``CONTROL after reset reads 00000005, expected 00000001``
   * - m6
     - bit 2 of the ``CONTROL`` read word stuck at 0
     - 27 of 27 failed
   * - m7
     - the enable bit's hold term stuck at 1
     - 27 of 27 failed
   * - m8
     - every register write taken as a ``CONTROL`` write
     - 27 of 27 failed

Sign-off on the final bench
---------------------------

Both configurations ran the final bench with ``-j 4``. The fast one ran gate simulation on main's synthesized
netlist (``make synth`` on 8d4f41f's RTL) and on release 1.4's final database from the build of run rel-14, given
with ``-D flow``. Main has no routed database of its own, and release 1.4's is the same function.

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff/dagupan_dir.toml``
     - ``signoff/dagupan_dir_fast.toml``
   * - lock, design
     - pass, pass
     - pass, pass
   * - bench
     - 15 of 15
     - 15 of 15, core clock applied at 0.91 ns, fabric at 2.5 ns
   * - coverage
     - lines 99.8%, branches 98.9%
     - lines 99.8%, branches 98.9%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - faults
     - 3 of 3, each caught by ``test=halt``
     - 3 of 3, each caught by ``test=halt``
   * - gatesim
     - not run
     - 22 of 22: eleven runs on the synthesized and on the final netlist, each from three random starts and from
       all ones

The workload's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0/2.5 ns
     - 0.909/2.5 ns
   * - lookups per cycle
     - 2.071
     - 2.088
   * - retries
     - 272
     - 299
   * - hit latency, every bank
     - 6
     - 6
   * - miss latency
     - 33
     - 33
   * - passing bus latency
     - 1
     - 1
   * - strided lookups per cycle
     - 3.744
     - 3.744

The traffic is counted in core cycles. We take the difference to come from bring-up, whose register accesses end
on other core edges at the other clock ratio, so the random traffic starts elsewhere.

Left as they are
----------------

* The edge of a ``CONTROL`` write is checked in ``halt`` alone. The other runs wait for the end of each transfer,
  which comes after the edge.
* The bench takes the synchronizer's window as 10% of a core period on each side of the launch. A resuming write
  launched inside it is accepted at either edge, and no trial is launched there.
* Sign-off's draw has no mutant in the halt logic. The hand mutants above were not part of CI when this record
  was written. They now are, as faults of both configurations pinned to the run that caught each one (record
  *Closing the 1.1 GHz speed grade*).
* The directory tracker now checks a victim write that follows a miss's own fill by its summary alone, and not by
  when it came against the response.
* Gate simulation on a final netlist used release 1.4's database, whose layout is at 1.0 GHz. Gate simulation has
  no delays, so the clock periods change only the bench's stimulus.
