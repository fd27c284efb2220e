Caryatid-LB specification
=========================

Caryatid-LB is the shared line-buffer scratchpad of an automotive camera ISP.
Eight camera ports each write RAW12 lines into one SRAM array of 1 Mbit and
read them back as 5x5 windows of 12-bit pixels, one window per core cycle,
towards eight ISP pipes. It is built in ASAP7 at 1.125 GHz as two levels: the
port partition ``lb_port``, hardened once and placed eight times, and the top
``caryatid_lb``, which holds the 32 SRAMs, the barrel network, the buffer
manager and the core clock root. The ports, streams, registers and handshakes
are given in :doc:`interface`; this document gives the structure, the budgets
and the floorplan that follow from them.

Data flow
---------

A camera beat carries two pixels on the 200 MHz pixel clock, so a camera
delivers at most 400 Mpixel/s. The reader sends one window, that is one new
pixel column, per core cycle: 1,125 Mpixel/s in FULL and 750 Mpixel/s in
PARK. For lines of ``P`` pixels (10 ``LINE_WORDS``) readers are faster than
writers, so in steady traffic a port waits for lines. A window line, once
started, never waits for data. Shorter lines are treated in :doc:`interface`,
Window stream.

Each port writes a line as 128-bit words of ten pixels plus parity, at most
128 words (1,280 pixels). A 5x5 window needs five rows, so the reader reads
each line five times, once as each window row. A row consumes one word every
ten cycles and reaches its line slot once every eight, so it uses 80% of its
slot. The writer needs one word every 28 cycles in FULL (18.75 in PARK) in its
own line slot. Five read rows and the writer thus use six of the eight line
slots, with two spare.

Reader sequence
---------------

The read engine has a request side, which issues the reads of one line at a
time, and a column stream, which sends that line's columns to the window
array. Row ``i`` of line ``n`` reads line ``n-2+i``, clamped to the frame.
Rows on one line slot share each read, and a returned word is written to every
row named in a mask that travels with its read through the 4 cycles of the
read latency. Each row buffer holds ``RETURN_DEPTH`` words as one queue across
lines.

The request side sets up line ``n+1`` as soon as the reads of line ``n`` are
all issued, provided that the buffer manager's answer shows the five lines it
needs. Its reads then go into the row buffers behind the words of line ``n``
as room appears. A two-entry line record keeps what the stream needs of each
line set up (rows outside the frame, first line of a frame, last word, border
mode), so the request side runs at most one line ahead of the stream.

The stream starts a line when every row holds the line's first word and
either its second word has been read (in flight or buffered) or the line has
no reads left. A word in
flight is buffered within 6 cycles of its read, before the row's first ten
pixels are used, and from then on each row's slot comes every 8 cycles while
the row uses a word every 10. A line, once started, therefore never waits.
When the next line's first words are buffered, the stream goes from a line's
last column to the next line's first column inside the two flush cycles of
the window array, so a line of ``W`` words takes ``10 W + 2`` cycles. The
camera needs 28.1 ``W`` cycles for a line of ``P`` pixels in FULL and 18.75
``W`` in PARK.

Releases and answers
~~~~~~~~~~~~~~~~~~~~

A group is released once its last read has been issued: after line ``n`` if
both its lines are below ``n-1``, and after a frame's last line for every
group of the frame that is still held, so a frame of ``H`` lines gives
``ceil(H/2)`` releases in all, with one idle cycle between releases. ``bm_release`` is
loaded 2 cycles after the request register took that last read, which reaches
the SRAM 2 edges after the request register. A write that the release allows
reaches the SRAM no sooner than 8 edges after ``bm_release``: the top's input
register, the group state, ``bm_grant``, the writer's copy of the grant, its
write queue, the request register, the top's request register and the SRAM
input. The data are correct only because of this order. No check watches
the order at the partition's pins. A read that lost the race would return the
pixels of a later line, which the testbench's pixel comparisons show under the
full-rate traffic of the ``frames`` and ``park`` runs.

The answer counts a release in the engine's entry registers 6 cycles after
the release decision:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - cycle
     - register
     - unit
   * - 0
     - release decision (``release_fire``)
     - read engine
   * - 1
     - ``bm_release``
     - read engine
   * - 2
     - input register
     - ``lb_buffer_manager``
   * - 3
     - group state, reader pointer
     - ``lb_buffer_manager``
   * - 4
     - reader view, ``bm_rd_width``, ``bm_rd_ctrl``
     - ``lb_buffer_manager``
   * - 5
     - ``bm_lines``, ``bm_eof``
     - ``lb_buffer_manager``
   * - 6
     - ``lines_q``, ``eof_q``, ``width_q``
     - read engine

