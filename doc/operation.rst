..
   ===========================================================================
   operation.rst
   Host operating procedures of the framer
   ===========================================================================

==========================================
Mortarboard transmit FEC framer operation
==========================================

1. Design
=========

The board controller runs the framer through the registers of the interface
specification (section 4) over SPI and watches alarm_n. It starts the device,
changes channel rates, services alarms, restarts domains, runs the test unit
and reads counters, each by a fixed procedure. The procedures are written
for one device in one sequence, and each of them leaves every channel
carrying traffic, so the next can follow at once. The procedures of sections
2, 3 and 5.1 to 5.3 are run as given. The tables of sections 4, 5.4 to 5.6
and 6 are test examples, in which the event is caused on purpose and its
channel or lane is known beforehand. A host that reacts to alarm_n uses the
service routine of section 4.1 instead.

1.1 Step tables
---------------

Every procedure is given as step tables. Each row is one step, with its
columns as listed below.

========  =====================================================================
Column    Contents
========  =====================================================================
Step      Number of the step within its table
Access    ``Write``, ``Read`` or ``Poll`` with the register name and address,
          ``Wait``, or ``Event`` with something that happens outside the host
Value     Written value, the fields expected with their register bits, or for
          an event its length or its lane or channel (``-`` for none)
Wait      For a poll, the longest time from the start of the step until the
          value holds. For a write or read, the time to let pass after its
          reply. For a ``Wait`` step, the time to let pass. For an event, the
          time after its start before the next step may begin
========  =====================================================================

A poll reads the register back to back until every field holds. Its wait is
counted from the start of the step. The bound is derived from the event or
access that starts the awaited interval, which lies at or before the start of
the poll, so it also holds from the start of the poll. For example, the
30.025 ms of step 5 in section 2.1 are derived from the release of reset_n,
and the 36 us of step 3 in section 5.4 from the start of the 10 us loss of
lock. The next step after an event may begin as soon as the event has begun.

A field marked ``rise`` compares its increase, modulo the field width, with
the value returned by the previous Read or Poll step of that address in the
same procedure (for a Poll, its last read). The reads of a poll all compare
with that one value, which the poll does not update. ``any`` marks a read
that is taken only for the host's record and as a baseline for a later rise.

1.2 Access and reply
--------------------

Every wait is the bound derived in the functional specification (section 13)
for a frame period F of 8.25 us at 10 MHz: SPI_CS_N is low for 6.65 us
(200 ns to the first SCLK edge, 64 periods of 100 ns and 50 ns after the last
edge) and high for 1.6 us. The reply to a frame is shifted out during the
next frame, so a Read or Write takes two frames. The host either sends an
all-zero frame (ST = 0) to collect the reply or takes it in the frame of its
next request, and the last request of a procedure is always followed by an
all-zero frame. A poll reads once every two frames, and every poll bound
holds 3 F of SPI time. A host with a longer frame period F' adds 3 (F' - F)
to every poll bound. Write and Read waits and ``Wait`` steps contain no SPI
time and stay as given.

Every write is sent with all four byte enables set (BE = 0xF), which writes
the whole register. Because a W1C bit is cleared only under its byte enable
(bits 7-0 under byte enable 0, bits 15-8 under byte enable 1), the ALARMS
and test STATUS writes must not be sent with fewer.

The reply of every access is checked before its value is used. The host acts
on the reply as listed below. A reply that does not echo the address, RD, WR
and the write data of its request counts as one with PE set.

====================  =========================================================
Reply                 Host action
====================  =========================================================
Echo, PE = 0, FE = 0  Access done. A read's value is checked against the step.
PE = 1                No access was made. The request is sent again, at most
                      three times, and then the device is faulty.
FE = 1 in a poll      The page's domain is in reset or its clock has stopped,
                      so the value does not hold yet and the poll goes on.
FE = 1 on a read      The step fails.
FE = 1 on a write     The write may still stand where the interface
                      specification (section 5) says so (T_NEXT, REQUEST,
                      test pages, a stopped clock). The host reads the
                      register back (RATE_STATUS for a REQUEST) and writes
                      again, at most three times, only if the value is not
                      there.
All zeros             No access was made, because the management domain was
                      in reset or the frame was not taken. In a poll the value does not
                      hold yet. Otherwise the host repeats the access every
                      two frames until the reply is an echo, for at most the
                      15.036 ms of a management PLL lock, and then services
                      MANAGEMENT_PLL_UNLOCK (section 5.6) before it goes on.
====================  =========================================================

1.3 Failed steps
----------------

A step fails when its poll does not end within its wait, when a read returns
a value other than the one expected, or when its reply fails as listed
above. The host then stops the procedure, records the last value read and
acts as listed below. An alarm that belongs to another event and appears
during a procedure does not fail it. The host finishes the procedure,
services that alarm by section 4.1, and then judges the ALARMS reads of the
procedure without the bits of that event.

====================================  ========================================
Failed step                           Host action
====================================  ========================================
VERSION or ID read in section 2.1     The image is not trusted and the device
                                      is reloaded (section 2.1)
STATUS poll for the PLL locks         Clock fault, for which the board checks
                                      the oscillator and the line reference
CHANNEL_UP poll after a client        Client restart (section 5.1), once. A
event or at start-up                  second failure is a mapper or client
                                      link fault
A poll that waits for the mapper      Mapper fault, reported with the lane or
(DATA_ROWS rise, lane and payload     channel. The framer stays in service
checker LOCK and ERRORS)
Any other step                        Device fault. The host takes the device
                                      out of service and reports the last
                                      value read
====================================  ========================================

2. Start-up
===========

2.1 Image and clocks
--------------------

The board controller prepares the release of reset_n by the steps listed
below, which use the board's own signals and JTAG rather than SPI.

====  ====================================================================
Step  Board step
====  ====================================================================
1     Hold reset_n low from power-up. reset_n drives the reset of every
      PLL directly, so it is held low for at least the PLL reset pulse
      width of the device data sheet, and it is asserted asynchronously
      everywhere else.
2     Wait until the oscillator and the line reference run, as the board's
      power and clock monitors report them after the start-up times of
      their data sheets. The framer itself cannot check them before the
      PLLs lock.
3     Read the bitstream's USERCODE over JTAG (interface specification,
      section 6). Unless it reads 0x00020600, load the image again through
      the board's configuration port and repeat this step. A second
      mismatch takes the device out of service.
4     Release the client mapper from its own reset, so its first training
      has begun before reset_n is released.
5     Release reset_n, which is step 1 of the table below.
====  ====================================================================

After reset_n the host polls VERSION until a read returns a non-zero echo,
which shows that the management domain is out of reset, and then compares
it. A VERSION other than 0x00020600 or an ID other than 0x4D424643 means that
the image is not trusted, and the device is reloaded as in board step 3
rather than taken out of service. If the PLL poll of step 5 fails, the
STATUS bits that stay 0 name the missing clock, the line reference for
LINE_PLL_LOCK and the oscillator for MANAGEMENT_PLL_LOCK.

The steps from reset_n to running PLLs and a running line are given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Event reset_n released
     - -
     - -
   * - 2
     - Poll VERSION (0x0004)
     - VERSION[31:0] != 0
     - 15.025 ms
   * - 3
     - Read VERSION (0x0004)
     - VERSION[31:0] = 0x00020600
     - -
   * - 4
     - Read ID (0x0000)
     - ID[31:0] = 0x4D424643
     - -
   * - 5
     - Poll STATUS (0x0010)
     - LINE_PLL_LOCK[0] = 1, CORE_PLL_LOCK[1] = 1, MANAGEMENT_PLL_LOCK[2] = 1
     - 30.025 ms
   * - 6
     - Poll STATUS (0x0010)
     - LINE_RUNNING[16] = 1, CORE_IN_RESET[5] = 0, LINE_IN_RESET[6] = 0
     - 75 us
   * - 7
     - Read LINE_STATUS (0x0300)
     - STATE[1:0] = 2, UNDERFLOWS[31:16] = 0
     - -
   * - 8
     - Read CONTROL (0x000C)
     - CONTROL[31:0] = 0
     - -

2.2 Client link
---------------

