Placed timing
=============

Timing is read at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 30 ps of setup uncertainty, 5% derates
on cells and nets, 10% on the SRAM macros, scan flops and clock gates in place, and parasitics estimated from the
placement. The placement stage runs timing-driven global placement, electrical repair, legalization and setup
repair, and ``flow/report.tcl`` then times each mode in a session of its own.

First placement
---------------

Run place-4 (commit 96c131c, 16 entries, no setup repair in the flow) missed by half a cycle::

    worst slack max -512.05
    tns max -265830.12
    worst slack min 30.69

Shift was met (worst setup slack 127.58 ps). The 1,603 failing endpoints fell into three groups.

.. list-table::
   :header-rows: 1

   * - group
     - worst, ps
     - endpoints
     - cause
   * - bank update registers to the table's ``open_q``, ``match_q`` and entry tags
     - -512
     - 493
     - the fill victim was picked in the update cycle (LRU decode, free and good ways, tag select) and reached the
       table through the lookup bus, both to the entry tags and through the line compare
   * - memory response register to the table state, same-line matrix, spares and the banks' queues
     - -352
     - about 600
     - the response's entry number was decoded after its port register, and the closes it gives feed every
       decision of the update cycle
   * - bank update registers to the response slots in the lanes
     - -342
     - 124
     - snoop mask of the hit way, then a 16-bit count of it in the lane

Paths from the skid buffers to the macros' address pins (B2) had positive slack throughout, as did the register
file's counters and the crossings.

Setup repair alone on this placement gave -334 ps (TNS -89.6 ns) with LVT and RVT, and -235 ps (TNS -6.9 ns,
73 endpoints) with SLVT allowed, so the logic had to change.

Changes
-------

* The bank picks the fill victim in the read cycle and registers it (``update_victim_way``). The update stage
  only selects the victim's tag with it. The read stage keeps 71 ps of slack with the extra logic.
* The pending table decodes the memory response's entry number ahead of its port register (``rsp_hit``). The
  link's input keeps 168 ps of slack.
* The placement stage runs ``repair_timing`` after legalization, with SLVT allowed there alone, and fails if
  more than a quarter of the cells are SLVT.

Neither change moves anything at a port by a cycle, and the bench gave the same result for every run with and
without them on the same tree (7 of 8 runs pass, ``workload`` fails at 1.438 lookups per cycle in both). Moving
the line compare onto a bus of its own was tried first and dropped again: it duplicated the per-entry bank
selection and cost 4,300 cells at 8 entries. ``PT_ENTRIES`` was 8 in the tree for these runs.

Result
------

Run place-7 (8 entries, the changes above, scan enable buffered) meets the placed target::

    worst slack max -6.63
    tns max -169.65
    worst slack min 33.37
    place: 1191 of 72003 cells SLVT (1.7%)

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-7
   * - func worst setup slack, ps
     - -512.05
     - -6.63
   * - func total negative slack, ps
     - -265,830
     - -170
   * - func failing endpoints
     - 1,603
     - 64
   * - func worst hold slack, ps
     - 30.69
     - 33.37
   * - shift worst setup slack, ps
     - 127.58
     - 141.88
   * - shift worst hold slack, ps
     - 30.69
     - 38.67
   * - design area with macros, µm²
     - 28,911
     - 27,367
   * - global route overflow
     - not run
     - 0

The 64 endpoints left are within 7 ps and belong to three groups: table state to table state (-6.6 ps, 14),
bank update to the lanes' response slots (-5.6 ps, 128 within 30 ps) and the victim tag through the line compare
(-4.0 ps). The response slots' path is the one worth changing next: counting the snoops in the bank from the
sharer field (pointers less the requester, or twice the coarse bits less the requester's pair) instead of
counting the 16-bit mask in the lane would take about 400 ps off it.

.. list-table::
   :header-rows: 1

   * - path class in place-7
     - worst slack, ps
   * - skid buffers to the crossbar and queues
     - 55.8
   * - issue registers to the macros' address pins
     - 221.7
   * - to the macros' chip and write enables
     - 167.2
   * - macro read data (read stage)
     - 71.1
   * - pending-table match and allocate
     - -6.6
   * - bank update to the spine lanes
     - -5.6
   * - register file and the AHB-Lite crossing (``set_max_delay``)
     - 140.2
   * - passing bus, in and out
     - 388.8, 356.5
   * - request, response and snoop ports, in and out
     - 173.9, 254.2
   * - memory link, in and out
     - 167.9, 225.8

Scan enable
-----------

Place-5 had met timing as well (-5.49 ps), but its report listed 12,433 slew violations, all on the
``scan_en`` net, which reached every scan flop unbuffered::

    scan_en                               320.00 123887.74 -123567.74 (VIOLATED)

Both modes hold ``scan_en`` and ``scan_mode`` by case analysis, and the resizer leaves a constant net alone. The
placement stage now lifts that case analysis while it places and repairs, so both ports get a buffer and a tree,
and sets it again before its checks. Place-6 then stopped because the passing-bus cells were marked
do-not-touch and the tree could not reach their scan enables (RSZ-3006). They are now only firm through global
placement. Place-7 has no slew, capacitance or fanout violation in either mode.

Not checked here: hold with a clock tree (the macros need 50 ps), the early SRAM clock, the fast corner,
extracted parasitics and the scan chains, which are not stitched yet.
