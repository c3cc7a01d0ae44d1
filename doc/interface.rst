Rawlinsa-ZSR interface
======================

The chip receives a detector frame's counters from the pixel front-end over a
24-lane link, keeps every counter above a threshold, and sends the hits to the
host as run-length coded frames on a 16-bit output. This document gives what is
seen at the pins: the ports, the link protocol, the configuration registers, the
output frames, the resets and the test modes. Every rule that a testbench needs
is stated here once. Sizes and their derivations are in the design plan.

Ports
-----

All signal ports go through pad cells. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``core_clk``
     - in
     - north
     - root
     - Core clock, 137 MHz (7.299 ns)
   * - ``test_clk``
     - in
     - north
     - root
     - Test clock, 100 MHz in capture, 25 MHz per group in shift
   * - ``rst_n``
     - in
     - north
     - async
     - Chip reset, active low
   * - ``test_mode``
     - in
     - north
     - static
     - Selects ``test_clk`` for every register and makes the scan pins live
   * - ``scan_en``
     - in
     - north
     - ``test_clk``
     - Shift enable while ``test_mode`` is high
   * - ``link_clk``
     - in
     - west
     - root
     - Forwarded link clock, 100 MHz, asynchronous to ``core_clk``
   * - ``link_frame``
     - in
     - west
     - ``link_clk``
     - Training marker, then burst start
   * - ``link_data[15:0]``
     - in
     - west
     - ``link_clk``
     - Lanes 0 to 15; scan inputs in test modes
   * - ``link_data[23:16]``
     - in
     - south
     - ``link_clk``
     - Lanes 16 to 23
   * - ``link_hold``
     - out
     - south
     - async
     - Asks the front-end to start no new data burst
   * - ``out_clk``
     - out
     - east
     - root
     - Forwarded output clock, ``core_clk`` divided by two
   * - ``out_valid``
     - out
     - east
     - ``out_clk``
     - A word is on ``out_data``
   * - ``out_data[15:0]``
     - out
     - east
     - ``out_clk``
     - Output word; scan outputs in test modes
   * - ``host_ready``
     - in
     - east
     - async
     - The host can take words

Link protocol
-------------

Each lane carries one bit per ``link_clk`` cycle, sampled on the rising edge.
In a cycle, lane ``i`` is bit ``i`` of a 24-bit link word. A data word holds two
12-bit counters: the lower address in bits [11:0] and the next one in bits
[23:12].

Training
~~~~~~~~

After any reset of the link domain the receiver is untrained and ignores every
cycle but a training marker. The front-end sends at least four cycles of zero on
every lane with ``link_frame`` low, then one cycle with ``link_frame`` high and
every lane high, then at least four cycles of zero with ``link_frame`` low. On
the board a lane may arrive 0 to 3 cycles later than ``link_frame``. The
receiver finds each lane's single one within the four cycles that start with
the marker and delays every lane and ``link_frame`` so that all arrive together,
3 cycles after the marker. Training succeeds only if every lane shows exactly
one one in that window. Otherwise the receiver stays untrained and waits for
the next marker.

Once trained, the receiver keeps its delays until the next link-domain reset.
A training marker sent later is read as a burst header of type 15, which is
ignored.

Bursts
~~~~~~

After training, every transfer is a burst. ``link_frame`` is high on the first
word of a burst, the header, and low on its other words. Cycles outside a burst
are idle and their lane values are ignored. ``link_frame`` during a burst's
data words is ignored.

.. list-table:: Burst header
   :header-rows: 1

   * - Bits
     - Field
   * - [23:20]
     - Type: 1 frame start, 2 data, 3 configuration. Other types are ignored
       and carry no data words
   * - [19:16]
     - Configuration: register address. Frame-start and data bursts: zero
   * - [15:0]
     - Configuration: register value
   * - [5:0]
     - Frame-start and data bursts: number of data words minus one (1 to 64
       words)

A frame-start or data burst is followed by its data words on consecutive
cycles. A configuration burst is the header alone. A frame-start burst begins
a new detector frame. A data burst continues the current one.