The client reset is released 1,024 client cycles (6.83 us at the 150 MHz
client word clock) after the forwarded client clock runs. The credit lane
then trains for T_ct, the mapper trains each channel whose lanes the credit
words show as not aligned, and every lane calibrates its delay, slips to the
idle word and reports Aligned. A channel is up once its four lanes are
aligned and its first epoch is released. The host waits for all four
channels and then reads every lane, as given below. The lane's TAP and
SLIP_OFFSET are read for the host's record.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Poll STATUS (0x0010)
     - CHANNEL_UP[15:12] = 0xF, CLIENT_IN_RESET[4] = 0, CLIENT_CLOCK[8] = 1
     - 274 us
   * - 2
     - Read CHANNEL_STATUS 0 (0x0240)
     - UP[24] = 1
     - -
   * - 3
     - Read CHANNEL_STATUS 1 (0x0244)
     - UP[24] = 1
     - -
   * - 4
     - Read CHANNEL_STATUS 2 (0x0248)
     - UP[24] = 1
     - -
   * - 5
     - Read CHANNEL_STATUS 3 (0x024C)
     - UP[24] = 1
     - -
   * - 6
     - Read LANE_STATUS 0 (0x0200)
     - STATE[1:0] = 2
     - -
   * - 7
     - Read LANE_STATUS 1 (0x0204)
     - STATE[1:0] = 2
     - -
   * - 8
     - Read LANE_STATUS 2 (0x0208)
     - STATE[1:0] = 2
     - -
   * - 9
     - Read LANE_STATUS 3 (0x020C)
     - STATE[1:0] = 2
     - -
   * - 10
     - Read LANE_STATUS 4 (0x0210)
     - STATE[1:0] = 2
     - -
   * - 11
     - Read LANE_STATUS 5 (0x0214)
     - STATE[1:0] = 2
     - -
   * - 12
     - Read LANE_STATUS 6 (0x0218)
     - STATE[1:0] = 2
     - -
   * - 13
     - Read LANE_STATUS 7 (0x021C)
     - STATE[1:0] = 2
     - -
   * - 14
     - Read LANE_STATUS 8 (0x0220)
     - STATE[1:0] = 2
     - -
   * - 15
     - Read LANE_STATUS 9 (0x0224)
     - STATE[1:0] = 2
     - -
   * - 16
     - Read LANE_STATUS 10 (0x0228)
     - STATE[1:0] = 2
     - -
   * - 17
     - Read LANE_STATUS 11 (0x022C)
     - STATE[1:0] = 2
     - -
   * - 18
     - Read LANE_STATUS 12 (0x0230)
     - STATE[1:0] = 2
     - -
   * - 19
     - Read LANE_STATUS 13 (0x0234)
     - STATE[1:0] = 2
     - -
   * - 20
     - Read LANE_STATUS 14 (0x0238)
     - STATE[1:0] = 2
     - -
   * - 21
     - Read LANE_STATUS 15 (0x023C)
     - STATE[1:0] = 2
     - -

2.3 First cells
---------------

Once a channel is up, the mapper starts sending cells and the framer fills
data rows. The host confirms the first data rows of every channel as given
below. DATA_ROWS is read once for the record and then polled for its rise.
Every poll for a rise of DATA_ROWS, here and at the end of later procedures,
needs the mapper to be sending cells on that channel. Without client traffic
every row is idle, so the host leaves such a poll out, and a time-out of it
is a mapper fault (section 1.3).

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read DATA_ROWS 0 (0x0118)
     - any
     - -
   * - 2
     - Read DATA_ROWS 1 (0x0158)
     - any
     - -
   * - 3
     - Read DATA_ROWS 2 (0x0198)
     - any
     - -
   * - 4
     - Read DATA_ROWS 3 (0x01D8)
     - any
     - -
   * - 5
     - Poll DATA_ROWS 0 (0x0118)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us
   * - 6
     - Poll DATA_ROWS 1 (0x0158)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us
   * - 7
     - Poll DATA_ROWS 2 (0x0198)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us
   * - 8
     - Poll DATA_ROWS 3 (0x01D8)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

2.4 Rate state and alarms
-------------------------

After reset_n every channel runs at t = 2 with no change under way, and no
restart or client clock gap is counted. Start-up sets no alarm by itself, but
a lane that aligned on the mapper's first training can leave Aligned when
the mapper trains again, so the host clears every alarm before it enables
them. The last steps of the start-up are given below. From here on alarm_n
is low while any alarm is set.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read RATE_STATUS 0 (0x0108)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 2
     - Read RATE_STATUS 1 (0x0148)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 3
     - Read RATE_STATUS 2 (0x0188)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 4
     - Read RATE_STATUS 3 (0x01C8)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 5
     - Read RESTARTS (0x001C)
     - RESTARTS[31:0] = 0
     - -
   * - 6
     - Read CLIENT_GAPS (0x0020)
     - CLIENT_GAPS[15:0] = 0
     - -
   * - 7
     - Write ALARMS (0x0014)
     - 0x00000FFF (every bit cleared)
     - -
   * - 8
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 9
     - Write ALARM_ENABLE (0x0018)
     - 0x00000FFF (every alarm drives alarm_n)
     - -
   * - 10
     - Read ALARM_ENABLE (0x0018)
     - ALARM_ENABLE[31:0] = 0x00000FFF
     - -

3. Rate change
==============

3.1 Change and its countdown
----------------------------

A channel changes its t at a block boundary that its headers announce four
blocks ahead (functional specification, section 4.3). The host writes the new
t to T_NEXT and then writes REQUEST. The framer takes the request at the next
header, which shows the new t as pending with countdown 4, and the block
whose header shows countdown 0 is the first one coded with the new t. The
other channels carry on unchanged. RATE_STATUS follows the headers, so the
host sees each countdown value and then T equal to the new t with BUSY
clear. RATE_STATUS reads 0x00002022 at t = 2, 0x00003033 at t = 3,
0x00004044 at t = 4 and 0x00005055 at t = 5 with no change under way.

At the far end, the header of every block carries the pending t and the
countdown, so the decoder knows four blocks ahead which block changes t. The
codeword rows that straddle the change are valid at both t. A data row then
carries 255 - 10t client bits, so the channel's payload per block changes
with t (section 7). The host makes only one change per channel at a time,
because a REQUEST while BUSY is set is refused (section 4.8), and it requests
t = 5 only when the far end decodes it.

Each countdown value is shown for at least one block build of 22.76 us, and
a poll reads once every two frames, so a host sees every value only if its
frame period is at most 11.3 us. A host with longer frames leaves out steps 4
to 7 and polls for the new t alone, as in section 3.2, because a poll for one
countdown value could otherwise miss it and never end.

The change of channel 1 from t = 2 to t = 3 is given below, with the
countdown followed on every header. Channel 0 is read before and after to
show that it runs on.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read DATA_ROWS 0 (0x0118)
     - any
     - -
   * - 2
     - Write T_NEXT 1 (0x0140)
     - 0x00000003 (t = 3)
     - -
   * - 3
     - Write RATE_CONTROL 1 (0x0144)
     - 0x00000001 (REQUEST = 1)
     - -
   * - 4
     - Poll RATE_STATUS 1 (0x0148)
     - T[2:0] = 2, PENDING_T[6:4] = 3, COUNTDOWN[10:8] = 4, CONFIGURED[14:12] = 3, BUSY[16] = 1
     - 55 us
   * - 5
     - Poll RATE_STATUS 1 (0x0148)
     - T[2:0] = 2, PENDING_T[6:4] = 3, COUNTDOWN[10:8] = 3, BUSY[16] = 1
     - 55 us
   * - 6
     - Poll RATE_STATUS 1 (0x0148)
     - T[2:0] = 2, PENDING_T[6:4] = 3, COUNTDOWN[10:8] = 2, BUSY[16] = 1
     - 55 us
   * - 7
     - Poll RATE_STATUS 1 (0x0148)
     - T[2:0] = 2, PENDING_T[6:4] = 3, COUNTDOWN[10:8] = 1, BUSY[16] = 1
     - 55 us
   * - 8
     - Poll RATE_STATUS 1 (0x0148)
     - RATE_STATUS[31:0] = 0x00003033
     - 55 us
   * - 9
     - Read RATE_STATUS 0 (0x0108)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 10
     - Read DATA_ROWS 0 (0x0118)
     - rise DATA_ROWS[31:0] >= 1
     - -

