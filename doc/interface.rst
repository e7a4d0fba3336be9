.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers, records and resets
.. ----------------------------------------------------------------------------

=========================================
Window Coaddition Engine: Interface
=========================================

1 Overview
==========

The window coaddition engine takes a sensor stream of two 12-bit pixels per
beat on core_clk, adds 16 x 16 pixel windows around up to N_STARS tracked
stars into per-pixel sums, and sends one 64-bit centroid record per star slot
and coaddition period on an AXI4-Stream port. It is built in two levels, wce
with N_STARS = 12 and wce_s16 with N_STARS = 16, which have the same ports
and registers (section 2.5). Software reaches the registers and
the star catalog through a 32-bit AXI4-Lite slave on lite_clk. This document
gives everything seen at the ports and registers. The function behind them is
specified in the Window Coaddition Engine Specification.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the next table. Every output is driven directly from
a register.

==================  =====  ======  ==========  =====================================================
Port                Dir    Width   Clock       Function
==================  =====  ======  ==========  =====================================================
core_clk            in     1                   Core clock, 103 MHz
core_rst_n          in     1       async       Core reset, active low
lite_clk            in     1                   Register clock, core_clk divided by 2 outside the block
lite_rst_n          in     1       async       Register reset, active low
pix_valid           in     1       core_clk    Beat valid
pix_data            in     24      core_clk    Even-column pixel in [11:0], odd-column pixel in [23:12]
pix_sof             in     1       core_clk    First beat of a frame
pix_eol             in     1       core_clk    Last beat of a line
cen_tvalid          out    1       core_clk    Record valid
cen_tready          in     1       core_clk    Receiver ready
cen_tdata           out    64      core_clk    Centroid record (section 4)
cen_tlast           out    1       core_clk    Last record of a period
lite_awaddr         in     12      lite_clk    Write address (byte address)
lite_awvalid        in     1       lite_clk    Write address valid
lite_awready        out    1       lite_clk    Write address accepted
lite_wdata          in     32      lite_clk    Write data
lite_wstrb          in     4       lite_clk    Write byte strobes
lite_wvalid         in     1       lite_clk    Write data valid
lite_wready         out    1       lite_clk    Write data accepted
lite_bresp          out    2       lite_clk    Write response (OKAY 0, SLVERR 2)
lite_bvalid         out    1       lite_clk    Write response valid
lite_bready         in     1       lite_clk    Write response accepted
lite_araddr         in     12      lite_clk    Read address (byte address)
lite_arvalid        in     1       lite_clk    Read address valid
lite_arready        out    1       lite_clk    Read address accepted
lite_rdata          out    32      lite_clk    Read data
lite_rresp          out    2       lite_clk    Read response (OKAY 0, SLVERR 2)
lite_rvalid         out    1       lite_clk    Read data valid
lite_rready         in     1       lite_clk    Read data accepted
lite_irq            out    1       lite_clk    Interrupt, active high level
test_mode           in     1       static      Test mode, 0 in functional operation
scan_en             in     1       core_clk    Scan shift enable, 0 in functional operation
scan_in             in     8       core_clk    Scan chain inputs
scan_out            out    8       core_clk    Scan chain outputs
==================  =====  ======  ==========  =====================================================

2.2 Sensor stream
-----------------

A beat is taken in every cycle in which pix_valid is high. The block never
stalls the stream and has no ready signal. A line has exactly 1024 beats
(2048 pixels) and ends with pix_eol on its last beat. A frame has FRAME_LINES
lines, begins with pix_sof on the first beat of line 0, and ends with the
pix_eol of line FRAME_LINES - 1. Horizontal blanking may be zero cycles. At
least 4 cycles without a beat must separate the last beat of a frame from the
first beat of the next (section 4.6 of the specification derives this figure).

The stream is parsed while CTRL.ENABLE and READY are 1. When parsing
starts because ENABLE or READY rises, also after memory BIST and after a
core reset, beats are ignored up to the next pix_sof without a stream error.
The stream errors below are detected. Each sets STATUS.STREAM_ERR and the
stream-error flag of the current coaddition period, so that every record of
that period is invalid. An error that comes after the last frame of a
period has ended, whether between frames or in a frame dropped while the
swap is pending (specification section 5.3), flags the next period instead.

