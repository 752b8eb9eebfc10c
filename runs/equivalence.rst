Equivalence with cloned registers
=================================

The clone stage copies the frame-phase registers of the scheduler by
location after global placement (three registers, five copies, all on
scan chains, in the run of commit 47ef4f1). The equivalence checker, asked
to prove the stitched netlist against the RTL, gave no answer within 15
minutes in three different job modes, because its search for a relation
between the two designs does not follow register copies.

The equivalence runner therefore first checks each copy by structure: it
must be a scan flip-flop whose D, clock and scan enable come from the
nets of its original, buffers aside. It then folds the copy into its
original and proves the folded netlist with ``scan_en`` held at 0. The
stitched netlist and the detailed-placement netlist each proved
equivalent in about a minute. ``make equivalence-copies-bad`` shows the
structural check failing on ``tests/cases/copies_bad.v``.

What this leaves unproved: that a copy's own output, which drives some of
the original's loads, equals the original's. It follows from equal D and
clock, which the structural check establishes, and from the scan
flip-flops' equal reset-free behaviour; it is not a proof by the checker.
