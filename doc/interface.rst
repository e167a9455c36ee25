Dagupan-DIR interface
=====================

The slice has four request ports and four response ports to the transaction layer, one snoop port, a credit-based
link to the memory controller, an AHB-Lite register port, the passing bus and the scan ports. Every port is
synchronous to ``core_clk`` but the AHB-Lite port, which is synchronous to ``fabric_clk``. Field layouts are given
in *Dagupan-DIR specification*, section *Formats*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - south-west
     - core clock and its reset, asserted low
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - 1
     -
     - south-west
     - fabric clock and its reset, asserted low
   * - ``reqN_valid``, ``reqN_data`` (N = 0 to 3)
     - in
     - 1, 60
     - core
     - west
     - request
   * - ``reqN_ready``
     - out
     - 1
     - core
     - west
     - the port takes the request at this edge
   * - ``rspN_valid``, ``rspN_data``
     - out
     - 1, 24
     - core
     - west
     - response to a request of port N
   * - ``rspN_ready``
     - in
     - 1
     - core
     - west
     - the transaction layer takes the response
   * - ``snp_valid``, ``snp_data``
     - out
     - 1, 64
     - core
     - west
     - back-invalidate snoop
   * - ``snp_ready``
     - in
     - 1
     - core
     - west
     - the transaction layer takes the snoop
   * - ``mc_req_valid``, ``mc_req_data``
     - out
     - 1, 48
     - core
     - east
     - memory request, one cycle, one credit
   * - ``mc_req_credit``
     - in
     - 1
     - core
     - east
     - one-cycle pulse that returns one credit
   * - ``mc_rsp_valid``, ``mc_rsp_data``
     - in
     - 1, 8
     - core
     - east
     - memory response, one cycle, always taken
   * - ``pass_in``
     - in
     - 576
     - core
     - north
     - passing bus from the memory controller
   * - ``pass_out``
     - out
     - 576
     - core
     - south
     - ``pass_in`` one cycle later
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - fabric
     - south-west
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - fabric
     - south-west
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - south
     - scan shift enable and scan mode; low in functional use
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 17
     - chain 16 on fabric, others core
     - south
     - scan chains

Handshakes
----------

A valid/ready transfer completes at a rising edge where both are high. A valid output, once high, stays high with
its data unchanged until the transfer completes. The slice never makes ``reqN_ready`` depend on ``reqN_valid`` in
the same cycle, and ``rspN_valid`` and ``snp_valid`` never depend on ``rspN_ready`` or ``snp_ready`` in the same
cycle. ``reqN_ready``, ``rspN_valid``, ``snp_valid`` and ``mc_req_valid`` are low from the third ``core_clk`` edge
after ``core_rst_n`` falls until the clearing walk ends. ``reqN_ready`` is also low while the enable bit of the
control register is clear. It is registered from that bit, so it follows one cycle late. When the bit clears at an
edge E, a port can still take a request at edge E + 1 and none from E + 2 on, and when software sets it at edge E,
the ports take requests again from edge E + 2.

The transaction layer must take responses on each response port without waiting for progress on any other port or
on the snoop port, and must take snoops without waiting for responses. A response port held not ready may stall
lookups of the other ports that share a bank with its responses, but they go on once it is ready again.

The transaction layer must also keep the order of a line's messages to each host. It completes a request towards
its host only after the snoops that the request caused and the earlier requests of the same line have completed,
and it delivers a snoop of a line to a host only after that host's earlier response on the line. Otherwise a host
can take ownership and then act on an invalidate meant for an older copy, and two hosts own the line.

The memory controller must answer every request, in any order, and must return one credit for each request that it
has taken from its input buffer. It holds 8 requests after reset. Both it and the transaction layer are reset with
``core_rst_n``.

Latency
-------

The hit latency is the number of ``core_clk`` edges from the request handshake to the response handshake, with the
response port ready and no other traffic. It is 6 on every bank, whatever the cycle in which the request arrives.
The passing bus has exactly one cycle of latency. A miss takes 13 cycles plus the memory round trip with no other
traffic: 6 edges from the request handshake to the memory request, then 2 to the bank's side register and 5 through
the bank to the response handshake. It takes longer when the fill waits for its bank.

Order and collisions
--------------------

