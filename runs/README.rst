Runs
====

Each row is one run of the flow on the full design, with the stage it
reached and its figures from the flow's own reports (slow corner for setup,
fast corner for hold, 5% derates, 30 ps setup uncertainty). Figures after
routing are from the sign-off run where the row says so, else from the
flow's extraction. The router's own marker count is in the DRC column. Paths
that touch the SRAMs rest on their typical-only timing views and are
estimates. The records beside this table say what each run decided.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 9 10 9 8 7 19

   * - run
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area
   * - first synthesis
     - 87b52fe
     - detailed placement
     - -66.9
     - -24,822
     - +11.5
     -
     -
     - 71,080; 8,850 um2 synthesized
   * - first route
     - 87b52fe
     - routed, sign-off slack
     - -16.4
     - -1,300
     - +6.9
     - 0
     - 4
     - 79,484; 10,790 um2
   * - reset bypass
     - 47ef4f1
     - detailed placement
     - +16.6
     - 0
     - +11.7
     -
     -
     - 72,896; 8,805 um2 synthesized
   * - second route
     - 47ef4f1
     - routed, sign-off slack
     - +4.2
     - 0
     - +6.9
     - 0
     - 2
     - 74,039; 10,264 um2
   * - final
     - 47ef4f1
     - SIGNOFF PASS
     - +6.6
     - 0
     - +5.9
     - 0
     - 0
     - 74,943; 10,324 um2

   * - number format, first route
     - 5dc85da
     - routed, flow extraction
     - -24.8
     - -4,601
     - +5.8
     - 0
     - 0
     - 93,619; 12,856 um2
   * - number format, second route
     - ea28bb7
     - ECO, flow extraction
     - -7.2
     - -85
     - +7.0
     - 0
     - 0
     - 92,273; 12,898 um2
   * - number format, final
     - 00c9ced
     - SIGNOFF PASS
     - +12.8
     - 0
     - +6.7
     - 0
     - 0
     - 97,225; 13,598 um2
   * - saturation ECO, exact test in the same cycle
     - 4021cdf (patch)
     - ECO placed, flow's estimate
     - -147.8
     - -1,300
     - +5.6
     -
     -
     - 642 new gates
   * - saturation ECO, exact test on registered bits
     - trial RTL
     - ECO routed
     - -23.7
     - -1,782
     - -1.3
     - 0
     - 0
     - 297 new flops
   * - saturation ECO, end-of-format test
     - 664392a (patch)
     - routed, sign-off slack
     - +12.2
     - 0
     - -3.8
     - 0
     - 0
     - 766 cells added
   * - saturation ECO, register taps, fresh synthesis
     - 664392a (patch)
     - routed, sign-off: equiv undecided
     - +11.9
     - 0
     - +6.4
     - 0
     - 0
     - about 1,000 new gates
   * - release 1.1
     - 57cdace (patch)
     - SIGNOFF PASS
     - +12.7
     - 0
     - +6.7
     - 0
     - 0
     - 98,453; 13,719 um2
   * - exact count, no spares or decap (trial)
     - 0b392b4
     - ECO stage
     - +0.1
     - 0
     - +6.2
     - 0
     - 0
     - 90,661 at finish; 12,780 um2
   * - spares at register centroids, leaves of 28, decap
     - 0b392b4
     - ECO stage, sign-off slack only
     - -0.9 (sign-off)
     -
     - +1.8 (sign-off)
     - 0
     - 0
     - about 98,400
   * - spares in the emptiest ninth, skew bound 40 ps (trial)
     - 0b392b4
     - ECO stage
     - -3.4
     -
     - +5.1
     - 0
     - 0
     -
   * - release 2.0 layout: spares in the emptiest ninth, skew bound 30 ps
     - 0b392b4
     - SIGNOFF PASS (sign-off figures)
     - +10.9
     - 0
     - +7.0
     - 0
     - 0
     - 98,529; 13,731 um2
   * - release 2.1: CLEAR in metal on release 2.0 (record run on 11423f7)
     - 518f0f2 (patch)
     - SIGNOFF PASS (sign-off figures), frozen 7 of 7
     - +10.9
     - 0
     - +7.0
     - 0
     - 0
     - 98,529; 13,731 um2; 21 spares used
   * - release 2.1's RTL laid out afresh, power 54.02 mW (power_3.0.rst)
     - 492f87e
     - routed, flow figures
     - +6.1
     - 0
     - +6.6
     - 0
     - 0
     - 97,346; 13,596 um2
   * - power attempt 1: rescale unit and output buffer gated, 48.32 mW
     - ec09265
     - routed, sign-off slack
     - +11.3
     - 0
     - +6.2
     - 0
     - 0
     - 98,614; 13,817 um2
   * - power attempt 2: array cells gated too, 44.55 mW (not taken)
     - d39ef81 with ec09265
     - routed, flow figures
     - -2.5
     - -4.4
     - +6.0
     - 0
     - 0
     - 99,239; 13,799 um2
   * - release 3.0's earlier layout (record run on c0a49a7): 61 spare clusters, 17.2 pF decap
     - 07a2a58
     - SIGNOFF PASS (sign-off figures)
     - +11.3
     - 0
     - +6.2
     - 0
     - 0
     - 98,665 placed; 13,820 um2
   * - release 3.0 (record run on 83b7535): 62 spare clusters, 19.9 pF decap, 48.08 mW
     - 07a2a58
     - SIGNOFF PASS (sign-off figures)
     - +8.2
     - 0
     - +6.0
     - 0
     - 0
     - 100,591 placed; 13,890 um2
   * - input buffer mended, decap at 55% of each gap: 14.69 pF, below 18.24 (not taken)
     - 83898f2
     - routed, flow figures
     - +4.6
     - 0
     - +6.6
     - 0
     - 0
     - 96,682; 13,706 um2
   * - the same at a placement density of 0.64 (not taken)
     - 83898f2
     - spares, stopped: a unit 48.7 um from a cluster
     - -357.1
     -
     - -43.6
     -
     -
     -
   * - release 3.1 (record run on 799ec24): 62 spare clusters, 20.9 pF decap, 48.47 mW
     - 83898f2
     - SIGNOFF PASS (sign-off figures)
     - +11.1
     - 0
     - +6.2
     - 0
     - 0
     - 96,714 placed; 13,709 um2

