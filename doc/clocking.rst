..
   ===========================================================================
   clocking.rst
   Clock and reset plan with the crossing list
   ===========================================================================

==========================================
Mortarboard clock and reset plan
==========================================

1. Design
=========

The framer runs five clock domains that hold flops and RAM ports:
client_word, core, line_word, management and oscillator. Two 300 MHz edge
clocks clock only the IDDRX2F and ODDRX2F gearboxes. The five domains are treated as
asynchronous to one another, and every signal that leaves its domain passes
through one of the crossing modules of ``rtl/common`` or through a dual-clock
RAM guarded by a Gray-coded pointer. Each domain has its own reset, asserted
asynchronously and released on its own clock.

Three checks hold the plan to the design. ``scripts/cdc_check.py`` lists and
classifies every crossing of the elaborated netlist and bounds the routed
crossing delays, ``scripts/hold_check.py`` bounds the hold slack of the routed
design, and ``tests/xcheck/run.sh`` runs the device in four-state simulation
after reset.

2. Clocks
=========

The clocks are listed below. The domain name is the one that the checks
report.

===========  =========  =========  ===========================================  =======================================
Domain       Frequency  Period     Source                                       Users
===========  =========  =========  ===========================================  =======================================
client_word  150 MHz    6.667 ns   CLKDIVF /2 of client_edge                    lane receivers, FIFO write, credit lane
core         90 MHz     11.111 ns  core PLL from the line PLL's 150 MHz output  FIFO read, framer, encoders, bank write
line_word    150 MHz    6.667 ns   CLKDIVF /2 of line_edge                      bank read, line lanes
management   50 MHz     20.000 ns  management PLL from the 25 MHz oscillator    SPI, registers, alarms
oscillator   25 MHz     40.000 ns  board oscillator, no PLL                     line start sequencer, lock supervisor
client_edge  300 MHz    3.333 ns   forwarded client clock through ECLKSYNCB     IDDRX2F, credit ODDRX2F
line_edge    300 MHz    3.333 ns   line PLL through ECLKSYNCB                   ODDRX2F of the lanes and the line clock
===========  =========  =========  ===========================================  =======================================

Core and line_word come from one reference through two PLLs, so their phase
is not fixed and the interleaver treats them as asynchronous. The client
clocks follow the mapper's crystal. Each word clock is the CDIVX output of
the CLKDIVF on its edge clock, and every gearbox takes that word clock as
SCLK. The crossing check fails on a gearbox whose SCLK is anything else.

3. Resets
=========

Every domain reset is asserted asynchronously and released through a
three-stage ``reset_sync`` on the domain clock. The sources and the effect of
a reset of one domain alone are listed below, the effect as the
functional specification gives it (Mortarboard transmit FEC framer,
section 8.2).

==========  ===========================================  ==============================================================
Domain      Asserted by                                  Reset alone
==========  ===========================================  ==============================================================
management  reset_n, management PLL unlocked             SPI frames are ignored and SCRATCH returns to 0. CONTROL,
                                                         alarms and counts outlive it. Other domains keep running.
oscillator  reset_n                                      The line start sequencer and the lock supervisor start over.
client      reset_n, client clock lost, all lanes lost,  Lanes calibrate again, the credit lane trains again and the
            CONTROL client reset, released T_cs after    FIFO write sides are cleared. The core flushes every channel.
            the clock runs
core        reset_n, line or core PLL unlocked, core     Framers, encoders, FIFO read sides and the bank writer restart
            restart from the line start sequencer        from B(-1) = 0 and block 0. Every channel is flushed and the
                                                         line restarts. The epoch and the rate state are kept.
line        line start sequencer, after a line or core   The gearboxes restart with the edge clock stopped and the line
            reset request or a PLL unlock                trains again. The core restarts with it.
==========  ===========================================  ==============================================================

The client, core and line domains also have a device reset each, which only
reset_n asserts. It clears the registers that outlive a domain reset: the
epoch, the rate state and T_NEXT in the core, and the controls and counts of
the test pattern pages in all three domains.

The line start sequencer runs on the oscillator clock, so no management reset
reaches the line. It holds the line gearboxes in
reset, stops the line edge clock, releases the gearboxes, starts the edge
clock and only then releases the line_word reset, so every lane leaves reset
on the same word. A port whose domain is in reset accepts no transfer, and a
register access to such a domain returns FE.

4. Crossing structures
======================

The structures that a signal may cross by are listed below with the bound
that its routed delay must meet. T_s and T_d are the source and destination
clock periods.