==========================================  ==================================================
Error                                       Outcome
==========================================  ==================================================
pix_sof on a beat that is not the first     The frame in progress is abandoned. The beat
beat of the expected frame                  starts a new frame at line 0.
pix_eol on a beat other than beat 1023      The line ends there and the line count advances.
                                            On the last line of a frame the frame is
                                            abandoned.
A beat 1024 or later of a line              The beat is ignored, but its pix_eol ends the
                                            line and its pix_sof abandons the frame and
                                            starts a new one, as in the rows above.
A beat between frames without pix_sof       The beat is ignored.
==========================================  ==================================================

An abandoned frame is not counted, neither in its period nor in DROPPED.
Its window table is not handed over, and it sets neither TABLE_LATE nor
OVERRUN. It leaves in the sums whatever it had added, and its period is
flagged, so no record of it can be taken as valid.

2.3 Centroid records
--------------------

The record port is an AXI4-Stream master. A record is held on cen_tdata with
cen_tvalid high until a cycle in which cen_tready is high. cen_tvalid never
depends on cen_tready in the same cycle. The block has N_STARS slots,
numbered 0 to N_STARS - 1, which is 12 in wce and 16 in wce_s16 (section
2.5). Every coaddition period sends N_STARS records, one per slot in slot
order, and cen_tlast is high only on the record of slot N_STARS - 1.
cen_tready low holds the readout of the idle sum set (specification
section 5.3).

2.4 Register port
-----------------

The AXI4-Lite slave handles one transaction at a time. A write is accepted
when both lite_awvalid and lite_wvalid are high and no response is waiting.
lite_awready and lite_wready are then high together for one cycle. A read is
accepted when lite_arvalid is high, no write is being accepted in that cycle
and no response is waiting. If a read and a write are both valid in the same
cycle, the write is taken first. Responses are held until taken.
lite_wstrb applies per byte to every read-write register. A write to CMD
acts only if lite_wstrb[0] is set, and a write to STATUS clears sticky bits
only if lite_wstrb[1] is set. A write to a read-only address or an address
with no register is ignored with an OKAY response. Reads of such addresses
return zero, and bits that a register does not define read as zero. Address
bits [1:0] are ignored, so a read or write at 0x001 to 0x003 acts on the
register at 0x000, and so on for every word.

2.5 Levels
----------

The two levels differ only in N_STARS. Their ports, widths, timing and
register map are the same, and so is every pin of the block. The next
table gives what the slot count changes at the ports.

=============================  ==========  ==========
Item                           wce         wce_s16
=============================  ==========  ==========
N_STARS                        12          16
Records a period               12          16
SLOT field of a record         0 to 11     0 to 15
Slot of the record with TLAST  11          15
CONFIG.SLOTS                   12          16
CONFIG read value              0x0200100C  0x02001010
ID read value                  0x57434505  0x57434505
=============================  ==========  ==========

The SLOT field is four bits wide in both levels. ID is the same in both,
so a driver tells the levels apart by CONFIG.SLOTS (section 3.1).

3 Registers
===========

3.1 Register map
----------------

The registers are listed below at their byte offsets. Access RW is read-write,
RO read-only, W1C write one to clear, WO write-only (reads return zero).

