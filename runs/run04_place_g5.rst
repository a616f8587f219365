Run 04: placement with five Gaussians
=====================================

With ``GAUSSIANS`` = 5 the cells and macros need 1.90 mm2, so 53% over the L
gives an L of 3.59 mm2 and a core box of 2,000 um (the L is eight ninths of
the box). The run used the BIST compare fix and placement timing repair, at 4
threads.

.. image:: images/place_g5.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02 (4 Gaussians, 1,960 um)
     - Run 04 (5 Gaussians, 2,000 um)
   * - Placed cell area (um2)
     - about 534,000
     - 606,400
   * - Utilisation over the L
     - 53.6%
     - 53.5%
   * - Core WNS / TNS (ns)
     - -2.01 / -13.7
     - -0.03 / -0.43
   * - Failing core endpoints
     - 18
     - 41
   * - Event outputs WNS (ns, ideal clocks)
     - -4.49
     - -4.48
   * - Hold WNS (ns, ideal clocks)
     - +0.09
     - +0.11

The worst core paths are spread over the vertical binomial, the normalizer's
partial products and the line writer's column state, each within 0.03 ns::

    u_core.u_gaussian_bank.u_binomial_column.quartic[99]$_DFF_PN0_/D   7.76   7.79   -0.03 (VIOLATED)
    u_core.u_noise_normalizer.part[158]$_DFF_PN0_/D                     7.88   7.90   -0.02 (VIOLATED)
    u_core.u_line_writer.sequence_column[6]$_DFFE_PN0P_/SCE             7.80   7.81   -0.02 (VIOLATED)

This is within 5% of the period (0.43 ns), so no further RTL change was made
for placement. The datapath logic does not fit in the spine at this
utilisation. It fills the top-left arm and the band under the notch, while the
capture registers and serializers stay in their pair channels.