=====================  =====================================  =================  ==============
Kind                   Module                                 Guard              Routed bound
=====================  =====================================  =================  ==============
synchronizer           synchronizer, also inside pulse_sync,  first stage        T_d
                       event_crossing, handshake_sync and
                       register_crossing
Gray synchronizer      gray_pointer_sync                      first stage        min(T_s, T_d)
reset synchronizer     reset_sync                             the reset_sync     not timed
handshake              handshake_sync, register_crossing      request or         2 T_d
                                                              acknowledge stage
dual-clock RAM         ingress FIFO, interleaver banks        Gray pointer       no routed path
primitive control      ECLKSYNCB stop, CLKDIVF, gearbox and   the primitive      not timed
                       PLL resets
=====================  =====================================  =================  ==============

A synchronizer input must come straight from a flop or a pin. Logic between
the last source flop and the first stage can glitch, and the check reports it
as unsynchronized. A multi-bit ``synchronizer`` carries only independent
bits, and a count crosses only as a Gray code that changes by one bit per
source cycle.

A handshake holds its data register from the request to the sample. The
request reaches the first stage at the first destination edge E1 after it
rises, and the destination samples the held register on the second edge after
E1, two destination periods later, so any held path shorter than 2 T_d
arrives in time however the request resolves. The management register
crossings use the same rule in both directions: the address, write data, byte
enables, write flag and tag are held from request_level, and the response
data, error and tag are held from the domain's acknowledge.

A dual-clock RAM has no timed path between its ports. The write side updates
its pointer only after the write, the Gray pointer carries it to the read side
through two flops, and the reader uses the synchronized pointer alone, so a
word is read at least two destination cycles after it was written. The check
requires a ``gray_pointer_sync`` from the write domain to the read domain
within two hierarchy levels of the RAM.

The primitive controls are asynchronous by design. ECLKSYNCB retimes STOP to
its edge clock, and the line gearbox and CLKDIVF resets are released by the
line start sequencer while the edge clock is stopped. The client gearboxes
take the client domain reset, and the credit ODDRX2F takes a kept copy of its
last flop (resets.client_io_copy) that can be placed near the left edge. The
client CLKDIVF is never reset, because the client reset is released on the
word clock that it makes. An earlier tree reset the divider, and the
four-state run showed that the client domain then never left reset (run
record of the crossing checks, section 4).

5. Crossing list
================

The table below lists every crossing of the elaborated design, one row per
source register and guard, with generate indices shown as ``[*]`` and the bit
count summed over them. It is written by ``scripts/cdc_check.py netlist`` and
checked against this document with its ``--document`` option, so it changes
only with the design.

.. crossing table begin

