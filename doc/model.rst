Buffer manager models
=====================

The buffer manager protocol between a port partition and the top, as written
in *Caryatid-LB interface* (sections Buffer manager, Resets and Status flags),
is checked with two explicit-state Murphi models before its RTL is written.
``model/murphi/lb_groups.m`` follows the protocol message by message.
``model/murphi/lb_groups_pipe.m`` runs the same protocol cycle by cycle with the
latencies of the interface. Both are checked by rumur (Debian package
``rumur`` 2025.02.02-1), whose generated C is compiled with ``cc -O2 -mcx16``.
``make model`` runs them outside CI.

Both models hold one camera port, because the slot schedule gives every port
its own bank in every cycle and no state of the buffer manager is shared
between ports.

Message model
-------------

The top keeps the four groups of the port (free or full, one or two lines, end
of frame, frame values), the writer and reader pointers and the writer's frame
values from the last ``bm_open``. The partition sends line end, close, open,
release and the two edges of ``bm_hold`` as messages on one channel, and the
top takes them in order. The partition sees the answers (``bm_grant``,
``bm_lines``, ``bm_eof``, ``bm_rd_width``, ``bm_rd_ctrl``) as a copy that is
refreshed from the top at any time, so it can lag behind by any number of events.
The line count covers the consecutive full groups from the reader pointer up
to the first frame end, and, where it reaches the writer's group after the top
has taken that group's first line end, that line too.

- The camera sends frames of 1 to 10 lines. At every line end it may end the
  frame, go on, or leave the frame open until the next frame start closes it
  (the implicit close, which is also how an overrun ends a frame).
- The writer writes a line only into the group at its own pointer, and for the
  first line of a group only when ``bm_grant`` is 1 and every line end and
  close it has sent has been taken by the top and answered. The line end
  request then waits for its write slot, so it can leave later.
- The reader reads line ``n`` when lines ``n-2`` to ``n+2``, clamped to the
  frame, have been written by its copy of the answers, with all of its own
  releases answered. It then releases per the rule of the interface, and
  after the last line every group of the frame that it still holds.
- A port reset can start at any point. The partition restarts, the hold
  reaches the top in order, and the port leaves hold only after the top has
  taken it, because the shortest reset is far longer than the answer latency.

A frame is written as a tag (the frame count modulo 5), which stands for its
``LINE_WORDS`` and ``CONTROL`` values. Five is above the number of frames that
the four groups and the writer can hold at once. The pipeline model counts
modulo 6, because there the writer can take one more frame start while a
word still waits for its slot.

Pipeline model
--------------

The pipeline model keeps the same top and partition, with the registers
between them and the slot count. Each firing of its cycle rule is one core
cycle, with the camera input, ``win_ready`` and the port reset chosen freely
in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - request path
     - event and answer path
   * - 0
     - partition request register (write, read, line end)
     - partition output register (``bm_open``, ``bm_close``, ``bm_release``, ``bm_hold``)
   * - 1
     - top request register
     - top input register
   * - 2
     - SRAM input latch: the write is stored, the read is checked
     - buffer manager state
   * - 3
     -
     - reader view register
   * - 4
     -
     - top answer register
   * - 5
     -
     - partition answer register

The top computes its answers as the RTL does, from the state after edge 2,
so the first line of the writer's group counts from the reader view register
in the cycle after its line end is taken, together with the full groups.

A request loaded at the end of a cycle in which the partition's copy of
``bank_slot`` reads ``k`` reaches line slot ``k``. A line is one word, so its
write carries the line end, and the reader reads each line slot of its five
rows once, in the slot of that line slot. The only stalls are those of the
interface:

- the writer's first line of a group waits for ``bm_grant``,
- the reader waits for its lines,
- the writer uses an answer no sooner than 8 cycles after its own last line
  end or close, the reader no sooner than 6 cycles after its own last
  release, and neither sooner than 8 cycles after the last cycle of
  ``bm_hold``,
- a request waits for its slot,
- a line's windows wait for ``win_ready``, and the reader sets up a line
  only while fewer than two lines set up still have windows to send.

The reader releases a line's groups in the cycle after its last read, one
release every other cycle. In the cycle that decides a release it may set up
the next line of the frame on the answer from before the release, with the
group numbers and first line from before the release, which is what the read
engine does.

``bm_hold`` can rise in any cycle and last any number of cycles. Requests that
are in flight when it rises still reach the SRAM, and the model ignores their
data, so that only data written after the reset can satisfy a read after it.

