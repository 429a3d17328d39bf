R3: rows under the notch
========================

Cause
-----

The die polygon put its notch corner at the core's notch corner *less* the
die margin in y, so the die's notch edge lay 11.34 um below the core's. The
three rows between the two edges belonged to the core but not to the die. The
row generator cut them at the notch's inner edge, while the last full row
below them kept its full width, and the grid generator draws a follow-pin rail
only where both rows that share it exist. The VSS rail on top of that row
therefore stopped at the inner edge, and cells placed to the right of it had
no VSS. The placed-design check of the floorplan had the same sign in its
reading of the notch, so it did not see it.

Fix
---

Commit 219071a:

* The die surrounds the core by its margin everywhere, including the notch.
* The notch is 40% by 45% of the die, the block's outline, not of the core.
* The core size is corrected until the L holds exactly 52% of cells and
  macros. It was 52.35% after the first two changes.
* The floorplan check, the utilization report and the die take the notch the
  same way.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - core
     - 1962.24 x 1353.24 um
     - 1929.60 x 1330.56 um
   * - die notch
     - below the core's notch edge
     - 780.00 x 608.58 um of a 1949.76 x 1353.24 um die (40.0% x 45.0%)
   * - utilization at the floorplan
     - 52.02%
     - 52.00%
   * - utilization placed
     - 53.08%
     - 53.05%
   * - setup WNS
     - +0.938 ns
     - +1.134 ns
   * - CI grid check
     - fails (VSS)
     - passes
