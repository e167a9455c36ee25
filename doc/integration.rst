Dagupan-DIR integration notes
=============================

Dagupan-DIR is delivered as one hard block, ``dagupan_dir``, signed off flat. These notes are for the chip team
that places it between the transaction layer on the west, the memory controller on the east and the passing bus
from north to south. Ports and the behaviour seen at them are given in *Dagupan-DIR interface*, and the function
and floorplan in *Dagupan-DIR specification*.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (400 MHz) are asynchronous to each other and enter at the south-west
corner. The block has its own clock trees, so the parent balances to the clock pins and not to any register inside.
Port delays in the block's constraints are taken from the mean clock arrival at the block's registers, so the
parent's budget at each port is the one given in the table below, counted from its own clock arrival at the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input delay (max)
     - output delay (max)
   * - request, response and snoop ports
     - west
     - 450 ps
     - 450 ps
   * - memory controller link
     - east
     - 500 ps
     - 500 ps
   * - passing bus
     - north in, south out
     - 400 ps
     - 400 ps
   * - AHB-Lite
     - south, west end
     - 1.0 ns
     - 1.0 ns

``core_rst_n`` and ``fabric_rst_n`` may be asserted and released at any time, asynchronously, and each must stay
low for its minimum length (32 ``core_clk`` cycles, 16 ``fabric_clk`` cycles) with its clock running. The
transaction layer and the memory controller's end of the link must be reset together with ``core_rst_n``, because
the block drops its link credits and every open request at a core reset. After a core reset the request ports
stay not ready for the 256 cycles of the clearing walk. Software should then set the *hosts clean* bit of
``CONTROL`` only when it knows that no host cache holds a line of this slice. Until then every line whose memory
summary reads none is answered as owned, which is safe but sends extra snoops.

Rules for the neighbours
------------------------

The transaction layer must take responses on each response port without waiting for progress on any other port or
on the snoop port. It must complete a request towards its host only after the snoops that the request caused and
the earlier requests of the same line have completed, and deliver a snoop of a line to a host only after that
host's earlier response on the line. The memory controller must answer every request, in any order, and return
one credit for each request that it takes from its 8-entry input buffer.

Test
----

Scan has 16 chains on ``core_clk`` and one on ``fabric_clk`` (``scan_in[16]`` and ``scan_out[16]``). Both
``scan_en`` and ``scan_mode`` must be held low in functional use. In shift mode both clocks run at 10 ns. With
``scan_mode`` high the reset pins drive the logic directly and must be held inactive while shifting.

Power
-----

The block has one ``VDD`` and one ``VSS`` net. M8 and M9 carry only power, and the parent feeds the block from
bumps on M9. The static IR-drop limit of 3% applies to the block alone, since the drop of the parent's grid adds
to it.