What they check
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - ownership
     - The writer never writes a line slot of a full group or one whose line
       is still held (a released slot reads as undefined until it is written).
       The reader reads a line only after its line end has reached the top (a
       line of a full group, or the first line of the group that the writer
       is filling), never a released row, and (in the pipeline model) never in
       the slot the writer uses in the same cycle.
       The pointers of the partition and the top agree whenever an answer is
       used.
   * - data
     - Every row read holds the line of the reader's own frame that the
       window needs, and ``bm_rd_width`` gives that frame's values.
   * - order
     - The centre lines of a frame are read in order, each once; a frame ends
       at exactly the line where the writer closed it; frames are read in the
       order they were written.
   * - unexpected events
     - A line end into a full group, a close without a line or of a closed
       frame, a release of a free group, an event during a hold, or an answer
       that puts the end of the frame above the reader is an error.
   * - deadlock
     - From every reachable state the writer can write another line and the
       reader can read another line, given a camera that sends and an ISP
       that takes windows, without a port reset on the way.

Deadlock freedom is checked as a rumur liveness property. A free rule sets a
watch bit for each side, which only that side's next line clears, and while a
bit is set no port reset can start. From every state there must be a path that
clears both bits, so a reset can never be the way out of a stuck state.

Cover properties in both models confirm that the cases that matter occur: the
writer stalling on a held group, a release freeing a waiting writer, a stale
``bm_grant`` in flight, all eight lines held, a frame end freeing two groups, a
line end, close and open in one cycle, a reset with events or requests in
flight, a read of the first line of the writer's group, and in the pipeline
model two lines set up ahead of the windows and (with frames of 5 lines or
more) a line read while the release decided with it waits to leave. The
message model also covers a writer that wraps into the groups of its own
frame.

Sizes and runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 14 14

   * - run
     - frame heights
     - deadlock check
     - states
     - time
     - result
   * - ``lb_groups``
     - 1 to 10
     - yes
     - 2,053,974
     - 19 s
     - no error
   * - ``lb_groups_pipe``
     - 1 to 3
     - yes
     - 2,789,098
     - 195 s
     - no error
   * - ``lb_groups_pipe_tall``
     - 1 to 10
     - no
     - 3,909,244
     - 42 s
     - no error

Times are those reported by rumur for ``make model MODEL_THREADS=3``.
Heights of 3 lines already let the reader read line 0 before the frame's
close, on the count of the second group's first line. Heights of 5 lines are
the least that exercise the release inside a frame, and 9 the least at which
the writer needs a group released inside its own frame, so the message model
and the tall pipeline run go to 10. The deadlock check of the pipeline model ran past five
minutes at 5 lines, so it is kept at 3 lines and the tall run checks safety
only.

The pipeline model counts frame tags from the frame being read and group
numbers from the top's reader pointer, turning every index and the slot count
with them. Both are symmetries of the protocol. Without them an earlier
version of the deadlock run had passed 37 million states when it was stopped
at five minutes, and with them the run now ends at 2.8 million.

Faults in the interface
-----------------------

Each fault below is kept as a run of ``make model`` that holds the fix back
and must stop at the named assertion.

**Frame values of the next frame stored in the last group of a frame.** The
interface orders a line end and a close of one cycle, but says nothing of
``bm_open``. A line end stores the writer's frame values from the last open in
its group, so an open that is taken before the last line end of the frame
before gives that group the next frame's ``LINE_WORDS`` and ``CONTROL``.