=======  ============  ======  ============  =================================================
Offset   Name          Access  Reset         Content
=======  ============  ======  ============  =================================================
0x000    ID            RO      0x57434505    Block identifier and revision
0x004    CTRL          RW      0x00000000    [0] ENABLE: accept frames
0x008    CMD           WO      0             [0] COMMIT attitude, [1] MBIST_START, [2] CAT_LOADED
0x00C    STATUS        RO/W1C  see 3.2       Status and sticky events
0x010    IRQ_EN        RW      0x00000000    [13:8] interrupt enables, bit for bit over STATUS[13:8]
0x014    FRAME_LINES   RW      2048          [11:0] lines per frame, 32 to 2048
0x018    COADD_FRAMES  RW      1             [7:0] frames per coaddition period, 1 to 255
0x01C    CAT_COUNT     RW      0             [9:0] catalog entries scanned, 0 to 512
0x020    THRESHOLD     RW      0             [31:0] zeroth-moment threshold, unsigned
0x024    FOCAL         RW      2048          [11:0] focal length in pixels
0x028    CENTER_X      RW      0x4000        [15:0] optical centre x, unsigned, 4 fraction bits
0x02C    CENTER_Y      RW      0x4000        [15:0] optical centre y, unsigned, 4 fraction bits
0x030    MISS_LIMIT    RW      4             [3:0] invalid records before a slot is released, 0 never
0x034    MBIST_FAIL    RO      0             [10:0] fail flag per macro (section 3.4)
0x038    PERIODS       RO      0             [31:0] coaddition periods completed
0x03C    DROPPED       RO      0             [15:0] frames dropped by overrun
0x040    ATT0..ATT8    RW      see text      Attitude matrix, row major, 0x040 to 0x060
0x070    BEATS         RO      0             [21:0] beats taken in the last frame that ended normally
0x074    CONFIG        RO      see text      [4:0] SLOTS, [15:8] WINDOW, [25:16] CAT_ENTRIES
0x080    CAT_ADDR      RW      0             [8:0] catalog entry address
0x084    CAT_DATA_LO   RW      0             Catalog entry bits [31:0]
0x088    CAT_DATA_HI   RW      0             Catalog entry bits [63:32]; a write commits
=======  ============  ======  ============  =================================================

ID holds the block identifier 0x574345 ("WCE" in ASCII) in bits [31:8] and
the functional revision in bits [7:0]. From release 2.1 the revision
changes with every release that software can tell from the one before it at
the ports or registers. Releases 1.0 to 2.0 were built before that rule and
all return revision 0x01. Releases and revisions are listed below.

========  ==========  ==========  ==========================================================
Revision  ID          Releases    Behaviour at the ports and registers
========  ==========  ==========  ==========================================================
0x01      0x57434501  1.0         A record whose sums are read after MBIST_START leaves as a
                                  measurement
0x01      0x57434501  1.1, 2.0    Such a record leaves as a cut record and sets
                                  STATUS.BIST_CUT (section 3.4), otherwise as release 1.0
0x02      0x57434502  2.1         As releases 1.1 and 2.0, apart from the ID read data
0x03      0x57434503  3.0 to 3.3  As release 2.1 in both wce and wce_s16, apart from the ID
                                  read data and the read data of CONFIG. wce_s16 also sends
                                  16 records a period, with slot numbers 12 to 15
0x04      0x57434504  3.4         As release 3.0 in both wce and wce_s16, apart from the ID
                                  read data and these changes: no event is lost (section
                                  3.2), a core reset late in a catalog read leaves it OKAY
                                  with the entry's bits (section 3.5), writes right after a
                                  lite reset are stored (section 5.3), a CMD write during a
                                  core reset is refused with SLVERR (section 3.3), and a
                                  period that waits for its swap at MBIST_START sends cut
                                  records (section 3.4)
0x05      0x57434505  3.5         As release 3.4 in both wce and wce_s16, apart from the ID
                                  read data and this change: a stream error on the pix_sof
                                  beat that begins a period sets that period's stream-error
                                  flag (section 2.2)
========  ==========  ==========  ==========================================================

A driver that must know whether cut records can arrive takes revision 0x02
or later as yes and 0x01 as unknown.

CONFIG gives the build figures of the level in the fields below. It reads
0x0200100C in wce and 0x02001010 in wce_s16. Before revision 0x03 the
address holds no register and reads zero.

=======  ===========  ===  =======  ============================================
Bits     Field        wce  wce_s16  Content
=======  ===========  ===  =======  ============================================
4:0      SLOTS        12   16       Star slots (N_STARS), records a period
15:8     WINDOW       16   16       Output window side in pixels
25:16    CAT_ENTRIES  512  512      Catalog capacity in entries
=======  ===========  ===  =======  ============================================

