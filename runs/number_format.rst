Number format for weak targets
==============================

The shift mu = 2^-4 on B = A/2 + mu I slowed the separation of a weak
target from the noise to a ratio of 0.944 per iteration, so the eigenvector
of the weak target of the numerics study (0.985, 0.010, 0.0025, 0.0025)
stayed 73.5 degrees off at 16 iterations (design review, row 12). A
smaller shift raises the condition number of B, and the model study
showed that a 16-bit U then holds the off-diagonal elements of the rows
with large pivots too coarsely for the small pivots below (doc/numerics.rst
gives the three attempts). The format that met the targets holds U in
Q1.23, loads B = 31/32 A + 2^-7 I, and lets the Q pass divide by exactly
u f through the factor g = f (2 - u f^2). A review of the changed
specification then moved Q and V to Q2.14 (rows 15 to 22).

Model figures
-------------

From ``python3 model/study.py --trials 20`` (seed 1, worst of 20 bases):

.. list-table::
   :header-rows: 1

   * - figure
     - RTL 47ef4f1
     - RTL 00c9ced
   * - weak target, eigenvector at 16 iterations
     - 73.5 degrees
     - 1.03 degrees
   * - weak target, eigenvector at 32 iterations
     - 40.8 degrees
     - 1.30 degrees
   * - single targets, worst eigenvalue error (8, 16, 32)
     - 4.2e-4
     - 1.07e-4
   * - single targets, worst eigenvector angle (8, 16, 32)
     - 0.61 degrees
     - 0.37 degrees
   * - saturated solutions in the study
     - 3 (weak target case)
     - 0

Layout runs
-----------

The RTL grew from 66,964 to about 81,000 synthesized cells, and it now
fills 61% of the frozen core at the floorplan against the 52% of the
freeze. Each run below went from synthesis to the routed database with the
flow as committed at the time (8 threads).

.. list-table::
   :header-rows: 1

   * - RTL
     - change
     - routed WNS (ps)
     - routed TNS (ps)
     - hold (ps)
     - cells
   * - 5dc85da
     - U in Q1.23, g, 31/32 load
     - -24.8
     - -4,601
     - +5.8
     - 93,619
   * - ea28bb7
     - Q and V in Q2.14; the boundary's Newton and ratio steps unshared;
       the weighted square shifted before u is added; k at a fixed rounding
       point; one operand select per byte in the internal cells; g in five
       stages
     - -8.3
     - -86
     - +7.0
     - 92,273
   * - 00c9ced
     - u kept unsaturated from stage 2 and saturated where it is read
     - +7.8
     - 0
     - +5.6
     - 97,220

The first route missed on the boundary's stage 3 to the next row's operand
(a static path from stage 3 through the multiplier that stage 4 shared),
on the internal cells' multiply-add and on the boundary's weighted square.
Unsharing the Newton and ratio multipliers removed the first, and the
select copies and the shorter weighted-square path took the others to
-8.3 ps, all of it on the boundary's stage 2 into ``u_3``:

.. code-block:: text

   u_array.u_bc3.v_2[2]   clock 244.5   data arrival 1171.0
   u_array.u_bc3.u_3[21]  data required 1163.8   slack -7.2 (VIOLATED)

The ECO stage on that database gained only 1.1 ps: its repair reported that
further sizing cost more than it gained. The saturation of u' was the last
step on that path, so the third run keeps u unsaturated in the cell's own
registers and saturates it at each reader. The flow's clock root check also
failed once at the new utilization (the root of ``ring_clk`` 29.8 um from
its pin, against 25), and the clock tree stage now places each root over
its pin before legalizing.