- Message model (``lb_groups_open``, assertion "frame values of another
  frame"): after power-up, frame A opens, its only line is written with frame
  end, and its line end request waits for its slot. Frame B starts and its
  ``bm_open`` leaves. The line end and close of A follow. The top takes open A,
  open B, line end A (group 0 gets B's values), close A. The reader reads
  line 0 of A with ``bm_rd_width`` of B.
- Pipeline model (``lb_groups_pipe_open``, same assertion): after power-up,
  frame A starts in cycle 6 and its only line ends in cycle 7. Its write is
  due in line slot 0, in cycle 9. The frame start of B arrives in cycle 8 and
  closes A. The line end of A, the close of A and the open of B are loaded
  together in cycle 9, and the top takes the open first.
- Test: frame A of one line with ``LINE_WORDS`` = W1, a register write of W2,
  then the frame start of B within 7 core cycles of A's last beat, once with
  A's frame end and once with A cut by B's frame start. Every window of A must
  use W1.
- Fix assumed by the passing runs: the partition sends ``bm_open`` no earlier
  than the close of the frame before, and the first line end of a frame in a
  later cycle than its ``bm_open``; the top takes the events of one cycle in
  the order line end, close, open.

**Answers from before a port reset used after it.** The interface lists
``bm_hold`` among the events, but does not say that the 8-cycle wait runs from
its last cycle, nor how long it lasts at least.

- Pipeline model (``lb_groups_pipe_hold``, assertion "frame end of a frame not
  written"): after power-up, frame A of one line starts in cycle 7 and ends in
  cycle 8, and its write and close leave in the cycles after. ``bm_hold`` is 1
  in cycle 14 only. In cycle 15 the reader, whose wait ended with the hold,
  sets up line 0 of a frame from answers that still show A's line and frame
  end, although the reset has cleared every frame of the port. With the
  reader view register of the pipeline model (see Pipeline model) the reader
  finds this at set-up; the earlier model without it let the read leave and
  collide with the next frame's write.
- With no wait after the hold, the model passes only when ``bm_hold`` lasts at
  least 5 cycles. The handshake in Resets holds the core side through two
  synchronizer crossings, which we estimate at 10 core cycles or more, so the
  case needs a core side that leaves hold sooner than the handshake allows.
  The specification should still state the rule, because the reader's
  restart depends on it.
- Test: a pixel reset of the port at its minimum length while a closed frame
  waits in the groups with ``win_ready`` held low, then a new frame. No window
  from before the reset may appear, and the new frame must be read whole.
- Fix assumed by the passing runs: the answers are read no sooner than 8
  cycles after the last cycle of ``bm_hold``.

**A release answered too early.** The reader's wait after a release has no
margin, because the interface lets the top take 4 cycles and the engine's
entry register takes one more.

- Pipeline model (``lb_groups_pipe_release``, frames of up to 10 lines,
  assertion "frame values of another frame"): with a wait of 5 cycles instead
  of 6, the reader sets up the next frame from an answer that does not yet
  count the last release of the frame before.
- Fix assumed by the passing runs: the reader uses no answer sooner than 6
  cycles after its last release, which is the read engine's wait of 5 cycles
  from ``bm_release``.

**A line counted before the top has taken its line end.** The line count
may include the first line of the writer's group only once the top has taken
that line's line end, because the reader treats every counted line as written.

- Message model (``lb_groups_count``, assertion "reader reads a line not
  written"): the top counts the writer's first line while its line end is
  still the next event to reach the top. After power-up, frame A opens and
  lines 0 and 1 are written and taken, so group 0 is full. Line 2 is written
  into group 1 and its line end is sent. The answers reach the port with 3
  lines while that line end is still on its way, and the reader reads line 0,
  whose window needs line 2.
- The pipeline model has no such run. With its latencies a read reaches the
  SRAM input 6 cycles or more after the line end that it depends on is
  taken, so a count one cycle early still passes there (a run by hand with the
  count taken from the top request register found no error).
- The passing runs count the first line from the state after its line end,
  as the reader view register of the buffer manager does.

Decisions
---------

The interface leaves these points open, and the models take the reading
below.

- A line end on ``bank_req`` and the ``bm_`` pulses leave the partition from
  registers loaded on the same edge and reach the buffer manager on the same
  edge.
- Each side of the partition waits only for its own events. The writer waits
  after every line end and close it sends, the reader after its releases, and
  both after ``bm_hold``. The models show that this is enough, because the
  other side's events can only add lines for the reader or free groups for
  the writer.
- The answers reach the partition's register exactly 5 cycles after the event
  (the top's 4, the most the interface allows, and the partition's entry
  register). The reader's answer may steer a request loaded 6 cycles after a
  release, the writer's 8 cycles after its line end or close.
- The writer sends its requests in the order of its words, so the first word
  of a line waits behind the line end of the line before.
- The close leaves in the cycle of the last line end when it can. The reader
  releases in the cycle after the line's last read has left, whether or not
  its windows have been taken.
- A release is taken after the other events of its cycle. A run with the
  release taken first gives the same states.
- The reader may set up a line while the windows of at most one line before
  it are still to leave.
- The camera has no minimum line time, which allows more interleavings than a
  real camera.

Left out
--------

- Other ports, and the core reset of the whole block (only ``bm_hold`` of the
  port).
- Lines of more than one word, the return buffers and the window array. A
  line is written in one request that carries its line end, so the models do
  not check that every word of the writer's first line is stored before it
  is counted. The windows of a line are one free choice, so the model does
  not check that the stream never waits inside a line. Reads are checked at the SRAM input,
  not at the return register.
- Frames with ``ENABLE`` = 0, the configuration values themselves (a frame tag
  stands for them), parity and the input FIFO. An overrun is seen only as a
  frame cut by the next frame start.
- The deadlock check of the pipeline model beyond frames of 3 lines.
- The clock switch, which only removes core edges.

Running
-------

``make model`` runs every model in ``build/model_murphi`` with a limit of 300 s
a run and fails on an error, a time-out, a missing tool, or a fault run that
does not stop at its assertion. The fault runs use one thread so that the
first error found is always the same. The whole target took 4 min 41 s with
3 threads.
