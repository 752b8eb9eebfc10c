EVD engine interface
====================

This page describes release 3.0, whose RTL is the tree's ``rtl/``. It is
seen at the ports exactly as release 2.1, which added the ``CLEAR``
register to release 2.0; release 3.0 changes only the clock gating
inside.

The block ``evd`` takes real symmetric 4x4 matrices on an input stream and
returns their eigenvalues and eigenvectors on an output stream. A ring node
on a separate clock holds the iteration count and reports status and
counters. This page gives everything that is seen at the ports and
registers. The arithmetic that produces each result is defined in the
specification, and the reference model computes it bit for bit.

Ports
-----

Every signal is active high unless its name ends in ``_n``. Inputs of the
``clk`` domain are sampled on the rising edge of ``clk``, and those of the
``ring_clk`` domain on the rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - clk
     - input beat valid
   * - ``in_ready``
     - out
     - clk
     - input beat accepted when high together with ``in_valid``
   * - ``in_last``
     - in
     - clk
     - marks the fourth and last row of a matrix
   * - ``in_data[63:0]``
     - in
     - clk
     - one matrix row, four elements
   * - ``out_valid``
     - out
     - clk
     - output beat valid
   * - ``out_ready``
     - in
     - clk
     - output beat taken when high together with ``out_valid``
   * - ``out_last``
     - out
     - clk
     - marks the fifth and last beat of a solution
   * - ``out_data[63:0]``
     - out
     - clk
     - eigenvalues or one eigenvector
   * - ``ring_clk``
     - in
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - ring_clk
     - incoming flit valid
   * - ``ring_in_ready``
     - out
     - ring_clk
     - incoming flit accepted when high together with ``ring_in_valid``
   * - ``ring_in_data[15:0]``
     - in
     - ring_clk
     - incoming flit
   * - ``ring_out_valid``
     - out
     - ring_clk
     - outgoing flit valid
   * - ``ring_out_ready``
     - in
     - ring_clk
     - outgoing flit taken when high together with ``ring_out_valid``
   * - ``ring_out_data[15:0]``
     - out
     - ring_clk
     - outgoing flit
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[16:0]``
     - in
     - clk, ring_clk
     - scan chain inputs, chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``
   * - ``scan_out[16:0]``
     - out
     - clk, ring_clk
     - scan chain outputs, low in the RTL until the chains are stitched;
       each shows the last flip-flop of its chain in every mode, so it is
       defined in scan shift only and can be unknown after a functional
       reset

Number format
-------------

Every element on the streams is a 16-bit two's-complement fraction
(Q1.15): the integer ``k`` stands for ``k / 32768``, so the range is -1.0 to
1 - 2^-15. Element ``j`` (0 to 3) of a 64-bit word lies in bits
``16j+15`` to ``16j``, so column 1 of a row is in the low bits.

Input stream
------------

A transfer happens in every cycle in which ``in_valid`` and ``in_ready``
are both high. A matrix is four transfers, rows 1 to 4 in order, and
``in_last`` is high on the fourth. The sender must not make ``in_valid``
depend on ``in_ready``. The matrix is taken to be real symmetric with unit
trace. The engine reads all sixteen elements, so an asymmetric matrix
gives the result that the reference model computes for it, without an
error.

Framing. The engine counts rows from the last ``in_last``. A matrix is
kept when ``in_last`` comes exactly on its fourth row. Every other frame
is dropped whole and counted once in ``DROP_COUNT``:

* a frame that ends with ``in_last`` on its first, second or third row;
* a frame whose fourth row lacks ``in_last``. That row and every row up
  to and including the next ``in_last`` are dropped as one frame.

A frame is counted in the cycle after the row that makes it bad:
``in_last`` on its first, second or third row, or a fourth row without
``in_last``. A long frame is therefore counted while it is still open.

``in_ready`` is low while the input buffer has no room for another row
and while the core is in reset (see Resets). The input buffer holds two
banks of 64 matrices. ``in_ready`` stays high while the bank being
written has room, so a sender can place up to 64 matrices, and up to 128
when the engine has emptied the other bank.

A matrix can be admitted from the cycle after its fourth row is taken,
whatever the stream does next. The sender may pause between any two rows
for as long as it likes, and neither a pause inside the next matrix nor a
bad frame that is still open holds back a whole matrix in the buffer. With
a slot free, the matrix is admitted at the slot's next admission point,
within one 96-cycle frame, and its solution follows about 96 N cycles
later for N iterations.