ATT0 to ATT8 hold the coefficients a00, a01, a02, a10, ... a22 in signed
Q1.17 in bits [17:0]. Reads return the value sign-extended to 32 bits. They
reset to the nearest representable identity matrix, 0x1FFFF (1 - 2^-17) on the
diagonal and zero elsewhere.

Registers FRAME_LINES, COADD_FRAMES, CAT_COUNT, THRESHOLD, FOCAL, CENTER_X,
CENTER_Y, MISS_LIMIT and CTRL are read by the core continuously. Software must
change them only while CTRL.ENABLE is 0 and no scan is running, except
THRESHOLD and MISS_LIMIT, which may change at any time, and CTRL.ENABLE,
which may be cleared at any time. A value outside the stated range is stored
as written and gives no defined behaviour.

3.2 STATUS
----------

The STATUS register holds live state in bits [7:0] and sticky events in bits
[15:8]. A sticky bit is set by its event and cleared by writing 1. Every
event sets its bit, even one in the cycle of its clear. lite_irq is high
while any sticky bit in [13:8] is set whose IRQ_EN bit is set. BIST_CUT
has no interrupt enable, because MBIST_DONE always follows it.

====  ===============  ======  =================================================================
Bit   Name             Access  Meaning
====  ===============  ======  =================================================================
0     READY            RO      The sum clear after reset or memory BIST is done
1     SCAN_BUSY        RO      A catalog scan is running
2     CAT_VALID        RO      The catalog is valid (set by CMD.CAT_LOADED)
3     MBIST_BUSY       RO      Memory BIST is running
4     MBIST_PASS       RO      The last memory BIST ended with no fail flag
5     CORE_RESET       RO      The core is in reset
6     SWAP_PENDING     RO      A period has ended and waits for the idle set (overrun)
8     PERIOD_DONE      W1C     All records of a period were sent
9     TABLE_LATE       W1C     A frame end found no new window table (specification 3.4)
10    OVERRUN          W1C     Frames were dropped because the idle set was not clear
11    STREAM_ERR       W1C     A stream error was detected (section 2.2)
12    MBIST_DONE       W1C     Memory BIST finished
13    COMMIT_LOST      W1C     A commit arrived while a scan was running, or with the catalog invalid
14    BIST_CUT         W1C     A record was cut by memory BIST (section 3.4)
====  ===============  ======  =================================================================

CORE_RESET reads 1 from the second rising edge of lite_clk after core_rst_n
falls until the fourth after core_rst_n is released. MBIST_PASS reads 0
while memory BIST runs, and from a core reset until a memory BIST ends with
no fail flag.

3.3 Commands
------------

Writing 1 to a CMD bit issues that command once. Writing 0 has no effect.
Bits may be combined in one write and act in the order CAT_LOADED, MBIST_START,
COMMIT. A write to CMD while STATUS.CORE_RESET reads 1 is answered with SLVERR
and has no effect. A command answered with OKAY takes effect unless a core
reset arrives before it has done so, because a core reset ends whatever the
core was doing.

* COMMIT copies ATT0 to ATT8 into the core and starts a catalog scan for the
  next frame. It is ignored, setting COMMIT_LOST, while a scan runs, while the
  catalog is invalid, while memory BIST runs, or before READY.
* MBIST_START starts memory BIST (section 3.4) unless it is already running.
  Functional operation stops until it ends.
* CAT_LOADED marks the catalog valid. It is ignored while memory BIST runs.

3.4 Memory BIST
---------------

Memory BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0) with solid data on all eleven macros at once, through their BIST ports.
A macro's fail flag is set if any read differs from the expected word. The
flags are numbered as follows: bit 0 catalog, bits 1 and 2 line buffers (even,
odd), bits 3 to 10 sum macros in the order s0_g0_even, s0_g0_odd, s0_g1_even,
s0_g1_odd, s1_g0_even, s1_g0_odd, s1_g1_even, s1_g1_odd. The test takes
10 x 1024 x 2 cycles plus at most 40, bound by the sum macros. At its end the
catalog is invalid, the accumulator clears all sum macros (1024 cycles), and
READY rises again. Frames that arrive meanwhile are ignored.

