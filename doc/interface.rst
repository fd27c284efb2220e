Caryatid-LB interface
=====================

Caryatid-LB takes eight RAW12 camera streams, stores their lines in one shared
SRAM array and sends each ISP pipe one 5x5 window of 12-bit pixels per core
cycle. This document gives what is seen at the ports of the top
(``caryatid_lb``) and of the port partition (``lb_port``), the registers, and
the outcome wherever two requests can meet on one resource. It is written so
that a testbench and a reference model can be built from it alone.

Conventions
-----------

- Port ``i`` (0 to 7) is served by partition ``u_port<i>``, camera ``i`` and ISP pipe ``i``.
- A camera beat is sampled on the rising edge of ``clk_pix<i>`` when ``cam<i>_valid`` is 1.
- A window is transferred on a rising edge of the core clock when ``win<i>_valid`` and ``win<i>_ready`` are both 1.
- Every reset input is active low. Every other bit is active high.
- "Core clock" is the clock selected by ``core_clk_sel``: ``clk_isp`` in mode FULL and ``clk_park`` in mode PARK.
  In mode SHIFT (``test_mode`` = 1) every register runs on ``clk_scan``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 14 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_isp``
     - in
     - 1
     -
     - ISP PLL, 1.125 GHz, core clock in FULL
   * - ``clk_park``
     - in
     - 1
     -
     - system PLL, 750 MHz, core clock in PARK
   * - ``clk_pix<i>``
     - in
     - 1
     -
     - camera ``i`` pixel clock, up to 200 MHz
   * - ``clk_scan``
     - in
     - 1
     -
     - test clock, 100 MHz, used only when ``test_mode`` = 1
   * - ``core_clk_sel``
     - in
     - 1
     - async
     - 0 selects ``clk_isp``, 1 selects ``clk_park``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset of the whole block
   * - ``rst_pix<i>_n``
     - in
     - 1
     - async
     - reset of camera ``i``'s pixel domain
   * - ``cam<i>_valid``
     - in
     - 1
     - clk_pix<i>
     - beat valid
   * - ``cam<i>_data``
     - in
     - 24
     - clk_pix<i>
     - two pixels, or a register write
   * - ``cam<i>_dtype``
     - in
     - 6
     - clk_pix<i>
     - CSI-2 data type of the beat
   * - ``cam<i>_frame_start``
     - in
     - 1
     - clk_pix<i>
     - first beat of a frame
   * - ``cam<i>_frame_end``
     - in
     - 1
     - clk_pix<i>
     - last beat of a frame
   * - ``cam<i>_line_start``
     - in
     - 1
     - clk_pix<i>
     - first beat of a line
   * - ``cam<i>_line_end``
     - in
     - 1
     - clk_pix<i>
     - last beat of a line
   * - ``win<i>_clk``
     - out
     - 1
     - core
     - the core clock, forwarded to ISP pipe ``i``
   * - ``win<i>_valid``
     - out
     - 1
     - core
     - window valid
   * - ``win<i>_data``
     - out
     - 300
     - core
     - 25 pixels of 12 bits
   * - ``win<i>_frame_start``
     - out
     - 1
     - core
     - first window of a frame
   * - ``win<i>_line_end``
     - out
     - 1
     - core
     - last window of a line
   * - ``win<i>_ready``
     - in
     - 1
     - core
     - ISP pipe ``i`` takes the window
   * - ``stat_overrun``
     - out
     - 8
     - core
     - bit ``i``: camera ``i`` lost a beat to a full input FIFO (sticky)
   * - ``stat_parity``
     - out
     - 8
     - core
     - bit ``i``: a word read for port ``i`` failed its parity check (sticky)
   * - ``stat_core_park``
     - out
     - 1
     - core
     - the core clock is ``clk_park``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 puts every register on ``clk_scan``
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 34
     - clk_scan
     - chain inputs
   * - ``scan_out``
     - out
     - 34
     - clk_scan
     - chain outputs

Partition ports
---------------