Requests to different lines are independent, and their responses may return in any order, also on one port.
Requests to one line are served in the order in which they win the crossbar, and that order is the order of the
line's directory updates. Between ports, the crossbar order is round-robin and otherwise free. The outcomes where
requests meet are these.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - same line on two ports in one cycle
     - both are served, one after the other, in the bank's round-robin order; each sees the directory as the other left it
   * - same set, other line, back to back
     - the second lookup sees the first one's write (the same-set bypass)
   * - line with an open memory operation (a miss or a victim write)
     - the request is held in the pending table and served after the operation closes, in arrival order with any other held request of the line
   * - pending table full
     - the lookup is retried from its bank's queue until an entry frees; the retry counter counts each retry; order within the line is kept
   * - misses of several banks retried for want of an entry
     - each entry that frees goes to one retried bank, whose lookup takes it. The banks are served in round-robin order, so after bank b the next one served is the first retried bank among b + 1, b + 2 and so on, modulo 8. The bank served first depends on earlier traffic.
   * - fill meets a lookup of its victim
     - whichever updates first wins; a lookup after the fill's update finds the victim write open and is held until it closes
   * - memory response closes an entry in the update cycle of a lookup on that line
     - the entry counts as closed and the lookup is not held behind it
   * - response port not ready
     - responses wait in the bank's slot for that port; the bank stops issuing lookups for that port, and lookups behind them in its queue
   * - snoop port not ready
     - snoops wait in their bank's two-entry snoop queue; a bank stops issuing while its queue cannot take another entry
   * - AHB-Lite access while the core domain is in reset
     - ERROR response, no effect
   * - AHB-Lite transfer in flight when ``core_rst_n`` falls
     - OKAY or ERROR, and the reset then clears every register
   * - AHB-Lite address phase less than 2 ``core_clk`` plus 2 ``fabric_clk`` cycles after ``core_rst_n`` rises
     - either ERROR with no effect, or served, since the core reset status is still crossing the clocks
   * - AHB-Lite transfer cut by ``fabric_rst_n``, or taken at the first or second ``fabric_clk`` edge after it falls
     - dropped, though a write may already have taken effect. From the third ``fabric_clk`` edge of the reset the
       slave is idle (``ahb_hreadyout`` high, OKAY).
   * - AHB-Lite address phase while ``fabric_rst_n`` is low, from the third ``fabric_clk`` edge of the reset up to
       the rise, the last two cycles before it included
     - not taken, no effect. The data phase ends OKAY after one wait state.
   * - AHB-Lite transfer in the first cycle after ``fabric_rst_n`` rises (address phase at the first or second
       ``fabric_clk`` edge after the rise)
     - captured, served after wait states. If the pin rises inside the setup and hold window of the first flop of the
       fabric reset synchronizer at the first edge, a transfer taken at that edge can instead end OKAY after one
       wait state, with no effect.
   * - ``mc_rsp`` for an entry with no open operation
     - dropped, memory error logged
   * - ``CONTROL`` write at the edge at which an error is counted, with halt on error
     - the write goes first, and the error then acts on the written bits. Bit 0 ends clear if the written bit 2 is
       set, and takes the written value if not.
   * - clearing write to a counter or error log near the edge at which an event is counted
     - the write goes first, so a counter cleared at its counting edge keeps the events of that edge. A log takes
       its error one ``core_clk`` edge before its counter does. So a clearing write at that earlier edge keeps the
       error, and one at the counting edge clears it while the count keeps it.

A read whose data phase ends before it is served returns undefined data.

A response carries the tag and host of its request, so the transaction layer matches it to its request. The snoops
of one request carry that request's host and tag, and their count is the response's snoops-sent field. A snoop may
leave before or after its request's response.

Registers
---------

Registers are 32 bits wide at word addresses. Only word transfers (``ahb_hsize`` 2) are supported. Another size,
or an address that no register has, ends with an ERROR response and no effect. A read that ends with ERROR returns
0. A write to a read-only register ends OKAY and has no effect. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - R
     - 0x44495231
     - block identity
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 enable (request ports ready), bit 1 hosts clean (a summary of none is trusted), bit 2 halt on error
       (reserved before release 1.4)
   * - 0x008
     - ``STATUS``
     - R
     - 0x0
     - bit 0 clearing walk done in every bank
   * - 0x00C
     - ``PT_OCCUPANCY``
     - R
     - 0
     - pending-table entries in use
   * - 0x010
     - ``LOOKUPS``
     - R, write clears
     - 0
     - lookups that finished their update, replays and fills included, but not a lookup suppressed for want of an
       entry
   * - 0x014
     - ``HITS``
     - R, write clears
     - 0
     - queue lookups and replays that find their line, evicts included (not fills, held lookups or rejected
       opcodes)
   * - 0x018
     - ``MISSES``
     - R, write clears
     - 0
     - lookups that opened a memory read
   * - 0x01C
     - ``HOLDS``
     - R, write clears
     - 0
     - lookups held in the pending table
   * - 0x020
     - ``RETRIES``
     - R, write clears
     - 0
     - lookups suppressed for a full table
   * - 0x024
     - ``EVICTIONS``
     - R, write clears
     - 0
     - victim summary writes
   * - 0x028
     - ``SNOOPS``
     - R, write clears
     - 0
     - snoops sent
   * - 0x030
     - ``PARITY_LOG``
     - R, write clears
     - 0
     - bit 31 valid, bit 30 sharer array (else tag array), bits 10:8 bank, bits 7:0 set of the first parity error
   * - 0x034
     - ``PARITY_COUNT``
     - R, write clears
     - 0
     - lookups that saw a parity error
   * - 0x038
     - ``MEMORY_LOG``
     - R, write clears
     - 0
     - bit 31 valid, bit 8 unexpected response (else error bit), bits 4:0 entry of the first memory error
   * - 0x03C
     - ``MEMORY_COUNT``
     - R, write clears
     - 0
     - memory responses with the error bit or with no open operation