A frame is ``FRAME_PAGES`` pages of 4,096 counters, sent in address order. The
counters of a page have addresses 0 to 4,095. Counter ``n`` of the frame belongs
to page ``n / 4096`` at address ``n % 4096``. Data words that arrive after the
last page of a frame, before the next frame start, are dropped.

Flow control
~~~~~~~~~~~~

``link_hold`` rises when the room left in the input pages falls below 256
counters and falls when the room is 256 counters or more. Room is the number of
counters that the chip can still store without waiting for a page to be
scanned. It is also high while either clock domain is in reset, and falls at
the fourth or fifth rising edge of ``core_clk`` after ``rst_n`` rises.

The front-end must start no frame-start or data burst once it has seen
``link_hold`` high, and it may take up to 8 ``link_clk`` cycles from the pin to
see it. A burst in progress is completed. After ``link_hold`` rises at the pin,
the chip therefore takes up to 72 more data words (144 counters), which the
256-counter room covers together with the words inside the receiver and the
link FIFO. Configuration bursts are not held back.

A page whose first counter arrives while no input page is free is dropped
whole, and the ``OVERRUN`` flag is set in the first frame sent for a later
page in link order. The page still counts for its page index, so the pages
after it keep their addresses. This happens only when the front-end ignores
``link_hold``.

Configuration registers
-----------------------

Configuration bursts write the register bank in link order with data and
configuration words. Registers cannot be read back. Their values appear in the
output frame header where they matter. Writes to unlisted addresses are
ignored. Bits outside a register's fields are ignored. Only ``rst_n`` resets
the bank.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Bits
     - Reset
     - Takes effect
   * - 0
     - ``THRESHOLD``
     - [11:0]. A counter is a hit when its value is at or above the
       threshold
     - 1
     - From the next page opened
   * - 1
     - ``FRAME_PAGES``
     - [7:0]. Pages per frame, 1 to 255, and 0 for 256
     - 1
     - From the next frame start
   * - 2
     - ``OUTPUT_OPTIONS``
     - [0] ``SEND_EMPTY``: send a frame for a page without hits. [1]
       ``LONG_FORM``: code every entry in the two-word form
     - 1
     - From the next page opened
   * - 3
     - ``SOFT_RESET``
     - [0] ``LINK_RESET``, [1] ``CORE_RESET``. Write one to start a reset.
       [2] ``FRAME_RESTART`` (revision 1 on). Write one to number the next frame
       start 0. The bits clear themselves
     - 0
     - At once, and ``FRAME_RESTART`` at the next frame start

A page opens when its first counter leaves the link FIFO. Settings are copied
into the page's record at that moment, after every configuration word that
came before the counter on the link. The link order alone therefore decides
which page a setting applies to, whatever the host does with ``host_ready``.
``FRAME_PAGES`` is copied at each frame start.

Frame restart
~~~~~~~~~~~~~

A host uses ``FRAME_RESTART`` to line the chip's frame numbers up with the
detector's without a reset. Written one, it makes the next detector frame that
starts after the write in link order frame number 0, and numbering goes on from
there (1, 2, and so on). Nothing is reset, no data is dropped, and the frame
and pages already on the link keep their numbers. The restart stays pending in
the page writer until that frame start and then clears. Writing zero to the bit
does not cancel a pending restart.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Written twice or more before a frame start
     - One restart. The next frame start is numbered 0
   * - Written in the same configuration word as ``LINK_RESET``
     - The restart stays pending through the link reset. The first frame
       start after it is numbered 0
   * - Written in the same word as ``CORE_RESET``
     - The core reset clears the pending restart together with the frame
       number. The first frame start after the reset is numbered 0, as after
       any core reset
   * - Written during a frame
     - The frame goes on with its number, and so do the rest of its pages.
       The next frame start is numbered 0
   * - Written between the two output frames of a page with ``CONT``
     - Both frames carry the page's frame number. Only a later frame start on
       the link is numbered 0
   * - Frame start right behind the configuration burst
     - That frame start is numbered 0, since it follows the write on the link

