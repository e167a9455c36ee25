Halt on error ECO
=================

This record keeps release 1.4's halt-on-error ECO as it was built and run up to commit 18a479b, the release's
commit. The patches, scripts, make targets, sign-off configuration and views that it names are in ``eco/`` at that
commit, where ``make signoff`` rebuilds and signs off releases 1.3 and 1.4. Commit 8d4f41f then folded the patches
into the RTL, the bench and the tests, and the ECO's files left the branch after it. Its route scripts are kept in
a general form, described in *Routing a metal-only change*.

Release 1.4 adds halt on error to the frozen release 1.3 design as a metal-only ECO. With bit 2 of ``CONTROL``
set, the first parity error or memory error that the error counters take also clears the enable bit, so the
request ports stop while lookups already taken finish. Software sets the enable bit again to resume. ``ID`` reads
0x44495231 in this revision. The register behaviour, the counting edge and the order against a ``CONTROL`` write
of the same edge are specified in *Dagupan-DIR interface*, sections *Registers*, *Halt on error* and *Order and
collisions*.

The RTL and the tests of release 1.3 stay as they are, so that ``make`` still rebuilds 1.3. The ECO's changes are
patches that ``eco/apply.sh`` applies to a copy.

Patches
-------

.. list-table::
   :header-rows: 1

   * - file
     - changes
   * - ``rtl.patch``
     - ``dir_regfile``: the halt bit, the clear of the enable bit, the halt bit in the ``CONTROL`` read word, and
       the new ``ID``
   * - ``tb.patch``
     - the bench's ``ID`` value, ``CONTROL`` read back as 0x7 after a write of all ones, the edge of each memory
       response with the error bit, the directed run ``+test=halt`` added to ``design.json``, and the ``ID`` of the
       four-state reset simulation
   * - ``fault_old_halt_bit.patch``, ``fault_parity_only.patch``
     - planted faults of the new logic for sign-off's ``faults`` check: the clear takes the halt bit from before a
       same-edge write, or ignores memory errors

The run ``+test=halt`` sets bit 2 and then checks, against the edges that the specification gives:

* a hit with a sharer parity error, and a memory response for no open operation: every request port ready up to the
  last edge at which a port may take a request, and none ready for the 40 edges after it, ``CONTROL`` reading 0x6,
  and the requests queued while halted all served once software sets bit 0;
* a memory read answered with the error bit among 48 misses arriving over 96 cycles: every request taken by the
  last edge finishes, none is taken later, and the others (32 in the default run) wait for the resume;
* a ``CONTROL`` write from a halted slice with an error counted one edge before, at and one edge after it, and a
  write that clears bit 2 with an error at its edge. The edge of the write is measured twice first, from even
  ``fabric_clk`` edges, because the handshake between the clocks repeats its phase every second fabric edge;
* with bit 2 clear, a parity error, a response for no open operation and a read error leave the ports ready.

The workload run and every other run keep bit 2 clear.

Gates of the change
-------------------

The change is one flip-flop and a few gates in ``u_regfile``, all in the core clock domain.

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - halt bit, reset to 0 and loaded by a ``CONTROL`` write from write data bit 2
     - one flip-flop, a 2-to-1 mux on the existing ``CONTROL`` write decode and an AND with the reset
   * - error counted this edge
     - an OR of five existing flip-flops, the parity increment (4 bits) and bit 0 of the memory increment
   * - clear of the enable bit
     - a NAND of the halt mux output and the OR, and an AND of it into the enable flop's next state, ahead of the
       reset term that sets it
   * - ``CONTROL`` read, bit 2
     - an AND of the ``CONTROL`` read decode with the halt bit, ORed into bit 2 of the read word
   * - ``ID`` bit 0, 0 to 1
     - the ``ID`` read decode ORed into bit 0 of the read word. The other 31 bits do not change.

``ID`` is a constant, so synthesis folds it into the read multiplexer. Each bit that reads 1 is the ``ID`` address
decode ORed into that bit of the read word, and bit 0, which reads 0 in release 1.3, has no such term. The layout
therefore connects the existing ``ID`` decode net into the OR in front of ``bridge_read_data[0]``. Where the netlist
instead keeps a select for ``ID`` with a tie-low data input on bit 0, that input moves to a tie-high cell.

Applying and running
--------------------