Each ``u_port<i>`` has the ports below. The top connects the ``cam_``, ``win_``
and ``rst_pix_n`` ports to the top ports of index ``i`` (through one buffer
each), ``stat_overrun`` and ``stat_parity`` to bit ``i`` of the top's status
outputs, and ``scan_in`` and ``scan_out`` to bits ``4i`` to ``4i+3`` of the top's
chain ports. The top's own two chains use bits 32 and 33.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 14 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock after the top's scan mux
   * - ``clk_pix``
     - in
     - 1
     -
     - the camera's pixel clock
   * - ``clk_scan``
     - in
     - 1
     -
     - test clock for the partition's pixel-clock scan mux
   * - ``rst_core_n``
     - in
     - 1
     - core
     - synchronous core reset, already synchronized and registered by the top
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - the camera's pixel reset, synchronized inside the partition
   * - ``cam_valid``, ``cam_data``, ``cam_dtype``, ``cam_frame_start``, ``cam_frame_end``, ``cam_line_start``, ``cam_line_end``
     - in
     - 1, 24, 6, 1, 1, 1, 1
     - clk_pix
     - camera beat, as at the top
   * - ``win_clk``
     - out
     - 1
     - core
     - forwarded core clock, taken from the partition's own core-clock tree
   * - ``win_valid``, ``win_data``, ``win_frame_start``, ``win_line_end``
     - out
     - 1, 300, 1, 1
     - core
     - window stream, as at the top
   * - ``win_ready``
     - in
     - 1
     - core
     - window taken
   * - ``bank_req``
     - out
     - 138
     - core
     - bank request, from the partition's request register
   * - ``bank_ret``
     - in
     - 128
     - core
     - read data, through the top's return barrel
   * - ``bank_slot``
     - in
     - 3
     - core
     - line slot that the next request will reach (see Bank interface)
   * - ``bm_hold``
     - out
     - 1
     - core
     - the port's core side is held in reset
   * - ``bm_open``
     - out
     - 1
     - core
     - pulse: the writer opened a frame
   * - ``bm_close``
     - out
     - 1
     - core
     - pulse: the writer closed its frame
   * - ``bm_release``
     - out
     - 1
     - core
     - pulse: the reader releases its oldest held group
   * - ``bm_wr_width``
     - out
     - 8
     - core
     - words per line of the frame being opened, with ``bm_open``
   * - ``bm_wr_ctrl``
     - out
     - 2
     - core
     - control bits of the frame being opened, with ``bm_open``
   * - ``bm_grant``
     - in
     - 1
     - core
     - the writer's next group is free
   * - ``bm_lines``
     - in
     - 4
     - core
     - lines written and held for the reader, up to its frame's end
   * - ``bm_eof``
     - in
     - 1
     - core
     - the lines counted by ``bm_lines`` end the reader's frame
   * - ``bm_rd_width``
     - in
     - 8
     - core
     - words per line of the reader's oldest held group
   * - ``bm_rd_ctrl``
     - in
     - 2
     - core
     - control bits of the reader's oldest held group
   * - ``stat_overrun``, ``stat_parity``
     - out
     - 1, 1
     - core
     - the port's sticky flags
   * - ``scan_mode``
     - in
     - 1
     - static
     - ``test_mode`` of the top, selects ``clk_scan`` at the pixel-clock root
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - clk_scan
     - three core chains (bits 0 to 2) and one pixel chain (bit 3)

Camera stream
-------------

Every beat with ``cam_valid`` = 1 carries a data type. The port acts on two:

.. list-table::
   :header-rows: 1

   * - ``cam_dtype``
     - beat
     - ``cam_data``
   * - 0x2C (RAW12)
     - image beat
     - pixel ``2k`` in [11:0], pixel ``2k+1`` in [23:12]
   * - 0x30 (user defined 1)
     - register write
     - address in [23:16], value in [15:0]

A beat of any other type is discarded. It sets no flag.

