.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and record formats
.. ----------------------------------------------------------------------------

=====================================
Peridot-DCC Interface Specification
=====================================

1. Overview
===========

Peridot-DCC checks the data capture of one GDDR6 device with two 16-bit
channels, A and B. It sees each channel through the PHY as one burst window
per channel clock, checks every burst that the command stream predicts, and
sends one verdict record per burst on a 128-bit AXI4-Stream. Configuration
and counter reads use the analyzer's 8-bit register ring. This document
gives everything that is visible at the ports and registers, so that the
block can be verified from it. Channel B is identical to channel A, with
the prefix ``chb_`` in place of ``cha_`` and its own registers.

All multi-bit ports are little-endian vectors. Time on the channel ports is
counted in CK cycles. CK runs at twice the channel clock, so each channel
clock cycle holds two CK cycles, slot 0 (the first) and slot 1.

2. Ports
========

2.1 Port list
-------------

The ports are listed below by interface.

=================  ====  =====  =========  ==========================================
Port               Dir   Width  Clock      Function
=================  ====  =====  =========  ==========================================
cha_clk            in    1                 channel A clock from the PHY, up to 1 GHz
cha_rst_n          in    1                 channel A reset, active low
cha_dq             in    256    cha_clk    DQ of one burst window
cha_dbi_n          in    32     cha_clk    DBI_n of one burst window
cha_edc            in    32     cha_clk    EDC of one burst window
cha_ca             in    40     cha_clk    four CA edges of one burst window
chb_*              in           chb_clk    the same for channel B
core_clk           in    1                 analyzer core clock, 1.0625 GHz
core_rst_n         in    1                 core reset, active low
trace_tdata        out   128    core_clk   verdict and counter records
trace_tvalid       out   1      core_clk   AXI4-Stream valid
trace_tready       in    1      core_clk   AXI4-Stream ready
ring_clk           in    1                 register ring clock, 100 MHz
ring_rst_n         in    1                 register ring reset, active low
ring_in_data       in    8      ring_clk   ring byte from the upstream node
ring_in_valid      in    1      ring_clk   ring byte valid
ring_out_data      out   8      ring_clk   ring byte to the downstream node
ring_out_valid     out   1      ring_clk   ring byte valid
scan_in            in    16                scan chain inputs
scan_out           out   16                scan chain outputs
scan_en            in    1                 scan shift enable
test_mode          in    1                 test mode, bypasses the reset synchronizers
=================  ====  =====  =========  ==========================================

All four clocks are asynchronous to each other. In functional operation
``scan_en`` and ``test_mode`` are held at 0, and ``scan_out`` is 0.

2.2 Burst window
----------------

Each channel clock cycle the PHY presents one window of 16 beats, sampled on
the rising edge of the channel clock. Beat ``b`` (0 to 15, in bus order)
occupies the bits in the table below, where ``l`` is the byte lane (0 for
DQ[7:0] of the channel, 1 for DQ[15:8]).

===========  ==================================  ==================================
Port         Bits of beat b                      Meaning
===========  ==================================  ==================================
cha_dq       [16b+15 : 16b], lane l at [16b+8l]  the 16 DQ of the beat
cha_dbi_n    [2b+l]                              DBI_n of lane l in beat b
cha_edc      [2b+l]                              EDC pin of lane l in beat b
===========  ==================================  ==================================

Beats 0 to 7 belong to CK slot 0 of the window and beats 8 to 15 to slot 1.

The CA port carries four edges of 10 bits. A command occupies one CK cycle,
a rising edge followed by a falling edge, so a window carries two command
slots as follows.

===========  ===============  ==============
Bits         Slot             Edge
===========  ===============  ==============
[9:0]        slot 0           rising (R)
[19:10]      slot 0           falling (F)
[29:20]      slot 1           rising (R)
[39:30]      slot 1           falling (F)
===========  ===============  ==============

2.3 Command encoding
--------------------

The decoder takes the command of each slot from its rising edge R and its
falling edge F as given below. Bank ``BA`` is R[7:4]. A field not named is
ignored.

