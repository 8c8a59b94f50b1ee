.. ----------------------------------------------------------------------------
.. models.rst : Murphi models of the command protocol and shadow pipeline
.. ----------------------------------------------------------------------------

==========================================
Peridot-DCC Protocol and Pipeline Models
==========================================

1. Models
=========

Two Murphi models check the rules by which a channel of Peridot-DCC keeps its
shadow equal to the device. The command protocol model
(``model/murphi/command_protocol.m``) treats the channel as messages between
the device, the command decoder, the FIFO and the core. The shadow pipeline
model (``model/murphi/shadow_pipeline.m``) steps the core pipeline of one
channel cycle by cycle, from the FIFO read to the trace output register. Both
are checked with rumur, and each is checked at the smallest size at which two
requests meet on one bank, one shadow index or one queue slot.

Each model runs in two configurations that are set by Murphi constants, which
gives four runs. The command ``make -f model/Makefile.murphi model`` builds and
runs all four under ``build/model/`` and fails when a run reports an error, does
not finish within 300 s, or cannot be built. The command
``make -f model/Makefile.murphi model-wrong`` runs each model with one rule of
the block replaced by a wrong one and fails unless every wrong rule is found.
The generated C is compiled with ``cc -O2 -mcx16`` and run with 4 threads.

2. Command protocol model
=========================

2.1 Contents
------------

The model holds a device with 2 banks, 2 rows, 2 columns and 2 data values.
The device opens, closes and refreshes its banks and stores every write and
masked write that reaches its data bus. The data bus is a short schedule of
burst slots, one slot per burst time, in which the device places the burst of
each column command after its read or write latency. The block's view of the
same slots holds the decoder's prediction for each burst.

The decoder follows the bank table of the Peridot-DCC Interface
Specification, section 4.1, with the states unknown, closed and open with a
row. Its messages are ACT, RD, RDA, WR, WRA, WRM, WRMA, PRE, PREA, REFpb,
REFab and a reserved command. A message that the table marks as an error
counts as a protocol error, and a message of which the model's state gives no
defined handling stops the run with an error. A burst predicted over a slot
that is already predicted is a protocol error and is not scheduled.

A captured burst is allocated a FIFO entry of 2 in bus order. A write waits
for its EDC result, which can arrive in any order, and entries publish in
allocation order. The core takes the head entry, clears the shadow first when
the entry carries the marker, then compares a read, stores a write, and
invalidates on a masked write or a write with a failed EDC result.

The clearing events are a channel reset, a core reset, the enabling of
checking, a protocol error, a burst dropped on a full FIFO and a latency
change. The device can also be written where the block does not see it: while
checking is disabled, through a reserved command, by a burst that is dropped,
and by a burst that a flush removed from the schedule. Disabling checking is
a message of its own.

2.2 Sizes and views
-------------------

The two views of the model are listed below.

==============  ====  =====  ==========  ==========  ==========  =============================
View            Rows  Data   RL (slots)  WL (slots)  FIFO        Checks
==============  ====  =====  ==========  ==========  ==========  =============================
decoder         2     off    3           1           not used    ownership, protocol errors
shadow          1     on     1           1           2 entries   data, order, deadlock
==============  ====  =====  ==========  ==========  ==========  =============================

The decoder view checks that a known bank state is the device's own. The
shadow view relies on that result. Once the decoder's row is known to be the
device's row, a second row only sends a burst to another shadow index, which
the column choice already does.

The shadow view keeps data only for the shadow index of row 0, column 0, with
both of its tags (banks). Every shadow index behaves alike and apart from the
others, except for clearing, which acts on all of them. A burst to another
index therefore changes nothing at the kept index and takes a FIFO entry in
the model only when it carries a marker. Any burst may find the FIFO full and
be dropped, which stands for a FIFO filled by bursts of other indices.

2.3 Properties
--------------

The properties of the command protocol model are listed below.

