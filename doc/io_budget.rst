..
   ===========================================================================
   io_budget.rst
   Timing budgets of the external interfaces
   ===========================================================================

==============================================
Mortarboard external interface timing budget
==============================================

1. Design
=========

The framer has four timed external interfaces besides SPI. The line output and
the client input are source-synchronous LVDS links of 16 lanes at 600 Mb/s,
each with a forwarded 300 MHz DDR clock, built from ODDRX2F and IDDRX2F
gearboxes on a 300 MHz edge clock. The credit lane is one more ODDRX2F output
on the client edge clock. The line reference feeds the line PLL, which gives
the line edge clock and, through the core PLL, the core clock. The reset_n and
alarm_n pins carry static levels and need no budget.

The unit interval (UI) is 1 / 600 Mb/s = 1.667 ns. Every figure below is
derived, taken from a public document cited by title and section, or marked
ASSUMED with its reason. Figures are in ns. A spread or a window is peak to
peak unless a sign is given, and a negative offset means that data leads the
clock.

The public sources are listed below with the short names that the tables use.

===========  ====================================================================
Short name   Document
===========  ====================================================================
HSIO         "ECP5 and ECP5-5G High-Speed I/O Interface", Lattice technical note
Data sheet   "ECP5 and ECP5-5G Family Data Sheet", Lattice
Trellis      Project Trellis ECP5 timing database, speed grade 8 cell delays
LiteEth      LiteEth Ethernet core, ECP5 RGMII PHY (DELAYF tap setting)
Project F    "ECP5 FPGA Clock Generation", Project F, quoting the data sheet
===========  ====================================================================

The speed grade 8 figures of the generic DDRX2 interfaces are given in the
data sheet's External Switching Characteristics section, to which the HSIO
note refers for current values. That section was searched for in the public
sources available to the project and was not found. Every HSIO figure below
is therefore one of the note's worked examples for a 400 MHz edge clock, and
is marked ASSUMED until the data sheet confirms it. The Trellis database gives
IDDRX2F and ODDRX2F a minimum edge-clock pulse width of 1.250 ns at speed grade
8, a limit of 400 MHz, so the examples are taken at the grade 8 limit and the
300 MHz edge clocks of the design lie 25% below it. Section 7 lists the status
of every vendor figure.

The Trellis figures are the minimum, typical and maximum delays of one cell in
the database. Their spread describes the corners that the database holds, not
the variation between two cells of one die, which the HSIO window of section
2.2 carries instead.

2. Line output
==============

2.1 Structure
-------------

The 16 line lanes and the forwarded line clock are ODDRX2F outputs on one edge
clock. The line PLL's 300 MHz output passes through ECLKBRIDGECS and ECLKSYNCB
to every gearbox in banks 2 and 3, and a CLKDIVF on the same edge clock gives
line_word. Lanes 0 to 7 are in bank 2, and the forwarded clock and lanes 8 to
15 are in bank 3 (Mortarboard pin and bank plan, section 5). The ASIC deskews
each lane by up to one UI, so the lane-to-lane skew at the FPGA pins plus the
board's route skew must stay below 1.667 ns.

2.2 Lane-to-lane skew
---------------------

The terms of the skew between any two line outputs at the FPGA pins are listed
below. Each is the largest difference between two outputs, and the terms are
added with no credit for their independence. The same table is kept in
``scripts/skew_budget.py``, which adds it up and fails when the total reaches
one UI or a term is missing.

=====================================  =====  =========  ===========================================
Term                                   ns     Basis      Source or reason
=====================================  =====  =========  ===========================================
ODDRX2F clock to output spread         0.004  published  Trellis, IOLOGIC ODDRX2F, ECLK to IOLDO
                                                         973 to 977 ps.
LVDS output buffer spread              0.002  published  Trellis, PIO LVDS, PADDO to PAD 957 to
                                                         959 ps.
Edge clock skew within a bank          0.320  ASSUMED    HSIO, Transmit Aligned Interfaces,
                                                         worked example tDIB + tDIA = 0.16 + 0.16
                                                         for GDDRX2_TX.Aligned at 400 MHz, not
                                                         confirmed in the data sheet. The window
                                                         also holds the two terms above, which are
                                                         therefore counted twice.
Edge clock skew across banks 2 and 3   0.300  ASSUMED    No figure for the ECLKBRIDGECS path was
                                                         found. It is taken as about the whole
                                                         in-bank window.
Package route skew                     0.080  ASSUMED    No flight-time table of the CABGA756
                                                         package was found. 12 mm of route
                                                         difference at 6.7 ps/mm is taken.
Whole edge-clock cycles                0.000  derived    Start-phase rule of section 2.3.
Total lane-to-lane skew                0.706
=====================================  =====  =========  ===========================================