============  ===========  ==========================================================  ==================  ==============================================================  ====
From          To           Signal                                                      Kind                Guard                                                           Bits
============  ===========  ==========================================================  ==================  ==============================================================  ====
asynchronous  client_word  reset_n                                                     reset synchronizer  resets.client_device_sync                                       1
asynchronous  client_word  reset_n                                                     reset synchronizer  resets.client_sync                                              4
asynchronous  core         clocks.core_pll.LOCK                                        reset synchronizer  resets.core_sync                                                1
asynchronous  core         clocks.line_pll.LOCK                                        reset synchronizer  resets.core_sync                                                1
asynchronous  core         reset_n                                                     reset synchronizer  resets.core_device_sync                                         1
asynchronous  core         reset_n                                                     reset synchronizer  resets.core_sync                                                1
asynchronous  line_word    reset_n                                                     reset synchronizer  resets.line_device_sync                                         1
asynchronous  management   clocks.core_pll.LOCK                                        synchronizer        control.status_stage                                            1
asynchronous  management   clocks.line_pll.LOCK                                        synchronizer        control.status_stage                                            1
asynchronous  management   clocks.management_pll.LOCK                                  synchronizer        control.status_stage                                            1
asynchronous  management   spi_clock                                                   synchronizer        control.spi.pins                                                1
asynchronous  management   spi_mosi                                                    synchronizer        control.spi.pins                                                1
asynchronous  management   spi_select_n                                                synchronizer        control.spi.pins                                                1
asynchronous  management   clocks.management_pll.LOCK                                  reset synchronizer  resets.management_sync                                          1
asynchronous  management   reset_n                                                     reset synchronizer  resets.management_device_sync                                   1
asynchronous  management   reset_n                                                     reset synchronizer  resets.management_sync                                          1
asynchronous  oscillator   clocks.core_pll.LOCK                                        reset synchronizer  locks.core_flag                                                 1
asynchronous  oscillator   clocks.line_pll.LOCK                                        reset synchronizer  locks.line_flag                                                 1
asynchronous  oscillator   clocks.management_pll.LOCK                                  reset synchronizer  locks.management_flag                                           1
asynchronous  oscillator   reset_n                                                     reset synchronizer  resets.oscillator_sync                                          1
asynchronous  primitive    clocks.line_pll.LOCK                                        primitive control   EHXPLLL.RST                                                     1
asynchronous  primitive    reset_n                                                     primitive control   EHXPLLL.RST                                                     3
client_word   core         client.g_channel[*].ingress.acknowledge_sync.request        synchronizer        client.g_channel[*].ingress.acknowledge_sync.request_stage      4
client_word   core         client.g_channel[*].ingress.credit_sync.acknowledge         synchronizer        client.g_channel[*].ingress.credit_sync.acknowledge_stage       4
client_word   core         client.heartbeat_count                                      synchronizer        client.clock_monitor.heartbeat_sync                             1
client_word   core         resets.client_reset                                         synchronizer        client.client_reset_sync                                        1
client_word   core         client.g_channel[*].ingress.write_pointer_sync.source_gray  Gray synchronizer   client.g_channel[*].ingress.write_pointer_sync.gray_stage       24
client_word   core         client.g_channel[*].ingress.acknowledge_sync.held           handshake           client.g_channel[*].ingress.acknowledge_sync.request_stage      44
client_word   core         client.g_channel[*].ingress.memory                          dual-clock RAM      client.g_channel[*].ingress.write_pointer_sync                  512
client_word   management   control.alarm[*].crossing.pending                           synchronizer        control.alarm[*].crossing.pending_stage                         3
client_word   management   control.client_crossing.acknowledge                         synchronizer        control.client_crossing.acknowledge_stage                       1
client_word   management   resets.client_reset                                         synchronizer        control.client_crossing.reset_flag                              1
client_word   management   control.client_crossing.response_data                       handshake           control.client_crossing.acknowledge_stage                       32
client_word   management   control.client_crossing.response_error                      handshake           control.client_crossing.acknowledge_stage                       1
client_word   management   control.client_crossing.response_tag                        handshake           control.client_crossing.acknowledge_stage                       42
client_word   primitive    resets.client_io_copy                                       primitive control   ODDRX2F.RST                                                     1
client_word   primitive    resets.client_reset                                         primitive control   IDDRX2F.RST                                                     16
core          client_word  client.g_channel[*].ingress.acknowledge_sync.acknowledge    synchronizer        client.g_channel[*].ingress.acknowledge_sync.acknowledge_stage  4
core          client_word  client.g_channel[*].ingress.credit_sync.request             synchronizer        client.g_channel[*].ingress.credit_sync.request_stage           4
core          client_word  client_up_registered                                        synchronizer        control.client_channel_stage                                    4
core          client_word  client.clock_monitor.lost                                   reset synchronizer  resets.client_sync                                              4
core          client_word  client.g_channel[*].ingress.credit_sync.held                handshake           client.g_channel[*].ingress.credit_sync.request_stage           64
core          line_word    interleaver.writer.writer_count_crossing.source_gray        Gray synchronizer   interleaver.writer.writer_count_crossing.gray_stage             16
core          line_word    interleaver.g_bank[*].bank.memory                           dual-clock RAM      interleaver.writer.writer_count_crossing                        256
core          management   client.clock_monitor.lost                                   synchronizer        control.status_stage                                            1
core          management   client_up_registered                                        synchronizer        control.channel_stage                                           4
core          management   control.alarm[*].crossing.pending                           synchronizer        control.alarm[*].crossing.pending_stage                         3
core          management   control.core_crossing.acknowledge                           synchronizer        control.core_crossing.acknowledge_stage                         1
core          management   resets.core_sync.stage                                      synchronizer        control.core_crossing.reset_flag                                1
core          management   control.gap_count_crossing.source_gray                      Gray synchronizer   control.gap_count_crossing.gray_stage                           16
core          management   control.core_crossing.response_data                         handshake           control.core_crossing.acknowledge_stage                         32
core          management   control.core_crossing.response_error                        handshake           control.core_crossing.acknowledge_stage                         1
core          management   control.core_crossing.response_tag                          handshake           control.core_crossing.acknowledge_stage                         42
line_word     core         interleaver.writer.line_slot_crossing.source_gray           Gray synchronizer   interleaver.writer.line_slot_crossing.gray_stage                16
line_word     management   control.alarm[*].crossing.pending                           synchronizer        control.alarm[*].crossing.pending_stage                         1
line_word     management   control.line_crossing.acknowledge                           synchronizer        control.line_crossing.acknowledge_stage                         1
line_word     management   line_reset_sync.stage                                       synchronizer        control.line_crossing.reset_flag                                1
line_word     management   line_running                                                synchronizer        control.channel_stage                                           1
line_word     management   control.line_crossing.response_data                         handshake           control.line_crossing.acknowledge_stage                         32
line_word     management   control.line_crossing.response_error                        handshake           control.line_crossing.acknowledge_stage                         1
line_word     management   control.line_crossing.response_tag                          handshake           control.line_crossing.acknowledge_stage                         42
management    client_word  control.alarm[*].crossing.acknowledge                       synchronizer        control.alarm[*].crossing.acknowledge_stage                     3
management    client_word  control.client_crossing.request_level                       synchronizer        control.client_crossing.request_stage                           1
management    client_word  control.global_page.control                                 reset synchronizer  resets.client_sync                                              4
management    client_word  control.client_crossing.held_address                        handshake           control.client_crossing.request_stage                           542
management    client_word  control.client_crossing.held_byte_enable                    handshake           control.client_crossing.request_stage                           3
management    client_word  control.client_crossing.held_write                          handshake           control.client_crossing.request_stage                           5
management    client_word  control.client_crossing.held_write_data                     handshake           control.client_crossing.request_stage                           6
management    client_word  control.client_crossing.request_tag                         handshake           control.client_crossing.request_stage                           1
management    core         control.alarm[*].crossing.acknowledge                       synchronizer        control.alarm[*].crossing.acknowledge_stage                     3
management    core         control.core_crossing.request_level                         synchronizer        control.core_crossing.request_stage                             1
management    core         control.core_crossing.held_address                          handshake           control.core_crossing.request_stage                             759
management    core         control.core_crossing.held_byte_enable                      handshake           control.core_crossing.request_stage                             36
management    core         control.core_crossing.held_write                            handshake           control.core_crossing.request_stage                             37
management    core         control.core_crossing.held_write_data                       handshake           control.core_crossing.request_stage                             36
management    core         control.core_crossing.request_tag                           handshake           control.core_crossing.request_stage                             1
management    line_word    control.alarm[*].crossing.acknowledge                       synchronizer        control.alarm[*].crossing.acknowledge_stage                     1
management    line_word    control.line_crossing.request_level                         synchronizer        control.line_crossing.request_stage                             1
management    line_word    control.line_crossing.held_address                          handshake           control.line_crossing.request_stage                             374
management    line_word    control.line_crossing.held_byte_enable                      handshake           control.line_crossing.request_stage                             4
management    line_word    control.line_crossing.held_write                            handshake           control.line_crossing.request_stage                             2
management    line_word    control.line_crossing.held_write_data                       handshake           control.line_crossing.request_stage                             32
management    line_word    control.line_crossing.request_tag                           handshake           control.line_crossing.request_stage                             1
management    oscillator   control.alarm[*].crossing.acknowledge                       synchronizer        control.alarm[*].crossing.acknowledge_stage                     4
management    oscillator   control.global_page.control                                 synchronizer        control_stage                                                   2
oscillator    core         line_start.core_restart                                     reset synchronizer  resets.core_sync                                                1
oscillator    line_word    line_start.line_domain_reset_release                        reset synchronizer  line_reset_sync                                                 1
oscillator    management   control.alarm[*].crossing.pending                           synchronizer        control.alarm[*].crossing.pending_stage                         4
oscillator    primitive    line_start.edge_stop                                        primitive control   ECLKSYNCB.STOP                                                  1
oscillator    primitive    line_start.gearbox_reset                                    primitive control   ODDRX2F.RST                                                     17
oscillator    primitive    line_start.gearbox_reset                                    primitive control   CLKDIVF.RST                                                     1
============  ===========  ==========================================================  ==================  ==============================================================  ====