3.2 Other rates and return
--------------------------

Without the countdown steps, a change is a write of T_NEXT, a write of
REQUEST and one poll of RATE_STATUS for the new t. Channel 1 is taken through
t = 4 and 5 and back to 2, as given below, so that the procedures that
follow find every channel at t = 2.

Steps 4 to 6 take channel 1 to t = 5 while it carries traffic, so they are
run only when the far end decodes t = 5 and VERSION bit 0 is clear. The far
end's decoder is configured by the board controller itself, which therefore
holds this fact in its own configuration. The device cannot report it. A host
whose far end does not decode t = 5 leaves out steps 4 to 6 and goes from
t = 4 straight to step 7. The far end of the top-level testbench decodes
t = 5.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Write T_NEXT 1 (0x0140)
     - 0x00000004 (t = 4)
     - -
   * - 2
     - Write RATE_CONTROL 1 (0x0144)
     - 0x00000001 (REQUEST = 1)
     - -
   * - 3
     - Poll RATE_STATUS 1 (0x0148)
     - RATE_STATUS[31:0] = 0x00004044
     - 174 us
   * - 4
     - Write T_NEXT 1 (0x0140)
     - 0x00000005 (t = 5)
     - -
   * - 5
     - Write RATE_CONTROL 1 (0x0144)
     - 0x00000001 (REQUEST = 1)
     - -
   * - 6
     - Poll RATE_STATUS 1 (0x0148)
     - RATE_STATUS[31:0] = 0x00005055
     - 174 us
   * - 7
     - Write T_NEXT 1 (0x0140)
     - 0x00000002 (t = 2)
     - -
   * - 8
     - Write RATE_CONTROL 1 (0x0144)
     - 0x00000001 (REQUEST = 1)
     - -
   * - 9
     - Poll RATE_STATUS 1 (0x0148)
     - RATE_STATUS[31:0] = 0x00002022
     - 174 us
   * - 10
     - Read RATE_STATUS 0 (0x0108)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 11
     - Read RATE_STATUS 2 (0x0188)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 12
     - Read RATE_STATUS 3 (0x01C8)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 13
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -

4. Alarms
=========

4.1 Servicing alarm_n
---------------------

alarm_n is low while any bit of ALARMS that ALARM_ENABLE enables is set. A
bit is set once per event and is not set again by a cause that goes on, so a
bit that is set again after a clear means a new event. Several bits often
come together, because one event has several effects (a clock stop also
counts as a gap, a broken lane can also cut a cell). The bit says only that
an event of its kind occurred. The channel or lane and the number of events
are found from the counters, which the host compares with baselines that it
keeps at all times.

The baselines are the last values that the host read of the registers listed
below. They are first taken at the end of start-up (section 2.4) and are
replaced at every service.

=========================  ==================================================
Register                   Baseline and its reset
=========================  ==================================================
LANE_STATUS 0 to 15        LOSS_COUNT, set to 0 after a client reset
CHANNEL_STATUS 0 to 3      CELL_ERRORS, set to 0 after a client reset
FLUSH_COUNT 0 to 3         Flushes, kept until reset_n
LINE_STATUS                UNDERFLOWS, set to 0 after a line or core restart
RESTARTS, CLIENT_GAPS      Kept until reset_n
=========================  ==================================================

On a low alarm_n the host runs the routine below.

1. Read ALARMS.
2. Write the value read back to ALARMS, which clears exactly the bits seen.
   An event that comes during the service sets its bit again and is serviced
   on the next pass, and one that came between the read and the write is
   still found in the counters.
3. Service every bit that was set, in the order 11, 6 and 7 (with 8 and 9),
   0, 10, 1, 2, 3, 4, 5, as given in the table below. A PLL or clock loss
   comes first, because it flushes channels and restarts domains, and the
   other bits that come with it are then explained by it.
4. Store the counters read as the new baselines, and go back to step 1 while
   alarm_n is low.

A rise is taken modulo the field width. A saturating counter that reads its
top value (0xFFFF) shows no further rise, so the host records it as saturated
and services that bit from the other counters alone. FLUSH_COUNT is cleared
only by reset_n, so it saturates after 65,535 flushes of a channel.

The device action and the host's service of each bit are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 28 30

   * - Bit
     - Alarm
     - Read next
     - Device action
     - Host action
   * - 0
     - CLIENT_CLOCK_LOSS
     - STATUS, CLIENT_GAPS
     - Resets the client domain, flushes every channel, and the client link
       trains again when the clock returns
     - Waits for CHANNEL_UP and sets the client baselines to 0
       (section 4.5)
   * - 1
     - LANE_LOSS
     - LANE_STATUS of every lane, FLUSH_COUNT
     - Sends the channel's four lanes to Calibrate and flushes the channel.
       The mapper trains them again. The loss of all 16 lanes also resets
       the client domain
     - Finds the lane whose LOSS_COUNT rose (channel = lane / 4), waits for
       CHANNEL_UP and records the lane (section 4.3). A LOSS_COUNT below its
       baseline, or no rise while every LOSS_COUNT baseline is 0, means that
       the loss of all 16 lanes has reset the client domain (functional
       specification, section 5.3). The host then waits for CHANNEL_UP and
       sets the client baselines to 0, as for bit 0 (section 4.5)
   * - 2
     - CELL_ERROR
     - CHANNEL_STATUS of every channel, FLUSH_COUNT
     - Discards the cell and flushes the channel
     - Finds the channel whose CELL_ERRORS rose and records the count
       (section 4.2)
   * - 3
     - FIFO_OVERFLOW
     - FLUSH_COUNT and CHANNEL_STATUS of every channel
     - Discards the cell and flushes the channel
     - Finds the channel whose FLUSH_COUNT rose by more than its cell errors
       and lane losses explain, and reports a mapper that sends beyond its
       credit (section 4.6). When other events flushed the same channel, the
       host reports the mapper without a channel
   * - 4
     - INTERLEAVER_UNDERFLOW
     - LINE_STATUS
     - Sends the bank contents regardless, so the far end loses the rows
       of that slot
     - Reports a device fault. At the second underflow since the last
       restart it restarts the line (section 4.7)
   * - 5
     - RATE_REFUSED
     - RATE_STATUS of every channel
     - Keeps t and any countdown, and sets status bit 2 in the next header
     - Finds the channel with REFUSED set and requests again when BUSY is
       clear (section 4.8)
   * - 6
     - LINE_PLL_UNLOCK
     - STATUS, RESTARTS
     - Restarts the core and the line when the PLLs lock again
     - Waits for the line and the channels (section 5.4)
   * - 7
     - CORE_PLL_UNLOCK
     - STATUS, RESTARTS
     - As for bit 6
     - As for bit 6 (section 5.5)
   * - 8
     - CORE_RESTART
     - RESTARTS
     - Restarts the core, keeps every channel's rate state
     - Services it with bit 6 or 7
   * - 9
     - LINE_RESTART
     - RESTARTS
     - Restarts the line with training
     - Services it with bit 6 or 7
   * - 10
     - CLIENT_CLOCK_GAP
     - CLIENT_GAPS, FLUSH_COUNT
     - Flushes every channel
     - Records the gap (section 4.4)
   * - 11
     - MANAGEMENT_PLL_UNLOCK
     - SCRATCH, CONTROL
     - Reset the management domain, which ignored SPI frames until the PLL
       locked again
     - Writes SCRATCH again (section 5.6)

Bits 8 and 9 are set only by a loss of line or core lock, never by a
restart that CONTROL requests, so they are serviced with the unlock alarm
that comes with them.

A lane whose LOSS_COUNT rises again within one hour of its last loss, or a
second INTERLEAVER_UNDERFLOW since the last restart, is a repeated fault.
These limits are the host's own choice, because no loss or underflow is
expected in service. The sections that follow are test examples. Each
causes one known event on a known channel or lane, takes its baselines just
before it, and clears the alarm bits once the effects of the event have
ended, so that the final read of ALARMS shows that nothing else was set.

