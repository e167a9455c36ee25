Checks of the flow through placement
====================================

CI runs the flow through placement on every landing, and the flow's own stages must stop on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. The checks live in
``flow/settings.tcl`` and run in these stages.

.. list-table::
   :header-rows: 1

   * - check
     - stages
     - what stops the stage
   * - ``read_constraints``
     - floorplan, placement, timing reports
     - any warning while the SDC is read, such as a name that matches nothing
   * - ``check_constrained``
     - floorplan, placement, timing reports
     - any finding of ``check_setup``: ports without a delay, registers without a clock, loops, and in the
       functional mode every unconstrained endpoint
   * - ``check_macros``
     - macros, placement
     - a macro that is not firm, lies outside the core, is off the site or manufacturing grid, is turned by a
       right angle or overlaps another
   * - ``check_supplies``
     - power grid (with ``check_power_grid`` on both nets), scan, placement
     - any supply pin without a net of its kind

In shift mode OpenSTA sends no edge through a clock gate whose test enable is held high, and case analysis turns
off the D pin of every scan flop, so 12,872 endpoints show as unconstrained there. The flow therefore holds shift
only to port delays, clocks and loops, and the sign-off early run times shift in full.

Faults put in on purpose
------------------------

Each fault was run through the stage that should catch it, in a scratch folder, on the stage databases of run
place-5 (the same as place-7's up to placement). Every stage exited with status 1.

.. list-table::
   :header-rows: 1

   * - fault
     - stage
     - the tool's lines
   * - output delay on ``snoop_data*``, a port that does not exist
     - floorplan
     - ``[WARNING STA-0366] port 'snoop_data*' not found.``
       ``Error: floorplan.tcl, 13 .../nomatch.sdc: 1 warnings while reading, see above``
   * - input delay of ``core_rst_n`` left out
     - floorplan
     - ``Warning: There is 1 unconstrained endpoint.`` ``u_core_reset_sync/first_stage$_DFF_P_/D``
       ``Error: floorplan.tcl, 14 func: check_setup found 4 lines of problems``
   * - output delays of ``pass_out`` left out
     - floorplan
     - ``Warning: There are 576 output ports missing set_output_delay.``
       ``Error: floorplan.tcl, 14 func: check_setup found 1154 lines of problems``
   * - bank channel of -8 µm, so each tag and sharer macro overlap
     - macros
     - ``[ERROR MPL-0041] Couldn't place u_bank0/u_sharer_ram/u_macro. Found overlap with other macros``
   * - north tag macros turned R90
     - macros
     - ``[WARNING MPL-0036] Orientation R90 ... is a right angle rotation.`` ``[ERROR ODB-0359]``
   * - a sharer macro moved 27 nm east in the placed database
     - ``check_macros`` as the placement stage runs it
     - ``illegal macros: u_bank5/u_sharer_ram/u_macro is off the site grid``
   * - ground connection on a pin named ``VSSX``
     - power grid
     - ``[WARNING PDN-0189] Supply pin u_bank0/u_sharer_ram/u_macro/VSS is not connected to any net.``
       ``Error: pdn.tcl, 38 77578 unconnected supply pins: _04_/VSS, ...``

Note that the macro placer itself refuses the overlap and the right-angle turn before ``check_macros`` is
reached. The check still stands for a database that a later step or an ECO changes.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed database. On run place-7 it passed
all eight checks. On a copy of that database with the tag macro of bank 2 turned from R180 to
R0 in place, it failed::

    PASS utilization: 0.496 at the start (target 0.50), 0.525 now with taps, scan and repair
    PASS outline: core 255.150 x 204.120 um, floorplan stage 255.150 x 204.120
    PASS aspect: core 1.2500, die 1.2500 (target 1.25)
    FAIL macros: u_bank2/u_tag_ram/u_macro is R0, north row wants R180
    PASS keepouts: halo 2.16 x 1.08 um around every macro, channel rows filled 0:25% 1:17% 2:27% 3:26% 4:27% 5:17% 6:27% 7:26% (at most 60%)
    PASS pins: 1755 pins on their edges on M4 to M7
    PASS layers: signals on M1 to M7, supply straps on M8 and M9
    PASS scan: 12288 scan flops, 5 synchronizer first stages plain
    7 passed, 1 failed

The script takes the database from ``CHECK_ODB``, since OpenROAD passes no arguments after its script. It does
not check scan chains yet, because the chains are stitched after placement and that step does not exist.

Sign-off early run
------------------

``signoff run signoff/dagupan_dir.toml --early build/flow/3_place.odb`` passed on place-5 and again on place-7
with the configuration as it stands, so ``[files]`` and the modes needed no entries. On place-7::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 12 s
            note: only taps were judged, by the rows and by the 72007 of 72007 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 172 s
    PASS  constrained  19 of 19 items passed, 172 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n
    PASS  sdc          23 of 23 items passed, 173 s
    figures: timed_endpoints=54464 exceptions=14 excepted_endpoints=6576 max_delays_ns=1
    SIGNOFF PARTIAL dagupan_dir (not signed off): 5 passed; ...