===========  ==========  =================================================
R[9:8]       R[3:0]      Command
===========  ==========  =================================================
00           any         NOP
01           row[13:10]  ACT, row[9:0] = F[9:0]
10           see below   column command, column = F[5:0]
11           op          bank command
===========  ==========  =================================================

A column command takes its kind from R[3:1].

======  =========================================================
R[3:1]  Command
======  =========================================================
000     RD, read
001     RDA, read with auto precharge
010     WR, write
011     WRA, write with auto precharge
100     WRM, masked write
101     WRMA, masked write with auto precharge
11x     reserved
======  =========================================================

A bank command takes its operation from R[3:0].

======  =========================================================
op      Command
======  =========================================================
0000    PRE, precharge bank BA
0001    PREA, precharge all banks
0010    REFpb, refresh bank BA
0011    REFab, refresh all banks
1111    other command (mode register set, power states), ignored
others  reserved
======  =========================================================

2.4 Burst timing
----------------

A read issued in CK slot ``t`` drives its 16 beats in CK slots ``t + RL``
and ``t + RL + 1``, and a write or masked write in ``t + WL`` and
``t + WL + 1``. A burst whose first slot is a slot 1 therefore spans two
windows, with beats 0 to 7 in the second half of the first window and beats
8 to 15 in the first half of the next. The EDC bits of a burst follow the
same rule, starting ``CRC_RL`` (reads) or ``CRC_WL`` (writes) CK slots
after the burst's first slot.

2.5 Trace stream
----------------

Each beat on ``trace_tdata`` carries a record slot for each channel. Bits
63:0 belong to channel A and bits 127:64 to channel B. A slot is empty when
its code is 0. ``trace_tvalid`` is 1 exactly when at least one slot is not
empty. The stream follows AXI4-Stream rules: while ``trace_tvalid`` is 1 and
``trace_tready`` is 0, ``trace_tdata`` holds its value. The records of one
channel leave in the order of its bursts on the bus. The records of the two
channels are independent, so a beat may pair any record of A with any
record of B.

3. Records
==========

3.1 Verdict record
------------------

Every burst that the decoder predicts and that enters the FIFO yields
exactly one verdict record, with the fields given below.

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
[63:60]    code            verdict, see section 3.2
[59:56]    edc_fail        failed EDC half-lanes, bit ``2h + l`` for half h, lane l
[55:52]    bank            bank of the burst
[51:38]    row             row of the burst (0 when the bank is closed or unknown)
[37:32]    column          column of the burst
[31:0]     mismatch        compared bytes that differ from the shadow, bit ``2b + l``
=========  ==============  ====================================================

An ``edc_fail`` bit is set only for a half-lane that was checked and
failed. Byte ``2b + l`` of a burst (beat b, lane l) belongs to half-lane
``2h + l`` with h = b / 8, since beats 8h to 8h + 7 form half h. A byte of
a read is compared only if the EDC check of its half-lane passed or was not
made, so ``mismatch`` bit ``2b + l`` is 0 whenever ``edc_fail`` bit
``2h + l`` is 1. ``mismatch`` is nonzero only with code 2.

3.2 Verdict codes
-----------------

The codes below are the only ones used. The action on the shadow is taken
before the next burst of the same channel is looked up.

====  =============================  ============================================
Code  Verdict                        Shadow action
====  =============================  ============================================
0     empty slot                     none
1     read, compared bytes match     none
2     read, a compared byte differs  none
3     read, not tracked or compared  none (outside the window, entry invalid, tag
                                     differs, or all four half-lanes failed)
4     write stored                   entry written and marked valid
5     write outside the window       none
6     masked write                   entry invalidated if inside the window
7     write with failed EDC          entry invalidated if inside the window
8     burst not checked              none (bank state unknown or bank closed)
9     counter record                 none, see section 3.3
====  =============================  ============================================

