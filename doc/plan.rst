Dagupan-DIR specification
=========================

Dagupan-DIR is the coherence directory slice of a 16-host CXL memory accelerator. The chip has eight DDR5
channels and one slice for each pair of them. The slice takes coherent requests from the transaction layer on
four request ports, looks each one up in an eight-bank directory held in 16 SRAM macros, answers it on the
response port of the same number, sends back-invalidate snoops to the hosts that hold the line, and keeps the
in-memory directory bits of lines that leave the on-die directory. A 576-bit read-data bus of the memory
controller also passes through the slice with one register stage. The slice is implemented flat in ASAP7 at SS,
0.63 V and 100 C. One layout serves two speed grades, 1.0 GHz and 1.1 GHz, with the same cycle counts, outline and
pins. It is closed at 1.1 GHz and must meet the sign-off limits of both grades.

The ports, registers and the outcome of every collision are given in the interface specification
(*Dagupan-DIR interface*). This document gives the function, the pipeline, the clocking and the floorplan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - serves
     - reset
   * - ``core_clk``
     - 1.0 ns, or 0.909 ns in the 1.1 GHz grade
     - everything but the AHB-Lite slave
     - ``core_rst_n``
   * - ``fabric_clk``
     - 2.5 ns, asynchronous to ``core_clk``
     - AHB-Lite slave
     - ``fabric_rst_n``