A frame start counts whether or not its first page finds a free input page, so
a restarted frame whose first page is dropped for an overrun still takes
number 0. In test modes the bit is a plain register write, as the threshold is.
Revision 0 chips ignore the bit, and every frame start adds one.

Output frames
-------------

The chip sends one frame for each input page, or two for a page whose first
4,080 counters hold more than 2,032 hits. Frames follow the order of the pages
on the link. The second frame is needed because the scanner reads a word only
while the output page has room for all hits it may hold. Once fewer than 16
entries of room are left and words of the page are still to be read, the first
frame is closed with ``CONT`` and the rest of the page follows in the second.

.. list-table:: Frame words
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - [15:8] frame number, [7:0] page index within the frame
   * - 1
     - [15] ``CONT``, [14] ``LAST``, [13] ``OVERRUN``, [12] ``LONG_FORM``,
       [11:0] number of entries (0 to 2,048)
   * - 2
     - [15:12] the chip's revision, [11:0] the page's threshold
   * - 3
     - Scan cycles: the core cycles from the first to the last read of the
       words whose entries this frame carries, both counted
   * - 4 to N
     - Entries, one or two words each
   * - N+1
     - CRC-16 of words 0 to N

The frame number counts frame starts since the last reset of the core data
path or the last frame restart, from 0, and wraps at 256. The revision is 0 for
the first base, 1 after its metal change, which adds ``FRAME_RESTART``, and 2
for the base of release 1.6, which keeps that function and changes only its
clocking for power. Hosts read it from the first frame to tell them apart. ``CONT`` says that the page continues in the
next frame. ``LAST`` is set on the final frame of the last page of a detector
frame. ``OVERRUN`` says that a page was dropped for an overrun (section Flow
control) since the previous frame.

Entries come in address order. Each holds the counter's address as a run
length ``r`` and its value ``c``. ``r`` is the number of counters skipped since
the previous entry of the same frame, so the first entry of a frame has
``r`` equal to its address. The short form is one word ``{0, r[2:0], c[11:0]}``
and is used for ``r`` up to 7 unless ``LONG_FORM`` is set. The long form is two
words, ``{1, 000, r[11:0]}`` then ``{0000, c[11:0]}``.

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no
reflection and no final inversion, over the frame's words from word 0, most
significant bit first. The nine bytes of "123456789" give 0x29B1.

An empty page gives a frame with no entries when ``SEND_EMPTY`` is set, and no
frame otherwise. The frame that follows a ``CONT`` frame is always sent, even
when it holds no entries.

The scan cycles word lets the host watch the chip's dead time. A page scanned
without interruption reports 4,096 / ``SCAN_WIDTH`` cycles. A group split for
having more than eight hits adds two, unless it is the page's last word, and a
pause for room in the output page adds the length of the pause.

Output timing
~~~~~~~~~~~~~

``out_clk`` runs at half the core clock whenever the core clock runs, from the
third or fourth rising edge of ``core_clk`` after ``rst_n`` rises.
``out_valid`` and ``out_data`` change only after a rising edge of ``out_clk``
and the host samples them on the next rising edge. A word is transferred at
every rising edge at which the host samples ``out_valid`` high. The soft resets
keep to this rule, so a word stays on the pins for its whole ``out_clk``
period. Only the assertion of ``rst_n`` clears ``out_valid`` and ``out_data``
at once.