4.2 Cell error
--------------

A cell error is a cell that the client side cannot accept: a bad start word,
lanes that disagree, a sequence gap or a lane that is not in a cell while
the others are (functional specification, section 3.3). The device discards
the cell and flushes the channel, because the lost cell also lost its credit,
and the channel is up again once the new epoch is released. The host records
the count and clears the bit. A cell error on channel 1 is serviced as given
below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read CHANNEL_STATUS 1 (0x0244)
     - any
     - -
   * - 2
     - Read FLUSH_COUNT 1 (0x0154)
     - any
     - -
   * - 3
     - Event client sends an errored cell
     - channel 1
     - -
   * - 4
     - Poll ALARMS (0x0014)
     - CELL_ERROR[2] = 1
     - 29 us
   * - 5
     - Read CHANNEL_STATUS 1 (0x0244)
     - rise CELL_ERRORS[15:0] = 1
     - -
   * - 6
     - Read FLUSH_COUNT 1 (0x0154)
     - rise FLUSH_COUNT[15:0] = 1
     - -
   * - 7
     - Poll STATUS (0x0010)
     - CHANNEL_UP[15:12] = 0xF
     - 26 us
   * - 8
     - Read ALARMS (0x0014)
     - CELL_ERROR[2] = 1, ALARMS[1:0] = 0, ALARMS[11:3] = 0
     - -
   * - 9
     - Write ALARMS (0x0014)
     - 0x00000004 (CELL_ERROR cleared)
     - -
   * - 10
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 11
     - Read DATA_ROWS 1 (0x0158)
     - any
     - -
   * - 12
     - Poll DATA_ROWS 1 (0x0158)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

4.3 Lane loss
-------------

A lane that sees four invalid control words in a row leaves Aligned and
counts one in its LOSS_COUNT. The device sends the other three lanes of the
channel to Calibrate with it and flushes the channel. Those three lanes count
nothing, so the lane whose LOSS_COUNT rose is the failing one, and its
channel is the lane number divided by four. The credit words show
the lanes as not aligned, the mapper trains the channel again (functional
specification, section 3.5, rule 2) and the channel comes up after the
training. A repeated loss of one lane (section 4.1) points to the board or
the mapper, and the host reports it with its TAP and SLIP_OFFSET.

A broken lane can also cut a cell, so CELL_ERROR may come with LANE_LOSS.
The break of this example holds the lane at one level for 2 us. Once the 43
bits of scrambler history have passed, the lane descrambles to all-zero
words, which frame no cell, so the lane leaves Aligned within the break
(functional specification, section 13.5). A lane that carries noise instead
can frame cells (section 3.3 of that specification), stay Aligned longer and
cost more cells, so CELL_ERRORS and FLUSH_COUNT of its channel can then rise
by more than one. A loss of lane 5 in channel 1 is serviced as given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read LANE_STATUS 5 (0x0214)
     - any
     - -
   * - 2
     - Read FLUSH_COUNT 1 (0x0154)
     - any
     - -
   * - 3
     - Read CHANNEL_STATUS 1 (0x0244)
     - any
     - -
   * - 4
     - Event client lane breaks
     - lane 5, 2 us
     - -
   * - 5
     - Poll ALARMS (0x0014)
     - LANE_LOSS[1] = 1
     - 27 us
   * - 6
     - Poll STATUS (0x0010)
     - CHANNEL_UP[15:12] = 0xF
     - 144 us
   * - 7
     - Read LANE_STATUS 5 (0x0214)
     - STATE[1:0] = 2, rise LOSS_COUNT[31:16] = 1
     - -
   * - 8
     - Read FLUSH_COUNT 1 (0x0154)
     - rise FLUSH_COUNT[15:0] >= 1
     - -
   * - 9
     - Read CHANNEL_STATUS 1 (0x0244)
     - UP[24] = 1
     - -
   * - 10
     - Read ALARMS (0x0014)
     - LANE_LOSS[1] = 1, ALARMS[0] = 0, ALARMS[11:3] = 0
     - -
   * - 11
     - Write ALARMS (0x0014)
     - 0x00000006 (LANE_LOSS and CELL_ERROR cleared)
     - -
   * - 12
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 13
     - Read DATA_ROWS 1 (0x0158)
     - any
     - -
   * - 14
     - Poll DATA_ROWS 1 (0x0158)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

4.4 Client clock gap
--------------------

A stop of the forwarded client clock of 43 ns or more, too short to be a
clock loss, is flagged as a gap. The device flushes every channel, so that no
cell that holds a word damaged by the stop reaches the line, counts the gap
in CLIENT_GAPS and does not reset the client domain. The words lost in the
stop can cut a cell, which then counts as a cell error, and can give a lane
four invalid control words, which counts as a lane loss. LANE_LOSS and
CELL_ERROR can therefore come with CLIENT_CLOCK_GAP. The host records the
count, services those two bits from LOSS_COUNT and CELL_ERRORS as in
sections 4.2 and 4.3 when they are set, and clears the bits. The example
clears them with the gap, because its gap is their only cause. A stop of
500 ns is serviced as given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read CLIENT_GAPS (0x0020)
     - any
     - -
   * - 2
     - Read FLUSH_COUNT 0 (0x0114)
     - any
     - -
   * - 3
     - Read FLUSH_COUNT 1 (0x0154)
     - any
     - -
   * - 4
     - Read FLUSH_COUNT 2 (0x0194)
     - any
     - -
   * - 5
     - Read FLUSH_COUNT 3 (0x01D4)
     - any
     - -
   * - 6
     - Event client clock stops
     - 500 ns
     - -
   * - 7
     - Poll ALARMS (0x0014)
     - CLIENT_CLOCK_GAP[10] = 1
     - 26 us
   * - 8
     - Read CLIENT_GAPS (0x0020)
     - rise CLIENT_GAPS[15:0] = 1
     - -
   * - 9
     - Read FLUSH_COUNT 0 (0x0114)
     - rise FLUSH_COUNT[15:0] >= 1
     - -
   * - 10
     - Read FLUSH_COUNT 1 (0x0154)
     - rise FLUSH_COUNT[15:0] >= 1
     - -
   * - 11
     - Read FLUSH_COUNT 2 (0x0194)
     - rise FLUSH_COUNT[15:0] >= 1
     - -
   * - 12
     - Read FLUSH_COUNT 3 (0x01D4)
     - rise FLUSH_COUNT[15:0] >= 1
     - -
   * - 13
     - Poll STATUS (0x0010)
     - CHANNEL_UP[15:12] = 0xF, CLIENT_CLOCK[8] = 1
     - 26 us
   * - 14
     - Read ALARMS (0x0014)
     - CLIENT_CLOCK_GAP[10] = 1, ALARMS[0] = 0, ALARMS[9:3] = 0, ALARMS[11] = 0
     - -
   * - 15
     - Write ALARMS (0x0014)
     - 0x00000406 (CLIENT_CLOCK_GAP, LANE_LOSS and CELL_ERROR cleared)
     - -
   * - 16
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 17
     - Read DATA_ROWS 0 (0x0118)
     - any
     - -
   * - 18
     - Poll DATA_ROWS 0 (0x0118)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

4.5 Client clock loss
---------------------

