Run 03: choice of GAUSSIANS
===========================

The same sources were synthesised by the project flow for three and five
Gaussians (``VERILOG_TOP_PARAMS``), beside run 01's four. Cells are counted as
the sign-off size check counts them: without buffers, pads and macros.

.. list-table::
   :header-rows: 1

   * - GAUSSIANS
     - Cells after synthesis
     - Buffers
     - Logic cells
     - Distance from 31,000
   * - 3
     - 25,897
     - 1,527
     - 24,285
     - 6,715
   * - 4
     - 35,199
     - 7,139
     - 27,975
     - 3,025
   * - 5
     - 40,803
     - 8,016
     - 32,702
     - 1,702

Five Gaussians come nearest to the planned 31,000 cells, so ``GAUSSIANS`` is 5
from commit 1f42240 on, with four scales. Throughput does not change with it,
since the window stays nine lines and one pixel a cycle.