Both resets are asserted low and asynchronously at their pins. Each passes a two-flop reset synchronizer in its
own domain, and the logic behind it uses the synchronized reset synchronously, because the kit's scan flops have
no asynchronous reset. Setup uncertainty is 30 ps on ``core_clk`` and 75 ps on ``fabric_clk``, and hold
uncertainty is 8 ps on both. In shift mode both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` high.

The grade is set in the constraints, not in the RTL. The functional SDC takes the core period from
``CORE_PERIOD_PS``, and both modes take the bound on crossings and on the reset pins from ``MAX_DELAY_PS``. That
bound is one core period (1,000 ps at 1.0 GHz and 909 ps at 1.1 GHz) in every mode, shift included. Sign-off sets
them for each mode in each grade's configuration, and the flow sets 1,000 ps for both, since the layout is closed
at 1.0 GHz. The SDC stops with an error if either is missing, and a change of either rebuilds every stage of
the flow.

The port budgets are absolute and equal in both grades, because the neighbours' delays do not scale with our clock.
They are listed in *Dagupan-DIR integration notes*, section *Port budgets*. In the functional mode the core scan
ports (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en`` and ``scan_mode``) get 400 ps, 40% of the 1.0 GHz period,
and the ports of chain 16 (``scan_in[16]`` and ``scan_out[16]``) get 1,000 ps on ``fabric_clk``.

Minimum reset length. ``core_rst_n`` must stay low for at least 32 ``core_clk`` cycles and ``fabric_rst_n`` for
at least 16 ``fabric_clk`` cycles (40 ns), with both clocks running. The core figure covers the three cycles of
its synchronizer, the five-stage lookup pipeline and the four-phase register handshake, whose core side must see
the request drop. The fabric figure covers its synchronizer and lets the core side of a register handshake that
was cut by a fabric reset drop its acknowledge (at most six ``core_clk`` cycles) before the fabric side looks at
it again.

A reset of one domain alone does the following.

* ``core_rst_n`` alone clears the lookup pipeline, the pending table, the snoop and response queues, the
  registers and the memory link credits. The transaction layer and the memory controller's end of the link are
  on the core reset tree, so both ends of those interfaces clear together and nothing crosses them while the
  reset is asserted. After the reset every bank clears its two macros (256 cycles) before ``reqN_ready`` rises.
  An AHB-Lite transfer that finds the core domain in reset ends with an ERROR response, and the fabric domain is
  not otherwise disturbed. A core reset also clears the *hosts clean* bit (see the pending table).
* ``fabric_rst_n`` alone clears the AHB-Lite slave and its half of the register handshake. A register write in
  flight may or may not have taken effect, and its response is lost with the master's reset. The core domain keeps
  running.

Formats
-------

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - request (60)
     - line address [59:20], opcode [19:16], host [15:12], tag [11:0]
   * - response (24)
     - tag [23:12], host [11:8], status [7:4], snoops sent [3:0]
   * - snoop (64)
     - line address [63:24], target host [23:20], requesting host [19:16], requester tag [15:4], opcode [3:0]
   * - memory request (48)
     - write [47], pending-table entry [46:42], line address [41:2], directory bits [1:0]
   * - memory response (8)
     - pending-table entry [7:3], directory bits [2:1], error [0]

Request opcodes are read-shared (0), read-own (1) and evict (2). Every other opcode is rejected with no change of
state. Snoop opcodes are invalidate (0) and downgrade (1). The response status is ``{grant[1:0], miss, error}``
with grant shared (0), own (1), evict done (2) and rejected (3). The miss bit says that the line was read from
memory for this request, and the error bit that a parity or memory error was seen and the answer was made
conservative.

The in-memory directory bits of a line summarize the hosts' copies of a line that the on-die directory does not
track: none (0), shared (1) or owned by one host (2). The value 3 is read as owned.

Address hash and SRAM words
---------------------------

The line address has 40 bits. The set is line [10:3], the stored tag is line [39:11] (29 bits), and the bank is
line [2:0] XOR the 3-bit fold of line [39:3] (bits 3, 6, 9 and so on XOR into bank bit 0, bits 4, 7, 10 into bit 1,
bits 5, 8, 11 into bit 2). Folding in the set bits spreads strided traffic over all banks, and a victim's full
address is still rebuilt from bank, set and tag, since the fold over [39:3] is known from set and tag.

.. list-table::
   :header-rows: 1

   * - macro
     - word
   * - ``fakeram_256x128`` (tag array)
     - way w in bits [32w+31:32w]: tag [28:0], state [30:29], parity [31]
   * - ``fakeram_256x64`` (sharer array)
     - way w in bits [15w+14:15w]: sharer field [13:0], parity [14]; pseudo-LRU [62:60] and its parity [63]

Every parity bit is even parity over its group, so an all-zero word is a valid empty set. The state is invalid (0),
shared (1) or owned (2). A sharer field is a 2-bit count [13:12] and a 12-bit payload. Counts 1 to 3 mean that
many 4-bit host pointers, pointer i in payload [4i+3:4i]. A count of 0 in a valid way means that payload [7:0] is
a coarse vector, in which bit i covers hosts 2i and 2i+1. An owned way always has count 1 and its owner in
pointer 0.

The pseudo-LRU is a three-bit tree. Bit 0 points at the half (ways 0 and 1, or 2 and 3) to replace next, bit 1 at
the way within ways 0 and 1, and bit 2 at the way within ways 2 and 3. A bit at 0 names the first listed: ways 0 and
1 for bit 0, way 0 for bit 1, way 2 for bit 2. Each hit or fill points the bits on its way's path away from that
way. The victim of a fill is the first invalid way with good parity, else the way that the tree names if its parity
is good, else the lowest good way.

The macros have no write mask, so each write rewrites the whole set, and they have no reset. Their read data is
unknown in any cycle after one in which chip enable was low, so read data is used only in the cycle after the read.

Directory function
------------------

A lookup finds the line in the set by comparing the tags of valid ways with good parity. The table gives the new
state of the way and the snoops that are sent. Snoop targets never include the requester. "All others" means the
15 hosts other than the requester, and a coarse vector bit covers two hosts, both snooped.

.. list-table::
   :header-rows: 1

   * - request
     - way before
     - way after
     - snoops
   * - read-shared
     - shared, pointers
     - requester added, unless it is already a pointer (pointers until three, then the coarse vector of the three
       and the requester)
     - none
   * - read-shared
     - shared, coarse
     - requester's bit set
     - none
   * - read-shared
     - owned by another host
     - shared by owner and requester
     - downgrade to the owner
   * - read-shared
     - owned by the requester
     - shared by the requester
     - none
   * - read-own
     - shared
     - owned by the requester
     - invalidate every sharer
   * - read-own
     - owned by another host
     - owned by the requester
     - invalidate the owner
   * - read-own
     - owned by the requester
     - unchanged
     - none
   * - evict
     - shared, pointers, requester among them
     - requester removed, invalid when none is left
     - none
   * - evict
     - owned by the requester
     - invalid
     - none
   * - evict
     - any other
     - unchanged (a coarse vector can't drop one host)
     - none

A request with an unknown opcode is answered as rejected in its own lookup, changes nothing, needs no pending-table
entry and is never held behind its line. A read that misses waits for the line's directory bits from memory and is
then filled. The fill installs the line over the victim way. Its state follows the table for a read of an invalid
way when the summary is none. When the summary is shared or owned, the fill installs the all-ones coarse vector
(shared) or the requester as owner (read-own), and sends a downgrade (read-shared of an owned summary) or an
invalidate (read-own of a shared or owned summary) to all others. A read-shared of a shared summary sends nothing.
The summary is taken as owned when the memory response has its error bit, when a way of the set has bad tag parity,
or while the *hosts clean* bit is clear. That bit is cleared by every core reset and set by software once every host
cache is known to hold no line of this slice, because after a reset the directory has forgotten owners whose summary
still reads none. A fill uses the value that the bit holds just before the ``core_clk`` edge one before the fill
enters its bank's side register (edge M + 1 for a memory response taken at edge M, with no other traffic). An evict
that misses changes nothing and needs no memory access.

A fill whose victim way is valid writes the victim's summary to memory (shared or owned, from its state). A way
with bad tag parity is never chosen as a victim and is written back exactly as read, with its bad parity, so that
it keeps forcing the conservative summary. If no way of the set has good parity the fill installs nothing, answers
as for an owned summary, and writes the summary owned for its own line. A hit whose sharer field has bad parity
takes the field as the all-ones coarse vector.

Pipeline
--------

A bank runs each lookup as a read of both macros followed by a write of both, so it accepts one lookup every two
cycles. Cycle numbers count from the edge at which the request port's handshake completes (edge 0).

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
     - work
   * - before 0
     - input
     - west strip
     - bank hash ahead of the port's two-entry buffer
   * - 0
     - crossbar
     - spine
     - per-bank round-robin arbiter over the four ports, each offering the older of its two entries that names the bank, crossbar mux, request into the bank's three-entry queue at edge 1
   * - 1
     - issue
     - bank
     - pick a fill or replay from the side register, else the oldest unissued queue entry; macro address and chip enable from local registers; read at edge 2
   * - 2
     - read
     - bank and spine
     - read data, same-set bypass, tag compare of four ways and parity; in the spine the line is compared with every pending-table entry
   * - 3
     - update
     - bank and spine
     - pending-table decision and allocation, new set words, snoop targets, response into the bank's slot for its port at edge 4
   * - 4
     - write
     - bank and west strip
     - write of both macros at edge 5; the response crosses to the port's egress register at edge 5
   * - 5
     - egress
     - west strip
     - ``rspN_valid`` high; with ``rspN_ready`` high the handshake completes at edge 6

The hit latency, from the request handshake to the response handshake, is therefore 6 cycles on every bank with no
contention. The 8-cycle limit leaves two cycles for wire stages that the floorplan may need, which would be added
for every bank alike.

A lookup issued in cycle c reads at edge c+1 and writes at edge c+4. A bank therefore issues in cycle c only if it
issued nothing in cycle c-1 (one lookup per stage) or in cycle c-3 (read and write on one edge). A bank with no
lookup in flight issues at once, so the latency does not depend on the cycle's parity. Back to back, lookup k+1
reads one edge before lookup k writes. When both use one set, the read stage of k+1 takes the write words of k,
which are registered in the write stage, in place of the macro's data (the same-set bypass), unless the write of k
was suppressed.

A lookup issues only when every output that it can produce has room. The bank's response slot for its port must
be empty and not promised to a lookup in the update stage. The bank's two-entry snoop queue must have a free entry
that is not promised to a lookup in the update stage that may snoop (a read-own hit, a read-shared hit of an owned
way, or a fill whose summary calls for snoops), which the read stage registers. Issued lookups therefore never
stall. A queue entry leaves the queue at its lookup's update, not at issue, so that a suppressed lookup can issue
again.

The crossbar sees both entries of each port's buffer. A port offers a bank its older entry if that one names the
bank, else its younger one, so a request waiting for a full bank queue does not hold up a younger request of the
same port to another bank, and requests of one port to one bank (and so to one line) still leave in order. This,
the two-entry snoop queues and the spare rule of the pending table were added after the first workload run gave
1.44 lookups a cycle at 8 entries (see *Dagupan-DIR design review*, row T1).

Pending table
-------------

One table of ``PT_ENTRIES`` entries sits in the spine. ``PT_ENTRIES`` is 8 (see *Size* below), and the entry
field of the memory link has room for 32. An entry is one of the following.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - free
     - unused
   * - read
     - directory-bit read of a missed line open at the memory controller
   * - fill
     - read answered, fill waiting for its bank
   * - write
     - victim summary write open at the memory controller
   * - held
     - a request waiting behind an older entry on its line
   * - replay
     - a held request whose line is now clear, waiting for its bank

Read, fill and write are the *open operations*. Every entry keeps the line, the request (opcode, host, tag, port),
the summary and error bit of its read response, and its age relative to every other entry.

The spine compares the line of each bank's lookup with every entry in the read cycle and decides in the update
cycle, against the table as it stands after that cycle's closes, so an entry that closes in the same cycle counts
as closed. An allocation by lookup k is written at the edge where lookup k+1 of the same bank starts its compare,
and lines never move between banks, so no same-line request can slip past an allocation.

.. list-table::
   :header-rows: 1

   * - lookup
     - finds
     - outcome
   * - from the queue
     - any entry on its line
     - new held entry, youngest of the line
   * - from the queue
     - hit
     - answered, set written
   * - from the queue
     - miss, evict
     - answered (evict done), nothing written
   * - from the queue
     - miss, read
     - new read entry
   * - replay of entry e
     - an open operation on its line
     - e held again, keeping its age
   * - replay of entry e
     - hit, or evict miss
     - answered, e freed
   * - replay of entry e
     - miss, read
     - e becomes the line's read
   * - fill of entry e
     - (always)
     - line installed and answered, and e becomes the victim's write, keeping its age, or is freed when the victim
       way was invalid

A held entry becomes a replay when no open operation and no older held or replay entry is on its line, so the held
requests of one line replay one at a time in arrival order, and a new request behind them waits its turn. Each
bank owns at most one spare free entry, which the spine refills from the free entries, one bank a cycle in
round-robin order, first among banks whose lookups were retried for want of a spare. With 8 entries every entry can
end up as some bank's spare, so when a retried bank has no spare and no other entry is free, the spine takes back the
spare of a bank that is neither retried nor allocating in that cycle. A bank counts as retried from the retry of its
lookup until that lookup allocates, so a spare given to a retried bank stays with it until the retry uses it. A
queue lookup that needs an entry when its bank has no spare is suppressed: it writes nothing,
stays in the queue, and issues again. A younger queue lookup of the same bank can only be at issue in that cycle,
since the bank issues nothing in the cycle after an issue. It is dropped before its read stage, so both issue again in
order. A fill or replay in flight behind a suppressed lookup is not
suppressed, because it needs no new entry, and it uses the macro's data rather than the suppressed write words.
Fills and replays are pushed by the spine into a bank's one-entry side register, fills first, and they issue ahead
of the queue.

A miss holds its entry for the read's round trip R, the fill (about four cycles) and the victim write's round
trip, so the table absorbs about ``PT_ENTRIES / (2R + 4)`` misses a cycle. The bench's memory model answers every
request after R = 20 cycles, so the 8 entries absorb about 0.18 misses a cycle.

The sustained workload of the bench sends a request on every port in every cycle that the port is ready, to a bank
picked at random, and never to a line that has a request in flight. Each bank has a pool of 40 sets with 3 lines
each, read once before the measurement, and 4% of requests go to lines of those sets that were never requested
before. Each line has three usual hosts, and 5% of requests come from any host. A host that holds the line evicts it
8% of the time and asks for ownership 10% of the time, a host that doesn't asks for ownership 10% of the time and
evicts 2% of the time, and 1% of requests carry an unknown opcode. The memory round trip is 20 cycles. The workload
must reach 2.0 responses a cycle, summed over the four response ports, over a window of 6,000 cycles. The run prints
its responses, memory reads, victim writes, snoops and retries. At 8 entries and 1.0 GHz, run bench-35 (seed 1)
gives 1.994 responses a cycle, short of the 2.0, with 1,702 memory reads among 13,743 responses and 708 retries. At
the 1.1 GHz grade's clocks the same run gives 2.048, with 1,677 memory reads among 14,109 responses and 638 retries.
The target is missed at 1.0 GHz.

Memory link
-----------

Memory requests leave from the table: the spine picks the oldest open read or write that has not been sent and
sends it when it holds a credit. The slice starts with 8 credits after reset, and each ``mc_req_credit`` pulse
returns one. Responses are always accepted, since each belongs to an open entry. A response to a read turns the
entry into a fill; a response to a write frees the entry. A response that names an entry with no open operation
is dropped and logged as a memory error.

Snoops and responses
--------------------

Each bank has a two-entry snoop queue in the spine, whose entries hold the line, requester, tag, opcode and the
16-bit target mask. The snoop generator takes the banks in round-robin order and each bank's entries in order,
sends one snoop a cycle, lowest target first, and frees the entry after its last snoop into the snoop port's
two-entry output buffer in the west strip. Each bank
also has one response slot for each port. For each port the spine moves one response a cycle from the banks' slots,
in round-robin order, into that port's two-entry output buffer in the west strip.

Registers and the passing bus
-----------------------------

The AHB-Lite slave runs on ``fabric_clk``. Each transfer crosses to the core-domain register file by a four-phase
request and acknowledge handshake through two-flop synchronizers, with address and data held stable while the
request is high, and the read data held stable while the acknowledge is high. The slave captures address phases even
while its synchronized reset is low, gives each such transfer one wait state, and decides at the next edge from the
synchronized reset alone, which by then holds the pin as the synchronizer's first flop took it at the edge of the
address phase. In functional mode neither the reset pin nor the synchronizer's first flop reaches the slave. *Dagupan-DIR interface*, section
*Order and collisions*, gives the outcomes.
The registers are listed in *Dagupan-DIR interface*, whose section *AHB-Lite timing* gives the core edge at which an
access is served, the third after the fabric edge that raises the request. The passing bus is 576 flip-flops on
``core_clk`` with no enable and no reset, so ``pass_out`` is ``pass_in`` one cycle later.

Protocol models
---------------

The pending table decides the order of every line's updates, so the protocol was model-checked in Murphi before
the bank and table RTL was written. ``make model`` builds both models with rumur and runs them (not in CI). Each
checks that a line has at most one owner, that every copy holds the last write, that same-line requests are
served in arrival order, and that every request is answered and the table drains (no deadlock).

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states, time
   * - ``model/message.m``: hosts, directory, pending table and memory link as messages, one lookup per step;
       a message that a state doesn't expect is an error
     - 3 hosts, 2 lines in one set of one way, 2 entries, 2 pointers per field, 4 requests
     - 1,313,946 states, 30 s
   * - ``model/pipeline.m``: one bank cycle by cycle (issue, read, update, write, same-set bypass, suppression,
       closes in the match cycle), the table with all its entries, replays and fills reusing their entries
     - 1 bank, 1 set of 1 way, 2 lines, 3 hosts, 2 entries, 3-entry queue, 5 requests
     - 4,369,091 states, 172 s

Both are cut to the smallest size at which requests collide. They leave out parity and memory errors, the *hosts
clean* bit, link credits, the response and snoop slots (taken as always free), a second bank, and table sizes
above two entries. The pipeline model keeps the sharer field as a plain host mask, since the message model checks
its format.

The models found two faults, now fixed and tested (see *Dagupan-DIR design review*, rows M1 and M2). The
transaction layer must keep the order of a line's messages to each host, which *Dagupan-DIR interface* now states,
and the younger queue lookup issued in the cycle of a suppression is dropped at issue. Writing them also settled
these points, which the sections above state: a pointer field that overflows keeps its three hosts and the
requester in the coarse vector, fills are pushed oldest first and ahead of replays, held requests of one line
replay one at a time in arrival order, a replay reuses its own entry, and an evict that misses needs no entry.

Test
----

Scan is full. Every flop but the first stages of the synchronizers is on a chain. There are 16 core chains and one
fabric chain, chains never mix clocks, and they are stitched once the clock trees are built. The clock gates
(``ICGx1_ASAP7_75t_R``) take ``scan_en`` as test enable. In scan mode the synchronized resets follow the reset pins.
Crossings between the two clocks and the reset pins keep the functional mode's ``set_max_delay`` bound in shift
(see Clocks and resets), except that the shift SDC holds ``fabric_rst_n`` high, as the tester does while it
shifts. In scan mode the synchronized reset follows that pin, which so reaches ``ahb_hreadyout`` through the slave's
reset wait term, and a bound of one core period can't hold on a path into an output with a 4 ns budget.

Synthesis maps every flop to ``DFFHQN``, and the flow swaps each one for the scan flop ``SDFH`` of the same drive
before placement. The kit's scan flops have only an inverted output, so each stage of a chain inverts, and the tester
sees ``scan_out[i]`` as ``scan_in[i]`` from L cycles before, inverted when the chain length L is odd. Until the
chains are stitched, each SI reads its own flop's output. After the clock trees are built, the 12,785 core flops are
cut into four columns of equal count and each column into four regions of equal count, so chains 0 to 14 have 799
flops and chain 15 has 800. The 95 fabric flops form chain 16.

Within a region the flops are ordered for hold, not only for wire length. A QN to SI connection of a few microns
has only about 17 ps of hold slack when both flops share a leaf net (run clean-1, fast corner, 8 ps uncertainty
included), so a shift path whose capturing flop is clocked later than its launching flop by more than that needs a
hold buffer. Clean-1 stitched by placement before the tree and needed 9,580 such buffers. Now the flops under one
leaf net form a cluster, and the clusters follow one another in falling order of clock arrival at the slow corner.
The next cluster is the nearest one among those within 10 ps of the latest arrival still left, and inside a cluster
each flop is followed by its nearest neighbour. So no SI is clocked more than 10 ps after the flop that feeds it,
apart from the two links at the ends of the chain.

The first flop of a chain takes ``scan_in`` and the last drives ``scan_out``, so both are port registers and must
be clocked near the mean arrival (see Clock trees). In the order above they would be the latest and the earliest
flop of their region, and in run speed-2 the last flops were up to 62 ps early at global route. Each chain
therefore begins and ends at the two flops of its region nearest the mean arrival of its clock, and the flops
between keep the order above. The hold repair takes care of the two links beside the ends. The chain list, in
shift order, is written with the stitched database.

.. list-table::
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

Floorplan
---------

The banks stand in two rows of four, each bank a tag macro and a sharer macro with a 12 um channel between them.
Banks 0 to 3 form the north row and banks 4 to 7 the south row, each directly above its partner, so every bank
column holds two banks. Two bank columns stand on each side of the spine. North-row macros are flipped so that
every macro's address and control pins face the middle band and its data pins face its bank channel.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - holds
   * - west strip
     - 2.70 to 20.70
     - full height
     - ingress buffers with the hash, egress registers, snoop port register, AHB-Lite slave and reset synchronizers
   * - bank columns 0 and 1
     - 20.70 to 113.74
     - full height
     - banks 0, 1, 4 and 5
   * - spine
     - 113.74 to 157.51
     - full height
     - crossbar, pending table, snoop generator, memory link, register file
   * - bank columns 2 and 3
     - 157.51 to 250.55
     - full height
     - banks 2, 3, 6 and 7
   * - middle band
     - full width
     - 86.16 to 124.44
     - request and result trunk, passing-bus register row under bank columns 2 and 3, memory link pins at the east end

Pins are on M4 to M7 in bit order. The request, response and snoop ports are on the west edge, the memory link on
the east edge at the middle band, the passing bus on the north and south edges over bank columns 2 and 3, and the
clocks, resets, AHB-Lite and scan ports at the south-west corner. Signals are routed on M2 to M7 and the clock trees
on M4 to M7. M8 and M9 carry only the supply straps.

The passing bus is placed before global placement, in a block of 24 rows across the middle band under bank
columns 2 and 3. Each bit's input buffer, flop, inverter and output buffer stand side by side in one row, so the bus
drops from its pins onto its own row and keeps off the spine. A bit has no logic between its port and its flop, so
its hold at FF comes from the input buffer alone, and every one of the 576 bits needs a hold delay. In run speed-2
about 690 of the 2,560 hold buffer chains placed before detailed routing served these paths. The input buffer
beside the flop is therefore the delay cell ``HB4xp67`` (34 to 41 ps at FF), and it is dont-touch, so later repairs
keep it as it is. The long wire from the north pin stays driven from outside the block. The delay costs no setup
that matters here, since the passing-bus inputs had +296.3 ps of setup at placement in run speed-1.

Setup is repaired at placement with SLVT cells allowed, up to the cap of 25% of the cells, and the stage stops
with an error above it. The resizer's repair works on one path and one move at a time. In run speed-1 at 0.909 ns
it stopped at -49.0 ps with 5,411 endpoints failing and only 3.3% of the cells SLVT, because those paths wanted a
few ps from each of many cells. After the first repair, every standard cell on a path that still fails therefore
gets its SLVT twin at the same size, for up to twelve rounds, and the repair then runs again on what is left. Flops
and clock gates keep their flavour, because a faster clock-to-output costs hold on every path that they launch, and
spare cells stay as they are. No cell is swapped once 18% of the cells are SLVT, which leaves the later stages'
repairs room under the cap. In run test-place, on the same netlist as speed-1, the rounds took the worst slack from
-49.0 ps to -20.1 ps, and the second repair to +0.03 ps, with 8.4% of the cells SLVT.

Clock trees
-----------

Both clocks enter at the south-west corner. ``core_clk`` drives 12,786 registers, 152 clock gates and 16 macros,
and ``fabric_clk`` drives the 98 registers of the AHB-Lite slave. The tree builder starts each tree at its pin and
carries it to the middle of the die on a trunk of three repeaters (about 100 ps at SS, since the pin is about
200 um from the centre). From there an H-tree halves the sink region at each level down to the leaf nets. The
clock gates form a tree of their own, and each gate's flops get a subtree below it. The ungated flops get the
deeper register tree, which delay buffers at its root balance against the gated branches. The wire model is M5
(19 ohm/um), on which the trunks are routed.

The leaf size follows from the 60 ps clock slew limit at TT. In run clean-1 the worst clock pin, on a leaf net of 15
flops spread over 30 x 16 um, had 89 ps of slew while its BUFx12 driver's output had 17 ps, so nearly all of it
came from the leaf wire. A wire's delay grows with the square of its length, so a leaf spread over at most 20 um
should see less than half of that wire's share. Leaves are therefore limited to 10 flops within 20 um, and they
are driven by SLVT buffers from BUFx8 to BUFx16f. The SLVT buffers also shorten the insertion delay, which is the
part of every path that the 5% derates act on. On placement parasitics the mean insertion delay at SS is 452 ps. The
tree builder may still leave a leaf's buffer far from its flops, and only routing shows what that costs: the
clock ECO stage on the routed database mends such leaves (see Routing and ECO).

The tree builder leaves a few flops on trunk nets that drive many leaf buffers. Such a net is long and heavily
loaded, so its flop missed the slew limit (114 ps at TT in run clean-6). After the tree is built, each flop that
shares a net with two or more tree buffers is moved to the leaf net below the nearest of them, where its latency
is that of a leaf. Clock gates stay where the builder put them, since their subtrees were balanced from there.

The port budgets count from the mean clock arrival at the registers, and sign-off holds every register on a port
path within 5% of the period of that mean at every corner. That is 50 ps at 1.0 ns and 45.45 ps at 0.909 ns, and
the flow holds them to 40 ps. The port registers are the capturing register of every timed check from an input
port and every register in the fan-in of a timed output. The crossings and the reset pins are bounded without
clock latency, so their registers do not count. Most port registers are the ingress, egress and link registers in
the west strip and the spine, the 576 passing-bus registers and the ends of the scan chains. Each one's offset is
read at SS and at FF against the mean of that corner, as the SDC reads the mean. The tree, stitch, global-route,
swap ECO and final stages report the worst offset of each clock and how many registers are over 40 ps.

The tree stage balances the ``core_clk`` port registers to 25 ps, on placement parasitics. That is the 40 ps bar
less the largest move of a port register between the tree and extraction in run speed-2 (14.4 ps). The global-route
stage balances them again to 35 ps before its repairs. Between global route and extraction speed-2's port registers
moved by -7.3 to +6.0 ps, so a register at 35 ps stays within sign-off's 45.45 ps. A late register usually sits
below a tree buffer that legalization put far from its loads. In the tree of run test-place, the first placement
at 0.909 ns, four registers of ``u_ingress3`` were 56 ps late because ``clkbuf_5_7_0`` stood 82 um from the middle of
the eleven leaf buffers that it drives, and speed-2's tree had the same four registers 50 to 59 ps late. For a late register we take the tree buffer above it that stands farthest from the middle of its
loads, if that is more than 40 um, and move it to that middle. An early register gets a delay buffer at its clock
pin (``BUFx2`` in SLVT or RVT, or ``HB1xp67`` for the longest delays). A buffer move is undone unless the register
comes closer to the mean and its clock pin keeps under 50 ps of slew at SS. On test-place's tree this took the
worst port register from +56.3 ps to +24.0 ps. No useful skew is applied anywhere in the
flow, so the mean that the budgets count from is the one that the tree builder gives.

The SRAM clock pins are taken off the net before the tree is built, because the tree builder would otherwise give the
macros a shallow tree of their own, clocked well ahead of everything else. Each macro then gets a branch of its
own. A BUFx12 beside a tap on the ungated tree isolates the tree net from the branch, BUFx16f repeaters at most
90 um apart carry the clock toward the macro, and delay buffers and a driver beside the macro's pin set the arrival.
The target is 60 ps ahead of the mean arrival at the flops that drive the macro's pins, which gives the macro
inputs their 50 ps of hold and lends the same time to the read stage.

The repeater distance follows from the M5 wire. Its own delay grows with the square of its length (about 12 ps for
85 um at SS), while a buffer adds about 20 ps and a share that grows with its load, so the delay per micron is
lowest with stages near 90 um, which take about 48 ps each at SS. The farthest macro, the sharer macro of bank 3,
is 169 um from ``clkbuf_0_core_clk``, the earliest tap near it, whose output arrives about 126 ps before that
macro's target. Two such stages and the driver take 134 ps there, so that macro gets about 52 ps, the least of
the 16. A branch of one BUFx4 driving 108 um took 124 ps and gave the BUFx8 at the macro 107 ps of slew (run
clean-7).

The taps are the buffers on the nearest driving flop's clock path that stand within 180 um of the pin, and the
first is the latest from which the branch's stages can still reach the target. Each round measures every lead at
the slow corner against the flops' mean arrival, read again in every round because the isolating buffers load the
tree nets. It adds a delay buffer to an early branch, or takes one off a late branch or moves its tap one level
up, for at most ten rounds, and each branch keeps the state that gave its best lead. A delay buffer moves a lead
by about 20 ps, the width of the 50 to 70 ps window, so each branch then also tries one delay buffer fewer and a
BUFx12 or BUFx8 driver, and keeps the state nearest 60 ps. The tree is legalized before the branches are built,
and the stage reads the leads again after setup repair.

Once the tree is built, the SDC is read again, so that the port delays count from the mean arrival at the registers,
and setup is repaired in the functional mode. Hold is repaired after the scan chains are stitched (see Test), with
the slow and the fast corner loaded together and with ``scan_en`` and ``scan_mode`` free, so that the shift paths
are repaired as well. The margin is 4 ps, twice the 2 ps by which the worst register-to-register hold path moved
between the last repair before detailed routing and sign-off in run clean-1. The input-port paths moved further
in run clean-6 (17.1 ps, from +4.0 ps at global route to -13.1 ps at FF), because the reference register and the
port registers sit on branches that split at the root and the derates act on their whole insertion. While the
stitch and global-route stages repair hold, the SDC therefore takes the earliest input arrival 18 ps before the
mean (``::flow_port_hold_margin``), and sign-off and the views read it as 0.

The stitch stage's repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` in RVT, which the platform
otherwise bars with every fractional drive. ``HB4xp67`` gives 34 to 41 ps at FF for 0.102 um2, where a ``BUFx2``
gives 13 to 19 ps for 0.073 um2, so the 22 ps that an input port needs takes one cell instead of two. With them the
stitch stage inserted 1,526 hold buffers where it had inserted 2,746 (run hb-1). The global-route stage keeps to
``BUFx2``: an ``HB4xp67`` takes up to 120 ps at SS, and where that stage used them it put one ahead of an input
port's buffer that also feeds setup-critical loads (runs clean-10 and clean-11). Both repairs keep 20 ps of setup
slack on the paths they delay, and the swap ECO stage leaves the delay cells as they are, since the resizer's
threshold swap would take them to a ``BUFx4`` of another layout.