=========================  ==================================================================
Property                   Statement
=========================  ==================================================================
ownership                  While checking is enabled, a bank that the decoder knows is in the
                           device's state, and an open bank has the device's row.
data (lookup)              A read whose entry is valid and holds its tag compares equal to
                           the word the device returned.
data (state)               With checking enabled, no marker armed and no burst in flight, a
                           valid shadow entry equals the device's word.
order                      The marker is on the first burst accepted into the FIFO after a
                           clearing event, in bus order.
deadlock                   Some message is always enabled, and every entry that waits for an
                           EDC result has a result still to come.
=========================  ==================================================================

2.4 What the model leaves out
-----------------------------

The shadow view runs with a single burst slot (RL and WL both one burst
time), because two slots with RL 2 and WL 1 take 23.8 million states and
280 s. The decoder view keeps RL 3 and WL 1, so that a later write can reach
the bus ahead of an earlier read. The window is left out of this model, as
the shadow pipeline model checks it cycle by cycle. A read's EDC result is
left out, because it only selects which bytes of the read are compared and
changes neither the shadow nor the order of bursts. A capture error is
modelled only together with the failed EDC result of the write that it
corrupts.

A reset is applied in one step, and bursts that arrive during a reset behave
like dropped bursts. A change of RL or WL on the device itself is not
modelled. A latency change in the model is a load of a latency register with
the device's latencies unchanged, in which the device completes its bursts in
flight after the block has dropped them from its schedule. The model
relies on the order of the Peridot-DCC Interface Specification, section
5.5, in which the device's settings are changed while checking of the
channel is disabled. Half-window alignment, slot 0 and slot 1 of a window,
and the counters are not modelled.

3. Shadow pipeline model
========================

3.1 Contents
------------

The model steps the core pipeline of one channel, one rule per core clock
edge, with the cycles of the Peridot-DCC Implementation Plan, section 4. A
burst is read from the FIFO in cycle 0 and is in the FIFO output registers in
cycle 1, where it is matched against the window and presented to the tag and
data macros. A write inside the window writes its tag and data and sets the
valid bit at the end of cycle 1. A masked write and a write with a failed EDC
result inside the window clear the valid bit and leave the macro word
undefined. A marker clears all valid bits at the end of its burst's cycle 1,
ahead of the burst's own write. The macros read at the end of cycle 1, and in
cycle 2 the valid bit in that cycle and the tag read by the macro form the
hit. The compare of cycles 2 and 3 is checked at the end of cycle 2, since
nothing can change it later. Cycles 3 and 4 carry only the burst's place in
the pipeline.

A window load takes effect at a clock edge and is used from the next cycle
on. The change pulse clears all valid bits at the end of that cycle. The
device can be written where the core does not see it, and the channel then
marks the next burst. The only ordering between bursts comes from the macros'
single port, since a write in cycle 1 is followed by the next burst's read one
edge later. No other bypass exists in the model.

In cycle 5 the merge moves the head of a 7-record queue, or the new record
when the queue is empty, into the trace output register. The register holds
while ``trace_tvalid`` is 1 and ``trace_tready`` is 0, and channel B's slot is
modelled as a free choice at each load, since it keeps ``trace_tvalid`` at 1.
The FIFO is read only when a credit is free for every burst in flight, with
the pop count of the merge registered before the credit check.

3.2 Sizes and planes
--------------------

The model has 2 shadow indices, 2 tags and 2 data values, and each index has
a valid bit, a tag word and a data word. Nothing stalls inside the pipeline,
so the tables see only the cycles in which the FIFO is read, and the credits
and the queue see nothing of a burst's contents. The model therefore runs in
two planes, listed below.

==========  ================================================  ================================
Plane       Contents                                          FIFO read
==========  ================================================  ================================
data        cycles 0 to 2, valid bits, tag and data tables,   in any cycle, which covers every
            window, device words                              pattern the credits allow
flow        cycles 0 to 5, queue of 7, trace output           when the credit check allows it
            register, credits, registered pop count
