First routed layout
===================

The first run through the clock tree, routing, fill and GDS started from
the detailed placement of commit 87b52fe, with one hand edit of the netlist
that cut the reset bypass's redundant term (the cause is in the reset
bypass record). It took under five minutes on 8 threads from the clock
tree to the views. Sign-off was run with ``--only slack,electrical`` and
``--only clocks`` on the routed DEF.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - clock tree
     - clk 7,147 sinks in 7 levels, insertion 211 to 234 ps, skew 22.9 ps;
       ring_clk insertion 75 ps; SRAM clock pins at 218 to 258 ps, on the
       register tree; setup -24.4 ps
   * - global route
     - 13.6% usage, no overflow; setup -28.7 ps after repair
   * - detailed route
     - 4 markers, no antenna violation; setup -21.9 ps, hold +7.0 ps
   * - final
     - 79,484 cells, 10,790 um2, utilization 60.4%, SLVT 6.0%
   * - sign-off func, slow
     - setup -16.4 ps on 321 endpoints (TNS -1.30 ns), hold +24.0 ps
   * - sign-off func, fast
     - setup +305 ps, hold +6.9 ps
   * - sign-off shift
     - setup -3,904 ps at the slow corner, one path
   * - sign-off electrical, clocks
     - 19 of 19 and 16 of 16 items passed; clock skew 14.3 ps, port skew
       at most 5.6 ps, clock slew 25.6 ps at typical

Findings and what followed:

* The shift-mode miss was the core reset level crossing into the ring
  node's synchronizer straight from the reset port through the test-mode
  bypass, against the one-period crossing bound. The RTL now registers
  the level in the core domain first (commit b6d2857).
* The four router markers are one short and one spacing fault, each on
  M1 and M2, where a row's VSS rail meets the bottom edge of an SRAM and of
  a register file that sit exactly on a row boundary. The floorplan needs
  a keep-out row at those macro edges.
* The remaining setup miss is in the boundary cells' loops. About half of
  it is skew between cell registers on branches that split high in the
  tree, the rest derate on the unshared part. Useful skew at the tree made
  it worse, and an ECO by resizing gained 0.8 ps. Closing it needs margin
  in the boundary cell's logic.
