AHB-Lite slave in reset, and the workload
=========================================

The locked bench of release 2.0 checks three things that main's slice did not do: every read that ends with ERROR
returns 0, the slave stays idle through a fabric reset in which a write is offered, and the workload sends every
cold request to a line never requested before. Runs bench-35 and gate-35 come from this work (``README.rst`` in
this folder).

Read data of an ERROR response
------------------------------

The read-data register of ``dir_ahb_slave`` loaded only on the acknowledge of an access. A read refused in LAUNCH
(another size, or the core domain in reset) or in ACCESS (a core reset) went to its ERROR response with the
register as the previous read left it. A read of an unknown address does pass through the register file, whose
read word is 0, which is why the earlier size test, which read right after such reads, passed.

The register now clears as the slave enters ERROR_FIRST. ``fault_error_read_data`` puts the old register back.

The slave in a fabric reset
---------------------------

The reset branch of the state register took any address phase into LAUNCH while the synchronized reset was low,
so that a transfer in the first cycles after the pin rises waits and is served (review row L3). In a long reset
the same branch held ``ahb_hreadyout`` low for two cycles after every address phase. The bench tells the two
cases apart at one edge: its "both resets" case offers a read right after the pin rises and expects it served at
the first edge, and its new case offers a write from the fifth edge of a 16-cycle reset and expects the slave
idle at 0.8 of every cycle while the pin is low. Only the pin's level at that edge separates them, so the slave
must know it within the cycle.

Three ways were tried, in this order:

.. list-table::
   :header-rows: 1

   * - slave reads
     - bench (errors, resets, seeds 1 to 3, both grades)
     - sign-off
   * - the pin itself, through two gates to ``ahb_hreadyout``
     - 12 of 12
     - ``--early`` on its placement: ``constrained`` and ``sdc`` fail once the pin's path to the output leaves the
       reset bound (``port_hold`` on both reset pins, ``input_delay`` of ``fabric_rst_n``). Under the bound the
       path can't be met, because the output's 1.0 ns budget is taken from a bound of at most 0.909 ns.
       ``crossings`` passed, 8 of 8.
   * - the pin through a synchronizer of its own whose second stage takes the falling edge
     - 5 of 12. In the failing runs the bench's ``fabric_clk`` shows no falling edge between two rising edges
       (a change printed at 41.92 ns and the next at 44.42 ns, both to 1), so the second stage never took the pin.
       The cause was not found.
     - not run
   * - the first flop of the fabric reset synchronizer
     - 12 of 12
     - ``crossings`` fails: a synchronizer's first stage may feed only its second stage
   
The slave keeps the third. In reset, a captured transfer shows ``ahb_hreadyout`` low and stays in LAUNCH only
once the first stage has taken the pin high. One flop decides both, so the slave and its master always agree on
whether the transfer was taken, also when that flop goes metastable at the rise. The flop has the fabric period
less the output's 1.0 ns budget and the gates, over a nanosecond, to settle before ``ahb_hreadyout`` is used, and
about 2.3 ns before the state register takes it. The reset pins still reach nothing but the synchronizers' first
stages, and the SDC is unchanged. ``signoff/pending`` lists the ``crossings`` item.

``fault_reset_wait_states`` takes the pin's level out of ``ahb_hreadyout``.

.. code-block:: text

   bench-35 (tests/bench_sweep.sh), the mended slave
   PASS errors and resets, core 1.0 and 0.909 ns, fabric 2.5 ns, seeds 1 to 3: 12 of 12

   fault_error_read_data, errors, seeds 1 and 2, both grades: 4 of 4 caught
     BENCH FAIL errors: read of 000 size 0 ended with ERROR and data 44495231, not 0
   fault_reset_wait_states, resets, seeds 1 and 2, both grades: 4 of 4 caught
     BENCH FAIL resets: AHB-Lite slave not idle in a fabric reset (hreadyout 0, hresp 0)

The placement of the first way showed one more thing. With ``scan_mode`` free, as in the placement stage, its
input reaches ``ahb_hreadyout`` through the reset multiplexer, and that crossing path read -627 ps under the 909
ps bound, so the placement's SLVT rounds ran all twelve (12.3% SLVT). Both modes hold ``scan_mode``, so the path
is not timed at sign-off. The kept way reads ``rst_n`` in the same gate, so the path is there too.

The slave decides from its synchronized reset
---------------------------------------------

The third way failed sign-off's ``crossings`` on rel20-a in both configurations (review row A6): a flop that may
go metastable fed an output port and a state register, which can resolve it differently. The locked bench of
release 2.0 now allows one wait state after an address phase offered in a fabric reset, and the slave takes it.
``pin_seen`` is gone from ``dir_reset_sync``, and ``dir_ahb_slave`` has one more flop, ``reset_wait``:

* in reset, an address phase takes the slave to LAUNCH with ``reset_wait`` low, and ``ahb_hreadyout`` is low for
  that cycle;
* at the next edge, still in reset, the slave stays in LAUNCH with ``reset_wait`` high. The synchronized reset now
  holds the pin as the first stage took it at the edge of the address phase;
* if it reads low, ``ahb_hreadyout`` is high and the transfer ends OKAY with no effect, and the slave goes back
  to READY; if it reads high, the slave leaves LAUNCH as usual and serves the transfer.

Each reset pin now reaches only its synchronizer's first stage, and, through the scan-mode bypass, the logic. In
shift that bypass puts ``fabric_rst_n`` on ``ahb_hreadyout`` through the ``reset_wait`` term, so the shift SDC's
case analysis on it stays. ``fault_reset_wait_states`` now gives two wait states, by dropping the term from
``ahb_hreadyout``.

.. code-block:: text

   bench-40 (tests/bench_sweep.sh), the slave deciding from its synchronized reset
   PASS errors and resets, core 1.0 and 0.909 ns, fabric 2.5 core periods, seeds 1 to 3: 12 of 12

   fault_reset_wait_states (two wait states), resets, seeds 1 and 2, both grades: 4 of 4 caught
     BENCH FAIL resets: AHB-Lite slave not idle in a fabric reset (hreadyout 0, hresp 0)
   fault_error_read_data, errors, seeds 1 and 2, both grades: 4 of 4 caught
     BENCH FAIL errors: read of 000 size 0 ended with ERROR and data 44495231, not 0

   make xcheck: XCHECK PASS: no unknown control output in 685 core cycles after reset

Workload
--------

The bench's ``pick_line`` now sends each of the 4% of cold requests to a new line. Main's design gives, in run
bench-35 at seed 1:

.. list-table::
   :header-rows: 1

   * - clocks
     - responses a cycle
     - responses
     - memory reads
     - victim writes
     - snoops
     - retries
   * - 1.0 / 2.5 ns
     - 1.994
     - 13,743
     - 1,702
     - 416
     - 3,942
     - 708
   * - 0.909 / 2.5 ns
     - 2.048
     - 14,109
     - 1,677
     - 400
     - 3,543
     - 638

The target of 2.0 is missed at 1.0 GHz, and the workload run and the goal ``bench_lookups_per_cycle`` are listed in
``signoff/pending``. The design is unchanged.