``clk_pix<i>`` may run at any frequency up to 200 MHz. It may stop between
beats and run again without a reset, and beats already sampled are kept. The
last beat sampled before a stop is written into the input FIFO on the next
rising edge, so it reaches the core side only after the clock runs again.

On image beats the flags mark the frame and the lines. ``cam_frame_start`` is
set on the first beat of a frame and implies ``cam_line_start``.
``cam_frame_end`` is set on the last beat of a frame, together with
``cam_line_end``. The flags of a register write are ignored. Beats outside a
line, image beats between a frame end and the next frame start, and image
beats before the first frame start after a reset, are discarded. A frame end
on a beat inside a line also ends the line. A line end or frame end on a beat
outside a line is discarded with the beat.

The writer of each port handles image beats in the order they arrive:

- A frame start while a frame is open first closes the open frame, as if a line end (when a line is open) and a frame end had arrived on the previous beat. The frame that was cut keeps the lines written so far.
- A line start while a line is open first ends that line in the same way.
- Ten pixels make one word. A line end with fewer than ten pixels in the last word sends that word with the missing pixels as zero.
- A line holds at most 128 words. Pixels past the 128th word are discarded.
- A frame whose ``ENABLE`` bit was 0 when it opened is discarded whole and uses no buffer.

Registers
---------

Each port has its own registers, written only by register-write beats on its
camera stream. They are not readable. A value outside the stated range leaves
the register unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 12 32

   * - address
     - name
     - fields
     - reset
     - takes effect
   * - 0x01
     - ``LINE_WORDS``
     - [15:0] words per line ``W``, 1 to 128. A line has ``P = 10 W`` pixels.
     - 128
     - at the writer's next frame start
   * - 0x02
     - ``CONTROL``
     - [0] ``ENABLE``, [1] ``BORDER_ZERO``; [15:2] ignored
     - 0x0001
     - at the writer's next frame start
   * - 0x03
     - ``CLEAR``
     - [0] clears the overrun flag, [1] clears the parity flag (write 1); [15:2] ignored
     - none
     - when the port takes the write from its input FIFO, in stream order
   * - others
     - none
     - ignored
     -
     -

Each frame keeps the ``LINE_WORDS`` and ``CONTROL`` values taken when it
opened until its last window has left, whatever is written meanwhile. Both
resets of a port return its registers to their reset values, so the camera
must send its configuration again after either reset. A register write is
accepted as soon as the port leaves reset; only image beats wait for a frame
start.

Word format
-----------

The writer stores each group of ten pixels as one 128-bit word. Pixel ``j`` of
the word (``j`` = 0 is leftmost) is in bits ``[12j+11:12j]``. Bits [127:120]
hold even parity: bit ``120+k`` is the XOR of data bits ``[15k+14:15k]``. The
read engine checks every returned word that it asked for and sets the port's
parity flag on a mismatch. The pixel data are used as read.

Window stream
-------------

The reader of port ``i`` sends the frames of camera ``i`` in the order they
were written. A frame of ``H`` lines of ``P`` pixels gives ``H x P`` windows in
raster order, centre line ``n`` from 0 to ``H-1`` and centre column ``x`` from
0 to ``P-1``. Window pixel ``(r, c)``, with row ``r`` and column ``c`` from 0
to 4, is in ``win_data[12(5r+c)+11 : 12(5r+c)]`` and is taken from image line
``n-2+r`` and column ``x-2+c``:

- With ``BORDER_ZERO`` = 0 a line or column outside the frame is replaced by the nearest one inside it (border replication at all four edges).
- With ``BORDER_ZERO`` = 1 every pixel outside the frame is 0.

``win_frame_start`` is 1 on window (0, 0) of each frame and ``win_line_end`` on
window (n, P-1) of each line. Pixels of a word that the camera did not send in
this frame (a short line) are not defined. A short line still gives ``P``
windows, so a camera that sends short lines faster than the reader sends
lines fills its input FIFO, which then overruns (Status flags).

