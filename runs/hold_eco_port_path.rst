Hold ECO on a port path
=======================

The hold ECO stage (``flow/eco_hold.tcl``, stage ``5_5_eco_hold``) repairs hold on the routed database by
threshold swaps. For every endpoint under 1.0 ps of hold it takes the cells on the worst path, leaves out the
capturing register, and gives each cell in turn the next slower flavour where the endpoint gains and setup keeps
its margin. In speed-2 at 0.909 ns (*Placed timing at 0.909 ns, by path class*, section *Through routing*) the stage
stopped inside that loop::

    before: hold -2.18 ps (test inputs free), setup 6.53 ps (func)
    Error: eco_hold.tcl, 171 invalid command name "NULL"

Cause
-----

Two of the four paths under the target start at an input port (``pass_in[3]`` and ``mc_rsp_valid``). The first
point of such a path is the port's own pin, and the timer gives the top instance as that pin's instance. The top
instance has no database instance, so ``sta::sta_to_db_inst`` returned ``NULL`` and the call of ``getMaster`` on
it failed. Tcl reports the error at line 171, the closing brace of the swap loop. At 1.0 ns no port path had come
under the stage's target, so the loop had never met one. A path that ends at an output port could not fail this
way, because the port's pin is then the endpoint and its instance is left out as the capturing one.

Fix
---

The loop that collects the cells of a path now skips every point whose pin is a top-level port
(``sta::Pin_is_top_level_port``), as ``slvt_on_failing_paths`` in ``flow/settings.tcl`` already does. The other
cells of the path are swapped as before, and nothing else in the stage changed.

Runs
----

Both runs started from commit 2efc7d0 with the fix uncommitted in ``flow/eco_hold.tcl``, at 4 threads. Each read a
fresh copy of speed-2's ``5_4_eco.odb`` (the database on which the stage stopped) in a scratch build folder outside
the repository. That database is the only input the stage reads from its build folder. The committed SDC was read
with the speed grade's settings, which give the same period and bounds (909 ps) as speed-2's SDC.

.. list-table::
   :header-rows: 1

   * - run
     - script
   * - hold-port-before
     - the stage as it was before the fix, ``git show HEAD:flow/eco_hold.tcl`` copied outside the repository
   * - hold-port-after
     - the fixed ``flow/eco_hold.tcl``

Both were run from the top of the checkout, with ``BUILD`` the scratch build folder and ``SCRATCH`` a folder
outside the repository::

    git show HEAD:flow/eco_hold.tcl > $SCRATCH/eco_hold_before_fix.tcl
    export FLOW_BUILD=$BUILD FLOW_SDC=constraints/func.sdc CORE_PERIOD_PS=909 MAX_DELAY_PS=909 NUM_CORES=4
    openroad -no_init -no_splash -threads 4 -exit $SCRATCH/eco_hold_before_fix.tcl   # hold-port-before
    openroad -no_init -no_splash -threads 4 -exit flow/eco_hold.tcl                  # hold-port-after

Hold-port-before stopped where speed-2 had, with the same figures at 4 threads as speed-2 read at 8::

    before: hold -2.18 ps (test inputs free), setup 6.53 ps (func)
    Error: eco_hold_before_fix.tcl, 171 invalid command name "NULL"

Hold-port-after passed over both port paths and finished::

    before: hold -2.18 ps (test inputs free), setup 6.53 ps (func)
    hold swap round 1: 4 endpoints under 1.0 ps, 3 cells swapped
    hold swap round 2: 1 endpoints under 1.0 ps, 0 cells swapped
      swapped u_bank3/update_sharer_words\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R
      swapped u_bank7/read_tag\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R
      swapped u_spine/u_table/_19090_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_R
    after 3 hold swaps: hold -0.98 ps (test inputs free), setup 6.53 ps (func)
    hold still misses after the swaps; hold buffers are not inserted without FLOW_ECO_HOLD_BUFFERS
    [INFO DPL-0001] Placed 140958 filler instances.
    supplies: every supply pin connected

The placement check printed no fault, and the stage wrote ``5_5_eco_hold.odb``. Writing the database with a miss
left is the stage's normal end when hold buffers are not asked for.

.. list-table::
   :header-rows: 1

   * - figure
     - hold-port-before
     - hold-port-after
   * - exit status
     - 1
     - 0
   * - time, peak memory
     - 377 s, 3.7 GB
     - 738 s, 4.4 GB
   * - hold before, test inputs free
     - -2.18 ps
     - -2.18 ps
   * - swap rounds
     - stopped in round 1
     - 2
   * - cells swapped
     - none written
     - 3
   * - hold after, test inputs free
     - 
     - -0.98 ps
   * - setup after, func
     - 
     - +6.53 ps
   * - database written
     - no
     - ``5_5_eco_hold.odb``

The paths the loop examined
---------------------------

The stage's report gives only counts, so we listed the paths under the target in a read-only session of our own,
with the stage's search (test inputs free, the worst path to each endpoint, under 1.0 ps), on ``5_4_eco.odb`` and on
the written database. Both read the SPEF that the stage extracted, which holds for both because a swap moves no
wire.

.. list-table::
   :header-rows: 1

   * - endpoint
     - cells on the path, capture left out
     - before, ps
     - after, ps
     - swap
   * - ``u_bank3/write_sharer_words[1]$_SDFF_PN0_/SI``
     - ``u_bank3/update_sharer_words[5]$_DFF_P_`` (SDFHx1, LVT)
     - -2.18
     - +5.99
     - the launching flop, LVT to RVT
   * - ``u_pass_reg/pass_out[3]$_DFF_P_/D``
     - port ``pass_in[3]``, ``input397`` (BUFx2, RVT)
     - -0.98
     - -0.98
     - none
   * - ``u_bank7/update_tag_words[81]$_DFF_P_/SI``
     - ``u_bank7/read_tag[0]$_DFF_P_`` (SDFHx1, LVT)
     - -0.00
     - +8.91
     - the launching flop, LVT to RVT
   * - ``u_spine/u_table/rsp_valid_q$_SDFF_PN0_/D``
     - port ``mc_rsp_valid``, ``input63`` (BUFx2, RVT), ``u_spine/u_table/_19090_`` (AND2x2, LVT)
     - +0.85
     - +5.34
     - ``_19090_``, LVT to RVT

The ``mc_rsp_valid`` path shows that a port path is still repaired behind its port. The ``pass_in[3]`` path keeps
its miss because its only cell is an input buffer that is RVT already, and the capturing register is never swapped.
This is the late clock of the passing-bus register that the speed record found at the tree stage. It needs a hold
buffer or a tree that keeps the port registers closer to the mean arrival.

Not checked
-----------

* No path into an output port was under the target, so that case did not run. It is safe by the reasoning above.
* The final stage and sign-off did not run on hold-port-after's database, and the ``pass_in[3]`` miss of -0.98 ps
  would reach sign-off as it is.
* The branch with ``FLOW_ECO_HOLD_BUFFERS`` set was not run.
* Hold-port-before may have swapped cells on the ``u_bank3`` path before it stopped. It wrote nothing, so those
  swaps were not seen.