Output stream
-------------

A solution is five beats, and ``out_last`` is high on the fifth:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - beat
     - contents, element j in bits 16j+15 to 16j
   * - 1
     - eigenvalues lambda_1 to lambda_4
   * - 2 to 5
     - eigenvector k = 1 to 4, components 1 to 4, belonging to lambda_k

Solutions leave in the order in which their matrices were accepted, even
when the iteration count changed between them and a later matrix finished
first. ``out_valid`` stays high and ``out_data`` and ``out_last`` hold
until the beat is taken. The output buffer holds 64 solutions. While it
is full, admission of new matrices stops, then the input buffer fills and
``in_ready`` falls. No result is lost when ``out_ready`` is held low for
any time.

Eigenvalues are not sorted. Each eigenvector has unit length to within
the model's tolerance, and its sign is as the iteration leaves it.

Ring node
---------

Flits are 16 bits on two valid/ready links. A message is always two
flits, a header and then a data flit.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - header bits
     - field
   * - 15:12
     - node address of the destination
   * - 11:10
     - opcode: 0 read, 1 write, 2 response, 3 reserved
   * - 9:8
     - 0
   * - 7:0
     - register address

The engine's node address is 3. The ring master has address 0. A message
whose address is not 3, or whose opcode is a response or reserved, is
passed on to ``ring_out`` unchanged, both flits. A read or write addressed
to 3 is consumed, and the engine sends a response to the master: header
``{4'h0, 2'd2, 2'b00, register address}`` followed by the register's value
after the access (for a read, its value; for a write, the value that was
written, after clamping). The data flit of a read request is ignored.

The node handles one message at a time. It takes both flits, then sends
the two flits of the forwarded message or the response, and only then
takes the next message, so ``ring_in_ready`` is low while it sends.
``ring_out_valid`` stays high and ``ring_out_data`` holds until the flit
is taken.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - addr
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0x0E7D
     - identifies the engine
   * - 0x01
     - ``ITER_COUNT``
     - RW
     - 16
     - QR iterations per matrix. A written value below 8 is stored as 8,
       above 32 as 32. The written value is unsigned, so 0x8000 to 0xFFFF
       are stored as 32.
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bit 0 core out of reset, bit 1 a matrix is in the array, bit 2 the
       input buffer holds a whole matrix, bit 3 the output buffer holds a
       solution whose fifth beat has not been taken, bits 7:4 one bit for
       each busy matrix slot
   * - 0x03
     - ``DROP_COUNT``
     - RO
     - 0
     - frames dropped for bad framing, stops at 0xFFFF
   * - 0x04
     - ``SAT_COUNT``
     - RO
     - 0
     - solutions whose saturation flag is set, counted as they are written
       to the output buffer, stops at 0xFFFF. The flag is set exactly when
       one of the saturation points that the specification lists
       (saturation flag) rounds a value of the solution's matrix, half to
       even, to outside its format. A value that rounds to the largest or
       smallest code of its format is not counted.
   * - 0x05
     - ``SOLVED_COUNT``
     - RO
     - 0
     - solutions written to the output buffer, wraps at 0x10000
   * - 0x06
     - ``CLEAR``
     - WO
     - none
     - a write, with any data, clears ``DROP_COUNT``, ``SAT_COUNT`` and
       ``SOLVED_COUNT`` in the core (see Clearing the counters). Reads 0,
       and the response to a write carries 0.

Any other address reads as 0. A write to a read-only or unused address
changes nothing, and its response carries the register's read value.
``CLEAR`` is the only register that a write changes besides
``ITER_COUNT``, and it exists from release 2.1 on: in releases 1.0 to 2.0
address 0x06 is unused, and a write to it changes nothing.

Crossing timing. ``ITER_COUNT`` lives in the ring domain. The core holds a
copy that a handshake keeps up to date and that is at most 12 ``ring_clk``
cycles old. Each matrix takes the copy's value when it is admitted to the
array, so a write changes only matrices admitted after that. ``STATUS``
and the three counters live in the core domain, and the ring node reads a
snapshot that is at most 12 ``ring_clk`` cycles old. A write to
``ITER_COUNT`` followed by a read of it always returns the written value,
because the read is answered from the ring domain.

Clearing the counters
~~~~~~~~~~~~~~~~~~~~~

The counters live in the core, which keeps running, so a clear is sent to
the core on the same handshake that carries ``ITER_COUNT`` and acts there
at one edge of ``clk``. Times below count rising edges of each clock, with
both clocks at their specified frequencies (``clk`` 1.0 GHz, ``ring_clk``
100 MHz).

- The write. A write to ``CLEAR`` is consumed at the ``ring_clk`` edge that
  takes its data flit, here called W. The data flit's value is ignored.
  The response (header, then data 0x0000) follows as for any write.
- The clear. While both resets stay high, W is followed by a ``clk`` edge
  C at which all three counters become 0 together. C comes after the first
  ``ring_clk`` edge that follows W, and no later than the fifth ``clk``
  edge after the sixth ``ring_clk`` edge that follows W (about 65 ns). A
  write with no other write to ``CLEAR`` in the six ``ring_clk`` cycles
  before it is followed by exactly one such edge.
- Events at the clear. An event (a dropped frame, a flagged solution, a
  solved solution) in the ``clk`` cycle that ends at C is not counted: the
  counter is 0 after C whatever it held, 0xFFFF included, and
  ``SOLVED_COUNT`` is 0 even where it would have wrapped. Every event in a
  later cycle is counted from 0, with the usual rules (``DROP_COUNT`` and
  ``SAT_COUNT`` stop at 0xFFFF, ``SOLVED_COUNT`` wraps).
- Reading after a clear. The ring node answers a read from a snapshot that
  is at most 12 ``ring_clk`` cycles old. A read whose data flit is taken 12
  or more ``ring_clk`` cycles after C, and so any read taken 19 or more
  ``ring_clk`` cycles after W, returns a value counted from C. A read taken
  earlier returns a value from before or after C.
- Two writes close together. Each write is followed by a clear that comes
  after it and within the bound above. Two writes closer together than
  that bound may be served by one clear, which then comes after the later
  write, or by two. A write at the edge at which the first one's request is
  sent to the core is kept as a request of its own, so it gets a clear of
  its own. Either way the counters read 19 ``ring_clk`` cycles or more
  after the later write count from a clear after that write.
- No other clear. The counters are cleared only by ``rst_n`` and by a
  clear that follows a write to ``CLEAR`` as above. A ring reset alone,
  power-up, the core reset and its release never clear a counter by
  themselves.
- ``ring_rst_n`` during a clear. A ring reset that acts (at the second
  ``ring_clk`` edge after the pin falls) at one of the six ``ring_clk``
  edges that follow W may drop the clear, if the request has not yet been
  sent to the core. A ring reset that acts at the seventh edge after W or
  later never drops it. In either case the clear comes at most once, and
  the counters keep counting through the ring reset.
- ``rst_n`` and writes. ``STATUS`` bit 0 follows the core reset with a
  lag: it reads 0 from the fourth ``ring_clk`` edge after ``rst_n`` falls
  at the latest, and reads 1 again from the fourth ``ring_clk`` edge after
  ``rst_n`` rises at the latest. A write consumed while bit 0 reads 0 is
  dropped. A write consumed while bit 0 reads 1 but whose C would fall
  after ``rst_n`` is asserted either clears before the core reset acts or
  is dropped, so no clear that was written before the core's release lands
  after it, and the core reset clears the counters in any case. A write
  consumed once bit 0 reads 1 again after the release is served as above,
  so a write taken at the fifth ``ring_clk`` edge after ``rst_n`` rises or
  later always clears. These rules hold for a core reset of the minimum
  width (see Resets).

Resets
------

Both resets are active low and may be asserted at any time, without
regard to the clocks. ``rst_n`` must stay low for at least 5 ``ring_clk``
cycles (50 ns) with both clocks running, so that the ring node sees the
core reset. A shorter pulse of ``rst_n`` can leave the status snapshot and
a clear in flight undefined. ``ring_rst_n`` acts when it is low at one
rising edge of ``ring_clk``. Each is synchronized in its own domain, for
assertion and for release, by two flip-flops, so it takes effect at the
second rising edge of its clock after the pin changes. In that same cycle
the handshake outputs of the domain (``in_ready`` and ``out_valid`` for the
core, ``ring_in_ready`` and ``ring_out_valid`` for the ring) fall, and they
stay low until the reset has been released and synchronized. A transfer
that a port takes before that edge is taken by logic that is still
running, and the reset then discards it with the rest of the state. With
``test_mode`` high the synchronizers are bypassed, each reset acts at the
next edge, and the handshake outputs follow the reset pins at once.

``rst_n`` alone. Every matrix in the input buffer, the array and the
output buffer is lost, the counters and ``STATUS`` return to 0, and the
framing count restarts, so the first row after release is row 1. The ring
node goes on answering. ``ITER_COUNT`` keeps its value, and the core's
copy follows it again before the first admission after the release, so
every matrix takes the count as Crossing timing says. While the core
is in reset ``STATUS`` reads with bit 0 low, and the counters read 0 once
the snapshot has followed the reset.

``ring_rst_n`` alone. Any message in the ring node is lost, ``ITER_COUNT``
returns to 16, and the core keeps running. Matrices already admitted keep
their own count. Matrices admitted after the core's copy has followed the
reset use 16.

The first cycle after release. In the first ``clk`` cycle in which
``in_ready`` is high again, a row is accepted and counted as row 1 of a
matrix. In the first ``ring_clk`` cycle in which ``ring_in_ready`` is high
again, a flit is accepted as a header.

Power-up. The state of a domain, its reset synchronizer included, is
undefined until its reset has acted, so you must assert both resets at
power-up and hold them low together, with both clocks running, for at
least 5 ``ring_clk`` cycles. For two cycles of the domain's clock after the pin is asserted,
every output of the domain is undefined, and a sample at the first or the
second rising edge can read any value, a handshake output high included.
From the third rising edge on, the handshake outputs read low as for any
other reset, and the rest of the state is reset at that edge. A transfer
that a port takes in those two cycles is discarded by the reset.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two matrices finish in the same cycle, or a later one first
     - output order is acceptance order
   * - a ring write of ``ITER_COUNT`` in the cycle a matrix is admitted
     - the matrix takes the old or the new value; which one is free. Every
       matrix admitted after the crossing time takes the new value.
   * - a forwarded message and a response both ready to send
     - cannot happen: the node takes one message at a time
   * - ``DROP_COUNT``, ``SAT_COUNT`` or ``SOLVED_COUNT`` incremented while
       a read is in flight
     - the read returns the snapshot, before or after the increment;
       which one is free
   * - input stream write and scheduler read of the input buffer
     - never on one memory: the scheduler reads the memory of the bank
       that is not being written, and the first matrix of each bank from
       registers. Whole matrices in the bank being written are admitted
       once the other bank has none left to admit, also while a frame is
       open on the stream.
   * - output buffer write of a finished solution and stream read on one
       bank
     - the write goes first and the stream read waits one cycle
   * - a counter event in the ``clk`` cycle of a clear (the cycle that
       ends at C)
     - the clear wins: the counter is 0 after C and the event is not
       counted
   * - a clear when a counter stands at 0xFFFF (stopped), or when
       ``SOLVED_COUNT`` is at 0xFFFF with a solution in the same cycle
     - the counter is 0 after C, and counts again from the next cycle
   * - two writes to ``CLEAR`` closer together than the clear's bound
     - one or two clears; the last comes after the later write, within the
       bound
   * - a write to ``CLEAR`` while ``rst_n`` is asserted
     - dropped (``STATUS`` bit 0 reads 0); the core reset clears the
       counters, which count from the core's release
   * - ``rst_n`` asserted while a clear is in flight
     - the clear lands before the core reset acts or is dropped; it never
       lands after the release, so an event in the first cycles after
       release is counted
   * - a write to ``CLEAR`` in the first ``ring_clk`` cycles after ``rst_n``
       is released
     - dropped while ``STATUS`` bit 0 still reads 0, served once it reads
       1; served in any case from the fifth ``ring_clk`` edge after the
       release
   * - ``ring_rst_n`` asserted alone, with a clear in flight or none
     - no counter is cleared by the ring reset; a clear whose request has
       been sent to the core lands once, one not yet sent is dropped
   * - power-up with both resets asserted
     - the counters start at 0 from the core's release, and no clear
       follows that nobody wrote