MBIST_START stops a running catalog scan, and SCAN_BUSY falls. A window
table that was completed and waits for its frame end is kept, and it is
taken at the first frame end after the BIST. A period that is still taking
frames starts again, on cleared sums, with the first frame after READY
rises.

A readout that is in progress when memory BIST starts, or that begins while
it runs, still sends all N_STARS records of its period with TLAST on the last
one, in slot order, as section 2.3 requires. The sum macros belong to the BIST
from the core clock cycle in which MBIST_START takes effect, and the
accumulator clears them after it. A slot is cut if the read data of all its sums
has not returned to the centroid unit by that cycle, and so is every later
slot of the same readout. A period that has ended and waits for its swap
(STATUS.SWAP_PENDING 1) when MBIST_START takes effect loses its sums to the
BIST as well. Its readout follows after the BIST, and every record of it is
cut. A cut record has VALID, EDGE, OVERLAP, STREAM, LOW, OUTSIDE and EMPTY
at 0, which no other record has, so each cut record can be told from the
stream alone. Its PERIOD, SLOT, INDEX and DROPPED fields are those of the
period; CX, CY and MZERO hold no measurement, and INDEX is 0 for a slot that
held no star. Each cut record sets STATUS.BIST_CUT.

Records whose sums were read before MBIST_START took effect are sent as
measured. A record that has already left, or that is waiting on cen_* when
the BIST starts, is never cut. A cut record does not move its star's window
offset. A readout with a cut record counts no miss for any slot (MISS_LIMIT,
section 3.1), since it measured nothing; its VALID records still steer their
windows and clear their miss counts, and a slot whose count already reaches
MISS_LIMIT is still released. A readout that ends
before MBIST_START takes effect is not changed at all.

3.5 Catalog access
------------------

A catalog entry is 64 bits: a signed Q1.17 unit vector component vx in
[17:0], vy in [35:18], vz in [53:36], and the magnitude class in [63:54]
(lower is brighter).

To write entry n, software writes CAT_ADDR = n, then CAT_DATA_LO, then
CAT_DATA_HI. The write of CAT_DATA_HI commits the whole 64-bit entry to the
catalog macro. Its write response is sent after the core has written the
macro, at most 8 lite_clk cycles later. CAT_ADDR then increments by one.
Partial strobes on CAT_DATA_HI still commit the whole entry, built from the
bytes held in CAT_DATA_LO and CAT_DATA_HI after the strobed bytes are
merged.

To read entry n, software writes CAT_ADDR = n and reads CAT_DATA_LO. That read
fetches the entry from the macro, returns bits [31:0] and loads bits [63:32]
into CAT_DATA_HI. Its read response is sent after the fetch, at most 8
lite_clk cycles later. A read of CAT_DATA_HI returns the held word and
increments CAT_ADDR. Because every read of CAT_DATA_LO fetches from the macro,
the value written to CAT_DATA_LO cannot be read back.

A catalog access takes priority over the predictor's reads, which wait one
cycle. The catalog may be written during a scan. An entry written during a
scan is seen by that scan only if its address has not been read yet, so the
order of the two is free and software must not rely on it.

While STATUS.CORE_RESET reads 1 or memory BIST runs, a write of CAT_DATA_HI
or a read of CAT_DATA_LO is answered with SLVERR, does not touch the macro
and leaves CAT_ADDR unchanged. A core reset that arrives while such an access
is pending ends it with SLVERR, and the entry then holds either its old or
its new value. This holds only for a core reset that arrives before the
sixth rising edge of core_clk after the access's address handshake. A core
reset that arrives after that edge leaves the access OKAY, a write having
written the entry and a read returning the entry's bits.

4 Centroid Record
=================

Each record is 64 bits, laid out as follows.

