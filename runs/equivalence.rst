Equivalence with cloned registers
=================================

The clone stage copies the frame-phase registers of the scheduler by
location after global placement. In the layout of commit 87525f5 it made
three copies (one each of ``u_sched.phase_q[0]``, ``[2]`` and ``[3]``), and
in the layout of commit 06c20dc it made 26 (24 of ``u_sched.phase_q[0]``,
one each of ``[3]`` and ``[4]``). The equivalence checker's search for a
relation to the RTL does not follow such copies. Until this change the
equivalence runner therefore checked each copy by structure (same D, clock
and scan enable nets, buffers aside), folded it into its original and
proved the folded netlist, so the copies themselves were never proved.

Cause
-----

The checker was first given the copies directly: the netlist before
cloning as golden, the stitched netlist as candidate, and a hint file that
paired every copy with its original. Six jobs in four of its modes, on
the layout of commit 87525f5, ended without an answer after 2 to 14
minutes (``tools/README.rst`` lists them). With the hints every
intermediate goal was proved, but the checker still reported the three
copies as registers without a partner.

Fix
---

The proof is now a chain of three links, each with ``scan_en`` held at 0
(``doc/checks.rst`` describes the models):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - link
     - by
     - 87525f5
     - 06c20dc
   * - RTL to the netlist before cloning (``place.v``)
     - the equivalence checker, after reset
     - 1 min 41 s
     - 1 min 10 s
   * - ``place.v`` to the stitched netlist
     - Yosys and ABC's ``dsec``
     - 1 min 46 s (73 s for the AIGs, 33 s for the proof)
     - 3 min 21 s (95 s for the AIGs, 106 s for the proof)
   * - stitched netlist to the routed one
     - the equivalence checker, register by register
     - 5 s (``final.v``)
     - 5 s (``final.v``), 6 s (``eco.v``)

The sequential check read 7,249 registers before cloning and 7,252 after
it in the first layout, and 9,148 and 9,174 in the second. ABC's register
correspondence took 19 and 21 iterations, and its last lines were::

  Latch-corr (I= 21):   Latches =     0. Nodes =      0. Time =   101.93 sec
  Networks are equivalent.  Time =   103.36 sec

The figures of 06c20dc come from ``make ci-flow`` on 4 threads in this
worktree, from synthesis on, and, for the routed link, from the layout that
the full flow built from the same commit. The figures of 87525f5 come from
that commit's full layout, with ``place.v`` written from its
``place.odb``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - before
     - after
   * - register copies
     - folded after a structural check, not proved
     - proved against the netlist before cloning
   * - CI (``make equivalence-stitch``)
     - one proof of the folded stitched netlist, about a minute
     - structural check, 2 s, then the first two links, 4 min 31 s
   * - ``make signoff``
     - no equivalence step of the project's own
     - all three links, up to the ECO netlist

Bad inputs
----------

``make clone-equivalence-bad`` runs the sequential check on a hand-written
phase register and its copy, the copy taking D from another input. ``dsec``
answered "Networks are NOT EQUIVALENT after simulation" at once, and the
script exited 1, which the target requires.

The same fault was also put into the full netlists of commit 87525f5 once,
by connecting the D pin of ``u_sched.phase_q[0]_copy1`` to the D net of
``u_sched.phase_q[1]``. In the stitched netlist the sequential check gave
no answer within its 300 s limit, so it failed with exit 2 (an earlier
run without a limit had no answer after 15 minutes). In the routed netlist
the equivalence checker found the difference in 4 s and named the copy's D
pin. A faulty copy in the full design therefore fails the chain by a
time-out rather than with a counterexample.

Not covered
-----------

``dsec`` from ``place.v`` straight to the detailed-placement or routed
netlist of commit 87525f5 gave no answer in 15 minutes. Repair had changed
the logic between the registers, and ABC's register correspondence, run
alone, dropped about two candidate pairs per iteration. The chain therefore
passes through the stitched netlist. The sequential check starts every register
at 0 in both netlists, so it does not cover a copy that powers up unlike
its original. Every copy takes its original's synchronous reset. The whole
``make signoff`` was not run here, only its three equivalence links.
