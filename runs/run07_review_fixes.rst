Run 07: placement after the second review's fixes
=================================================

Commit 3ecc00d carries the fixes of review cases T1 to T4: rows that hold
their last pixel, the neighbour rule after the CFAR (two more pipeline
stages), the ``CUT_LINES`` counter, the BIST compare cut after a nibble
reduction, the notch edges snapped outward, and capture flops that keep pin
order and spacing. The flow ran from synthesis through placement with setup
repair at 4 threads, then the floorplan check.

.. image:: images/place_07.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (commit 42b86a1)
     - Run 07 (commit 3ecc00d)
   * - Logic cells after synthesis
     - 32,702 (run 03)
     - 33,250
   * - Utilisation over the L
     - 53.4%
     - 53.9%
   * - Core WNS / TNS at placement, slow (ns)
     - -0.004 / -0.004
     - -0.019 / -0.019
   * - Hold WNS, fast, ideal clocks (ns)
     - +0.088
     - +0.112
   * - Floorplan check
     - 23 of 23
     - 23 of 23, notch held to the exact third

A first placement of these sources with the byte-wide BIST compare failed at
the table's collar::

    u_core.u_noise_normalizer.u_sigma_table.u_sram.byte_mismatch_reg[1]$_DFF_PN0_/D   7.84   8.37   -0.53 (VIOLATED)

The table sits at the top of the spine, and its compare flops land away from
its pins. Cutting the compare after four bits instead of eight removed one
gate level from the path behind the 6.6 ns read, and the run above followed.
The bench passes all 12 runs on these sources (``FIGURE latency_cycles``
58.0, up from 54.5 for the two neighbour-rule stages). Not run here: the
clock tree, routing and DRC.