``eco/eco.mk`` holds the targets. The copy goes to ``build/eco`` unless ``ECO_BUILD`` names another folder.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make eco-src`` (or ``bash eco/apply.sh FOLDER``)
     - copies ``rtl``, ``tb``, ``tests``, ``model`` and ``design.json`` to ``FOLDER/src``, tries both patches
       before applying either and stops with an error if one does not apply, and writes ``FOLDER/design.json`` with
       paths from the repository root for sign-off
   * - ``make eco-bench``
     - ``signoff run eco/dagupan_dir_eco.toml --only design,bench`` on the copy, eleven runs
   * - ``make eco-faults``
     - the same, with the planted faults
   * - ``make eco-xcheck``
     - the four-state reset simulation on the copy

``dagupan_dir_eco.toml`` includes the same locked limits as the release configuration. Its ``[frozen]`` table
compares the ECO database with the rebuilt release 1.3 database (``build/flow/final.odb``) and keeps the base
layers, pins, pin order and outline, and its goals allow no added, removed or moved cell.

Layout
------

The change is made on release 1.3's final database by ``halt_eco.tcl``. It finds the register file's reset, its
access and address decodes, the ``CONTROL`` write decode and every register's polarity by case analysis on the
database, since gate and net names differ from build to build while register names do not. It then builds the new
logic from the free spare gates nearest to the drivers of their inputs, puts the halt bit in the spare flop nearest
the enable register, splices that flop into the core chain link that it lengthens least, with the nearest free
spare buffer ahead of its scan input, and writes the new chain list. It stops if any instance was added, removed,
moved or turned.

Before it changes anything, the stage checks the base: ``base_inputs.sh check`` stops unless every flow input of
this tree (``design.json`` and every committed file under ``rtl``, ``constraints`` and ``flow``) equals release
1.3's list (``base_inputs.txt``, 52 files, written from release 1.3's commit 7e4a302 by ``base_inputs.sh
write``), and ``base_check.tcl`` stops unless the database's base layers equal the committed digest
(``views/base_layers.txt``).

The route (``halt_route.tcl``) keeps every net that the change leaves alone. The detailed router, given the
routed database as it stands, rips up and reroutes every net in its first passes (run eco-13 and the first try of
eco-14: 1 h 55 min and 37 GB, the same work as routing the block again). Given a net's wiring as FIXED, it keeps it
and checks new wires against it by every rule, but each of its first three passes still costs 27 minutes when
every net is FIXED. Given a net parked as special wiring, it spends nothing on it, but checks new wires against it
for plain spacing only (run clean-8 in the run record *ECO on the routed database*). So the stage:

* makes the change inside an incremental global route, which gives the touched nets their guides, and removes
  their old wires;
* keeps every net with a shape within 0.5 um of a guide of a net to route as FIXED wiring, and parks every other
  net (``halt_park.py``);
* routes the touched nets from DEF in a session of its own (``halt_route_def.tcl``) and splices their wiring into
  the database (``flow/eco_park.py``, shape for shape);
* checks that no parked net has a shape within 60 nm of a new shape on the same layer (``halt_neighbours.py``),
  60 nm being past the spacing rules of the signal layers, M2 to M7. A parked net within reach is kept as FIXED in a
  further round, up to three;
* releases the net of a pin that the router finds no access point for (DRT-1231) and starts the round again;
* writes its database and the router's violation count whatever the router leaves, and fails only on a crash or a
  net without wire.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make eco-synth``
     - the patched copy's synthesis by the release's own rule, into ``build/eco/flow/1_synth.v``
   * - ``make eco-base-check``
     - the flow inputs against release 1.3's list, and the base layers of ``ECO_BASE_ODB`` (default
       ``build/flow/final.odb``) against the committed digest
   * - ``make eco-layout``
     - the change alone, without routing, into ``build/eco/layout``
   * - ``make eco-route``
     - the base check, the change and the route of the touched nets described above, into
       ``build/eco/flow/5_5_eco_hold.odb``, with the round files and ``route.txt`` in ``build/eco/layout``
   * - ``make eco-final``
     - the release's final stage on the ECO database (netlist, parasitics, DEF) and its GDS, in ``build/eco/flow``
   * - ``make eco-views``, ``make eco-update-views``
     - the ECO revision's abstract, timing models, pin order and base-layer digest, committed in ``eco/views``
   * - ``make eco-signoff``
     - ``signoff run eco/dagupan_dir_eco.toml``
   * - ``make eco-scan-shift``, ``make eco-check-final``
     - the scan shift run on the ECO's netlist with its own chain list, and the final checks on its database
   * - ``make signoff``
     - release 1.3's database and sign-off, then the ECO stage and the ECO's sign-off, scan shift, four-state reset
       and final checks (``scripts/signoff.sh``)