The engine loads a wait of 5 cycles with ``bm_release`` and uses no answer
before it ends or while a release is still to leave, with one exception. The
line set up in the cycle of the release decision is judged on the answer from before the
release, which still counts from the old oldest group, as the engine's line
offset does. Only the line after it waits for the new answer, and by then the
request side has issued a whole line.

Frames
~~~~~~

``bm_lines`` counts only up to the end of the oldest frame, so the next frame
becomes visible with the answer that counts the last release of the frame
before. The engine sets up the first line of that frame in the same cycle,
with the frame values of the answer, while the stream may still be sending
the frame before. For a frame of one line of one word the sequence is:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 0
     - the answer shows the frame, and its line is set up
   * - 1
     - the read is issued (up to 7 cycles later if its line slot is not due)
   * - 2
     - every read of the line issued
   * - 3
     - release decision
   * - 6
     - the word is in the return register
   * - 7
     - the stream starts
   * - 9 to 18
     - the ten columns
   * - 9
     - the answer counts the release, and the next frame can be set up
   * - 19, 20
     - flush of the window array

The next frame's read is issued from cycle 10, in cycle 11 when its line
slot follows the one before (consecutive frames take consecutive groups), and
its first column can follow in cycle 21. When the reader is behind the
camera, the line record sets up a frame only once the frame two before it
has left the stream, which a line does in the cycle after its last column
enters the window array, and a read then waits up to 7 cycles for its slot. One-line
frames of one word thus follow each other every 12 to 14 cycles, against
18.75 cycles for the camera in PARK.

Port partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 48 20

   * - unit
     - domain
     - job
     - estimate (cells)
   * - ``lb_input_fifo``
     - pixel to core
     - 16 x 34-bit asynchronous FIFO, Gray pointers, drop and discard logic
     - 1,800
   * - ``lb_port_reset``
     - both
     - reset synchronizer and the port's reset handshake
     - 60
   * - ``lb_config``
     - core
     - register writes from the stream, shadow values, clear pulses
     - 150
   * - ``lb_packer``
     - core
     - writer: frames, lines, ten-pixel words, parity, group tracking, 2-entry write queue
     - 1,000
   * - ``lb_read_engine``
     - core
     - slot tracking, request and return registers, five row buffers of ``RETURN_DEPTH`` words, parity check, reader state, two-entry line record, column feed
     - 6,500 at depth 4
   * - ``lb_window``
     - core
     - 5x5 window registers, border replication or zero border
     - 1,000
   * - ``lb_skid``
     - core
     - 2-entry output skid buffer of 302 bits
     - 1,000

The estimates are generic cells. Mapped to ASAP7, where a 2:1 mux and an
enabled flip-flop take two or three cells each, the partition came to 19,201
cells at depth 4 and 17,223 at depth 3 (see Sizing for the placed counts).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - job
     - estimate (cells)
   * - ``lb_clock_root``
     - glitch-free switch of ``clk_isp`` and ``clk_park``, scan mux, core reset synchronizer and registered reset fan-out
     - 60
   * - ``lb_barrel``
     - request barrel (3 levels of 2:1, 8 x 137 bits), request registers by bank, return registers by bank, return barrel (8 x 128 bits), line-end registers, slot counts (four return copies per port, one per 32 bits), ``bank_slot`` registers
     - 8,600
   * - ``lb_bank`` (x8)
     - four ``lb_sram`` of 256 x 128, SRAM select, 4:1 read mux with registered select
     - 3,200 in all
   * - ``lb_buffer_manager``
     - per camera: four groups, writer and reader pointers, answers to the partition
     - 2,000
   * - port buffers
     - one buffer at each switching top port (about 2,800)
     - 2,800
   * - repeaters
     - about 4,300 nets of 150 to 500 um
     - 4,300

Mapped to ASAP7 the top's own logic came to 32,457 cells (barrel 19,351, banks
9,344, buffer manager 3,645), and placed with port buffers and repair to about
44,600 instances besides taps. Moving the barrel's registers to the banks'
side of each barrel (see Read latency) adds 24 flops, and the four return slot
copies of each port add 72 more: the barrel synthesizes to 19,726 cells and
2,296 flops against 19,358 and 2,200 for the frozen RTL, and the top's own
logic to 32,935 cells and 3,230 flops, all with one synthesis script (``make
caryatid_lb-synth``, not yet placed). ASAP7 has no 2:1 mux cell, so each
barrel bit takes an AO22 and its select logic. The top is therefore planned at
about 45,000 instances of its own, not 18,000, as the plan review expected in
part (DR-12). The locked planned size of the top (``cells`` = 36,000) still
admits the synthesized netlist, which may hold 1.5 times that.