The stream follows valid/ready rules: while ``win_valid`` is 1 and
``win_ready`` is 0, the window and its flags hold. Within a line the port
offers a window in every core cycle in which ``win_ready`` is 1, from the
line's first window to its last, also after a stall (100 windows per 100
cycles with ``win_ready`` held at 1). Between lines and frames there are gaps. A line is started only when the five lines it needs
are in the buffer, so a slow camera shows as gaps between lines, never inside
one.

With ``win_ready`` at 1 and no earlier line of the port still to be sent,
the line's first window is taken at most one period of the running
``clk_pix<i>`` and the number of core cycles in the table after the camera beat that
ends the last line it needs (that line's line end, or the frame end) is
sampled. A clock switch counts if it is under way at any time from the first
beat of the first line that the window line needs to that window. The
figures hold for every phase of the pixel clock and of the slot count, with
``clk_pix<i>`` at up to 200 MHz and synchronizers counted at their nominal
two stages.

.. list-table::
   :header-rows: 1
   :widths: 34 24 21 21

   * - lines that the window line needs
     - clock switches under way
     - ``LINE_WORDS`` = 1
     - ``LINE_WORDS`` >= 2
   * - ``P`` pixels each
     - none
     - 41
     - 44
   * - any length
     - none
     - 58
     - 61
   * - any length
     - one
     - 67
     - 70

A line whose line end comes soon after its last full word, or after its
128th word, can send its line end one turn of its line slot after that word.
The first word of a group is sent no sooner than 17 core cycles after the
line end before it. Both delays add where a short line that opens a group
follows such a line. During a switch's pause the camera's beats wait in the
input FIFO and reach the writer back to back afterwards. No figure is given
where more than one switch is under way in that time, because each further
pause can leave more beats waiting.

``win<i>_clk`` is the core clock as it reaches the window registers of port
``i``. An ISP pipe clocks its window input on it, so it sees exactly the core
edges that the port sees, including the pause of a clock switch. Each window is
therefore taken once, whatever the mode. Window data and flags change after a
rising edge of ``win<i>_clk``.

Bank interface (partition to top)
---------------------------------

``bank_req`` comes from the partition's request register:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [137]
     - valid
   * - [136]
     - write
   * - [135]
     - line end: the last request of a line
   * - [134:128]
     - word address in the line, 0 to 127
   * - [127:0]
     - write data

The slot ``s`` is a 3-bit count that the top advances every core cycle. In the
cycle in which a request passes the barrel with slot ``s``, port ``p`` owns
bank ``(p + s) mod 8``, and that bank holds line slot ``s`` of camera ``p``. A
request therefore never meets another port's request, and each port reaches
each of its eight line slots once in eight cycles. The top addresses bank word
``128 p + address``, which is SRAM ``(128 p + address) / 256`` of the bank.

``bank_slot`` names the line slot that a request will reach: a request loaded
into the partition's request register at the end of a cycle in which the
partition's own registered copy of ``bank_slot`` reads ``k`` reaches line slot
``k``. The partition registers ``bank_slot`` once on entry and uses that copy.

A read returns on ``bank_ret`` so that it is loaded into the partition's return
register exactly 4 core cycles after the request was loaded into the request
register. ``bank_ret`` has no valid bit: the partition keeps a 4-stage record of
its own requests. A write returns nothing useful. A request with valid = 1,
write = 0 and line end = 1 carries only the line-end mark, in the writer's
own line slot; its read data are
not used.

Buffer manager
--------------

Each camera's eight line slots form four groups of two: group ``g`` holds line
slots ``2g`` and ``2g+1``. The top keeps the state of each group (free or
full), the number of lines in it (1 or 2), whether it holds the last line of a
frame, and the width and control bits of that frame. It also keeps a writer
pointer and a reader pointer.

The writer puts the lines of each frame into line slots in order, starting at
an even slot. It fills one group at a time and needs that group to be free
before it writes the group's first word. A group becomes full at the line end
of its second line, or at a frame close after its first line. A frame close
with an even number of lines marks the group just filled as the frame's last.

The reader reads line ``n`` of a frame only when lines ``n-2`` to ``n+2``
(clamped to the frame) have been written: they lie in full groups, or one of
them is the first line of the group that the writer is filling. Once every read of line ``n`` has
been issued, it releases its oldest group if both lines of that group are
below ``n-1``. Once every read of the last line of a frame has been issued,
it releases every group of that frame that it still holds, so a frame of
``H`` lines gives ``ceil(H/2)`` releases in all. Two ``bm_release`` pulses
are at least two cycles apart, and the top takes each pulse as one release. A
writer that finds its next group not free stalls, and the input FIFO fills
behind it.

A release is asserted on ``bm_release`` no sooner than 2 cycles after the
partition's request register held its last read of that group, so the read
reaches the SRAM no later than the edge that loads ``bm_release``. No read of
the released group's line slots follows the release until the writer has
written the group again. A write that the release allows reaches the SRAM
no sooner than 8 edges after ``bm_release`` is loaded.

Events from the partition, as seen at the top:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - the top's action
   * - ``bm_hold`` = 1
     - every group free, both pointers 0; all other events of the port are ignored
   * - ``bm_open``
     - takes ``bm_wr_width`` and ``bm_wr_ctrl`` as the writer's frame values
   * - request with line end
     - stores the writer's frame values in the writer's group; a second line makes the group full and moves the writer pointer on
   * - ``bm_close``
     - a group with one line becomes full and ends the frame, and the writer pointer moves on; otherwise the group just filled ends the frame
   * - ``bm_release``
     - the reader's oldest group becomes free and the reader pointer moves on

Events that reach the top in one cycle are taken in the order line end, close,
open, release. The partition sends a close no earlier than the line end of the
frame's last line, the next frame's ``bm_open`` in a later cycle than that
close, and the frame's first line end in a later cycle than its open. Without
that order a one-line frame cut by the next frame start would have its line
stored with the next frame's width. The top's answers:

- ``bm_grant``: the group at the writer pointer is free.
- ``bm_lines``: the number of lines in consecutive full groups from the reader pointer, stopping after the first group that ends a frame (0 to 8). Where the count reaches the writer's group with its first line written, that line is counted too.
- ``bm_eof``: that count ends at a frame's last line.
- ``bm_rd_width``, ``bm_rd_ctrl``: the frame values of the group at the reader pointer.

The top changes these answers at most 4 core cycles after an event is loaded
into the partition's output register. The partition's writer uses them no
sooner than 8 cycles after its own last line end or close. Its reader loads
them into its entry register no sooner than 5 cycles after its own last
``bm_release`` was loaded, and uses them from then on. Neither uses them
sooner than 8 cycles after the last cycle of ``bm_hold``. A group's pointer
order and its contents are the same in the partition and at the top, because
both start from zero at every port reset and count the same events.

Status flags
------------

``stat_overrun[i]`` is set when a beat of camera ``i`` with ``cam_valid`` = 1
and a data type of 0x2C or 0x30 finds the input FIFO full. The beat is lost,
and the port then discards image beats until the next frame start, which then
closes the damaged frame. That frame keeps its lines up to the lost beat, the
last one padded with zeros to a whole word. The flag shows within 10 core
cycles of the loss, and stays set until a ``CLEAR`` write or a reset of the
port. A ``CLEAR`` clears the losses that came before it in the camera stream;
a loss after it sets the flag again, at the latest when the next beat after
the loss is taken. A beat refused while the port is in reset sets no flag.
With the input FIFO empty, a ``CLEAR`` beat clears its flags one ``clk_pix<i>``
period and at most 5 core cycles after it is sampled. While the writer stalls
it waits behind the beats ahead of it in the FIFO, so it takes longer.

``stat_parity[i]`` is set when a word read for port ``i`` fails its parity
check. It rises 2 core cycles after the failing word is loaded into the port's
return register, and is cleared like the overrun flag. Words that a short line left
unwritten hold stale or power-up data and may set it.

Resets
------

Each clock domain has its own reset, and every reset is synchronous. The top's
request data and return data registers are not reset, because a valid bit
qualifies them.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - reset
     - minimum low time
     - what it resets
   * - ``rst_core_n``
     - 30 ns, with ``clk_isp`` and ``clk_park`` running; a port whose ``clk_pix<i>`` is stopped stays held until it runs
     - the top's core logic (slot counts, the valid and line-end bits of the bank requests, buffer manager), the clock switch's request, and the core side of every port, which then runs the port handshake below
   * - ``rst_pix<i>_n``
     - 6 ``clk_pix<i>`` periods (30 ns at 200 MHz), with ``clk_pix<i>`` and the core clock running
     - the pixel side of port ``i``, which then runs the port handshake; no other port is touched

The top synchronizes ``rst_core_n`` to the core clock and sends it to every
partition as a registered synchronous reset. Each partition synchronizes its
``rst_pix_n`` to its pixel clock. While ``rst_core_n`` is low the clock switch
stops the ``clk_park`` leg within 6 ns, returns its request to ``clk_isp``
after eight ``clk_isp`` cycles of the synchronized reset, and enables the
``clk_isp`` leg once the park leg's stop has been seen. The park leg stays off
for eight ``clk_park`` cycles after the reset ends. A reset brings the switch
to a known state even from unknown power-up values, although both legs can run
together until about the third ``clk_park`` edge after the clocks start, so the
core clock is not clean before then.

How long the core clock stays low in a core reset depends on the switch:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - core reset
     - longest low time of the core clock (each stretch between pulses)
   * - falls with no switch to ``clk_park`` pending
     - 8 ns inside the reset
   * - falls after ``core_clk_sel`` changes to 1 and before ``stat_core_park`` rises (also where the change was held over from a switch to ``clk_isp``)
     - 13.5 ``clk_isp`` periods (12 ns), ending at most 13 periods (11.6 ns) after the fall
   * - falls less than 12 ns after an earlier core reset rose, with ``core_clk_sel`` at 1
     - 21.5 ``clk_isp`` periods (19.1 ns)

A reset that meets a pending switch to ``clk_park`` abandons it. The
``clk_isp`` leg may already be off, or may give its last pulses just after the
fall, and ``clk_park`` may still give up to two pulses when the reset falls
within two ``clk_park`` cycles of the park leg's start. Where the park leg has
not run, the ``clk_isp`` leg comes back only when the request is cleared,
eight ``clk_isp`` cycles into the synchronized reset, because that is the time
in which the park leg's stop is seen through both synchronizers. A second
reset soon after a first finds the park leg still held off by the first, so
the two low times add. These figures count each synchronizer at its nominal
two stages, as the clock switch section does.

Each port has a reset handshake, because its input FIFO spans two clocks:

1. A reset of either domain holds both sides of the port. The pixel side stops accepting beats; the core side (FIFO read side, config, packer, read engine, window array, skid buffer and the port's buffer manager entry through ``bm_hold``) is reset.
2. The FIFO pointers and flags are cleared only while both sides are held and each side has seen the other side held.
3. The core side leaves hold when its reset has ended, the pixel side has been seen held, and both pointers read zero. The pixel side leaves hold after it sees the core side released and the read pointer at zero.

While any logic behind a port is held, ``win<i>_valid`` is 0 and camera beats
are discarded without setting the overrun flag. The frames in flight at a
reset are lost: the windows sent before the hold are a prefix of their
expected stream, and none of them is sent after it. ``win<i>_valid`` is 0 from
seven core-clock edges after ``rst_core_n`` falls, which is at most 20 ns in
either mode, pauses of the core clock in the reset included. It is 0 from two
``clk_pix<i>`` edges and four core-clock edges after ``rst_pix<i>_n`` falls,
which is at most 16 ns with a 200 MHz pixel clock, longer only by the pause of
a clock switch under way.

The port accepts beats again at most 5 ``clk_pix<i>`` periods and 6 core-clock
periods after the later of its reset inputs rises, longer only by the pause of a
clock switch under way. With a 200 MHz pixel clock that is at most 60 ns in
either mode. From then on a register write is taken at once and image beats
wait for the next frame start. The first frame start after that may come in
the very next pixel cycle. These figures count each synchronizer at its
nominal two stages.

Clock switch
------------

``core_clk_sel`` is sampled by a two-flop synchronizer in the ``clk_isp``
domain. A change is taken as a switch request only while no switch is under
way. The running leg is disabled first, at a low phase of its own clock, and
the new leg is enabled only after the old leg's disable has been seen through
a two-flop synchronizer in the new leg's domain. A select that changes during a
switch is therefore held over: if it differs from the new leg once the switch
completes, the next switch starts then. The comparison uses the synchronized
select, so a change undone less than three ``clk_isp`` periods before the end
can still give a switch and its reverse. The core clock is low between the
legs, so no pulse is shorter than half a ``clk_isp`` period.

``stat_core_park`` is 1 once the core runs on ``clk_park`` and 0 once it runs
on ``clk_isp``. A switch ends at most 12 ns after a change of
``core_clk_sel`` that finds no switch under way (at most 7 ``clk_isp`` and 3
``clk_park`` periods, synchronizers included), and the core clock pauses for
at most 12 ns in it. When ``core_clk_sel`` is 1 at the end of a core reset,
the core clock reaches ``clk_park`` at most 20 ns after the reset's rising
edge, and pauses for at most 12 ns on the way, since the park leg stays off for
eight ``clk_park`` cycles after the reset (two synchronizer stages, eight
cycles of hold and the enable: about 16 ns at 750 MHz). Both clocks must run whenever the select can change. The core logic
keeps its state across a switch; it only sees fewer edges.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a write and a read on one line slot
     - cannot happen: the reader reads only lines whose line end has reached the top, and the writer writes only a later line
   * - two ports on one bank
     - cannot happen: in slot ``s`` port ``p`` owns bank ``(p + s) mod 8`` alone
   * - a release against a read of the released group
     - cannot happen: the last read of a group reaches the SRAM no later than the edge that loads its ``bm_release``, and a write to the group reaches it at least 8 edges later
   * - two rows of one window on one line slot (frame edges)
     - one read serves them; the returned word is written to every row that maps to that line
   * - writer and reader of one port in one slot
     - they never want the same slot, since their line slots differ; each request slot carries one or the other
   * - a register write against a frame in flight
     - ``LINE_WORDS`` and ``CONTROL`` apply from the writer's next frame start; frames already open keep their values to the last window
   * - a ``CLEAR`` write in the cycle a flag is set
     - the flag stays set
   * - a frame start while a frame is open
     - the open frame is closed first (implicit line end and frame end)
   * - a beat against a full FIFO
     - the beat is lost, the overrun flag is set, image beats are discarded until the next frame start
   * - a reset against a transfer between clocks
     - the handshake holds both sides, clears both pointers, and releases the pixel side last; a beat in flight is lost without an overrun, no stale beat is read
   * - an access in the first cycle after a reset ends
     - a camera beat is discarded until the handshake ends (at most 60 ns); ``win_ready`` is ignored while ``win_valid`` is 0
   * - a select change against a clock switch under way
     - held until the switch completes, then taken
   * - ``win_ready`` low at a line or frame end
     - the stream waits; the writer goes on until it needs a group that the reader still holds

Scan
----

In mode SHIFT ``test_mode`` is 1, ``scan_en`` is 1, and every register but
those of the clock switch shifts on ``clk_scan``. Each partition has three core
chains (``scan_in[0]`` to ``[2]``) and one pixel chain (``scan_in[3]``); the top
has two chains on bits 32 and 33. The scan flops have an inverting output, so
a chain of an odd number of flops delivers its input inverted. ``scan_out``
bits of chains are defined only while ``test_mode`` is 1.