The device computes the EDC of a read over the data that it drives, so a
half-lane whose check failed carried a transfer error and tells nothing of
the stored data, and its bytes are not compared (section 3.1). A read inside
the window whose entry is valid and holds its tag is tracked. A tracked read
with at least one half-lane compared gets code 2 when a compared byte
differs and code 1 otherwise, and its ``edc_fail`` shows the failed
half-lanes. A tracked read whose four half-lanes all failed compares nothing
and gets code 3, so a wrong CRC latency that fails every read is never
reported as a match. A read with ``edc_fail`` 0, because EDC is disabled for
reads or a flush made its result unchecked (section 4.4), is compared in
full. The table below gives the outcome of a tracked read for some
combinations.

========  =================================  ====  ================
edc_fail  Bytes that differ from the shadow  Code  mismatch
========  =================================  ====  ================
0x0       none                               1     0x00000000
0x0       beat 2 lane 0, beat 9 lane 1       2     0x00080010
0x4       beat 11 lane 0                     1     0x00000000
0x8       beat 2 lane 0, beat 9 lane 1       2     0x00000010
0x2       beat 5 lane 1, beat 14 lane 0      2     0x10000000
0xF       any or none                        3     0x00000000
========  =================================  ====  ================

A masked write with a failed EDC half gets code 6. Codes 6 and 7 are given
inside and outside the window. An invalidation clears the valid bit of the
burst's index whatever tag the entry holds. A burst with code 8 is not
compared, but its EDC is checked as for any burst, shown in ``edc_fail``
and counted in counter 6.

3.3 Counter record
------------------

A counter dump (section 5.3) sends counter records, with code 9, in the
order of the counter index. Bits [59:56] hold the counter index, bits
[55:32] are 0 and bits [31:0] the counter value. A counter record of a
channel is sent only in a beat in which that channel has no verdict record
ready, so it never delays a verdict. While the channel has a verdict ready
in every beat, its counter records wait without limit. Its value counts
exactly the events of the verdict records of its channel that precede it on
the stream; counter 8 counts the drops ahead of those records' bursts, and
drops after the last of them once they are counted (section 4.5).

4. Checking
===========

4.1 Bank tracking
-----------------

The decoder keeps the state of each of the 16 banks of a channel as
unknown, closed, or open with a row. All banks become unknown after a
channel reset and whenever checking of the channel is enabled. The two
slots of a window are applied in order, so a command in slot 1 sees the
effect of slot 0, also for the same bank. The table gives each command's
effect and the protocol errors.

==============  =================  =================  ===========================
Command         Bank open          Bank closed        Bank unknown
==============  =================  =================  ===========================
ACT             error, opens row   opens row          opens row
RD, WR, WRM     burst with row     error, code 8      code 8
RDA, WRA, WRMA  as above, closes   error, code 8      code 8, stays unknown
PRE             closes             no change          closes
PREA            all banks closed   all banks closed   all banks closed
REFpb           error, closes      no change          closes
REFab           error, all closed  all banks closed   all banks closed
reserved        error              error              error
==============  =================  =================  ===========================

REFab is an error if any bank is open. A protocol error increments the
channel's protocol error counter and clears the channel's shadow (section
4.4). A burst that would overlap a scheduled burst in any CK slot is a
protocol error and is not scheduled, so it gives no record. The same holds
for a burst whose EDC bits would overlap those of a scheduled burst. A burst
of a direction whose CRC enable is 0 takes no EDC span, and no burst is
refused for meeting it.

4.2 Capture and EDC
-------------------

Each byte of a burst is restored from the bus value when DBI is enabled for
its direction (``DBI_RD_EN`` for reads, ``DBI_WR_EN`` for writes and masked
writes). A byte whose DBI_n bit is 0 is then inverted. With DBI disabled,
the bus value is taken as is.

The EDC check uses the CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07),
initial value 0, no reflection and no final inversion. For half ``h`` and
lane ``l`` of a burst, the message is 72 bits, taken for beats ``8h`` to
``8h + 7`` in order, each beat giving DQ bits 0 to 7 of the lane (bit 0
first) and then the lane's DBI_n bit, all as seen on the bus. The EDC pin of
lane ``l`` in beat ``i`` of the half's EDC span carries bit ``7 - i`` of the
result. A half-lane fails when any of its eight EDC bits differs. A
direction whose CRC enable is 0 is not checked.