The host lowers ``host_ready`` when it can take no more words. ``host_ready``
is synchronized to the core clock. After it falls at the pin, at most 4 more
words are sent, counted from the first rising edge of ``out_clk`` after the
fall. When it rises again, sending resumes within 8 ``out_clk`` cycles, in a
paused frame or with the next closed output page. Words are never lost or
repeated by these stalls.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` low
     - 100 ns, with ``core_clk`` and ``link_clk`` running
     - Everything
     - Nothing
   * - ``LINK_RESET``
     - 16 core cycles and until the link domain has acknowledged it; the
       bank stretches the write to this length
     - Receiver training and state, both link FIFO pointers
     - Register bank, pages, output path
   * - ``CORE_RESET``
     - 16 core cycles; the bank stretches the write to this length
     - Pages, scanner, compactor, coder, output, both link FIFO pointers,
       frame number
     - Register bank, receiver training

``rst_n`` asserts asynchronously and is released to each clock domain through
its own synchronizer, so a domain leaves reset two to three of its cycles after
``rst_n`` rises. A reset of either domain empties the link FIFO on both sides,
and neither side leaves reset before both have entered it.

While a domain is in reset, none of its inputs is accepted: lanes are ignored,
``link_hold`` is high, ``out_valid`` is low and ``host_ready`` is ignored. In a
core reset, ``out_valid`` and ``out_data`` fall to 0 at the first rising edge
of ``out_clk`` after the core domain enters reset, which is one or two core
cycles after the register bank takes the write to ``SOFT_RESET``, and stay 0
until the reset ends. A frame cut off by a core reset is not completed, and
the first valid word after the reset is word 0 of a new frame. A link reset
alone leaves the output path running: pages already filled are scanned and
sent.

After any reset the page writer drops data words until the next frame start.
At a frame start the page writer always discards a partly filled page, starts
again at address 0 in the same input page, and copies the settings again. The
host therefore receives the pages of an interrupted frame that were complete
before the reset and nothing of its partial page. The same holds for a frame
start that comes early, before the previous frame was complete.

Contention
----------

Where two requests meet on one register, page or port, the outcome is fixed
as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A configuration burst arrives while pages are filling, full, being
       scanned or being sent
     - The register changes at once. Every page already opened keeps the
       settings in its record. The first page opened after the burst uses
       the new value
   * - A threshold change comes right after a page's last counter, and the
       next page waits for a free input page behind a host stall
     - The next page uses the new threshold, because its settings are copied
       at its first counter, after the burst
   * - Both input pages are full or being scanned
     - ``link_hold`` is high. A page whose first counter arrives anyway is
       dropped whole and ``OVERRUN`` is set
   * - The open output page runs out of room while the other is still being
       sent
     - The scanner stops reading until the coder releases a page. No entry
       already read waits in the pipeline
   * - ``host_ready`` falls inside a frame
     - At most 4 more words leave, then the frame pauses and continues with
       the next word when ``host_ready`` rises. No word is lost or repeated
   * - ``LINK_RESET`` while a burst arrives
     - The rest of the burst is lost. The partly filled page is discarded at
       the next frame start, and pages already full are scanned and sent
   * - ``CORE_RESET`` while frames are in the pages or on the output
     - Everything in the pages and the frame on the output are discarded. The
       next valid word is word 0 of a frame with frame number 0
   * - Both soft reset bits in one write
     - Both domains reset, each for its own length
   * - A soft reset write while the same reset runs
     - The minimum length starts again
   * - Any reset in the cycle a word crosses the link FIFO
     - The word is lost on both sides, since both pointers clear. The page
       writer then drops words until a frame start, so no page holds part of
       the interrupted transfer

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - func
     - 0
     - 0
     - Normal operation
   * - capture
     - 1
     - 0
     - Every register is clocked by ``test_clk``
   * - shift
     - 1
     - 1
     - Scan groups shift in turn

In both test modes every register takes ``test_clk``, the reset synchronizers
are bypassed so that ``rst_n`` resets directly, soft resets have no effect, and
``out_data[15:0]`` shows the scan outputs. The SRAMs make no access in shift.
In capture the function runs on ``test_clk``, with ``out_valid`` and
``link_hold`` as in func.

The scan flops form four groups of four chains. Chain ``c`` of group ``g``
takes its input from ``link_data[4g+c]`` and drives ``out_data[4g+c]``. In
shift, a two-bit phase counter on ``test_clk`` selects one group for each
rising edge, so group 0 shifts on the first edge after ``scan_en`` rises, group
1 on the next, and so on, and each group shifts at a quarter of the test clock
rate. The phase counter is cleared by ``rst_n``. The order and length of every
chain are given by the scan description that the layout flow writes.
