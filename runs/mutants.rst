Mutants on the bench
====================

``signoff run signoff/dagupan_dir.toml --only lock,design,bench,mutants`` at commit 810cda5 gave::

    PASS  mutants      2 of 2 items passed, 148 s

26 of the 30 mutants drawn over all modules were caught (the bar is 26), and 18 of the 20 drawn in control logic
(the bar is 14). The first run of the day, on ea5dfcc, caught 23 of 30. Its survivors in the bank lanes' hit
counter and in a lane's hold decision (``alloc_read`` stuck at 1) were caught after the latency run began to
check ``HITS`` after 64 hits on every bank and holds behind a miss on every bank. A survivor in the register
decode (an upper address bit ignored for ``MEMORY_LOG``) was caught after the errors run began to read every
register address with each bit above the map set, while both error logs hold a value, and to check that such a
read returns 0.

These survivors remain. None changes a response, snoop or memory request, and each is listed as a weakness of the
bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run sees it
   * - 10
     - one bank's request line into port 1's response pick stuck at 0 in the update of its round-robin pointer
     - only the order in which banks' responses to one port are taken changes; every response still leaves
   * - 20
     - bit 3 of the inverted good-way mask stuck at 0 in the lowest-good-way victim pick
     - we found no input for which it changes the victim: the bit only reaches bit 3 of the sum, which the mask
       of good ways then clears; the proof did not finish in its time
   * - 22
     - bank 6 never gives up its spare
     - only the time until a retried bank gets an entry changes; entries still free as memory operations close
   * - 23
     - one bit of the spare refill's round-robin pointer inverted
     - the order in which banks get spares changes, not whether they get them
   * - 97
     - one bit of port 0's response-pick pointer inverted
     - as 10
   * - 102
     - first stage of the fabric reset synchronizer stuck at 1, so the AHB-Lite slave is never reset
     - the slave's state at power-up and after a cut transfer happens to settle into idle in every run; a test
       that starts the slave from a busy state is still to be written