4.3 Shadow
----------

The shadow of a channel keeps up to 512 written bursts of a window of
addresses. A burst address is the 24-bit value {bank, row, column}, and is
inside the window when ``WIN_BASE <= address <= WIN_LIMIT``. The entry
index is address[8:0] and the tag is address[23:9], so the shadow is direct
mapped. A read is compared only when its entry is valid and holds its tag.
Every burst sees the shadow as left by all earlier bursts of its channel.
A write followed in the next core cycle by a read of the same index is
therefore compared against the new data, and a masked write after a write
invalidates the entry.

4.4 Shadow clearing
-------------------

The 512 valid bits of a channel are cleared by any event after which the
shadow may hold data that the device no longer holds. The events are a core
reset, a channel reset, a change of ``WIN_BASE`` or ``WIN_LIMIT``, the
enabling of checking, a protocol error, a dropped burst (FIFO full), a
change of RL, WL or a CRC latency or enable, and a change of DBI_WR_EN,
which decides how writes are restored. In the channel domain the
clearing is carried as a marker on the first burst accepted into the FIFO
after the event, in bus order, so that it never takes effect ahead of a
burst that the device saw before the event. The core clears the valid bits
before it looks up the marked burst.

A change is a load that gives a register a value other than the one in
force, before the clamping of RL and WL. A write of the same value, or a
change of DBI_RD_EN, neither flushes nor clears, and a change of DBI_WR_EN
clears without a flush. A change of RL, WL, a CRC latency or a CRC enable
also flushes the channel's schedule. The flush falls in the window after
the copy loads. A column command decoded in the window before the flush is
placed with the old values and dropped with the flush, giving no record and
no protocol error; commands decoded from the flush window on are scheduled,
reserved and checked with the new values. Bursts already captured get an
EDC result of unchecked (``edc_fail`` 0), and bursts scheduled but not yet
captured give no record.
A burst whose last EDC bit was sampled fewer than 5 channel cycles before
the load also gets an unchecked result.

4.5 Throughput and latency
--------------------------

Each channel accepts one burst per channel clock and the core checks one
burst per channel per core cycle. The FIFO holds 64 bursts per channel. A
burst that arrives with the FIFO full is dropped, counted and gives no
record. The verdict record of a burst reaches ``trace_tdata`` at most 7
core cycles after the burst leaves its FIFO, not counting cycles in which
``trace_tvalid`` is 1 and ``trace_tready`` is 0. A dropped burst is counted
in counter 8 with the next accepted burst, or, when no burst is accepted
after it, once the records of all earlier bursts have left: at most 8
channel cycles plus 5 core cycles after the record of the channel's last
accepted burst first appears on ``trace_tdata``. Bursts dropped before a
reset of their channel are counted too, with the first burst accepted after
that reset or, when none is, once the channel has left it.

At the ports, the record reaches ``trace_tdata`` at most 7 channel cycles
plus 12 core cycles after the last EDC bit of the burst is sampled, or 5
channel cycles plus 12 core cycles after its last data half when the CRC of
its direction is disabled. The count starts instead at the channel's
previous verdict record when that comes later, and leaves out the cycles in
which ``trace_tvalid`` is 1 and ``trace_tready`` is 0.

5. Register ring
================

5.1 Messages
------------