Records
-------

- ``sizing.rst``: the first synthesis, the cell count against the plan and
  the multiply-add setting
- ``reset_bypass.rst``: the reset port timing into the reset tree, cause
  and fix
- ``first_route.rst``: the first layout through routing and its sign-off
  slack
- ``equivalence.rst``: how the cloned registers are proved
- ``final_signoff.rst``: the whole sign-off run and the project's checks
  on the final layout
- ``macro_clocks.rst``: the clock arrival and slack at the macros, which
  left the clock tree as it is
- ``views.rst``: the hand-off views, how their constraints are resolved,
  and what reading them back showed
- ``number_format.rst``: the weak target, the format that fixed it, and
  the layout runs of the new RTL
- ``closure_signoff.rst``: the whole sign-off run on the new RTL in the
  frozen outline, before and after
- ``release_1.0.rst``: the release run from a clean clone, ``make signoff``
- ``eco_saturation.rst``: the release 1.1 ECO, its trials, what it
  changed in release 1.0's layout, and its equivalence chain
- ``spares_closure.rst``: the release 2.0 layouts with spares and decap,
  the path that the first one missed, and the fix
- ``spare_checks.rst``: the project's checks on the first layout with
  spares, and their bad inputs
- ``release_2.0.rst``: the release run of release 2.0 from a clean clone
- ``drc_coverage.rst``: sign-off's sampled DRC over further seeds until
  every window was checked
- ``clock_figures.rst``: the clock figures of the layout check against
  those of the sign-off run
- ``eco_clear.rst``: the release 2.1 change in metal on spares, the reset
  pins it gates, and the references tried for equiv
- ``release_2.1.rst``: the release run of release 2.1 from a clean clone,
  and the DRC seeds on its GDS
- ``power_split_2.1.rst``, ``power_split_3.0.rst``: the sign-off power of
  releases 2.1 and 3.0 by unit and class (generated by ``make power-split``)
- ``power_3.0.rst``: where release 2.1's power went, the attempts of
  release 3.0 with the run that measured each, and leakage at SS
- ``release_3.0.rst``: the release run of release 3.0 from a clean clone,
  and the DRC seeds on its GDS
- ``release_3.1.rst``: the mended input buffer, its bench run before and
  after, the decap fill, and the record run of release 3.1
- ``power_split_3.1.rst``: the sign-off power of release 3.1 by unit and
  class (generated by ``make power-split``)