The total of 0.706 ns leaves 0.961 ns (58% of the UI) for the board's
lane-to-lane route skew to the ASIC, which matched LVDS routing keeps under
0.1 ns (ASSUMED). Assumed terms make up 0.700 ns of the total, and either
edge-clock term could grow by 0.96 ns (to 1.28 ns in the bank or 1.26 ns
across the bridge) before the total reaches one UI.

2.3 Start phase
---------------

A gearbox that left reset one edge-clock cycle after the others would send its
lane 2 UI late, and a CLKDIVF out of step with the gearboxes would move the
word boundary of every lane. The line start sequencer prevents both. It holds
ECLKSYNCB stopped while it releases the CLKDIVF and all 17 ODDRX2F from reset,
and restarts the edge clock only afterwards (Mortarboard transmit FEC framer,
section 7). Every gearbox then sees its first edge after its reset has ended,
on the same edge-clock cycle, and the whole-cycle term is zero.

Reset release is not timed by nextpnr, so the rule holds only while the stop
lasts longer than the longest reset route. The line start sequencer testbench
(``tests/line``) spreads the reset arrival over more than one edge-clock
period and checks the word phase of every gearbox against the divider over
nine line starts, three of them after the step register was forced to an
unused value. The lane stagger D of the interleaver is part of the line format
and is not skew, because every lane reads its bank at the same line slot.

2.4 Data and forwarded clock
----------------------------

The forwarded clock is the pattern 1010 from an ODDRX2F on the same edge
clock, so the interface is edge aligned. The clock rises at the start of bits
D0 and D2 of every gearbox word and falls at the start of D1 and D3. The
relation at the FPGA pins is given below.

==============================================  =========  =========  ===================================
Parameter                                       Min        Max        Basis
==============================================  =========  =========  ===================================
Forwarded clock frequency                       300 MHz    300 MHz    line PLL, section 5
Data edge from clock edge, lanes 8 to 15        -0.24      0.24       ASSUMED, tDIB, tDIA, route skew
Data edge from clock edge, lanes 0 to 7         -0.54      0.54       as above, plus the bridge term
Jitter common to data and clock                            0.25       section 5
==============================================  =========  =========  ===================================

The ASIC must place its sampling point half a UI (0.833 ns) after each clock
edge and deskew each lane around it. Without per-lane deskew the bank 2 lanes
would leave 0.833 - 0.54 = 0.29 ns on each side before board and ASIC terms.
PLL jitter is carried by data and clock alike, so it cancels in a receiver
that samples with the forwarded clock over matched paths. A receiver that
retimes the lanes to its own copy of the 150 MHz reference must absorb it.

3. Client input
===============

3.1 Structure
-------------

Each client lane passes through a DELAYF into an IDDRX2F. The forwarded client
clock enters on PCLKT6_0 and reaches the edge clock of banks 6 and 7 through
ECLKBRIDGECS and ECLKSYNCB with no PLL, so the mapper's clock jitter reaches
the sampling edges along with the data jitter that it causes. Every lane is
calibrated on its own (Mortarboard transmit FEC framer, section 3.3). The
DELAYF sets the sampling phase within a UI, bit slip takes whole bits and the
channel deskew buffer takes whole lane words, up to three (160 ns). Static
skew therefore uses DELAYF range and never closes the eye. Only the terms
that change after calibration count against the eye.

3.2 Static skew
---------------

The static terms are listed below.

=========================================  =========  =========  ==========================================
Term                                       ns         Basis      Source or reason
=========================================  =========  =========  ==========================================
Mapper lane-to-clock skew at its pins      +/-0.30    ASSUMED    The mapper's output stage is not
                                                                 characterized in this project.
Board lane-to-clock route skew             +/-0.10    ASSUMED    Matched LVDS pairs, about 15 mm of
                                                                 board route.
Edge-clock insertion against data path     unknown    open       The edge-clock insertion delay is not
                                                                 given in the sources.
=========================================  =========  =========  ==========================================

Because the insertion delay is unknown, the sampling phase of a lane can take
any value modulo one UI, and the DELAYF must reach any phase (section 3.4).

3.3 Eye budget
--------------

The terms that close the eye after calibration are listed below for one UI of
1.667 ns. The sweep takes 128 x 64 x 6.667 ns = 54.6 us, so the training time
T_ct of 109.2 us holds two sweeps.

=========================================  =========  =========  ==========================================
Term                                       ns         Basis      Source or reason
=========================================  =========  =========  ==========================================
IDDRX2F setup and hold at the pins         0.640      ASSUMED    HSIO, Receive Centered Interface,
                                                                 worked example of 0.32 setup and 0.32
                                                                 hold for GDDRX2_RX.ECLK.Centered at
                                                                 400 MHz, not confirmed in the data
                                                                 sheet. It includes clock-tree skew
                                                                 that calibration removes.