.. crossing table end

The rows of kind unsynchronized are open faults of the design.

6. Routed checks
================

6.1 Crossing delays
-------------------

nextpnr reports one figure per pair of clocks, the longest cross-domain path
("Max delay A -> B"). ``scripts/cdc_check.py routed`` maps each nextpnr clock
net to its domain through the net names of the elaborated netlist and takes
the bounds of each pair from the crossing list, as below. An unsynchronized
crossing gives its pair a bound of zero.

===========  ===========  ===============  =====================
From         To           Tightest         Loosest
===========  ===========  ===============  =====================
client_word  core         6.667 ns (Gray)  22.222 ns (handshake)
client_word  management   20.000 ns        40.000 ns (handshake)
core         client_word  6.667 ns         13.333 ns (handshake)
core         line_word    6.667 ns (Gray)  6.667 ns (Gray)
core         management   20.000 ns        40.000 ns (handshake)
line_word    core         6.667 ns (Gray)  6.667 ns (Gray)
line_word    management   20.000 ns        40.000 ns (handshake)
management   client_word  6.667 ns         13.333 ns (handshake)
management   core         11.111 ns        22.222 ns (handshake)
management   line_word    6.667 ns         13.333 ns (handshake)
===========  ===========  ===============  =====================

With the routed SDF (``--sdf``) the script times every synchronizer and Gray
first stage on its own: the latest launch from another clock (clock arrival
plus clock-to-output), the maximum interconnect and cell delays, and the
setup of the first stage, against the bound of that crossing. The pair figure
then need only meet the loosest bound of the pair. Without the SDF the pair
figure must meet the tightest bound. The script fails on a figure or a first
stage above its bound, on a pair of the list with no figure in the log, on a
routed cross-domain pair that the list does not hold, and on a synchronizer
that it cannot find in the SDF.

