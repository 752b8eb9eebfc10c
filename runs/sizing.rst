First synthesis and sizing
==========================

The first synthesis of the whole RTL (commit 87b52fe, ``make synth``, slow
corner, all three threshold flavors) gave 67,795 cells, 7,248 registers and
8,850 um2 of standard cells, against the plan's 50,000 placed cells. The
array alone synthesized to 43,600 to 45,500 cells in a separate run of
``u_array`` at 1.0 GHz. The rest is the rescale unit (15,400 cells, of which
the eigenvector accumulator and the four column multipliers are most), the
output unit (2,600), the scheduler (1,200) and the ring node (900).

``MACS_PER_CELL`` stays at 1. Two multiply-adds per internal cell would add
six multipliers to the array, which is already above the planned size, and
the schedule at one multiply-add per cell meets 384 cycles per solution
(bench run ``workload``). The design is therefore about 35% above the
planned size, and 68% of the 100,000-cell ceiling of the limits, with no
function cut or padded.

The same synthesis mapped 34% of its cells to SLVT against the 25% limit.
Pricing leakage in synthesis brought the share to about 17%, and the
layout bars SLVT, so repair can only lower it. After detailed placement
the share was 14.7% (commit 47ef4f1, ``make check-layout``).

.. list-table::
   :header-rows: 1

   * - figure
     - 87b52fe
     - 47ef4f1
   * - synthesized cells
     - 67,795
     - 66,971
   * - registers
     - 7,248
     - 7,249
   * - standard-cell area (um2)
     - 8,849.8
     - 8,804.6
   * - SLVT share after detailed placement
     - 10.7%
     - 14.7%
