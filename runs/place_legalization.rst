Legalization of the first placement
===================================

The first three runs of the placement stage on the 16-entry netlist (commit 96c131c, with the flow scripts of
this change) stopped before a placed database was written. Each run reached a further step than the one before.

Channels and the passing bus
----------------------------

The first run placed globally and then failed in detailed placement::

    Total Placement Failures:        677
    [ERROR DPL-0036] Detailed placement failed.

Of the 677 cells, 164 were bank cells in the channels between a bank's two macros, 159 were passing-bus flops,
and most of the rest were the port buffers of ``pass_out`` and long-wire buffers on ``pass_in``. Two faults
combined here.

* The legalizer treats a placement blockage with a density limit as a full blockage. The global placer had
  filled each channel to its 60% limit, and the legalizer then found no free site there. On the global
  placement alone, legalizing with the limits in place left 401 cells unplaced, and with the same limits made
  soft it left none.
* The passing bus has its pins on the north and south edges over the macros of banks 2, 3, 6 and 7. Its port
  buffers and flops were placed on the straight line between the pins, over the macros, where the nearest free
  row lay beyond the legalizer's 27 µm reach, because the channels beside them were blocked as well.

The channel limits now turn soft once global placement is done, so global placement still honours them and
the legalizer may use the channel rows. The measured fill of the channel rows in the placed design is 17 to 28%.

For the passing bus we first fenced its cells into an exclusive region in the middle band. Global placement
then diverged on the 603 µm² region (it counted the region's fixed area as larger than the region)::

    [INFO GPL-0019] Utilization:                   -35.646 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The placement stage now places the bus itself: each bit's input buffer, flop, inverter and output buffer go side
by side in one row of a 24-row block across the middle band under the east bank columns, bit 0 at the west end,
24 bits to a column. The cells are firm and marked do-not-touch, which leaves every bit more than 350 ps of slack
against its 400 ps port budgets.

Supply check
------------

The third run stopped in the placement stage's own supply check, but its message was lost, because the stage's
standard output went to ``/dev/null``. Only the logger's lines were kept::

    [WARNING ODB-0383] input244 is marked do not touch and will be skipped in global connections.

The port buffers made by ``buffer_ports`` were marked do-not-touch before ``global_connect`` gave them supplies,
and ``global_connect`` skips such cells. The stage now connects supplies right after ``buffer_ports``, and each
stage's whole output goes to its log, Tcl errors included.

.. list-table::
   :header-rows: 1

   * - run
     - stopped at
     - cause
   * - place 1
     - detailed placement, 677 cells unplaced
     - channel limits read as full blockages, passing bus over the macros
   * - place 2
     - global placement, GPL-0305
     - exclusive region for the passing bus
   * - place 3
     - supply check
     - port buffers marked do-not-touch before they had supplies
   * - place 4
     - placed
     - none (timing in *Placed timing*)