Routing and ECO
---------------

Global routing uses M2 to M7 for signals and M4 to M7 for the clock trees; M8 and M9 carry only the supply straps.
Every layer's capacity is reduced by a quarter, and M2's by half, since M2 also carries the cell rails and most pin
access. The SDC is read again on the global-route parasitics, since the port delays count from the mean clock
arrival. The port registers are balanced again (see Clock trees), and setup, slew and hold are then repaired in two
rounds, the second on the nets that the first rerouted, and the design is routed in detail and filled with decap and
filler cells of all three threshold flavours.

Slew is repaired to 20% under the 320 ps limit before the setup repair of each round, because routed slews read up
to 20% above the global-route estimate (run clean-10: ``input599/A``, 351 ps estimated, 421 ps routed), and the
swap ECO stage can mend only the smaller overshoots by giving the driver the SLVT flavour. The setup repair of this
stage removes no buffer: in run clean-10 it removed one that split a 160 um net, whose loads then read 457 ps at
sign-off. The hold delay cells from the stitch are dont-touch while slew is repaired, so that they are buffered
rather than resized into buffers. The stage ends by reporting its slew and capacitance violations (run grt-12: none,
worst slew 255.9 ps).

Three path classes drift between the global-route estimate and the extraction of the routed design by more than
the flow's margins (runs clean-11 and clean-12, recorded in the run notes on timing drift). Paths that leave the
spine lose 36 ps of setup on average, since the crossbar's select and OR nets route heavier than estimated. Scan
links between units lose up to 17 ps of hold, and D pins up to 9.3 ps. At 0.909 ns a fourth class showed up. In
run speed-2 the passing-bus inputs lost 71 ps of setup (+36.3 ps at global route, -34.8 ps at extraction), because
a hold delay cell at the pin drove the long wire to the register, whose clock came 73 ps before the mean. These
classes are repaired to their own margins before detailed routing, given as clock uncertainty on the capturing
register's clock pin:

.. list-table::
   :header-rows: 1

   * - class
     - margin
     - where
   * - setup into every core-clock register and macro that a register of the spine reaches
     - 55 ps (5 ps and 50 ps more)
     - setup repair of the stitch stage and of both global-route rounds
   * - setup into the registers of the pending table that a register of the spine reaches
     - 15 ps (5 ps and 10 ps more)
     - both global-route rounds, in place of the spine's margin; the stitch stage keeps the spine's
   * - setup into the 576 passing-bus registers
     - 71 ps
     - setup and hold repairs of the stitch stage and of both global-route rounds
   * - hold at a register that captures a scan link between units
     - 17 ps
     - both global-route hold repairs
   * - hold at a register whose D pin is under 8 ps
     - 8 ps
     - both global-route hold repairs
   * - hold at every other register
     - 4 ps
     - every hold repair

The pending table's own state paths were not among the classes that drift-13 measured, and in run speed-2 the
worst of them lost 9.3 ps from global route to extraction, so at global route, where the decision to route is
taken, the table's registers get 10 ps in place of the spine's 50 ps (record *Closing the 1.1 GHz speed grade*).
The global-route stage ends by reading setup with every margin in, and detailed routing starts only if that reading
is at or above 0, no layer overflows, and every port register is within 40 ps of the mean.

