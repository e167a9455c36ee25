Cell count of the first synthesis
=================================

The full RTL was synthesized by ``make synth`` (OpenROAD-flow-scripts, Yosys and ABC's delay script, LVT and
RVT, hierarchy kept) at commit 96c131c with ``PT_ENTRIES`` = 16, and again from the same RTL with
``PT_ENTRIES`` = 8. The counts come from ``build/flow/reports/cells_by_module.txt``, which ``flow/cell_count.tcl``
writes from the netlist. They count standard cells only, before scan replacement, taps and repair, and leave out
the 16 SRAM macros (16,854 µm²).

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 16 entries
     - area µm², 16 entries
     - cells, 8 entries
     - area µm², 8 entries
   * - ``dir_ingress`` (4)
     - 2,080
     - 298.0
     - 2,080
     - 298.0
   * - ``dir_out_buffer`` (5)
     - 1,244
     - 177.7
     - 1,244
     - 177.7
   * - ``dir_bank`` (8)
     - 32,709
     - 4,302.8
     - 32,709
     - 4,302.8
   * - ``dir_spine``, own logic
     - 1,620
     - 183.8
     - 1,636
     - 181.0
   * - ``dir_spine_lane`` (8)
     - 10,337
     - 1,568.1
     - 10,307
     - 1,564.5
   * - ``dir_req_xbar``
     - 2,120
     - 241.3
     - 2,257
     - 256.4
   * - ``dir_pending_table``
     - 24,561
     - 2,694.0
     - 11,826
     - 1,289.4
   * - ``dir_snoop_gen``
     - 2,035
     - 321.8
     - 2,037
     - 323.8
   * - ``dir_regfile``
     - 2,095
     - 290.7
     - 2,095
     - 290.7
   * - ``dir_ahb_slave``
     - 423
     - 55.1
     - 423
     - 55.1
   * - ``dir_pass_reg``
     - 1,152
     - 193.2
     - 1,152
     - 193.2
   * - top and reset synchronizers
     - 33
     - 3.3
     - 33
     - 3.3
   * - total
     - 80,409
     - 10,329.8
     - 67,799
     - 8,935.8

Commands::

    make synth NUM_CORES=4
    make synth FLOW_BUILD=build/h_flow/pt8 FLOW_RTL="<copy of rtl/ with PT_ENTRIES = 8>" NUM_CORES=1

About a sixth of the cells are flip-flops (13,124 at 16 entries). ASAP7's flops without scan have only a QN
output, so about 9,000 inverters come with them, and ABC adds about 6,300 buffers.

Entry count
-----------

The pending table takes 24,561 cells at 16 entries and 11,826 at 8, so an entry costs about 1,590 cells, against
600 in the plan. The age and same-line matrices grow with the square of the entry count, so the cost per entry
rises a little above 16. Every other unit is unchanged to within 140 cells.

A total of 50,000 cells is out of reach within the accepted range: at 8 entries the slice still has 67,799 cells,
and each step of one entry moves the total by about 1,600. ``PT_ENTRIES`` = 8 comes nearest and is the
recommended value. With the bench's memory round trip of R = 20 cycles it absorbs about 8 / 44 = 0.18 misses a
cycle, so the workload run at 8 entries decides whether the size carries 2 lookups per cycle.

The run at 24 entries did not finish. Yosys was still in ``fsm_extract`` after 105 minutes (it took 67 s at 16
entries) and was stopped, so no figure above 16 entries was measured.

The banks (32,709 against 24,000 planned) and the table (24,561 against 10,000) account for most of the excess
over the plan's estimate. The timing changes made since add about 340 cells at 8 entries (68,138 in the current
netlist).

The throughput changes (see *Workload throughput at 8 entries*) bring the slice to 75,637 cells at commit
b005b51, still at 8 entries. By unit, from ``build/flow/reports/cells_by_module.txt`` of that run:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area µm²
   * - top, reset synchronizers
     - 33
     - 3.3
   * - ``dir_ahb_slave``
     - 423
     - 55.1
   * - ``dir_bank`` (8)
     - 33,112
     - 4,357.8
   * - ``dir_ingress`` (4)
     - 2,640
     - 348.4
   * - ``dir_pass_reg``
     - 1,152
     - 193.2
   * - ``dir_regfile``
     - 2,221
     - 299.1
   * - ``dir_out_buffer`` (5)
     - 1,244
     - 177.7
   * - ``dir_spine``, own logic
     - 1,649
     - 180.4
   * - ``dir_spine_lane`` (8)
     - 10,325
     - 1,562.9
   * - ``dir_snoop_gen``
     - 4,489
     - 671.8
   * - ``dir_pending_table``
     - 12,302
     - 1,336.9
   * - ``dir_req_xbar``
     - 6,047
     - 587.8
   * - total
     - 75,637
     - 9,774.6