Bank schedule
-------------

Each of the eight banks holds 1,024 words: word ``128 c + a`` is word ``a`` of
camera ``c``'s line slot in that bank. Line slot ``k`` of camera ``c`` is in
bank ``(k + c) mod 8``. In slot ``s`` port ``p`` owns bank ``(p + s) mod 8``,
which holds its own line slot ``s``, so the eight identical partitions need no
port index and never collide. A port reaches each line slot once every eight
cycles. A row consumes one word every ten cycles, so each read row and the
writer fit in their own slot with two slots spare.

Read latency
------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - register
     - path before it
   * - 0
     - partition request register
     - read engine request choice
   * - 1
     - top request register of each bank (``lb_barrel``)
     - partition pin to the central column (up to 300 um), request barrel
   * - 2
     - SRAM input
     - bank fan-out to four SRAMs, 50 ps SRAM setup
   * - 3
     - top return register of each bank (``lb_barrel``)
     - SRAM read (218 ps typical, 240 ps with the 10% derate), 4:1 bank mux, wire to the register
   * - 4
     - partition return register
     - return barrel, central column to the partition pin and into the register

The barrels sit in the cycles of the partition crossings, so that cycles 2 and
3 hold only the bank access. The routed top of R12 still had the top's request
and return registers by port, with both barrels and their select fan-out in
cycles 2 and 3. There cycle 2 missed setup at SS in FULL by 77.4 ps (R14) and
52.7 ps after the ECO (R15), and cycle 3 had -12.2 ps and +11.1 ps, while
cycle 1 had +307.7 ps and cycle 4 +171.3 ps.

At SS in FULL the period less 26.7 ps of uncertainty leaves 862 ps, of which
we keep 150 ps for OCV and skew. Each barrel is about 90 ps of logic plus the
fan-out of its select bits. Both sets of registers must stay near the central
column, so that the 250 um between the column and the outermost bank (about
280 ps of repeated wire on M5 to M7) falls in cycles 2 and 3. Taken from the
R14 and R15 slacks, we then expect:

- cycle 1 at about +220 ps, since the request barrel joins the crossing.
- cycle 2 at about +250 ps: 40 ps of clock-to-output, the wire, 30 ps of fan-out and 50 ps of setup, with the SRAM clock early.
- cycle 3 at about +80 to +100 ps, since the return barrel leaves it: 240 ps of SRAM read, 60 ps of bank mux and the wire.
- cycle 4 at about +80 ps, since the return barrel joins it. Cycle 4 now binds, and its select fan-out is the hazard that cost cycle 2 in R14. Each port therefore has four return slot copies, each driving the selects of 32 bits, so that a select bit drives 32 muxes a level instead of 128.

A register placed at the bank's end of the wire would move those 280 ps into
cycle 1 or 4, which neither can take. These figures are estimates that rest on
the typical-only SRAM model and on the layout of the previous RTL. The retimed
RTL has not been placed yet.

The SRAM clock pins are clocked about 50 ps early (62 ps at SS in R14). Cycle
2 now holds nothing but the wire and the bank fan-out, so the offset costs it
no needed margin and gives cycle 3 about 50 ps for the SRAM read. It matters
more for hold: the SRAM inputs are now driven straight from the request
registers without the barrel's gates in between, and the offset is most of
their hold margin (DR-10).

``bank_slot`` is driven by a register of the top whose value in cycle ``t`` is
``s(t) + 3``, where ``s(t)`` is the slot of the bank access in cycle ``t``. The
partition registers it once and launches the request one cycle later, and the
request passes the barrel into the top's request register in the next cycle.
The barrel's own slot copies run at ``s + 1`` for the request barrel, which
turns in the cycle before the access, and at ``s - 2`` for the return barrel,
which turns two cycles after it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty (3%)
     - hold uncertainty
     - reaches
   * - ``clk_isp``
     - 888.9 ps
     - 26.7 ps
     - 10 ps
     - core clock in FULL
   * - ``clk_park``
     - 1333.3 ps
     - 40 ps
     - 10 ps
     - core clock in PARK
   * - ``clk_pix0`` to ``clk_pix7``
     - 5000 ps
     - 150 ps
     - 10 ps
     - one partition each, through its scan mux
   * - ``clk_scan``
     - 10000 ps
     - 300 ps
     - 10 ps
     - every register in SHIFT

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF. The
modes are FULL (core on ``clk_isp``), PARK (core on ``clk_park``) and SHIFT
(``test_mode`` = 1, ``scan_en`` = 1, every register on ``clk_scan``). In the
sign-off modes the unused leg of the clock switch is blocked by case analysis
on its clock gate's enable; the flow keeps ``scan_en`` and ``test_mode`` free
so that shift paths get hold repair.