A pin's uncertainty replaces the clock's, so the SDC's 30 ps (setup) and 8 ps (hold) are added to it. Hold repair
runs with the spine's margin cleared, because it keeps 20 ps of setup slack on the paths that it delays. The
passing-bus margin stays in during hold repair, so that the repair puts no slow cell on those paths. The stage's
reports at the end read the SDC's own uncertainty.

The last repairs are an ECO stage on the routed and filled database, judged on extracted parasitics rather than
on estimates. It changes only the threshold flavour of cells, since an LVT, RVT or SLVT cell has the same layout
above the implant, so no wire and no logic cell moves. It runs in two sessions:

1. The first session extracts the routed wires, reads the parasitics for the slow and the fast corner and the SDC
   again (its port delays count from the mean clock arrival at the registers, which the parasitics move), lets the
   resizer repair setup by threshold swaps alone (5 ps margin) and writes the list of swaps. It never writes a
   database: the resizer's cell swap destroys the wires of the swapped cell's nets.
2. The second session reads the same parasitics and SDC, removes the fillers (they follow their neighbours'
   implant), applies the listed swaps with the database's own master swap, which keeps the wires, and gives the
   driver of every pin over its slew limit the SLVT flavour of its cell, for up to three rounds. It stops with an
   error if any cell was added, removed or resized to another drive, and places the fillers again.