Each ECO stage, like the flow's, reruns only when the content of one of its inputs changes.

Results
-------

These ran in a copy of the working tree at 8575834 with the ``eco/`` folder, the updated interface document
and ``include eco/eco.mk`` added to the Makefile, on four cores.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make eco-bench``
     - SIGNOFF PARTIAL, design 14 of 14 and bench 15 of 15 passed, ``test=halt`` included. The workload and
       latency figures equal release 1.3's (2.071 lookups per cycle, hit latency 6 on every bank, passing bus 1)
   * - the patched bench on the release 1.3 RTL (``eco/apply.sh``, then the copy's ``rtl`` replaced by the
       release's)
     - SIGNOFF FAIL, bench 12 of 15. ``test=halt``, ``test=errors`` and ``test=resets`` fail on the ``ID`` value
   * - ``make eco-faults``
     - faults 2 of 2 caught, both by ``test=halt``
   * - ``signoff run eco/dagupan_dir_eco.toml --only design,bench,mutants``
     - 30 of 30 and 20 of 20 drawn mutants caught
   * - ``make eco-xcheck``
     - XCHECK PASS, no unknown control output in 685 core cycles after reset
   * - ``test=halt`` at seeds 1 to 10
     - passes; the ``CONTROL`` write lands 10 or 11 core edges after its fabric edge, by seed

On the release 1.3 RTL the new run stops at its first check::

    BENCH FAIL halt: ID reads 44495230, expected 44495231 (core cycle 361, 361270)

With only the ``ID`` constant changed in the release 1.3 RTL it stops at the halt bit::

    BENCH FAIL halt: CONTROL with halt on error reads 00000003, expected 00000007 (core cycle 421, 421270)

The faults were caught with these lines::

    halt_ignores_memory_errors: BENCH FAIL halt: response with no open operation: request ports ready 1111 at
      edge 743, after the last edge 742
    halt_bit_before_write: BENCH FAIL halt: CONTROL, error counted with a write that clears halt reads 00000002,
      expected 00000003

The layout change was tried on a scratch database of the flow with the spare cells (run spares-13, placed and
stitched, not routed, so not release 1.3). It used 19 spare gates and one spare flop in clusters 02, 08 to 11, 64
to 66 and 68, put the halt bit in ``spare_66_flop`` and spliced it into chain 8 (now 800 flops) between
``u_bank5/side_summary[1]`` (13.8 um away) and ``side_set[5]`` (6.3 um), with 46 nets to route again (20 new and
26 reconnected). All 93,990 instances kept their master, place and orientation, and the base check passed on the
result. On that database:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run eco/dagupan_dir_eco.toml --only equiv`` against ``make eco-synth``
     - PASS, 12,885 registers and 828 outputs proved
   * - the same on the unchanged scratch database
     - FAIL at ``bridge_read_data[0]``, ``bridge_read_data[2]`` and ``enable``, with ``halt_on_error`` unmatched
   * - ``tests/scan_shift.sh`` with the ECO's netlist and chain list
     - SCAN SHIFT PASS, 17 chains, chain 8 at 800 flops
   * - ``eco/base_check.tcl`` on the tree stage's database against the stitch stage's digest
     - stops with an error, as it should

Run eco-13 was the first try on release 1.3's own database (run rel-13). ``make eco-route`` found the base layers
equal to the committed digest (236,005 instances in 237 masters) and made the same change as on the trial
database. Its first detailed route, of the whole design, stopped after 6 minutes with DRT-1231, a pin without an
access point (``u_spine/g_lane[4].u_lane/stage_rtag[3]/SE``), and wrote no database. With the pin's net released,
the second try went past that point and was stopped unfinished when the session's time ran out.

eco-14: the ECO on release 1.3's database
-----------------------------------------

Run eco-14 ran the ECO stage and the ECO's sign-off in the clone of run rel-13, on its final database, at 8 threads:
the route tries at commits 4f933df to a4bd5c2, then ``make -k eco-signoff eco-scan-shift eco-check-final`` at
a4bd5c2 and ``signoff run eco/dagupan_dir_eco.toml --only rebuilt`` once the views were committed (8ecdb7e). Commit
4094a9e later added the chain's inversion to the report (the database is the same), and the first line below comes
from a standalone run of that script on the same base.

The whole-design route was tried once more, to the end of the router's first pass: 25,157 violations after it,
against 25,186 for release 1.3's own detailed route. The router had ripped up and rerouted every net, as a full
route does. Two probes followed, each a session of its own on the changed database:

* every net other than the touched ones without guides: the first pass again walked every net (35 GB at 30%);
* every net other than the touched ones given as FIXED wiring in a DEF: 41 violations at 30% of the first pass, so
  the FIXED wires were kept, but the pass still took 27 min and 39 GB, like a full pass, and the second pass ran at
  the same pace.

Parking every net as special wiring routed the 46 nets in 334 s, but releasing the parked nets within reach of the
new shapes into the next round grew from 665 nets to 5,916 in two rounds, since rerouted nets do not take their old
tracks. The stage now keeps the nets within 0.5 um of the guides as FIXED wiring and parks the rest. Its first run
(at 499ba6b, without the hold buffer) routed the 46 nets in one round, and the 4,303 kept nets came
back from the routing session shape for shape; the flow's final report then read -1.37 ps of hold at FF on the new
scan link into the halt flop (its clock 36 ps after the launching one), so the change now puts a spare buffer on
that link. The run of a4bd5c2::

    base inputs: 52 flow inputs equal release 1.3's
    base check: 236005 instances in 237 masters equal views/base_layers.txt
    eco: 21 spare cells, 21 nets created, 26 reconnected
    eco park: 4252 nets kept near the change, 81899 nets with 1583789 shapes parked, 47 nets to route, in 18 s
    eco route session: 854 s, 0 violations, 47 nets routed, 4646 nets kept
    eco neighbours: 47 nets routed, 2456 new shapes, 0 parked nets within 60 units of them (4252 kept nets left out)
    eco route: 47 nets, 908 s, 1 rounds, 1 sessions, 0 violations, 0 parked nets within reach of new shapes
    5_5_eco_hold.odb: 1066.55 s elapsed, 19833992 kB peak
    eco: chain 8 has 800 flops and 800 inverting stages, not inverting

The ECO's sign-off::

    SIGNOFF FAIL dagupan_dir_eco (not signed off): 30 passed; failed: rebuilt, record; not applicable: antenna, levels

``rebuilt`` failed because ``eco/views`` did not exist yet when the run started. Once ``make eco-update-views`` had
copied the run's views there, ``--only rebuilt`` passed (10 of 10). ``record`` failed because ``runs/signoff.csv``
holds no figures of the ECO configuration yet; the release run records them (``scripts/signoff.sh`` passes
``--record`` when the file has none). Every other check passed, ``frozen`` and ``equiv`` among them. The project's
own scripts on the ECO database: SCAN SHIFT PASS (17 chains, chain 8 at 800 flops) and FINAL CHECKS PASS.

.. list-table:: ECO figures (run eco-14, sign-off) against release 1.3 (run rel-13)
   :header-rows: 1

   * - figure
     - rel-13
     - eco-14
   * - cells added, removed, moved, resized
     - (the base)
     - 0, 0, 0, 0
   * - nets rerouted
     - (the base)
     - 47
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - setup at SS, func / shift
     - +6.84 / +149.1 ps
     - +6.84 / +89.0 ps
   * - hold at FF, func and shift
     - +1.56 ps
     - +1.56 ps
   * - wire length
     - 862,318 um
     - 863,020 um
   * - power (estimate)
     - 132.0 mW
     - 132.0 mW
   * - registers
     - 12,884
     - 12,885

The views (``eco/views``) keep release 1.3's abstract, pin order and base-layer digest byte for byte. In the timing
models, the clock-to-output of ``scan_out[8]`` moves by up to 4.5 ps at SS and every other arc by under 0.7 ps.

dry-14: the sign-off half of the release procedure
--------------------------------------------------

``make signoff NUM_CORES=8`` in the same clone at d50c85b, on rel-13's build and eco-14's ECO folder, ran
``scripts/signoff.sh`` as a release run will. The ECO stage ran again, since the change's script had changed (the
chain note), and wrote a database equal in content to eco-14's, so the final stage and the views did not run
again. Both configurations signed off::

    SIGNOFF PASS dagupan_dir: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dagupan_dir_eco: 31 passed; not applicable: antenna, levels, record
    signoff        PASS   1356 s
    scan_shift     PASS    104 s
    xcheck         PASS      1 s
    final_checks   PASS      4 s
    eco_build      PASS   1130 s
    eco_signoff    PASS   1526 s
    eco_scan_shift PASS    105 s
    eco_xcheck     PASS      1 s
    eco_final_checks PASS      4 s