6.2 Hold
--------

nextpnr reports no hold slack, so ``scripts/hold_check.py`` computes it from
the SDF that nextpnr writes for the routed design. The SDF gives the
following.

* ``TIMESCALE 1ps``, and every value as a min:typ:max triple with equal rise
  and fall values.
* IOPATH arcs for the LUT, carry, clock-to-output and RAM read arcs, from the
  speed grade 8 device timing database.
* SETUPHOLD checks with separate setup and hold triples on every flop, LUT
  RAM, block RAM and gearbox input.
* One INTERCONNECT delay per routed connection, from the router's delay model.
  A few of these triples are written in falling order, and the script reads
  each triple as its smallest and largest value.
* The global clock network as zero delay (every DCCA arc and every
  DCCA-to-clock-pin connection is 0:0:0). The PLL, CLKDIVF and ECLKSYNCB cells
  carry no arcs, and the LUT RAM write clock to read data arc is missing.

For every check the script traces the clock pins of launch and capture back
to their root, and checks only pairs with the same root. The earliest data
arrival is the shortest path from every launch (clock arrival, plus the
minimum clock-to-output) over minimum interconnect and cell delays. The
requirement is the latest clock arrival at the capture pin, plus the maximum
hold value, plus a skew allowance. A negative difference is a violation. The
assumptions are listed below.

================================  =========  =====================================================
Figure                            Value      Origin
================================  =========  =====================================================
Global clock skew allowance       300 ps     assumed, because the SDF writes the network as zero
Fastest delays                    SDF min    the speed grade 8 minimum is taken as the fastest part
LUT RAM write clock to read data  706 ps     minimum SDPRAME WCK to F arc of the timing database
Launch and capture edges          same edge  every flop of the design is clocked on the rising edge
================================  =========  =====================================================

The script stops with an error on an SDF construct that it does not read, on
a negative path delay and on a clock pin reached from two roots. Note that
the database gives the DI and M inputs of a slice flop a setup of 0 ps and a
hold of about 0.2 ns. The hold check takes the hold figure as written, which
is the cautious reading for hold.

7. Four-state run
=================

``tests/xcheck/run.sh BUILD`` runs the device in Icarus with the ECP5
primitive models of ``sim/ecp5``. The testbench drives 150 MHz on
line_reference, 25 MHz on the oscillator and a 300 MHz forwarded client clock
150 ppm fast with the training pattern on every lane, keeps SPI idle, asserts
reset_n at 1 ps and releases it at 2 us. From 40 us to 45 us every signal is
dumped, and the run fails if any output port (line_data, line_clock, credit,
spi_miso, alarm_n) or any internal control signal is X or Z in that window. A
control signal is one whose name holds a word such as state, valid, ready,
busy, request, acknowledge, enable, start, reset, done, pending, flush or
lock. Signals inside the primitive models are skipped.

Icarus cannot elaborate packed-array parameters, so the script rewrites each
one into a variable that a continuous assignment drives with the same
constant value before it compiles the copies.

8. What is not checked
======================

The items below are not covered by the checks of this document.

* The functional correctness of each handshake and FIFO protocol, which the
  unit testbenches and the Murphi models cover.
* The transfer from SCLK to ECLK inside the gearboxes, which the SDF does not
  describe.
* The real skew of the global clock network and the delays of the fastest
  silicon, both assumed in section 6.2.
* Paths from and to the pins, which the interface timing budgets cover.
* The release of the asynchronous presets inside ``reset_sync`` and
  ``reset_control``, which relies on the synchronizer stages rather than on a
  timed path.
* That the bits of a multi-bit ``synchronizer`` (the SPI pins, the status and
  channel flags) are independent of one another.