The clock ECO stage (``5_4_eco_clock``, ``flow/eco_clock.tcl``) follows. No earlier stage sees routed clock slew,
which the tree stage only estimates from placement. The stage extracts the database and reads the slew at every
register clock pin at TT, the corner at which the specification limits it to 60 ps (``flow/eco_clock_slew.tcl``).
For each clock net with a pin over 55 ps it places a buffer of the net's driver's master at the middle of the net's
register clock pins, every other cell locked, moves those pins onto the new buffer's output and leaves the old net
to drive the new buffer and the tree's load cells. Moving the old buffer to its flops instead would clock them
earlier, and with the sharper edge their clock-to-output falls too. Only the touched nets are routed, by the route
of a metal-only change (``eco/route_nets.tcl``: the nets near the change kept as fixed wiring, the others parked,
and every new shape checked for reach against the parked ones). The fillers then go back in, and the result is
extracted and read again. With no pin over 55 ps the stage writes the database unchanged.

The hold ECO stage after it (``5_5_eco_hold``, ``flow/eco_hold.tcl`` and its helpers) extracts the database
in a session of its own and reads hold with the test inputs free, so that shift paths count. With no hold miss it
writes the database unchanged. Otherwise it repairs hold by threshold swaps as well, in the other direction: each
cell on a path under 1 ps, the launching flop first and never the capturing flop (whose hold time and clock pin
would change), takes the next slower flavour (SLVT to LVT, LVT to RVT). A path from an input port starts at the
port, which has no cell, so the port is passed over and the cells behind it are swapped as on any other path (record
*Hold ECO on a port path*). A swap stands only if the endpoint gains, the worst hold does not fall, func setup stays
at or above the smaller of its value before and 5 ps, and every path through the cell keeps 5 ps in func and shift.
The target of 1 ps rests on the stage reading the same extraction that sign-off reads: no wire moves, and in clean-7
the flow's extracted hold (-2.81 ps) and sign-off's (-2.808 ps) agreed. In eco-11, ten launching flops swapped took
clean-7's -2.81 ps to +1.17 ps with setup unchanged.

Adding cells on the routed database is harder. A detailed route of the whole routed design, even for a single
new buffer, walks every net (29.6 GB at 20% of its first pass), and with 137 hold buffers it stopped after 49 min
on a pin that no new cell touched. With the setting ``FLOW_ECO_HOLD_BUFFERS``, and where the swaps do not reach,
the stage therefore adds hold buffers and routes only their nets:

1. It repairs hold with the flow's 4 ps margin (at most 2% new buffers), places the new buffers with every other
   cell locked, destroys the wires of their nets and routes those globally. This placed database is kept.