A message is three bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` at 1, and starts only after a cycle with ``ring_in_valid``
at 0. The header byte comes first, then the address, then the data.

=========  =========  ===========================================================
Byte       Bits       Meaning
=========  =========  ===========================================================
header     [7:6]      type: 00 write, 01 read, 10 read response, 11 reserved
header     [5:0]      hop count
address    [7:0]      register address
data       [7:0]      write data, read data in a response, ignored in a read
=========  =========  ===========================================================

A node takes a write or read whose hop count is 0. A write is applied to the
register, and nothing is forwarded. A read is answered in place by a
response with hop count 0, the same address and the register's value. A
write or read with a nonzero hop count is forwarded with the hop count
decreased by 1. A response is forwarded unchanged. A message of reserved
type, a message cut short by ``ring_in_valid`` falling, and any byte past
the third before ``ring_in_valid`` falls, are dropped. A forwarded message
leaves on ``ring_out_*`` as three consecutive bytes, its header 3 cycles
after its header arrived. A write takes effect in the cycle after its data
byte is sampled, and a response carries the register's value from the cycle
in which the read's data byte is sampled.

5.2 Register map
----------------

Registers are 8 bits wide. Reads of an unlisted address return 0 and writes
to it are ignored. Bits not listed read 0. Channel B's registers lie 0x10
above channel A's at 0x10 to 0x1A, and its counters 0x40 above A's.

=========  ============  ====  =======  =========================================
Address    Name          Type  Reset    Bits
=========  ============  ====  =======  =========================================
0x00       ID            ro    0xDC     block identifier
0x01       CTRL          rw    0x00     [0] CHECK_EN_A, [1] CHECK_EN_B
0x02       COMMAND       wo    0x00     [0] SNAPSHOT, [1] DUMP, reads 0
0x03       STATUS        ro    0x00     [0] SNAPSHOT_DONE
0x10       A_RL          rw    0x10     [5:0] read latency RL, CK
0x11       A_WL          rw    0x08     [5:0] write latency WL, CK
0x12       A_CRC_RL      rw    0x82     [3:0] CRC_RL, CK, [7] CRC_RD_EN
0x13       A_CRC_WL      rw    0x8A     [3:0] CRC_WL, CK, [7] CRC_WR_EN
0x14       A_DBI         rw    0x03     [0] DBI_RD_EN, [1] DBI_WR_EN
0x15-0x17  A_WIN_BASE    rw    0x0      window base, 0x15 holds bits [7:0]
0x18-0x1A  A_WIN_LIMIT   rw    0xFF..   window limit, reset 0xFFFFFF
0x20-0x2A  B_*           rw             channel B, as 0x10-0x1A
0x40-0x67  A_COUNT       ro    0        counter n at 0x40 + 4n, LSB first
0x80-0xA7  B_COUNT       ro    0        channel B counters
=========  ============  ====  =======  =========================================

RL and WL take effect in the range 2 to 32. A smaller value is used as 2
and a larger one as 32, while the register reads back as written.

5.3 Commands
------------

Writing 1 to SNAPSHOT captures every counter of both channels and clears
SNAPSHOT_DONE, which is set again when the captured values can be read at
the counter addresses. The core counters of both channels are captured in
one core cycle, and each channel's protocol error counter in one cycle of
its clock. Whether an event in flight at the capture is counted is free,
and a dropped burst is in flight until it is counted (section 4.5). Once
SNAPSHOT_DONE is set, no capture follows without a new SNAPSHOT write.
SNAPSHOT_DONE waits for both channel clocks, so it stays 0 while either of
them is stopped. A counter address reads 0 until the capture of its own
domain is complete, that is before the first snapshot, during a capture and
after a ring reset, so the core counters may read their values while
SNAPSHOT_DONE is still 0. A capture that a core or channel reset cuts
before it completes is sent again after the reset, with SNAPSHOT_DONE still
0.
Writing 1 to DUMP makes the core send counters 0 to 8 of each channel as
counter records (section 3.3). A DUMP written while a dump is in progress
is ignored, and a dump not finished when the core is reset is dropped.

5.4 Counters
------------

Each channel has the counters below. They are 32 bits wide and wrap. The
core counters are cleared by a core reset, and the protocol error counter
by a reset of its channel.

=====  ==========================================  =========
Index  Counts                                      Domain
=====  ==========================================  =========
0      reads matched (code 1)                      core
1      reads mismatched (code 2)                   core
2      reads not tracked or not compared (code 3)  core
3      writes stored (code 4)                      core
4      writes outside the window (code 5)          core
5      masked writes (code 6)                      core
6      bursts with any ``edc_fail`` bit            core
7      bursts not checked (code 8)                 core
8      bursts dropped on a full FIFO (4.5)         core
9      protocol errors                             channel
=====  ==========================================  =========

5.5 Configuration copies
------------------------

Each clock domain works from its own copy of the registers that it uses.
After a ring write, the copies are loaded in each domain within 8 cycles of
``ring_clk`` plus 4 cycles of that domain's clock. A channel applies new
values to the commands that it decodes after the load, and the core applies
a new window to the bursts that it reads from the FIFO after the load. When
checking of a channel is disabled, its decoder takes no further command
and drops the bursts that it has scheduled but not yet captured, which give
no record. Bursts already captured are checked. The EDC spans of the dropped
bursts stay taken until they have passed, so that a burst decoded after
checking is enabled again is refused if its EDC span overlaps one of them. A
burst in flight at the load may therefore see either value, and the
clearing rules of section 4.4 keep it from giving a false mismatch.

This holds while the device keeps its own setting. The block does not
decode mode register sets, so bursts sent between a change of a latency, a
CRC setting or a DBI enable on the device and the load of the matching
register are checked with the old value, and their verdicts are free. They
are avoided by disabling checking of the channel, then changing the device
and writing the registers, and then enabling checking.

6. Resets
=========

6.1 Reset timing
----------------

Every reset port is asynchronous and active low, and every clock runs at
50 MHz or faster during a reset. The minimum lengths below let every other
domain see the reset and clear the pipelines and handshakes behind it.

===============================  ==============================================
Reset                            Minimum time low
===============================  ==============================================
``core_rst_n``                   40 ns or 10 cycles of each channel clock,
                                 whichever is longer (200 ns at 50 MHz)
``cha_rst_n``, ``chb_rst_n``     40 ns
``ring_rst_n``                   40 ns
===============================  ==============================================

A domain leaves reset at the second rising edge of its clock after its port
rises. The first input sampled as in operation is the one at the third
rising edge. No port accepts a transfer while the logic behind it is in
reset. ``trace_tvalid`` is 0 from the first rising edge of ``core_clk``
after ``core_rst_n`` falls, and ``ring_out_valid`` is 0 from the fall of
``ring_rst_n``, until their domains leave reset.

With ``test_mode`` at 1 the reset synchronizers are bypassed, and a domain
works from the first rising edge of its clock after its port rises.

6.2 Reset of one domain
-----------------------

The effect of each reset alone is given below.

===========  ==========================================  ===========================================
Reset        Cleared                                     Seen by the other domains
===========  ==========================================  ===========================================
ring_rst_n   ring node, registers to their reset         each domain receives the reset values of
             values, snapshot values                     the registers once the ring leaves reset
core_rst_n   core pipeline, trace output, both           both channels discard bursts as given
             shadows, core counters, both FIFOs          below, and keep their bank states,
                                                         schedules and configuration
cha_rst_n    channel A capture, schedule, EDC, bank      the core discards channel A's unread
             states (unknown), protocol counter,         FIFO entries and clears A's shadow,
             channel A's FIFO                            channel A keeps the programmed values
===========  ==========================================  ===========================================

The core leaves reset at the second rising edge of ``core_clk`` after
``core_rst_n`` rises. A burst gives no record if its record has not been
transferred by the first rising edge of ``core_clk`` after ``core_rst_n``
falls and its last half is sampled at the ports two channel cycles or more
before the core leaves reset. A burst sampled one to two channel cycles
before the core leaves reset may be kept or discarded, and later bursts are
kept and checked against the cleared shadow. With ``test_mode`` at 1, a
burst is discarded if its last half is sampled two channel cycles or more
before ``core_rst_n`` rises, and kept otherwise.

A burst that the core read from channel A's FIFO before it saw a reset of
channel A still gives its record. If it is looked up after the shadow is
cleared, a read gets code 3 and a write with code 4 leaves its entry
invalid.

A channel or the core whose reset overlaps a ring reset takes the reset
values of the registers at once, rather than when the ring leaves reset.

A message on the ring with any byte sampled while the ring is in reset is
dropped whole and not forwarded. A message whose header is sampled at the
third rising edge after ``ring_rst_n`` rises, after a cycle with
``ring_in_valid`` at 0, is taken as normal. ``ring_in_valid`` is sampled in
every cycle, also during a reset, for this purpose.