With no client clock edge for 1 us the core resets the client domain and
flushes every channel. The stop counts as a gap as well. When the clock
returns, the client reset is released after T_cs, the credit lane trains and
the mapper trains every channel, as at start-up, so the channels are up
about 230 us later. A client reset returns the client page to its reset
values, so every LOSS_COUNT and CELL_ERRORS starts again from 0. The client
domain has no clock from the start of the stop until it is reset, and the
reset itself sets neither LANE_LOSS nor CELL_ERROR (interface specification,
section 4.4), so only the two clock bits are set. The host waits for the
channels, sets its client baselines to 0 and clears the bits. A stop of 2 us
is serviced as given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read CLIENT_GAPS (0x0020)
     - any
     - -
   * - 2
     - Read FLUSH_COUNT 0 (0x0114)
     - any
     - -
   * - 3
     - Event client clock stops
     - 2 us
     - -
   * - 4
     - Poll ALARMS (0x0014)
     - CLIENT_CLOCK_LOSS[0] = 1, CLIENT_CLOCK_GAP[10] = 1
     - 28 us
   * - 5
     - Poll STATUS (0x0010)
     - CHANNEL_UP[15:12] = 0xF, CLIENT_IN_RESET[4] = 0, CLIENT_CLOCK[8] = 1
     - 258 us
   * - 6
     - Read CLIENT_GAPS (0x0020)
     - rise CLIENT_GAPS[15:0] = 1
     - -
   * - 7
     - Read FLUSH_COUNT 0 (0x0114)
     - rise FLUSH_COUNT[15:0] >= 1
     - -
   * - 8
     - Read LANE_STATUS 5 (0x0214)
     - STATE[1:0] = 2, LOSS_COUNT[31:16] = 0
     - -
   * - 9
     - Read ALARMS (0x0014)
     - CLIENT_CLOCK_LOSS[0] = 1, CLIENT_CLOCK_GAP[10] = 1, ALARMS[9:1] = 0, ALARMS[11] = 0
     - -
   * - 10
     - Write ALARMS (0x0014)
     - 0x00000401 (CLIENT_CLOCK_LOSS and CLIENT_CLOCK_GAP cleared)
     - -
   * - 11
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 12
     - Read DATA_ROWS 0 (0x0118)
     - any
     - -
   * - 13
     - Poll DATA_ROWS 0 (0x0118)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

4.6 FIFO overflow
-----------------

A cell with a good start word in the current epoch and the expected sequence
number but outside the granted credit overflows the FIFO. It cannot occur
while the mapper keeps its rules, so it marks a mapper fault. The device
discards the cell and flushes the channel, and counts no cell error. The host
reports the mapper and clears the bit. An overflow on channel 2 is serviced
as given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read FLUSH_COUNT 2 (0x0194)
     - any
     - -
   * - 2
     - Read CHANNEL_STATUS 2 (0x0248)
     - any
     - -
   * - 3
     - Event client sends a cell beyond its credit
     - channel 2
     - -
   * - 4
     - Poll ALARMS (0x0014)
     - FIFO_OVERFLOW[3] = 1
     - 26 us
   * - 5
     - Read FLUSH_COUNT 2 (0x0194)
     - rise FLUSH_COUNT[15:0] = 1
     - -
   * - 6
     - Read CHANNEL_STATUS 2 (0x0248)
     - rise CELL_ERRORS[15:0] = 0
     - -
   * - 7
     - Poll STATUS (0x0010)
     - CHANNEL_UP[15:12] = 0xF
     - 26 us
   * - 8
     - Read ALARMS (0x0014)
     - FIFO_OVERFLOW[3] = 1, ALARMS[2:0] = 0, ALARMS[11:4] = 0
     - -
   * - 9
     - Write ALARMS (0x0014)
     - 0x00000008 (FIFO_OVERFLOW cleared)
     - -
   * - 10
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 11
     - Read DATA_ROWS 2 (0x0198)
     - any
     - -
   * - 12
     - Poll DATA_ROWS 2 (0x0198)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

4.7 Interleaver underflow
-------------------------

The line reader raises an underflow when it reaches a slot that the
interleaver writer has not passed. The writer keeps at least M slots ahead
whenever the core runs, so only a design or clock fault can cause it, and
the testbench forces it. The line goes on and sends the bank contents of
that slot, which the far end decodes as failed rows. The host reads the
count in LINE_STATUS and clears the bit. At the second underflow since the
last restart it restarts the line through CONTROL (section 5.3), which
restarts the core as well, and reports the device. An underflow after that
restart takes the device out of service. A single underflow is serviced as
given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read LINE_STATUS (0x0300)
     - any
     - -
   * - 2
     - Event interleaver underflow forced
     - -
     - -
   * - 3
     - Poll ALARMS (0x0014)
     - INTERLEAVER_UNDERFLOW[4] = 1
     - 26 us
   * - 4
     - Read LINE_STATUS (0x0300)
     - STATE[1:0] = 2, rise UNDERFLOWS[31:16] = 1
     - -
   * - 5
     - Read STATUS (0x0010)
     - LINE_RUNNING[16] = 1, CHANNEL_UP[15:12] = 0xF
     - -
   * - 6
     - Read ALARMS (0x0014)
     - INTERLEAVER_UNDERFLOW[4] = 1, ALARMS[3:0] = 0, ALARMS[11:5] = 0
     - -
   * - 7
     - Write ALARMS (0x0014)
     - 0x00000010 (INTERLEAVER_UNDERFLOW cleared)
     - -
   * - 8
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -

4.8 Rate request refused
------------------------

A REQUEST is refused when another request is held, when a countdown runs, or
when T_NEXT is outside 2 to 5. The channel keeps its t and any change under
way, RATE_STATUS shows REFUSED and the next header carries status bit 2, so
the far end sees the refusal too. The host finds the channel with REFUSED
set, corrects T_NEXT and requests again once BUSY is clear. REFUSED stays set
until a request is accepted, so a request for the current t, which runs a
countdown without a change, clears it. A refused request for t = 6 on
channel 3 is serviced as given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Write T_NEXT 3 (0x01C0)
     - 0x00000006 (t = 6, outside 2 to 5)
     - -
   * - 2
     - Write RATE_CONTROL 3 (0x01C4)
     - 0x00000001 (REQUEST = 1)
     - -
   * - 3
     - Poll RATE_STATUS 3 (0x01C8)
     - REFUSED[17] = 1, BUSY[16] = 0, T[2:0] = 2, PENDING_T[6:4] = 2
     - 25 us
   * - 4
     - Read ALARMS (0x0014)
     - RATE_REFUSED[5] = 1, ALARMS[4:0] = 0, ALARMS[11:6] = 0
     - -
   * - 5
     - Read T_NEXT 3 (0x01C0)
     - T_NEXT[2:0] = 6
     - -
   * - 6
     - Write T_NEXT 3 (0x01C0)
     - 0x00000002 (t = 2, the current t)
     - -
   * - 7
     - Write ALARMS (0x0014)
     - 0x00000020 (RATE_REFUSED cleared)
     - -
   * - 8
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 9
     - Write RATE_CONTROL 3 (0x01C4)
     - 0x00000001 (REQUEST = 1)
     - -
   * - 10
     - Poll RATE_STATUS 3 (0x01C8)
     - RATE_STATUS[31:0] = 0x00002022
     - 174 us

4.9 PLL and restart alarms
--------------------------

LINE_PLL_UNLOCK, CORE_PLL_UNLOCK, CORE_RESTART, LINE_RESTART and
MANAGEMENT_PLL_UNLOCK come from a PLL losing lock. They are serviced with the
restarts in section 5.4 to 5.6.

5. Restarts
===========

5.1 Client restart
------------------

Each reset bit of CONTROL holds its domain in reset for as long as it is set
(functional specification, section 8.2). CONTROL is cleared only by reset_n
and is read as 0 at the end of start-up. Every procedure below starts by
reading it as 0 and writes it whole. A host that holds more than one domain
in reset at a time must instead read CONTROL and write it back with only its
own bit changed, because a whole write of 0 releases every held reset. The
host restarts the client domain
to clear a client link that does not come up by itself. The lanes return to
Calibrate, the credit lane trains, every channel is flushed and the mapper
trains every channel again, as at start-up. The line keeps running and sends
idle rows meanwhile, and no alarm is set. While the bit is set, every access
to the client page returns FE. A restart that CONTROL requests is never
counted in RESTARTS. The client restart is given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read CONTROL (0x000C)
     - CONTROL[31:0] = 0
     - -
   * - 2
     - Read RESTARTS (0x001C)
     - any
     - -
   * - 3
     - Write CONTROL (0x000C)
     - 0x00000001 (CLIENT_RESET = 1)
     - -
   * - 4
     - Poll STATUS (0x0010)
     - CLIENT_IN_RESET[4] = 1, CHANNEL_UP[15:12] = 0, LINE_RUNNING[16] = 1
     - 25 us
   * - 5
     - Write CONTROL (0x000C)
     - 0x00000000 (reset released)
     - -
   * - 6
     - Poll STATUS (0x0010)
     - CHANNEL_UP[15:12] = 0xF, CLIENT_IN_RESET[4] = 0, LINE_RUNNING[16] = 1
     - 256 us
   * - 7
     - Read RESTARTS (0x001C)
     - rise RESTARTS[31:0] = 0
     - -
   * - 8
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 9
     - Read DATA_ROWS 0 (0x0118)
     - any
     - -
   * - 10
     - Poll DATA_ROWS 0 (0x0118)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