Release 1.3's ``record`` compared its figures with ``runs/signoff.csv`` and passed. The ECO's was not applicable
because it wrote the ECO's figures there for the first time; those rows are committed, so the release run compares
with them. This is not the release: the 1.3 database was rel-13's, not rebuilt in the same run.

rel-14: the release run of 1.4
------------------------------

``make signoff NUM_CORES=8`` at 18a479b, in a clean clone placed beside the specification's locked limits, with an
empty build folder and an empty HOME, on an otherwise idle machine (``runs/rel14_signoff.txt``). It took 15,885 s
(4 h 25 min) at a peak of 36.8 GB, in detailed routing. In order, it:

* built release 1.3 from the committed flow inputs. The placed, tree and stitched databases were byte for byte
  rel-13's. The global-routed database differed in 198 bytes (the stored pin-access data) with the same log, and the
  router reported the same violation counts in every pass, 0 at the end, and the same 862,318 um of wire. The views
  came out equal to rel-13's: abstract, timing models, pin order, base-layer digest, spare list and netlist byte for
  byte, and the GDS record for record apart from its dates. Detailed routing took 6,447 s (rel-13: 6,847 s);
* signed off release 1.3: ``SIGNOFF PASS dagupan_dir: 30 passed``, with ``lock``, ``rebuilt`` (``views/``) and
  ``record`` (against ``runs/signoff.csv``) among them, and the scan shift, four-state reset and final checks passing;