Counters wrap at 2\ :sup:`32`. A write to a counter or log clears it whatever the data. Every register is reset by
``core_rst_n``.

``ID`` names the function revision. Release 1.3 and earlier read 0x44495230, and release 1.4, which added halt on
error, reads 0x44495231. The 1.1 GHz speed grade has release 1.4's function and keeps its ``ID``.

Halt on error
-------------

Bit 2 of ``CONTROL`` turns on halt on error (added in release 1.4). While it is set, every event that
``PARITY_COUNT`` or ``MEMORY_COUNT`` counts also clears bit 0, at the ``core_clk`` edge at which the counter takes
the event. These are a lookup that sees a parity error, and a memory response with the error bit or with no open
operation. The request ports then stop taking requests as described under *Handshakes*. Lookups that they have taken
already go on to their responses, snoops and memory operations, and the errors are logged and answered as in release
1.3. Software sets bit 0 again to resume. Bit 2 stays set, so the next error halts the ports again. With bit 2
clear, the slice behaves as in release 1.3.

The table gives the counting edge from what the ports show, in ``core_clk`` edges.

.. list-table::
   :header-rows: 1

   * - event
     - counted, and bit 0 cleared with bit 2 set, at edge
   * - memory response with the error bit or with no open operation, taken at edge M
     - M + 3
   * - lookup that sees a parity error, of a request taken at edge H with no other traffic
     - H + 6, the edge of its response handshake when it hits and its response port is ready

AHB-Lite timing
---------------

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Its
data phase holds ``ahb_hreadyout`` low until the register file has answered across the clocks. ``ahb_hresp`` is OKAY
(0) or ERROR (1), with the two-cycle ERROR response of the protocol. ``ahb_hreadyout`` is high when no transfer is
in its data phase.

The two clocks have no fixed phase, so the core edge at which an access is served is given from the edge times of
both clocks. Let F be the first ``fabric_clk`` edge of the data phase, one edge after the address phase is taken.
If the acknowledge of the slave's previous request is still high, F is later. That request falls at the
``fabric_clk`` edge at which its transfer's ``ahb_hreadyout`` rises, or at which its ERROR response begins. The
core side drops the acknowledge at the third ``core_clk`` edge after that, and F is the third ``fabric_clk`` edge
after that core edge, if that is later than the first edge of the data phase. Both crossings have the window below.
The slave takes ``ahb_hwdata`` and raises its request to the core domain at F. Let C be the first ``core_clk`` edge
after F. The register file serves the access at edge C + 2, the third core edge after F:

* a write takes effect at C + 2, in the sense of *Handshakes* and *Halt on error*, so a ``CONTROL`` write that sets
  bit 0 on a halted slice lets the request ports take requests from edge C + 4, and an error counted at C + 2 meets
  the write as *Order and collisions* gives;
* a read returns the value that the register holds just before C + 2, so an event counted at C + 2 is not in it;
* ``ahb_hreadyout`` rises at the third ``fabric_clk`` edge after C + 2, and the data phase ends at the fourth.

A ``core_clk`` edge that falls inside the setup and hold window of the first synchronizer flop around F may or may
not take the request, so when a core edge is that close to F, the access is served at one of two neighbouring
edges. The same holds for a ``fabric_clk`` edge close to C + 2 on the way back, and for the fall of the request
and of the acknowledge before a later F. Testbenches take the window as 10% of the ``core_clk`` period on each side
of F, with the same window around C + 2 and around the edges at which the request and the acknowledge fall. For
example, with ``core_clk`` at 1.0 ns and F at 12.3 ns after a core edge at 12.0 ns, C is the edge at 13.0 ns and a
``CONTROL`` write takes effect at the edge at 15.0 ns. With F at 12.95 ns, the write takes effect at 15.0 or at
16.0 ns.