Mapper data-to-clock jitter                0.150      ASSUMED    The mapper's transmitter is not
                                                                 characterized in this project.
Forwarded clock duty-cycle distortion      0.100      ASSUMED    Both clock edges sample, and one DELAYF
                                                                 per lane cannot centre both.
Board crosstalk and intersymbol jitter     0.100      ASSUMED    No signal-integrity simulation of the
                                                                 routed board is available.
FPGA clock path added jitter               0.050      ASSUMED    Input buffer, ECLKBRIDGECS and
                                                                 edge-clock tree, not published.
Data-to-clock drift after calibration      0.100      ASSUMED    Temperature drift of the mapper, board
                                                                 and FPGA path differences.
DELAYF drift at the tap in use             0.160      ASSUMED    The delay line is not compensated. 5%
                                                                 of the 3.175 ns span is taken, because
                                                                 no temperature coefficient was found.
Total closure                              1.300
Opening left                               0.367                 +/-0.183 about the centre
Centring, half a tap                       0.0125     derived    A run with an even number of taps has
                                                                 its centre between two taps.
Centring, calibration dwell                0.0075     derived    Below, from 15 ps rms random jitter
                                                                 (ASSUMED).
Margin on each side                        0.163                 10% of the UI
=========================================  =========  =========  ==========================================

A tap counts as good after 64 word-clock cycles, 256 samples each preceded by
a transition of the training pattern. A tap at the edge of the eye passes nine
times in ten when its error probability per sample is 4e-4, and one time in
ten at 9e-3, which for Gaussian random jitter lie 3.3 and 2.4 standard
deviations from the mean edge. Each end of the good run is therefore placed to
within about one standard deviation, and the centre to within half of one.

The HSIO example for GDDRX2_RX.ECLK.Aligned at 400 MHz (Receive Aligned
Interface) asks for data valid from 0.281 ns to 0.969 ns after the clock edge,
a window of 0.688 ns. The client lanes are calibrated, so neither example
describes them exactly. The centred figure is used because the DELAYF, not
the clock tree, places the sample. Taken instead, the aligned window leaves
0.139 ns on each side (8% of the UI).

3.4 DELAYF range
----------------

The DELAYF has 128 taps (0 to 127), and their step of 25 ps is ASSUMED.
LiteEth sets the receive delay as a count of 25 ps taps below 128, and the
project's DELAYF model uses the same step. The span from tap 0 to tap 127 is
127 x 25 ps = 3.175 ns, or 1.9 UI. The 3.2 ns of the architecture counts 128
taps. No data sheet figure for the step was found, and the Trellis timing
database has no DELAYF entry, so each requirement below is also given as the
smallest step that meets it.

=========================================  =========  =========  ==============
Requirement                                Needs      Span       Smallest step
=========================================  =========  =========  ==============
Reach any sampling phase                   1.667      3.175      13.1 ps
Hold a whole eye in every sweep            2.951      3.175      23.2 ps
=========================================  =========  =========  ==============

A whole eye lies inside the sweep at any phase when the span is at least one
UI plus the widest good run W. W is at most the UI less the IDDRX2F setup and
hold inside the cell, 0.284 + 0.098 = 0.382 ns (Trellis, IOLOGIC IDDRX2F), so
W is at most 1.285 ns. With a step below 23.2 ps the worst phase leaves two
partial eyes, and the centre of the longer one lies up to (W - span + UI) / 4
from the true centre, which is 0.10 ns at a step of 20 ps.

4. Credit lane output
=====================

The credit lane is an ODDRX2F on the client edge clock, so it is timed by the
mapper's own forwarded clock after a trip through the FPGA and carries no
clock of its own. It runs at exactly the mapper's rate, and its phase at the
mapper is fixed but unknown. The mapper receives it like a data lane and
calibrates on the training pattern that the credit lane sends for T_ct after
every client reset (Mortarboard transmit FEC framer, section 3.4).

The figures that the mapper must tolerate are listed below.

=========================================  ==============  =========  ======================================
Parameter                                  Value           Basis      Source or reason
=========================================  ==============  =========  ======================================
Bit rate                                   600 Mb/s        derived    No offset from the mapper's clock.
Phase at the mapper                        any             derived    Fixed from one client reset to the
                                                                      next.
FPGA cell delays, clock to credit pin      2.37            published  Trellis, LVDS input 0.437, ODDRX2F
                                                                      ECLK to IOLDO 0.975, LVDS output
                                                                      0.958.
Edge-clock tree delay                      1.0             ASSUMED    Not given in the sources.
Transition spread about the edge clock     +/-0.16         ASSUMED    HSIO, tDIB and tDIA, section 2.2.
FPGA clock path added jitter               0.05            ASSUMED    As in section 3.3.
Duty-cycle distortion                      0.15            ASSUMED    The mapper's own 0.10 passed through,
                                                                      plus 0.05 in the FPGA.