==========  ================================================  ================================

3.3 Properties
--------------

The properties of the shadow pipeline model are listed below.

=========================  ==================================================================
Property                   Statement
=========================  ==================================================================
data                       A read that hits compares equal to the device's word, and no
                           lookup sees a valid bit ahead of its macro write.
one record, in order       Each record reaches the trace output with the parity of the next
                           burst in FIFO order, and the credits equal the bursts in flight.
queue                      A record never arrives at a full queue.
latency                    A record reaches ``trace_tdata`` at most 7 counted cycles after
                           its cycle 0, a cycle with ``trace_tvalid`` 1 and ``trace_tready``
                           0 not being counted.
throughput                 After 8 cycles with ``trace_tready`` 1 and the FIFO not empty, the
                           FIFO is read in every such cycle.
deadlock                   The clock rule is always enabled. A lost credit would stop the
                           reads and fail the throughput property.
covers                     A record leaves at latency 6, one leaves at latency 7, and the
                           queue holds 7 records.
=========================  ==================================================================

3.4 What the model leaves out
-----------------------------

The data plane leaves the FIFO's contents free. Every burst can be of any
kind, index and tag, and the device's words change only through these bursts
and through unseen writes. A core reset, a channel reset seen by the read
side and the counters are not modelled, and the counter records are left
out, since they take only slots that a channel leaves empty. Channel B is
present only through its slot in the trace output register.

4. Results
==========

The runs below were made on the project's machine (AMD EPYC, 4 threads per
run) with rumur 2025.02.02.

================  ============  ============  ========  ======================================
Run               States        Rules fired   Time (s)  Result
================  ============  ============  ========  ======================================
command_decoder   1,938         54,732        0         no error
command_shadow    2,842,416     58,623,900    33        no error
pipeline_data     1,161,792     39,113,824    43        no error
pipeline_flow     926,520       7,412,160     18        no error, the three covers hit
================  ============  ============  ========  ======================================

The worst verdict latency seen in the flow plane is 7 counted cycles, which
is the specification's limit. Latency 6 is the latency without a stall. The
queue reaches 7 records and never overflows.

5. Wrong rules
==============

Each wrong rule below is switched in by a Murphi constant in a copy of the
model under ``build/model/wrong/``. Every one of them was found, as the table
gives.

==============================  =================  ==========================================  ========
Wrong rule                      Run                Property that failed                        States
==============================  =================  ==========================================  ========
channel reset closes banks      command_decoder    ownership                                   61
enable keeps bank states        command_decoder    ownership                                   10
marker bound at publication     command_shadow     data (state), order                         8,935
failed-EDC write stored         command_shadow     data (state)                                2,451
disable keeps the schedule      command_shadow     data (state)                                162,406
protocol error keeps shadow     command_shadow     data (state)                                6,964
drop keeps shadow               command_shadow     data (state)                                20,044
flush leaves entries pending    command_shadow     deadlock                                    683
marker clears after lookup      pipeline_data      data                                        291,640
window clear 2 cycles late      pipeline_data      data                                        1,689,928
failed-EDC write stored         pipeline_data      data                                        72,372
write in cycle 2                pipeline_data      data (valid bit ahead of macro write)       49,846
queue of 6                      pipeline_flow      throughput                                  128,140
queue of 8                      pipeline_flow      latency (8)                                 641,627
queue of 8, pop not registered  pipeline_flow      latency (8)                                 805,538
==============================  =================  ==========================================  ========

A window clear one cycle late passes the data plane (3,016,456 states, 109 s).

6. Rules of the block
=====================

6.1 Disabling checking
----------------------

When checking of a channel is disabled, the decoder drops every burst that it
has scheduled and not yet captured, and these bursts give no record. Bursts
already captured are checked. The model found that a read scheduled before
the disable, and captured after the device had been written unseen, is
compared with the old shadow word. It also found that a write scheduled
before a disable and captured after the next enable is stored, while the
bank is unknown, so that later writes to it are neither stored nor
invalidated.