=======  ===========  ===================================================================
Bits     Field        Content
=======  ===========  ===================================================================
7:0      CX           Centroid column in the window, unsigned, 4 fraction bits
15:8     CY           Centroid row in the window, unsigned, 4 fraction bits
16       VALID        The record may steer the next windows
17       EDGE         The star had no window in at least one frame of the period
18       OVERLAP      At least one output pixel of the window was left out in a frame
19       STREAM       The period had a stream error
20       LOW          Background-removed zeroth moment at or below THRESHOLD
21       OUTSIDE      Centroid outside the window
22       EMPTY        The slot held no star in the period
23       DROPPED      Frames were dropped before this period began
44:24    MZERO        Scaled zeroth moment (specification section 5.4)
48:45    SLOT         Slot number, 0 to N_STARS - 1
57:49    INDEX        Catalog index of the slot's star
63:58    PERIOD       Period number modulo 64, the first after a core reset being 0
=======  ===========  ===================================================================

VALID is 1 exactly when EDGE, OVERLAP, STREAM, LOW, OUTSIDE and EMPTY are all 0,
except in a record cut by memory BIST (section 3.4), which has all seven at 0.
For an EMPTY slot the fields CX, CY, MZERO and INDEX are zero.

STREAM is also set in every record of a period that follows a period cut
short by CTRL.ENABLE falling (specification section 5.1). This does not set
STATUS.STREAM_ERR.

5 Resets
========

5.1 What each reset does
------------------------

Each clock domain has its own asynchronous active-low reset, released through
a two-stage synchronizer on its own clock. The effect of each reset alone is
given in the next table.

===============  ========================================================================
Reset            Effect
===============  ========================================================================
core_rst_n       Clears the core: predictor, scheduler slots and offsets, cutter,
                 shifter, accumulator state, centroid unit, record port, period count,
                 memory BIST, catalog valid and the counts PERIODS, DROPPED and BEATS.
                 Sums become undefined and are cleared (1024 cycles) before READY
                 rises. The register bank keeps its values. CMD writes and
                 catalog accesses are answered as sections 3.3 and 3.5 give.
lite_rst_n       Returns every register to its reset value and clears the AXI4-Lite
                 state. Pending commands are dropped, but a catalog write that the
                 core has already taken is still made. The core keeps running with
                 the reset register values, so software must set CTRL.ENABLE again.
===============  ========================================================================

Registers whose value is read in the other clock domain (configuration,
every status bit, command toggles and catalog request and response) take a
reset that asserts and releases on their own clock, so a reset never changes
such a value between two edges of the reading clock. Command toggles are
handled so that a reset of either domain creates no command (specification
section 7.3).

5.2 Minimum length
------------------

Each reset must be held low for at least 8 cycles of core_clk, which is 4
cycles of lite_clk. Both may be asserted in any order and at any time.

5.3 Ports during reset
----------------------

The next table gives the response of each port while the logic behind it is in
reset. Outputs take these values within 4 cycles of their clock after the
reset is asserted.

==========================  =====================================================
Port                        While its logic is in reset
==========================  =====================================================
pix_*                       Ignored during core reset and until READY
cen_tvalid, cen_tlast       0 during core reset
cen_tdata                   0 during core reset
lite_awready, lite_wready   0 during lite reset
lite_arready                0 during lite reset
lite_bvalid, lite_rvalid    0 during lite reset
lite_irq                    0 during lite reset
scan_out                    0 outside test mode
==========================  =====================================================

The register port accepts no request while the register bank is in reset.
An AXI4-Lite request presented from the first lite_clk cycle after
lite_rst_n is released is held by the master, as the protocol requires, and
is accepted at the sixth rising edge of lite_clk after the release.
Every write that is accepted is stored. Across a core reset the register
port keeps working, but CMD writes and catalog accesses are answered with
SLVERR until STATUS.CORE_RESET reads 0 (sections 3.3 and 3.5). A beat with
pix_sof in the first core_clk cycle after READY rises starts a frame.

6 Test Ports
============

test_mode and scan_en are 0 in functional operation. In shift mode both clocks
run at 25 MHz in phase, test_mode and scan_en are 1, and scan_in[i] shifts to
scan_out[i] through chain i. The reset synchronizers are bypassed while
test_mode is 1.
