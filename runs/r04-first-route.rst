R4: the first routes to GDS
===========================

The back end (clock trees, global and detailed routing, fill, GDS) first ran
on the placement of R3. Global routing stopped with overflow, and four causes
were found and fixed in turn, each judged at global route before detailed
routing started. Commits d82a012 and a2c162a.

.. list-table::
   :header-rows: 1

   * - step
     - global-route overflow (tracks on edges, over the adjusted capacity)
     - cause read from the congestion map
   * - R3 placement
     - 78 on 27
     - ``u_matrix`` in the middle of the hub left two channels of 53 and 76 um
       between it and the equalizer and the notch column, and everything
       from the spectra SRAMs to the lanes had to pass there
   * - ``u_matrix`` to the lower half of the hub, pins up
     - 9 on 7
     - the gcells with 4 to 5 tracks all lay in TopMetal1 strap columns
   * - Metal2 and Metal3 adjustments 0.5 and 0.4 (were 0.65 and 0.5)
     - 1 on 1
     - the same: the Metal1 to TopMetal1 via stacks were 5 um wide, as wide
       as the strap, on every rail, and blocked Metal2 and Metal4 across it
   * - stacks of two columns of cuts
     - 2 on 2, capacity 16 to 19
     - two edges beside the matrix's pin corner, one track each over the
       adjusted capacity. The router reports no overflow of its own

A lower placement density (0.55) and cell padding of one site were tried
before the via stacks were read, changed nothing at the hot gcell, and were
reverted.

Detailed routing then left 35 shorts on Metal3::

   violation type: Short
       srcs: net:spec_data[0] obstruction:
       bbox = (1169.7590, 750.4400) - (1169.7610, 750.6400) on Layer Metal3

The notch outside the die is an obstruction on every layer, and the spectra
pins ended on its edge. They now keep Metal3's spacing from it. The first
finished database also held one clock buffer with 10 loads against Liberty's
fanout limit of 8, because the SRAM clock buffers were hung on tree nets after
the tree's fanout split. A tap now keeps within the limit. Ports had no
buffers (sign-off's port_buffers item), and placement now buffers every port
that switches.

.. list-table:: Result, flow's own extraction
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS
     - +0.725 ns
     - +3.414 ns
   * - hold WNS
     - +0.261 ns
     - +0.077 ns
   * - core_clk insertion mean, skew
     - 1.489, 0.167 ns
     - 0.684, 0.080 ns
   * - fabric_clk insertion mean, skew
     - 0.751, 0.058 ns
     - 0.323, 0.035 ns
   * - SRAM clock advance over the register mean
     - 0.436 to 0.635 ns
     - 0.193 to 0.326 ns

Router violations 0, antenna violations 0, slew, load and fanout violations 0.
All eight scan chains shift in the four-state simulator, and a chain cut on
purpose fails. The SRAM advance is about 0.5 ns only at the slow corner.