5.2 Core restart
----------------

A core restart starts every channel again from block 0 with B(-1) = 0 and a
fresh idle sequence, flushes every channel and restarts the line with
training, so both ends start again from B(-1) = 0. Each channel keeps its t,
its T_NEXT and any change under way, which is announced again from block 0.
A change that took effect too late to reach the far end is undone and
announced again (functional specification, section 4.3).
The far end sees the line train again and acquires it as after start-up.
The host uses it to return the data path to a known state. For repeated
underflows it uses the line restart of section 5.3, which has the same
effect. While the line is held, LINE_RUNNING in STATUS reads 0. The core
restart is given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read CONTROL (0x000C)
     - CONTROL[31:0] = 0
     - -
   * - 2
     - Read RESTARTS (0x001C)
     - any
     - -
   * - 3
     - Write CONTROL (0x000C)
     - 0x00000002 (CORE_RESET = 1)
     - -
   * - 4
     - Poll STATUS (0x0010)
     - CORE_IN_RESET[5] = 1, LINE_IN_RESET[6] = 1, LINE_RUNNING[16] = 0
     - 25 us
   * - 5
     - Write CONTROL (0x000C)
     - 0x00000000 (reset released)
     - -
   * - 6
     - Poll STATUS (0x0010)
     - LINE_RUNNING[16] = 1, CHANNEL_UP[15:12] = 0xF, CORE_IN_RESET[5] = 0, LINE_IN_RESET[6] = 0
     - 75 us
   * - 7
     - Read BLOCK_COUNT 0 (0x0120)
     - BLOCK_COUNT[31:0] <= 4
     - -
   * - 8
     - Read RESTARTS (0x001C)
     - rise RESTARTS[31:0] = 0
     - -
   * - 9
     - Read RATE_STATUS 1 (0x0148)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 10
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 11
     - Read DATA_ROWS 0 (0x0118)
     - any
     - -
   * - 12
     - Poll DATA_ROWS 0 (0x0118)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

5.3 Line restart
----------------

A line restart trains the line again. The core restarts with it, so that the
far end's B(-1) = 0 holds. To the host it is the same as a core restart, and
LINE_IN_RESET shows it. The line restart is given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read CONTROL (0x000C)
     - CONTROL[31:0] = 0
     - -
   * - 2
     - Read RESTARTS (0x001C)
     - any
     - -
   * - 3
     - Write CONTROL (0x000C)
     - 0x00000004 (LINE_RESET = 1)
     - -
   * - 4
     - Poll STATUS (0x0010)
     - CORE_IN_RESET[5] = 1, LINE_IN_RESET[6] = 1, LINE_RUNNING[16] = 0
     - 25 us
   * - 5
     - Write CONTROL (0x000C)
     - 0x00000000 (reset released)
     - -
   * - 6
     - Poll STATUS (0x0010)
     - LINE_RUNNING[16] = 1, CHANNEL_UP[15:12] = 0xF, CORE_IN_RESET[5] = 0, LINE_IN_RESET[6] = 0
     - 75 us
   * - 7
     - Read BLOCK_COUNT 0 (0x0120)
     - BLOCK_COUNT[31:0] <= 4
     - -
   * - 8
     - Read RESTARTS (0x001C)
     - rise RESTARTS[31:0] = 0
     - -
   * - 9
     - Read RATE_STATUS 1 (0x0148)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 10
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 11
     - Read DATA_ROWS 0 (0x0118)
     - any
     - -
   * - 12
     - Poll DATA_ROWS 0 (0x0118)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

BLOCK_COUNT starts again from 0 when the core leaves reset, which is at least
22.4 us (560 oscillator cycles of the line start sequencer) after the
CONTROL write that releases it. The framer then builds a block at most every
22.76 us, because the line does not yet read and the interleaver writer runs
ahead. A read of BLOCK_COUNT made T after the release write therefore returns
at most (T - 22.4 us) / 22.76 us, and the host checks it against that figure
plus one block, which makes the check independent of its frame period. With
8.25 us frames the release write's reply frame, the poll bound of 75 us and
the read's request frame put the read at most 91.5 us after the release,
which gives at most three blocks and the bound of 4 in step 7.

5.4 Line PLL loss
-----------------

A loss of line lock stops the line and core clocks, resets the core and
stops the line start sequencer. The line PLL also holds the core PLL in
reset, so both unlock alarms are set, and both restart alarms with them.
When both PLLs lock again the core and the line restart as after reset_n,
with every channel's rate state kept, and RESTARTS counts one in each field.
The host needs to write nothing. It waits for the line and the channels,
checks the counts and clears the four bits. LINE_RUNNING reads 0 while the
line domain is in reset, so the poll of step 4 ends only once the line runs
again. CHANNEL_UP alone is not enough, because it can still show the
channels as they were before the flush. A loss of 10 us is given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read RESTARTS (0x001C)
     - any
     - -
   * - 2
     - Event line PLL loses lock
     - 10 us
     - -
   * - 3
     - Poll ALARMS (0x0014)
     - LINE_PLL_UNLOCK[6] = 1, CORE_PLL_UNLOCK[7] = 1, CORE_RESTART[8] = 1, LINE_RESTART[9] = 1
     - 36 us
   * - 4
     - Poll STATUS (0x0010)
     - LINE_PLL_LOCK[0] = 1, CORE_PLL_LOCK[1] = 1, LINE_RUNNING[16] = 1, CHANNEL_UP[15:12] = 0xF, CORE_IN_RESET[5] = 0, LINE_IN_RESET[6] = 0
     - 30.085 ms
   * - 5
     - Read RESTARTS (0x001C)
     - rise CORE_RESTARTS[15:0] = 1, rise LINE_RESTARTS[31:16] = 1
     - -
   * - 6
     - Read RATE_STATUS 1 (0x0148)
     - RATE_STATUS[31:0] = 0x00002022
     - -
   * - 7
     - Read ALARMS (0x0014)
     - ALARMS[9:6] = 0xF, ALARMS[5:0] = 0, ALARMS[11:10] = 0
     - -
   * - 8
     - Write ALARMS (0x0014)
     - 0x000003C0 (unlock and restart alarms cleared)
     - -
   * - 9
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 10
     - Read DATA_ROWS 0 (0x0118)
     - any
     - -
   * - 11
     - Poll DATA_ROWS 0 (0x0118)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

5.5 Core PLL loss
-----------------

A loss of core lock alone restarts the core and the line in the same way,
but sets only CORE_PLL_UNLOCK with the restart alarms. A loss of 10 us is
given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read RESTARTS (0x001C)
     - any
     - -
   * - 2
     - Event core PLL loses lock
     - 10 us
     - -
   * - 3
     - Poll ALARMS (0x0014)
     - CORE_PLL_UNLOCK[7] = 1, CORE_RESTART[8] = 1, LINE_RESTART[9] = 1
     - 36 us
   * - 4
     - Poll STATUS (0x0010)
     - CORE_PLL_LOCK[1] = 1, LINE_RUNNING[16] = 1, CHANNEL_UP[15:12] = 0xF, CORE_IN_RESET[5] = 0, LINE_IN_RESET[6] = 0
     - 15.085 ms
   * - 5
     - Read RESTARTS (0x001C)
     - rise CORE_RESTARTS[15:0] = 1, rise LINE_RESTARTS[31:16] = 1
     - -
   * - 6
     - Read ALARMS (0x0014)
     - ALARMS[9:7] = 0x7, ALARMS[6:0] = 0, ALARMS[11:10] = 0
     - -
   * - 7
     - Write ALARMS (0x0014)
     - 0x00000380 (unlock and restart alarms cleared)
     - -
   * - 8
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 9
     - Read DATA_ROWS 0 (0x0118)
     - any
     - -
   * - 10
     - Poll DATA_ROWS 0 (0x0118)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