Eye at the FPGA credit pins                1.147           derived    1.667 - 0.32 - 0.05 - 0.15
Delay drift over temperature               0.17            ASSUMED    5% of about 3.4 ns.
Training time after each client reset      109.2 us        derived    T_ct
=========================================  ==============  =========  ======================================

The mapper's own clock jitter over the round trip, its board routes and its
sampler belong to the mapper's budget. The credit lane trains only after a
client reset, so the mapper must track the drift above while it is aligned.
Otherwise it can stop its forwarded clock for more than 1 us, which causes a
client reset, a flush of every channel and a new training period.

5. Line reference and PLLs
==========================

The line reference is a 150 MHz LVDS input on the LRC_GPLL0T_IN pair and drives
the line PLL directly. The core PLL takes the line PLL's 150 MHz CLKOS, and the
management PLL takes the 25 MHz oscillator. The settings are listed below in
MHz.

==========  =====  =====  =====  ==========================
PLL         Input  PFD    VCO    Outputs
==========  =====  =====  =====  ==========================
line        150    150    600    300 (CLKOP), 150 (CLKOS)
core        150    30     450    90
management  25     25     600    50
==========  =====  =====  =====  ==========================

The data sheet's sysCLOCK PLL Timing section, as quoted by Project F, gives an
input range of 8 to 400 MHz, an output range of 3.125 to 400 MHz and a VCO
range of 400 to 800 MHz, and every setting lies inside them. The PFD range was
not found in the sources.

The jitter figures are listed below.

=========================================  =========  =========  ==========================================
Figure                                     ns         Basis      Source or reason
=========================================  =========  =========  ==========================================
Line reference input jitter                0.05       ASSUMED    The ASIC's reference output is not
                                                                 specified in this project.
Output jitter of each PLL                  0.20       ASSUMED    The data sheet's PLL jitter figures
                                                                 were searched for and not found.
Jitter on the line outputs                 0.25       derived    The loop bandwidth is not published,
                                                                 so the reference jitter is taken to
                                                                 pass unfiltered.
Jitter on the core clock                   0.45       derived    Two PLLs in cascade, 0.05 + 0.20 + 0.20.
=========================================  =========  =========  ==========================================

Jitter on the line outputs is common to every lane and the forwarded clock, so
it adds nothing to the lane-to-lane skew of section 2 and moves data and clock
together at the ASIC. The core clock's 0.45 ns is 4% of its 11.111 ns period,
against the 2.78 ns left by the out-of-context target of 120 MHz. The
management clock's 0.20 ns is 1% of its 20 ns period. The assumed input jitter
must be checked against the data sheet's input jitter limit.

6. SPI
======

The SPI timing, the figures that the board controller must meet and the MISO
budget are given in the interface specification (Mortarboard transmit FEC
framer interface, section 3.3).

7. Checks and open figures
==========================

``scripts/skew_budget.py`` prints the table of section 2.2 and exits non-zero
when the total reaches one UI, or when a term is missing or has no value or no
source. ``--table FILE`` reads the terms from a file in the same format, and
``--print-table`` writes the built-in table. ``tests/io_budget`` runs it with
pytest on the real table, on a table with an added 1 ns term, on a table with
a term removed and on one with a blank value, and checks that the table of
section 2.2 carries the script's figure and basis for every term.

No figure in this document was measured or simulated. The status of every
vendor and external figure is listed below with the source in which it must be
confirmed before release. The data sheet sections named were searched for in
the public sources available to the project and were not found.

=========================================  ==============================  ==========================================
Figure                                     Status                          Where to confirm
=========================================  ==============================  ==========================================
tDIB and tDIA, GDDRX2 transmit             ASSUMED, HSIO example           Data sheet, External Switching
                                                                           Characteristics, grade 8
RX setup and hold, GDDRX2 centred          ASSUMED, HSIO example           as above
RX valid window, GDDRX2 aligned            ASSUMED, HSIO example           as above
Edge clock limit, 400 MHz                  published in Trellis only       as above
IDDRX2F and ODDRX2F cell delays            published, Trellis              none needed
Edge clock skew across banks 2 and 3       ASSUMED                         Data sheet, or a measurement of the
                                                                           line outputs
Package route skew                         ASSUMED                         Lattice package flight-time data of the
                                                                           CABGA756
DELAYF step and temperature drift          ASSUMED                         Data sheet, or a sweep on the board
PLL input, output and VCO ranges           published, quoted by Project F  Data sheet, sysCLOCK PLL Timing
PLL PFD range, jitter, input jitter limit  not found, jitter ASSUMED       Data sheet, sysCLOCK PLL Timing
Mapper and board figures                   ASSUMED                         The mapper's own budget and the board's
                                                                           signal integrity
=========================================  ==============================  ==========================================