6.2 Marker binding
------------------

The marker is bound to the first burst accepted into the FIFO after a drop, a
flush, a mark or a reset, at allocation. A burst captured before the event
and published after it never carries the marker. With the marker bound at
publication, a write that waits for its EDC result across a latency change
takes the marker, is stored after the clear, and stays valid while the device
holds a later word.

6.3 Flush and EDC results
-------------------------

A flush gives every entry that waits for an EDC result an unchecked result in
the same cycle. An entry left waiting after the EDC unit dropped its schedule
would stop publication of the channel's FIFO.

6.4 Clearing events
-------------------

A protocol error, a dropped burst, a channel reset, a core reset and the
enabling of checking each arm the marker. After a channel reset and after
checking is enabled, every bank is unknown. A write with a failed EDC result
and a masked write inside the window invalidate their entry. Each of these
rules, left out, gave a false mismatch or a wrong bank state in the model.

6.5 Shadow update timing
------------------------

A write stores its tag and data and sets its valid bit at the end of its
cycle 1, and an invalidation clears the bit at the same edge. A marker clears
the valid bits at the end of its own burst's cycle 1, ahead of that burst's
own write. A marker that clears one cycle later lets its own read compare
against stale data, and a write made at the end of cycle 2 sets its valid bit
for a read whose macro read came before the write.

6.6 Window change
-----------------

The window change clears the valid bits at the end of the first cycle in
which a burst in cycle 1 uses the new window, or one cycle later. A clear two
cycles late lets a read that follows two window loads in consecutive cycles
compare against a word written before the first load. Since window loads
arrive at least one ring message apart, this is margin, and the RTL keeps the
clear within one cycle.

6.7 Credits, queue and latency
------------------------------

The queue holds exactly 7 records and the pop count is registered before the
credit check. A queue of 6 leaves one cycle in 7 without a FIFO read in a
sustained stream, which is 6/7 of the throughput. A queue of 8 lets a record
leave 8 counted cycles after its FIFO read, with or without the registered
pop count. The worst latency with a queue of 7 is 7 counted cycles, reached
by the last burst read during a stall, so the latency check of the RTL and of
the testbench uses 7. No register can be added between the queue and the
trace output without breaking the specification's limit.

7. Directed tests
=================

Each counterexample above becomes a directed test of the block, with the
stimulus and expected result listed below.

======  ==================================================  ================================================
Test    Stimulus                                            Expected
======  ==================================================  ================================================
M1      ACT, WR X stored, RD X scheduled, CHECK_EN to 0,    no record for the scheduled RD, and after the
        a write of X while disabled, CHECK_EN to 1, ACT,    enable the new RD X marked and code 3
        RD X
M2      WR X captured waiting for EDC, WR X scheduled,      first burst (WR) code 4, the flushed WR gives
        latency register load, RD X                         no record, RD X marked and code 3
M3      WR X with CHECK_EN to 0 and 1 before its data,      WR X not stored (no record), WR X code 8,
        then WR X to the unknown bank, RD X                 RD X code 8
M4      WR X, reserved command, RD X                        protocol error counted, RD X code 3
M5      WR X, WR X dropped on a full FIFO, RD X             drop counted, RD X marked and code 3
M6      latency register load with writes waiting for EDC   every waiting write published unchecked, FIFO
                                                            keeps publishing
M7      write then read of one index in consecutive core    read compared against the new data
        cycles, and masked write then read
M8      window excludes tag T, WR of T, window includes T   read of T code 3
        in the next load, read of T
M9      ``trace_tready`` 0 for 5 cycles with channel B's    every verdict within 7 counted cycles, the
        record held while channel A reads 7 bursts, then 1  last one at exactly 7
M10     ``trace_tready`` 1 with both FIFOs full for 500     one FIFO read per channel per core cycle
        cycles after a stall
======  ==================================================  ================================================
