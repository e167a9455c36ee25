Routing a metal-only change
===========================

A metal-only change to a routed database connects spare cells and reconnects a few existing nets. These scripts
route only the nets that such a change touched and leave every other wire where it is. The detailed router, given
the routed database as it stands, rips up and reroutes every net in its first passes, which costs as much as
routing the block again (about two hours and 37 GB). So each round of ``route_nets.tcl``:

* keeps every net with a shape within 0.5 um of a guide of a net to route as FIXED wiring, which the router keeps
  and checks new wires against by every rule, and parks every other net as special wiring, which costs the router
  nothing (``park_nets.py``);
* routes the touched nets from DEF and their guides in an OpenROAD session of its own (``route_def.tcl``);
* splices their wiring into the changed database, shape for shape, with the splice of ``flow/eco_park.py``;
* checks that no parked net has a shape on the same layer within 60 nm of a new shape (``reach_check.py``).
  The router checks parked wiring for plain spacing only, and 60 nm lies past the spacing rules of M2 to M7. A
  parked net within reach is kept as FIXED in the next round, up to three rounds.

When the router stops at a pin without an access point (DRT-1231), the pin's net loses its wire, keeps its guides
and is routed too, up to five sessions in all. The script writes its database and the router's violation count
whatever the router leaves, and fails only on a crash or a net without wire, so that sign-off still runs and names
what is left.

The flow's clock ECO stage (``flow/eco_clock.tcl``, stage ``5_4_eco_clock``) routes its new clock buffers' nets
with ``route_nets.tcl``, so these scripts are inputs of that stage and run whenever it changes something. In run
rel20-c they routed its two nets in one round and one session, 573 s at 8 threads, with 0 violations and no parked
net within reach of a new shape. A metal-only change of its own also calls them, as below; ``make signoff`` does
not. Release 1.4's ECO stage (run eco-14, in the run record *Halt on error ECO*; the earlier parked-route runs are
in the record *ECO on the routed database*) ran the change and the route in one session under other names.

Calling them
------------

The next metal-only change brings its own change script. That script reads the released routed database, sets the
routing layers as ``flow/settings.tcl`` gives them, makes the change between ``global_route -start_incremental``
and ``global_route -end_incremental`` so that every touched net gets its guides, and writes the changed database
and the names of the touched nets, created and reconnected, one a line. Before it changes anything, it must also
check its base against the release (*Dagupan-DIR specification*, section *Spare cells*), since release 1.4's check
of release 1.3's flow inputs and base layers is not kept. The route then takes these through the environment:

.. list-table::
   :header-rows: 1

   * - variable
     - contents
   * - ``ECO_BASE_ODB``
     - the routed database before the change, against which the reach check finds the new shapes
   * - ``ECO_CHANGED_ODB``
     - the changed database, with the guides of the touched nets
   * - ``ECO_NETS``
     - the file of touched nets. Their old wires are removed before the first round.
   * - ``ECO_WORK``
     - a folder for the round files, the logs of each session and ``route.txt``, the summary
   * - ``ECO_ROUTED_ODB``
     - the routed result, which takes the place of the flow's ``5_5_eco_hold.odb``

For example, on the release's database::

    ECO_BASE_ODB=build/flow/final.odb ECO_CHANGED_ODB=build/eco/changed.odb ECO_NETS=build/eco/nets.txt \
      ECO_WORK=build/eco/route ECO_ROUTED_ODB=build/eco/flow/5_5_eco_hold.odb \
      openroad -no_init -no_splash -threads 8 -exit eco/route_nets.tcl

``flow/final.tcl``, run with ``FLOW_BUILD=build/eco/flow``, then writes the final database, netlist, parasitics
and DEF of the change. In run eco-14 the route of 47 nets took 908 s at 8 threads and the stage peaked at 19.8 GB,
so a machine with about 20 GB free is needed. The change also needs its own sign-off configuration with the same
limits and a ``[frozen]`` table against the released database.

Limits
------

The 60 nm reach covers the spacing rules of M2 to M7 as read from the kit's LEF, so a rule with a longer reach
would go unchecked. ``park_nets.py`` and ``reach_check.py`` repeat the wire-shape walk and the parking of
``flow/eco_park.py`` (about eleven lines), and ``route_def.tcl`` repeats the reading of LEFs and DEF of
``flow/eco_route.tcl``, because the flow's files are kept as release 1.3's.