2. A copy of it has every other routed net parked as special wiring, so that the router keeps its shapes as fixed.
   A net whose M1 to M3 shapes come within 0.3 um of a new cell is released instead: its wire is destroyed and its
   guides kept, since a fixed wire there can block a new cell's pin. The copy goes out as DEF with a guide file.
3. A routing session reads the kit's LEFs, that DEF and the guides, routes in detail and stops with an error if the
   router's violation report is not empty. Started from the database instead, the router crashed while writing its
   pin access points back (eco-9).
4. The routed nets' wiring is copied into the placed database, each copy checked shape for shape against its
   source, and the fillers go back in. The result is extracted again and its hold and setup reported.

On clean-7's database this added 70 buffers, released 992 nets and routed 1,132 in 21.5 min at 24 GB, against
2 h 42 min for the whole design (eco-10), and hold passed at sign-off with LVS clean. But sign-off found 353
spacing violations (140 DRC markers) between the rerouted nets and the parked ones, which the router does not
check against special wiring (clean-8). The buffer path is therefore off by default.

The swap stage writes its swaps and slack to ``5_4_eco.txt``, the clock stage its buffers and clock slew to
``5_4_eco_clock.txt``, the hold stage its swaps, buffers and slack to ``5_5_eco_hold.txt``. The final database, netlist, parasitics and GDS are written from the hold stage's result.

Spare cells
-----------

The block carries 70 clusters of spare cells, 840 cells in all (about 1% of the placed cells), so that a late logic
change can be made in metal alone. Every cluster holds the same twelve cells, all LVT:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - use
   * - ``flop``
     - SDFHx1
     - a register, the scan flop that the design uses
   * - ``inv0``, ``inv1``
     - INVx2
     - inverters, one of them the select inverter of a mux
   * - ``buf``
     - BUFx2
     - a buffer, for a hold or a long link
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - two-input gates
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - complex gates
   * - ``xor2``
     - XOR2x1
     - parity and comparison
   * - ``ao22``
     - AO22x1
     - a 2:1 mux with ``inv0`` on its select
   * - ``tielo``
     - TIELOx1
     - ties every input of the cluster
   * - ``tiehi``
     - TIEHIx1
     - a constant 1 for the ECO, unloaded

A cell is named ``spare_NN_cell``, where NN is the cluster (00 to 69). The prefix ``spare_`` is how the scan
stitch, the ECO scripts and a later frozen check find them.

Forty-eight clusters stand on an even 8 by 6 grid over the core. Sixteen more stand on a 4 by 4 grid over the
middle band and the spine between x = 40 and 185 um and y = 80 and 132 um, where the crossbar and the pending table
are placed, and six on a 3 by 2 grid over the register file (x = 60 to 136 um, y = 56 to 77 um). Late changes are
most likely in that control logic, and a spare there keeps a new path short. Each cluster takes two rows, about
2.8 um wide, at the nearest place to its grid point that is clear of the macros and their halos, the blockages, the
taps and the passing-bus row block.

Every gate input and the flop's D, SI and SE are tied to the cluster's tie-low cell, never straight to a rail, so an
ECO frees a pin by cutting one wire. Outputs are left open. The flop's clock pin is on ``core_clk`` like any other
register, so the tree builder gives it a leaf and timing sees a clocked register with a constant input. That lets
an ECO turn the flop into a new register bit and splice it into a scan chain by metal alone.

The clusters are created in the placement stage before global placement, with the placement status FIRM, so that
global placement, legalization and every later repair leave them where they are. The gates and tie cells are
dont-touch, which keeps the resizer's buffer removal and sizing off them. They are connected to the supplies before
that, since ``global_connect`` skips a dont-touch cell. The flops are not dont-touch: the tree builder stops at a
dont-touch sink (ODB-0370). With a constant D and an open output they lie on no timed path, so repair never
touches them, and the scan stitch leaves out every flop with the prefix. The stitch's removal of unloaded tie
cells skips the spare tie-high cells.

``make views`` lists every spare cell with its master, place, orientation and input net in
``views/spare_cells.txt``, and writes the base-layer digest of the final database, ``views/base_layers.txt``,
from ``scripts/base_layers.tcl``. The digest hashes every instance's name, master, place and orientation, fill
and taps included, in name order, as a whole and master by master. A metal-only ECO must leave it unchanged, and
the ECO stage compares the rebuilt base with it before it changes anything, after checking that every flow input
equals the release's.

A metal-only ECO routes only the nets that it changes. Handed the routed database as it stands, the detailed router
rips up and reroutes every net in its first passes, which costs as much as routing the block again (about two
hours). The ECO stage therefore gives the router every net with a shape within 0.5 um of the changed nets' guides
as FIXED wiring, which it keeps and checks new wires against by every rule, and parks every other net as special
wiring, which costs it nothing. It checks after the route that no parked net lies within 60 nm of a new shape on
the same layer, a reach past the spacing rules of the signal layers, and keeps any such net as FIXED in a further
round. The halt-on-error ECO of release 1.4 is the first such change (record *Halt on error ECO*): its new scan link
into the halt flop passes a spare buffer, since its first route missed hold there by 1.37 ps at FF.

Power grid
----------

The standard-cell rails are on M1 and M2. M5 straps (0.12 um wide, 5.4 um pitch) cross the macros' M4 supply bars
and drop vias onto them, and M6 (0.288 um, 5.4 um) and M7 (0.544 um, 10.8 um) carry narrow straps. M8 and M9 carry
straps of 1.6 um on an 8 um pitch, and M9 holds the block's supply pins.

The grid is fed by bumps with 16 um pads in a staggered array centred on the die. Bump sites are 25 um apart in
rows that alternate VDD and VSS, and alternate rows are shifted by 25 um, so each rail's bumps are 50 um apart.
There are 20 bumps of each rail. Each bump is given to the IR analysis as the four points where its own net's M9
straps cross its M8 straps under the pad.

Size
----

``PT_ENTRIES`` was planned at 16 and may be set from 8 to 24 after the first synthesis, to bring the cell count
nearest 50,000. The first synthesis gave 80,409 standard cells at 16 entries and 67,799 at 8, with about 1,590
cells for each entry, so ``PT_ENTRIES`` is 8, the accepted value nearest 50,000. The throughput changes of the
crossbar, snoop queues and spares brought the slice to 75,637 cells. The 50,000 of the early plan was an estimate,
and the planned size is now the synthesized count of each unit below (commit b0cbd06, 75,879 cells, of which
12,879 are flops).