The clock switch is described in :doc:`interface`. We measure the shortest
core-clock pulse at the scan mux output in a zero-delay gate-level simulation
whose clock generator gives both ``clk_isp`` phases exactly 444.45 ps, so the
bound of half a ``clk_isp`` period carries no rounding (DR-9).

Every window stream also carries its own forwarded core clock
(``win<i>_clk``), taken from the partition's clock tree. Without it the ISP
pipes would need a core clock that exists only behind the switch, and a pipe
on its own clock would take a frozen window several times during a switch.

Port budgets
------------

Top port budgets are the specification's limits and count from the mean clock
arrival at the registers:

.. list-table::
   :header-rows: 1

   * - ports
     - top budget
     - partition budget
   * - ``cam<i>_*``
     - input 2.75 ns of 5 ns
     - input 2.80 ns (50 ps for the top's port buffer and wire)
   * - ``win<i>_*``, ``stat_*``
     - output 40% of the core period (355.6 ps FULL, 533.3 ps PARK)
     - output 40% plus 50 ps
   * - ``win<i>_ready``
     - input 40%
     - input 40% plus 50 ps
   * - ``scan_*``
     - 40% of ``clk_scan``
     - 40% of ``clk_scan`` plus 50 ps
   * - ``bank_req``, ``bm_*`` outputs
     - inside the die
     - output 70% of the core period; the partition keeps 30% (267 ps in FULL) for clock-to-output and its edge
   * - ``bank_ret``
     - inside the die
     - input 70%; changes no earlier than 40 ps after the mean (the clock-to-output of the top's return registers and the barrel after them)
   * - ``bank_slot``, ``bm_*`` inputs
     - inside the die
     - input 70%

The minimum on ``bank_ret`` is the one hold budget above 0. With 0, the
partition repaired hold at FF on every return bit inside itself (four hold
buffers on ``bank_ret[12]``, about 110 ps at SS), in cycle 4, whose flat setup
then missed by 52.8 ps on R20's finals; the top's return path is far longer at
FF (57 ps after the partition's mean register clock on the earliest of the
1,024 bits of R20), and the top's sign-off times the partition's hold arcs on
these pins.

Crossings (FIFO data, Gray pointers, handshake bits, the clock switch's
synchronizers) and asynchronous inputs (``core_clk_sel``, ``rst_core_n``,
``rst_pix<i>_n``) are bounded by a maximum delay of one ``clk_isp`` period
(888.9 ps) with clock latency ignored, and have no hold check. The FIFO's
Gray pointers cross by two-flop synchronizers, and its data words are read only
after the synchronized write pointer shows them, at least two core cycles
after they were written.

Floorplan
---------

The partition has about 3,200 um2 of cells at the planned size, so at the
starting utilization of 58% it is about 5,500 um2, 128 x 43 um. The first
synthesis sets the real figure. Camera input, window output, forwarded clock,
status and scan pins are on its outer edge; ``bank_``, ``bm_``, ``clk_core`` and
``rst_core_n`` are on its inner edge, facing the SRAM band. The partition
routes on M1 to M6 and brings its supply pins out on M6.

At the top, utilization counts the top's own cells, the 32 SRAMs (44,900 um2)
and the eight partitions (44,000 um2) over its core. At 46% the core is about
199,000 um2, which at 1.6:1 is about 564 x 352 um.

- Four partitions along the north edge (``u_port0`` to ``u_port3``, west to east) and four along the south edge (``u_port4`` to ``u_port7``, mirrored so that their outer edge faces south). Four partitions of 128 um and three channels of at most 12 um take 548 um of the 564 um edge.
- Two rows of 16 SRAMs between them (banks 0 to 3 north, 4 to 7 south), eight west and eight east of the central column. Each SRAM is 16.72 x 84 um with all pins on one 84 um edge (M4), so they are placed in mirrored pairs facing a 12 um pin channel that holds the bank mux and hold buffers.
- The central column holds ``lb_barrel``, ``lb_buffer_manager`` and ``lb_clock_root``. The barrel's request and return registers of each bank have no region of their own and are placed by timing, which must keep them near the column (see Read latency).
- The partitions' buses cross the SRAM rows on M5 to M7, since the SRAMs block M1 to M4. One third of the M7 tracks is reserved for the SoC's crossing buses over the whole top.
- The top routes signals on M1 to M7 and carries power on M8 and M9, fed from bumps that are given to sign-off as the supply sources.

Clock tree
----------

The core clock is measured from the scan mux output in the central column:
insertion at most 595 ps and skew at most 100 ps over every register of the
top and all partitions, in FULL and PARK. We plan about 200 ps inside a
partition, so the top's share to the ``clk_core`` pins is about 395 ps. The
top's tree is balanced to the partitions' registers, not their pins: each
``clk_core`` pin is given the partition's own insertion from its timing view at
each corner as pin latency (DR-11). The SRAM clock pins hang on the register
tree about 50 ps early, and that offset is reported beside the skew. Pixel
clocks stay inside their partition (insertion at most 350 ps, skew at most
80 ps).

Every register of both levels counts in the 100 ps, so no register is clocked
with the SRAMs. The one planned offset inside the window is useful skew for
cycle 4: the 1,120 return registers and return slot copies of the barrel
(``u_barrel.return_data*``, ``u_barrel.return_slot*``) are clocked 25 ps
ahead of the other registers, which gives the crossing from the return barrel
to the partitions 25 ps and takes them from cycle 3. Release 1.0 clocked them
50 ps early and the bank mux's select registers with the SRAMs, about 85 ps
early, and its flat skew came out at 134.6 ps. The window is planned with
room for the change from the estimate to extraction: the tree stage stops if
its estimated skew exceeds 85 ps at SS or FF, and every later stage of the top
reports the arrivals by register group.

The builder's leaves in the die's corners, behind long-wire buffers, came
about 90 ps after the median leaf. They get branches of their own from the
root with repeaters at most 60 um apart, and every other leaf is evened to the
80th percentile of the leaves rather than to the latest one.

Power
-----

Static IR drop is at most 3% per rail, shared as 1% in each partition and 2%
at the top, because the drops of the two levels add. The SRAMs are taken at
3.0 mW each at 1.125 GHz. The top's IR analysis loads each partition with the
power of its own sign-off run on the sustained workload, applied at its M6
supply pins; a top run without that load is not a valid figure. SLVT cells are
at most 35% of the cells at each level.

Scan
----

Flops are swapped to SDFH by our own OpenDB script and stitched by location,
each chain on one clock tree: three core chains and one pixel chain in each
partition, two chains at the top, 34 chains in all. The clock switch's flops
stay off the chains, and no chain ends on a synchronizer's first stage. SDFH
has only an inverted output, so chains invert, and the scan shift simulation
expects that.

Sizing
------

``RETURN_DEPTH`` sets five row buffers of that many 128-bit words per port.
Depth 2 gives about 94 windows per 100 cycles when the word being consumed sits
in the buffer (DR-2), so the depth is chosen from 3 to 6 after the first
synthesis, to bring the design nearest 194,000 placed instances while keeping
one window per cycle. Each step of depth adds 640 flip-flops and their read
mux to every partition. The counts below are from placement at the SS corner
with estimated wires; taps and end caps are counted apart, as sign-off counts
placed cells.

.. list-table::
   :header-rows: 1

   * - depth
     - partition placed (taps)
     - top placed (taps)
     - whole design besides taps
     - window rate
   * - 3
     - 18,505 (604)
     - 44,272 (23,497)
     - 192,312
     - 100
   * - 4
     - 20,586 (720)
     - 44,630 (24,068)
     - 209,318
     - 100

Depth 3 brings the design nearest 194,000 and still sends one window per
cycle, so ``RETURN_DEPTH`` is 3. The partition is then about 18,500 instances
rather than the plan's 22,000, and the top about 44,300 rather than 18,000;
those are the planned sizes from here on. The top's taps are many because its
core is sized at 46% utilization over the SRAMs and partitions, so most of its
rows are empty but still need a tap every 25 um.

RTL freeze
----------

The RTL was frozen at commit 7cf79ff, where ``RETURN_DEPTH`` became 3. A later
change needs a reason from a report, a review or a failing test, and is
recorded with that reason. The freeze point of the top moved to 7db8d4a with
the barrel change below, and the top's runs R12 to R15, and the ECO of R15,
describe the RTL before it. The partition's RTL changed once since 7cf79ff,
in ``lb_read_engine`` at commit c89ee6f, because the testbench's full-rate
case failed: with lines or frames back to back at one word a line in FULL,
or one to three in PARK, the reader's fixed cost between lines let the input
FIFO overrun (see Reader sequence). The request side now runs one line ahead
of the stream and releases a group after its last read. Its two tracking
arrays of the read latency are declared packed, so that synthesis keeps one
flip-flop name for each RTL bit, which sign-off's comparison with the RTL
needs.

The top's buffer manager changed with it: its line count includes the first
line of the group that the writer is filling. Before, a line counted only once
its group was full, so the reader reached a tall frame's last two lines only
after the frame's close. In PARK at 128 words a line, an 8-line frame followed
at once by one-line and two-line frames then kept the group that the third
frame needed until after that frame started, and the input FIFO overran.

Since the freeze the barrel's registers moved from the ports' side of each
barrel to the banks' side, because cycle 2 missed setup on the routed top
(R14, R15, see Read latency). The ports see no change.
``verify/barrel_retiming.py`` proves the new ``lb_barrel`` equal to the frozen
one at all its outputs, by k-induction of depth 4 and a BMC of depth 12 in
SBY, for any reset pattern after a first reset, with two exceptions after each
reset:

- the bank fields other than valid in the first cycle, which carry a request taken during the reset while valid is low.
- the return data in the first two cycles, which belong to bank accesses made before the reset ended. No partition can use them: ``rst_core_n`` resets the top and the core side of every port together for at least 30 ns, the read engine's 4-stage request record is cleared with it, and the port handshake holds the core side for several cycles after the reset ends (:doc:`interface`, Resets). The proof leaves ``bank_rdata`` free and does not model ``lb_bank``, so it also takes for granted that a bank ignores the other fields while valid is low.

It was seen to fail on a barrel whose slot copies reset to wrong values. The
base case of the induction compares the return data only at return slot 0, so
the BMC covers the other seven slots after a reset. A barrel whose return copy
for bits 64 to 95 of port 3 took its second rotate level from the wrong bank
kept the slot invariant and failed the BMC at step 5 on the return data, while
the induction on it ended undecided, which the script also counts as a failure.

Verification
------------

The self-checking testbench of ``caryatid_lb`` is written from this
specification, independently of the RTL, and tests the partitions where they
stand. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - workload
     - sustained eight-camera traffic in FULL; ``FIGURE window_rate_pct``; activity for power
   * - mode_switch
     - FULL to PARK to FULL under traffic, with a select reversal at the shortest interval (DR-8); no forwarded-clock pulse shorter than half a ``clk_isp`` period; every window once
   * - reset_core, reset_pix, reset_all
     - each reset alone in mid-traffic and across each cycle of a FIFO transfer, an access in the first cycle after each reset, resets together at their minimum length from random power-up values (DR-7), parity flags from unwritten words cleared by a camera reset and a core reset
   * - overrun
     - a full FIFO with ready held low, the flag, a lost frame end closed by the next frame start, recovery
   * - frames
     - back-to-back frames of even and odd height (DR-1); full-rate cameras at one word a line with lines and frames back to back
   * - width_change
     - new width and control between frames with short blanking and ready low at the frame end (DR-4)
   * - edges
     - line and frame edges, one-word and 128-word lines, zero border
   * - config_after_reset
     - configuration sent right after a reset, and reset values
   * - park
     - traffic in PARK with random ready; full-rate cameras with lines and frames back to back, at one to three words a line and with a tall frame ahead of short frames at 128 words
   * - stopped_clock
     - a core reset while pixel clocks stop at different points of the reset handshake and with different numbers of earlier writes; the frame in flight at the restart is dropped and the next one comes out at the reset values

Every run checks every window against a model of the stream computed from the
pixels it sent, which also catches a wrong read latency (DR-5). The Python
reference model (``model/lb_model.py``) and its tests cover the same rules at
transaction level, and the group protocol is model-checked (:doc:`model`).
Our own scripts add the scan shift simulation, a four-state simulation in which
no control output is unknown after reset, the gate-level mode-switch
simulation, flat timing across the hierarchy, and the barrel's proof against
the frozen RTL (see RTL freeze).