5.6 Management PLL loss
-----------------------

A loss of management lock resets the management domain alone. SPI frames are
ignored until the PLL locks again, SCRATCH returns to 0 and
MANAGEMENT_PLL_UNLOCK is set when the reset ends. CONTROL, ALARMS,
ALARM_ENABLE, RESTARTS and CLIENT_GAPS keep their values, and no line bit
changes. The host polls ALARMS until the bit shows, which also tells it that
SPI works again, and writes back whatever it keeps in SCRATCH. A loss of
10 us is given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Write SCRATCH (0x0008)
     - 0x5A5AC3C3 (host value)
     - -
   * - 2
     - Read RESTARTS (0x001C)
     - any
     - -
   * - 3
     - Event management PLL loses lock
     - 10 us
     - -
   * - 4
     - Poll ALARMS (0x0014)
     - MANAGEMENT_PLL_UNLOCK[11] = 1
     - 15.036 ms
   * - 5
     - Read SCRATCH (0x0008)
     - SCRATCH[31:0] = 0
     - -
   * - 6
     - Read STATUS (0x0010)
     - MANAGEMENT_PLL_LOCK[2] = 1, LINE_RUNNING[16] = 1, CHANNEL_UP[15:12] = 0xF, CORE_IN_RESET[5] = 0, LINE_IN_RESET[6] = 0
     - -
   * - 7
     - Read RESTARTS (0x001C)
     - rise RESTARTS[31:0] = 0
     - -
   * - 8
     - Read CONTROL (0x000C)
     - CONTROL[31:0] = 0
     - -
   * - 9
     - Read ALARM_ENABLE (0x0018)
     - ALARM_ENABLE[31:0] = 0x00000FFF
     - -
   * - 10
     - Read ALARMS (0x0014)
     - MANAGEMENT_PLL_UNLOCK[11] = 1, ALARMS[10:0] = 0
     - -
   * - 11
     - Write ALARMS (0x0014)
     - 0x00000800 (MANAGEMENT_PLL_UNLOCK cleared)
     - -
   * - 12
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 13
     - Write SCRATCH (0x0008)
     - 0x5A5AC3C3 (host value)
     - -

6. Test unit
============

6.1 Client lane test
--------------------

The lane checker of client lane l is at 0x0400 + 0x10 l (interface
specification, section 4.5). Setting its ENABLE holds the aligned lane with
its tap and word boundary and takes the channel into test, which flushes the
channel and sets Test in its credit words, so the mapper starts no cell. Once
ACTIVE shows, the host tells the mapper to send the pattern on the lane, and
the checker locks within 64 bits. Each bit error that the mapper injects
counts exactly one in ERRORS. To finish, the host tells the mapper to return
to idle words and then clears ENABLE. The lock ends with the pattern, so
LOCK_LOST is set and ERRORS takes the errors of that last window, and the
host clears LOCK_LOST. Leaving the test runs a second flush, so FLUSH_COUNT
rises by two and CELL_ERRORS not at all. Step 7 writes CLEAR with the same
PATTERN and INVERT, which leaves the lock alone, because only a change of
either returns a checker to searching. A PRBS-31 test of lane 6 in channel 1
is given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read FLUSH_COUNT 1 (0x0154)
     - any
     - -
   * - 2
     - Read CHANNEL_STATUS 1 (0x0244)
     - any
     - -
   * - 3
     - Write CONTROL 6 (0x0460)
     - 0x00000013 (ENABLE = 1, PATTERN = PRBS-31)
     - -
   * - 4
     - Poll STATUS 6 (0x0464)
     - ACTIVE[0] = 1
     - 25 us
   * - 5
     - Event mapper sends the lane pattern
     - lane 6, PRBS-31
     - -
   * - 6
     - Poll STATUS 6 (0x0464)
     - ACTIVE[0] = 1, LOCK[1] = 1, LOCK_LOST[2] = 0
     - 26 us
   * - 7
     - Write CONTROL 6 (0x0460)
     - 0x00000113 (CLEAR, ENABLE = 1, PATTERN = PRBS-31)
     - -
   * - 8
     - Read ERRORS 6 (0x0468)
     - ERRORS[31:0] = 0
     - -
   * - 9
     - Event mapper injects a lane error
     - lane 6
     - -
   * - 10
     - Poll ERRORS 6 (0x0468)
     - ERRORS[31:0] = 1
     - 26 us
   * - 11
     - Read STATUS 6 (0x0464)
     - ACTIVE[0] = 1, LOCK[1] = 1, LOCK_LOST[2] = 0
     - -
   * - 12
     - Read CHANNEL_STATUS 1 (0x0244)
     - rise CELL_ERRORS[15:0] = 0
     - -
   * - 13
     - Event mapper returns the lane to idle words
     - lane 6
     - -
   * - 14
     - Write CONTROL 6 (0x0460)
     - 0x00000000 (ENABLE = 0)
     - -
   * - 15
     - Poll STATUS 6 (0x0464)
     - ACTIVE[0] = 0
     - 25 us
   * - 16
     - Poll STATUS (0x0010)
     - CHANNEL_UP[15:12] = 0xF
     - 26 us
   * - 17
     - Read FLUSH_COUNT 1 (0x0154)
     - rise FLUSH_COUNT[15:0] = 2
     - -
   * - 18
     - Write STATUS 6 (0x0464)
     - 0x00000004 (LOCK_LOST cleared)
     - -
   * - 19
     - Read STATUS 6 (0x0464)
     - STATUS[2:0] = 0
     - -
   * - 20
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -
   * - 21
     - Read DATA_ROWS 1 (0x0158)
     - any
     - -
   * - 22
     - Poll DATA_ROWS 1 (0x0158)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

6.2 Channel payload test
------------------------

The payload generator of channel c, at 0x0600 + 0x10 c, fills every row of
the channel's blocks with the pattern, from the first block whose header is
built after the begun cell has been read. The header shows the test in
columns 75 to 78, and the far end checks the pattern after deinterleaving and
decoding, so the whole coded path is tested. The cells wait in the FIFO
meanwhile, and the mapper's credit runs out. INJECT inverts one bit, which
the far end counts as exactly one error. When ENABLE is cleared, the next
block carries client data again, starting with the waiting cells, and no
cell is lost. A test of channel 2 with PRBS-23 inverted, as the
recommendation sends it, is given below. The far end sees test payload
field 0b1101 in the headers from the first test block to the last and counts
one error.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Write CONTROL 2 (0x0620)
     - 0x00000016 (ENABLE = 1, INVERT = 1, PATTERN = PRBS-23)
     - -
   * - 2
     - Poll STATUS 2 (0x0624)
     - ACTIVE[0] = 1
     - 56 us
   * - 3
     - Write CONTROL 2 (0x0620)
     - 0x00000216 (INJECT, ENABLE = 1, INVERT = 1, PATTERN = PRBS-23)
     - -
   * - 4
     - Read CONTROL 2 (0x0620)
     - CONTROL[31:0] = 0x00000016
     - -
   * - 5
     - Write CONTROL 2 (0x0620)
     - 0x00000000 (ENABLE = 0)
     - -
   * - 6
     - Poll STATUS 2 (0x0624)
     - ACTIVE[0] = 0
     - 55 us
   * - 7
     - Read DATA_ROWS 2 (0x0198)
     - any
     - -
   * - 8
     - Poll DATA_ROWS 2 (0x0198)
     - rise DATA_ROWS[31:0] >= 1
     - 28 us