.. list-table::
   :header-rows: 1

   * - unit
     - early estimate
     - planned now
     - why it is larger
   * - ingress and egress, 4 ports, and the snoop port register
     - 2,000
     - 3,884
     - each ingress keeps two 60-bit entries that both reach the crossbar, and the hash is computed ahead of them
   * - request crossbar and spine lanes
     - 4,000
     - 18,296
     - each of the eight lanes keeps a copy of its bank's lookup and a response slot for each port, from which the
       spine forms responses, snoops and memory requests (review row B4)
   * - banks, 8
     - 24,000
     - 33,112
     - each bank registers its 192-bit read and write words and bypasses them (a 192-bit 2:1 mux), and compares
       and checks parity on four ways in the read stage, about 4,140 cells where 3,000 were planned
   * - pending table, 8 entries
     - 10,000 (16 entries)
     - 12,283
     - every entry compares its line with the lookups of all eight banks in the read stage (review row B3), about
       1,535 cells an entry against 600
   * - snoop generator, memory link, registers, AHB-Lite slave, synchronizers and top-level cells
     - 5,000
     - 7,152
     - the snoop generator has a two-entry queue for each bank (review row T1)
   * - passing bus
     - 600
     - 1,152
     - the kit's plain flop has only an inverted output, so each of the 576 bits takes a flop and an inverter

The outline follows from the synthesized area and is frozen with the RTL. The final RTL synthesizes to 75,619
standard cells of 9,773 um\ :sup:`2` (commit 4efbc21), and the 16 macros take 16,854 um\ :sup:`2`, so 50%
starting utilization needs a core of 53,254 um\ :sup:`2`, or 258.0 x 206.4 um at 1.25 : 1. The core width is a
whole number of 0.054 um sites and its height a whole number of 0.27 um rows, with the row count 4 modulo 8 so
that a flipped macro flush with the north edge keeps its pins on M4 tracks. That gives the frozen outline below.
The north and south margins of 2.16 um (eight rows) keep the passing bus's pins off the supply vias of the edge
rows, and the east and west margins are 1.25 times as wide, so the die keeps the core's aspect ratio.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um\ :sup:`2`)
   * - core
     - 257.85 (4,775 sites)
     - 206.28 (764 rows)
     - 53,189
   * - die
     - 263.25
     - 210.60
     - 55,440

The core is 0.1% under the computed figure, so the starting utilization is 50.06%.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - place
     - contains
   * - ``dagupan_dir``
     - top
     - the units below, reset synchronizers, scan ports
   * - ``dir_ingress`` (4)
     - west strip
     - bank hash, two-entry buffer whose entries both reach the crossbar
   * - ``dir_spine``
     - spine
     - request crossbar, lookup copies, pending table, response slots and their pick for each port, snoop slots, memory link, events
   * - ``dir_req_xbar``
     - spine
     - per-bank round-robin arbiters and the crossbar mux, inside ``dir_spine``
   * - ``dir_pending_table``
     - spine
     - entries, line compare for eight banks, age and same-line matrices, spares, memory request pick, inside ``dir_spine``
   * - ``dir_snoop_gen``
     - spine
     - two-entry snoop queue of each bank, bank pick, one snoop a cycle, inside ``dir_spine``
   * - ``dir_bank`` (8)
     - bank
     - three-entry queue, side register, issue, read with bypass and compare, update, write, clearing walk
   * - ``dir_bank_update``
     - bank
     - new set words and snoop targets of one lookup (combinational), inside ``dir_bank``
   * - ``dir_tag_ram``, ``dir_sharer_ram``
     - bank
     - wrappers of ``fakeram_256x128`` and ``fakeram_256x64``
   * - ``dir_out_buffer`` (5)
     - west strip
     - two-entry output buffer of each response port and of the snoop port
   * - ``dir_ahb_slave``
     - west strip, south end
     - AHB-Lite slave, fabric half of the register handshake
   * - ``dir_regfile``
     - spine
     - core half of the register handshake, control, status, counters and error logs
   * - ``dir_pass_reg``
     - middle band, east end
     - 576-bit passing-bus register
   * - ``dir_clock_gate``, ``dir_sync``, ``dir_reset_sync``
     - anywhere
     - wrappers of ``ICGx1_ASAP7_75t_R``, a two-flop synchronizer and a reset synchronizer

Bank and spine
~~~~~~~~~~~~~~

A bank exchanges only short fields with the spine. The spine keeps its own copy of every request that it puts into
a bank's queue or side register, so it forms the responses, snoops and memory requests, and the bank returns only
its result fields. All signals below are on ``core_clk``; "reg" marks an output taken straight from a flop.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - cycle
     - meaning
   * - ``in_valid``, ``in_kind[1:0]``
     - spine to bank
     - 0
     - push into the bank: new request (0) into the queue, fill (1) or replay (2) into the side register
   * - ``in_set[7:0]``, ``in_tag[28:0]``, ``in_op[1:0]``, ``in_host[3:0]``, ``in_port[1:0]``
     - spine to bank
     - 0
     - request fields (op: read-shared 0, read-own 1, evict 2, rejected 3)
   * - ``in_summary[1:0]``
     - spine to bank
     - 0
     - fill only: the summary to use, already forced to owned where the specification says so
   * - ``queue_space`` (reg)
     - bank to spine
     - 0
     - the queue can take a new request this cycle
   * - ``queue_slot[1:0]`` (reg)
     - bank to spine
     - 0
     - the queue slot that the next new request fills
   * - ``side_busy`` (reg)
     - bank to spine
     - 0
     - the side register is full
   * - ``read_valid``, ``read_side``, ``read_slot[1:0]`` (reg)
     - bank to spine
     - 2
     - a lookup is in the read stage, from the side register or from this queue slot
   * - ``update_valid``, ``update_hit``, ``update_tag_error``, ``update_sharer_error``, ``update_no_way`` (reg)
     - bank to spine
     - 3
     - a lookup is in the update stage, with its hit and parity results
   * - ``update_snoop_mask[15:0]``, ``update_snoop_op``
     - bank to spine
     - 3
     - snoop targets of the lookup if it commits (combinational in the update cycle)
   * - ``update_victim_valid``, ``update_victim_tag[28:0]``, ``update_victim_summary[1:0]``
     - bank to spine
     - 3
     - fill only: the valid victim way that the fill replaces and its summary
   * - ``decide_commit``
     - spine to bank
     - 3
     - the lookup writes its set (combinational, registered by the bank at edge 4)
   * - ``decide_suppress``
     - spine to bank
     - 3
     - the queue lookup stays in its slot and issues again; a younger queue lookup issued in the same cycle is dropped and never shows ``read_valid``
   * - ``response_busy[3:0]``, ``snoop_busy`` (reg)
     - spine to bank
     - any
     - the bank's response slot for each port holds an entry, and its snoop queue is full
   * - ``snoop_half`` (reg)
     - spine to bank
     - any
     - the bank's snoop queue holds one entry
   * - ``init_done`` (reg)
     - bank to top
     - any
     - the clearing walk after reset is finished

A fill's victim line is rebuilt in the spine from the victim tag, the set and the bank. A queue lookup that is not
suppressed leaves its slot at edge 4. The side register is freed at issue.
