Closure with spares and decap
=============================

Release 2.0 lays out the RTL with the exact saturation count (commit
0b392b4) in the frozen outline, now with spare clusters, clock leaves of
at most 28 sinks and locked decap cells. Three layouts were built to
detailed routing and the ECO stage. Each figure in the table is from the
flow's own extraction unless the column says sign-off.

.. list-table::
   :header-rows: 1

   * - layout
     - CTS setup (ps)
     - global route setup (ps)
     - ECO stage setup / hold (ps)
     - sign-off setup / hold (ps)
   * - no spares, no decap, leaves of 32 (RTL 0b392b4)
     - -1.4
     - -8.3
     - +0.1 / +6.2
     - not run
   * - spares at the register centroid of each tile, leaves of 28, skew bound 40 ps
     - -7.5
     - -15.3
     - -7.0 / +2.7
     - -0.9 / +1.8 (``--only slack,electrical``)
   * - spares in the emptiest ninth of each tile, skew bound 40 ps (trial)
     - -1.8
     - -11.2
     - -3.4 / +5.1
     - not run
   * - spares in the emptiest ninth, skew bound 30 ps
     - +1.1
     - -4.9
     - +5.2 / +6.4
     - see runs/release_2.0.rst

The first layout with spares missed setup at sign-off by 0.9 ps, in one
internal cell (func, SS)::

    Startpoint: u_array.u_ic34.multiplicand_select_q[6]$_DFF_P_
    Endpoint: u_array.u_ic34.first_result_q[2]$_DFFE_PP_
                                           -0.0009   slack (VIOLATED)

The same path was the worst one without spares, with 0.1 ps to spare by
the flow's extraction, so the spares cost about 7 ps on it. Two causes
were read from the path. Each cluster stood at the centroid of its tile's
registers, which in the array is the middle of a multiply-add, so
legalizing 25 cells there pushed the datapath apart. And the launch and
capture registers of that cell sat on clock leaves 36 ps apart (257.8 ps
against 207.6 ps of clock network delay, 13.9 ps of it given back as
reconvergence pessimism), within the tree builder's bound of 40 ps.

The fix moved each cluster into the emptiest ninth of its tile (the
ninth with the least cell area after global placement), which gained
3.6 ps at the ECO stage, and bound the tree's skew at 30 ps, which gained
8.6 ps more and left the clock leaves at 28 sinks at most, so no sink had
to be moved after repair. The distance from each unit's registers to its
nearest cluster grew for the internal cells (18.9 to 23.9 um), the
rescale unit (20.6 to 26.6 um) and the ring node (14.8 to 23.0 um) and
fell for the boundary cells (32.4 to 28.2 um).

The hold figure of the first layout, +1.8 ps at FF, was on a scan link
between the two spare flops of one cluster (``spare_internal_2_10_flop_0``
to ``spare_internal_2_10_flop_1``). It was not traced further, since the
next layout replaced it.

Not run: the trial with only the skew bound changed, so the two gains are
not separated exactly; the third row changed only the cluster place.