The payload checker of channel c, at 0x0500 + 0x10 c, checks the data of
every cell that the channel writes into its FIFO, for a mapper that fills its
cells with a pattern that runs on from cell to cell. It leaves the traffic
alone. The host enables it, tells the mapper to send the pattern, waits for
the lock and clears ERRORS, and then every error that the mapper injects
counts once. The host clears ENABLE before it tells the mapper to stop, so
the end of the pattern does not end a lock. Clearing ENABLE ends the lock
without setting LOCK_LOST, which is set only when a lock ends on errors, so
STATUS reads 0 afterwards and needs no clear. A PRBS-15 test of channel 3 is
given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Write CONTROL 3 (0x0530)
     - 0x00000011 (ENABLE = 1, PATTERN = PRBS-15)
     - -
   * - 2
     - Read STATUS 3 (0x0534)
     - ACTIVE[0] = 1, LOCK[1] = 0, LOCK_LOST[2] = 0
     - -
   * - 3
     - Event mapper sends the payload pattern
     - channel 3, PRBS-15
     - -
   * - 4
     - Poll STATUS 3 (0x0534)
     - ACTIVE[0] = 1, LOCK[1] = 1
     - 30 us
   * - 5
     - Write CONTROL 3 (0x0530)
     - 0x00000111 (CLEAR, ENABLE = 1, PATTERN = PRBS-15)
     - -
   * - 6
     - Event mapper injects a payload error
     - channel 3
     - -
   * - 7
     - Poll ERRORS 3 (0x0538)
     - ERRORS[31:0] = 1
     - 30 us
   * - 8
     - Read STATUS 3 (0x0534)
     - ACTIVE[0] = 1, LOCK[1] = 1, LOCK_LOST[2] = 0
     - -
   * - 9
     - Write CONTROL 3 (0x0530)
     - 0x00000000 (ENABLE = 0)
     - -
   * - 10
     - Event mapper stops the payload pattern
     - channel 3
     - -
   * - 11
     - Read STATUS 3 (0x0534)
     - STATUS[2:0] = 0
     - -
   * - 12
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -

6.3 Line lane test
------------------

The line lane generator of lane l, at 0x0700 + 0x10 l, takes the place of the
lane's coded data from the next slot boundary and hands back at the slot
boundary after ENABLE is cleared, with the lane then carrying exactly the
coded bits it would have carried. The far end's checker on the lane counts
one error for each INJECT. Every row that carries a segment of the pattern
fails at the far end, in every channel, so the test interrupts traffic until
about one superblock after the hand-back, and the line does not restart. A
test of lane 9 with PRBS-31 inverted is given below. The last wait lets the
far end decode its last affected row (functional specification, section
13.7).

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Write CONTROL 9 (0x0790)
     - 0x00000017 (ENABLE = 1, INVERT = 1, PATTERN = PRBS-31)
     - -
   * - 2
     - Poll STATUS 9 (0x0794)
     - ACTIVE[0] = 1
     - 26 us
   * - 3
     - Write CONTROL 9 (0x0790)
     - 0x00000217 (INJECT, ENABLE = 1, INVERT = 1, PATTERN = PRBS-31)
     - -
   * - 4
     - Write CONTROL 9 (0x0790)
     - 0x00000000 (ENABLE = 0)
     - -
   * - 5
     - Poll STATUS 9 (0x0794)
     - ACTIVE[0] = 0
     - 26 us
   * - 6
     - Wait
     - -
     - 27.31 us
   * - 7
     - Read STATUS (0x0010)
     - LINE_RUNNING[16] = 1, CHANNEL_UP[15:12] = 0xF
     - -
   * - 8
     - Read ALARMS (0x0014)
     - ALARMS[11:0] = 0
     - -

7. Counters
===========

7.1 Widths and wrap
-------------------

Every counter is captured in its own domain in one cycle, so a read returns
a value the counter held. The counters, their behaviour at the top of their
range and the restarts that return them to 0 are listed below.

=============================  ======  ==========  ========================  ===============================
Counter                        Bits    At the top  Full range                Returns to 0 with
=============================  ======  ==========  ========================  ===============================
DATA_ROWS, IDLE_ROWS           32      wraps       460 s for their sum       core restart
BLOCK_COUNT                    32      wraps       32.6 h, bits 15-0 1.79 s  core restart
FLUSH_COUNT                    16      saturates   65,535 flushes            reset_n
EPOCH of the channel page      8       wraps       256 flushes               reset_n
EPOCH of CHANNEL_STATUS        8       wraps       256 flushes               client restart
CELL_ERRORS                    16      wraps       65,536 cell errors        client restart
LOSS_COUNT                     16      saturates   65,535 departures         client restart
UNDERFLOWS                     16      saturates   65,535 underflows         line or core restart
RESTARTS fields                16      saturate    65,535 restarts           reset_n
CLIENT_GAPS                    16      saturates   65,535 gaps               reset_n
ERRORS of the test pages       32      saturates   2^32 - 1 bit errors       reset_n, CLEAR
=============================  ======  ==========  ========================  ===============================

A channel builds one block per superblock of 27.31 us on average, because the
line reads one block of every channel per superblock, so BLOCK_COUNT rises by
36,621 a second. The 22.76 us of section 5.3 is only the shortest interval
between two headers, reached while the interleaver writer runs ahead after
a restart. Rows 1 to 255 of a block are each a data row or an idle row, and
row 0, the header, is counted in neither, so DATA_ROWS plus IDLE_ROWS rises
by 255 rows per 27.31 us, 9.338 million a second.

The host reads the wrapping counters at least once within their range and
takes each increase modulo 2^32 (2^16, 2^8). Every restart in the last
column returns its counters to 0, and the host then starts a new interval
and sets its baselines to 0 (section 4.1). A core restart, a line restart
and a loss of line or core lock return DATA_ROWS, IDLE_ROWS, BLOCK_COUNT and
UNDERFLOWS to 0. A client restart or a client clock loss returns CELL_ERRORS,
LOSS_COUNT and the EPOCH of CHANNEL_STATUS to 0. The host reads RESTARTS,
STATUS and ALARMS with its counters to see such a restart. A saturating
counter at 0xFFFF gives no rise (section 4.1).

7.2 Coherent sets
-----------------

The fields of one register are captured together, so each of RESTARTS (both
counts), RATE_STATUS, LANE_STATUS, CHANNEL_STATUS, LINE_STATUS and STATUS is a
coherent set. Separate registers are read by separate accesses at least one
frame period apart (8.25 us, section 1.2), so DATA_ROWS, IDLE_ROWS and BLOCK_COUNT of a channel
never form a coherent set, and neither do the counters of different
channels. In 8.25 us a channel sends about 77 rows, so the host measures a
rate over an interval long enough for that skew not to matter. The ERRORS of
a client test page lags the checker input by up to 27 cycles of the 150 MHz
client word clock (180 ns).

7.3 Payload rate
----------------

A data row carries 255 - 10t client bits, and a channel has one row every
106.67 ns on the line, of which 255 in 256 are data or idle rows and the rest
headers. A channel's payload rate over an interval is the increase of
DATA_ROWS times 255 - 10t divided by the interval. With the rise of both
counters, the share of data rows in their sum times the channel's full rate
gives the same without a clock. The full rate is 255 - 10t bits times 255
rows per superblock of 27.307 us, 2.1945 Gb/s at t = 2 (functional
specification, section 11.2), and both ways count the same rows. A loaded
channel sends no idle rows. IDLE_ROWS rises while the mapper cannot fill the
channel, during a flush and while a channel is not up.

The readings for a rate of channel 0 over four superblocks are given below.
The check of step 6 needs the mapper to keep channel 0 loaded throughout. The
four superblocks of 109.23 us hold 4 x 255 = 1,020 row decisions of the
channel, and the writer lead can move by up to 66 slots (17 rows) between
the two reads, so at least 1,020 - 17 = 1,003 data rows are counted. The
reads of steps 2 and 6 are further apart than the wait, which only adds
rows, so 1,003 holds for any frame period.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Wait
   * - 1
     - Read BLOCK_COUNT 0 (0x0120)
     - any
     - -
   * - 2
     - Read DATA_ROWS 0 (0x0118)
     - any
     - -
   * - 3
     - Read IDLE_ROWS 0 (0x011C)
     - any
     - -
   * - 4
     - Wait
     - -
     - 109.23 us
   * - 5
     - Read BLOCK_COUNT 0 (0x0120)
     - rise BLOCK_COUNT[31:0] >= 4
     - -
   * - 6
     - Read DATA_ROWS 0 (0x0118)
     - rise DATA_ROWS[31:0] >= 1003
     - -
   * - 7
     - Read IDLE_ROWS 0 (0x011C)
     - any
     - -