* ran the ECO stage on that database: 52 flow inputs equal release 1.3's, the base equal to
  ``views/base_layers.txt``, the same 21 spare cells and 47 nets, routed to 0 violations in one round and one session
  (916 s, stage 1,075 s at 19.9 GB), no parked net within reach of a new shape;
* signed off the ECO revision: ``SIGNOFF PASS dagupan_dir_eco: 32 passed``, not applicable only ``antenna`` and
  ``levels``. ``frozen`` passed with 0 cells added, removed, moved or resized and 47 nets rerouted. ``rebuilt``
  (``eco/views``) and ``record`` (against the ECO rows of ``runs/signoff.csv``) passed, and the built ECO views are
  byte for byte those committed. Its own scripts passed: scan shift (chain 8 at 800 flops), four-state reset and
  final checks.

Nothing was recorded or committed during the run: ``runs/signoff.csv`` and both views folders were left as they were.

.. list-table:: Release 1.4 against release 1.3 (run rel-14, sign-off)
   :header-rows: 1

   * - figure
     - 1.3 database
     - 1.4 (ECO)
   * - cells added, removed, moved, resized
     - (the base)
     - 0, 0, 0, 0
   * - nets rerouted
     - (the base)
     - 47
   * - setup, func, at SS / TT / FF
     - +6.84 / +189.3 / +263.3 ps
     - +6.84 / +188.3 / +261.9 ps
   * - setup, shift, at SS / TT / FF
     - +149.1 / +416.4 / +565.5 ps
     - +89.0 / +371.1 / +533.2 ps
   * - hold, both modes, at SS / TT / FF
     - +14.64 / +7.86 / +1.56 ps
     - +14.68 / +7.89 / +1.56 ps
   * - wire length
     - 862,318 um
     - 863,020 um
   * - power at TT (estimate)
     - 132.0 mW
     - 132.0 mW

The patched copy also passes Verilator lint with the options of ``make lint``, run by hand inside the copy.

Listed weaknesses of the scripts: ``halt_park.py`` and ``halt_neighbours.py`` repeat the wire-shape walk and the
parking of ``flow/eco_park.py`` (about eleven lines), and ``halt_route_def.tcl`` the reading of LEFs and DEF of
``flow/eco_route.tcl``. The flow's files must keep release 1.3's content for the base check, so they were not made
shareable. The two new Python scripts also repeat six lines between them. ``base_check.tcl`` repeats the digest of
``scripts/base_layers.tcl`` (nine lines).
