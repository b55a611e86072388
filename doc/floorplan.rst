.. ===========================================================================
   floorplan.rst
   Floorplan of the LFE5U-85F
   ===========================================================================

==========================================
Mortarboard floorplan
==========================================

1. Design
=========

The floorplan follows the data from the left edge of the die to the right.
The client lanes enter at tile column 0 (banks 6 and 7), the line lanes leave
at tile column 126 (banks 2 and 3), and the management pins sit on tile row 0
(bank 1), as the pin plan fixes them (Mortarboard pin and bank plan, sections
4 to 6). The four encoders, the framer and the interleaver lie between the two
edges. Apart from the I/O cells, which the pins fix, only the 24 interleaver
bank RAMs are placed by the floorplan. The pre-place hook ``syn/floorplan.py``,
which ``scripts/pnr.sh`` passes to nextpnr-ecp5, binds each of them to a fixed
DP16KD site at the right end of EBR row 22, 46 or 70 and keeps every other
RAM off those sites. Every other cell is placed by the static placer
(``--placer static``) with the committed seed in ``syn/seed``.

Coordinates are nextpnr tile locations, as in the pin plan. x is the tile
column (0 at the left edge, 126 at the right edge) and y is the tile row (0 at
the top, 95 at the bottom).

The placement figures below come from run 5 of the full-size place-and-route
record (release netlist, tree at "Underflow counter fed from the registered
alarm", committed seed 4, nextpnr-ecp5 0.11.1). They were read from the
placement dump, the routed SDF and the log of that run, which are build
outputs and are not committed. Run 5 still constrained the bank RAMs to
regions. Sections 5.4 and 5.5 come from a later run on seed 4 with the bank
RAMs pinned, made on the same netlist. The device figures come from the
Trellis database of the LFE5U-85F and from the nextpnr-ecp5 device model.

2. Regions
==========

The regions of the die are listed below.

================  ==========================  ============================================  =====================
Region            Tiles                       Contents                                      Fixed by
================  ==========================  ============================================  =====================
Client I/O        x = 0, y 35 to 62           16 client lanes, credit lane, client clock    pin plan
Line I/O          x = 126, y 23 to 92         16 line lanes, line clock, line reference     pin plan
Management pins   y = 0, x 71 to 80           oscillator, reset, SPI, alarm                 pin plan
Bank RAM sites    x 114 to 120 of row 22,     24 bank RAMs, one DP16KD site each            ``syn/floorplan.py``
                  x 100 to 120 of rows 46
                  and 70
Other RAM sites   the other 184 DP16KD sites  encoder and ingress FIFO RAMs                 ``syn/floorplan.py``
Rest of the die   all other tiles             encoders, ingress FIFOs, client link logic,   placer
                                              framer, interleaver logic, line lanes,
                                              management
================  ==========================  ============================================  =====================

Each channel reads its ingress FIFO and, through its encoder, writes every
interleaver bank, because the rotation sends segments of every channel to all
lanes (Mortarboard transmit FEC framer, section 6.1). The encoders therefore belong
between the FIFOs near the left edge and the banks near the right edge. The
banks are read on line_word and drive the line lanes, so they are kept against
the right edge. Lanes 0 to 7 leave between rows 23 and 44 and lanes 8 to 15
between rows 50 and 71, so each half of the line takes the two EBR rows
nearest its pins, rows 22 and 46 for the upper half and rows 46 and 70 for
the lower. Row 46 lies beside the forwarded line clock at row 47 and serves
both halves.

3. Device resources
===================

The LFE5U-85F holds its 208 DP16KD sites in four EBR rows, at tile rows 22,
46, 70 and 82, with 52 sites in each row between x = 4 and x = 120. Twenty
sites of every row lie at x = 78 or above (x = 78 to 120, in groups of four),
so rows 22, 46 and 70 offer 60 sites at the right end, of which the bank
RAMs take 24.

The resources used by run 5 on seed 4 are listed below.

===============  ======  ======
Resource         Used    Of
===============  ======  ======
TRELLIS_COMB     34,833  83,640
TRELLIS_FF       27,439  83,640
TRELLIS_RAMW     144     10,455
DP16KD           136     208
EHXPLLL          3       4
IOLOGIC          34      224
TRELLIS_IO       43      365
DCCA             4       56
ECLKSYNCB        2       10
ECLKBRIDGECS     2       2
CLKDIVF          2       4
TRELLIS_ECLKBUF  4       8
===============  ======  ======

The block RAMs split as 96 for the encoders (24 each), 24 for the interleaver
banks and 16 for the ingress FIFOs. The release 2.0 netlist (run 13, seed 6)
uses 42,279 TRELLIS_COMB, 31,815 TRELLIS_FF and 176 TRELLIS_RAMW, and the
same counts as above of every other resource.

4. I/O and clock resources
==========================

The I/O cells, edge clocks and PLL sites are listed below with the sites that
run 5 gave them. The pin plan fixes the I/O cells, both edge clocks and the
line PLL. The core and management PLLs and the global buffers are not
constrained, and nextpnr chose the same sites on all four seeds of the run.

===================  ===================================  =============================================  ======================
Resource             Site                                 Instance                                       Set by
===================  ===================================  =============================================  ======================
DELAYF and IDDRX2F   16 IOLOGIC, x = 0, y 35 to 59        ``client_io.g_lane[*].lane_delay``             client pins
ODDRX2F              IOLOGIC, x = 0, y = 62               ``client_io.credit_serializer``                credit pin
ODDRX2F              17 IOLOGIC, x = 126, y 23 to 71      ``line_io.g_lane[*].lane_serializer``,         line pins
                                                          ``line_io.clock_serializer``
Client edge clock    ECLKSYNCB, ECLKBRIDGECS and CLKDIVF  ``client_io.edge_sync``, ``edge_bridge``,      PCLKT6_0 pin
                     at x = 0, y = 46, ECLK1 of banks     ``word_divider``
                     6 and 7
Line edge clock      ECLKSYNCB, ECLKBRIDGECS and CLKDIVF  ``line_io.edge_sync``, ``edge_bridge``,        line pins
                     at x = 126, y = 46, ECLK0 of banks   ``word_divider``
                     2 and 3
Line PLL             EHXPLL_LR, x = 124, y = 94           ``clocks.line_pll``                            LRC_GPLL0T_IN pin
Core PLL             EHXPLL_LL, x = 2, y = 94             ``clocks.core_pll``                            placer
Management PLL       EHXPLL_UR, x = 125, y = 4            ``clocks.management_pll``                      placer
Global buffers       DCCA at x = 3, y = 46 (client_word,  ``$gbuf$*``                                    placer
                     core), x = 123, y = 46 (line_word),
                     x = 67, y = 0 (management)
===================  ===================================  =============================================  ======================

Each edge clock spans the two banks of its side, so both ECLKBRIDGECS of the
device are in use and no second edge clock can span two banks on either side.
EHXPLL_UL is the one free PLL.

5. Pinned RAMs
==============

5.1 Reason
----------

Each interleaver bank is read on line_word, and its read data goes straight
to the serializer register of its lane with no RAM output register. The
nextpnr timing model gives the DP16KD a clock-to-output of 4.26 ns, which
leaves 6.667 - 4.26 = 2.41 ns of the 150 MHz period for the route to the
serializer. In run 3 without the floorplan, seed 4 placed the RAM of bank 10
at x = 10 of row 46, 4.86 ns of route from its serializer, and line_word
reached only 109.55 MHz. The placer spread the banks along the whole of row
46 on every seed of that run.

The effect of a floorplan on the same netlist is shown below. Run 3 used the
earlier hook, which constrained the banks to regions (section 5.3).

=======  ===================  ==================
Seed     line_word, no hook   line_word, regions
=======  ===================  ==================
4        109.55 MHz           165.76 MHz
6        148.85 MHz           166.25 MHz
=======  ===================  ==================

5.2 Site assignment
-------------------

The banks of lanes 0 to 7 take one DP16KD each and those of lanes 8 to 15 two
each (Mortarboard transmit FEC framer, section 6.2), 24 RAMs in all. The hook
finds them by the name prefix ``interleaver.g_bank[`` and stops nextpnr with
an error unless there are exactly 24, spread over lanes 0 to 15. It then
gives each RAM a site by the two rules below.

#. Each lane takes whichever EBR row of its half lies nearer the tile row of
   its line pad, which the hook reads from the LOCATE of ``line_data``. Lanes
   0 to 3 take row 22, lanes 4 to 10 row 46 and lanes 11 to 15 row 70.
#. Within a row, the lanes take the sites at x = 78 or above from the right
   edge inward, the lane farthest from its pad first, so that the distances
   from pad to RAM are evened out. The two RAMs of a lane take adjacent
   sites.

Each RAM is bound to its site at locked strength before placement, so the
static placer treats it as fixed and its refinement pass never moves it.
Every other DP16KD is constrained to a region that holds every site except
the 24 pinned ones, so that no encoder or FIFO RAM is legalised onto a bank
site. The hook also stores each site in the cell attribute
``floorplan_site``, and the post-route hook writes these sites to
``pinned.txt`` beside the placement dump. The sites are listed in section
5.5.

5.3 Regions
-----------

The earlier hook constrained the banks of lanes 0 to 7 to the tiles x 78 to
126, y 20 to 47 and those of lanes 8 to 15 to x 78 to 126, y 45 to 72. On
seeds 4, 6 and 7 of run 5 one bank RAM lay at x = 73 of row 46 (lanes 11, 5
and 12), outside its region, and the flow reported no error. On seed 4 the
placer put the serializer flops fed by that RAM beside it (x = 73 and 74).

The strict legaliser of the static placer keeps each cell in its region, but
the simulated-annealing refinement that follows moves a cell by swapping it
with the cell on the target site, and tests the region of the moved cell
only. An encoder RAM that moved onto a bank site therefore pushed the bank
RAM onto the encoder RAM's old site. The refinement skips cells bound above
strong strength and never swaps one out, which is why the banks are now
locked. The strict legaliser can still rip up a bound cell of any strength
on a site that the cell being legalised may use, which the region of the
other RAMs prevents. This account was read from the nextpnr placer source
and agrees with the placement dumps of run 5. It was not traced inside a
run.

5.4 Check
---------

``scripts/pnr_report.py`` compares ``pinned.txt`` with the placement dump.
It reports a PROBLEM, which fails the place-and-route check, in the cases
below.

* Either file is missing or unreadable.
* Either file lists a number of bank RAMs other than 24, or a bank RAM of the
  dump has no pinned site.
* A bank RAM lies anywhere other than its pinned site.
* A pinned site lies left of x = 78 or outside the two EBR rows of its half.

The check was seen to fail on a copy of the run of section 5.5 in which the
dump was edited to move ``interleaver.g_bank[11].bank.memory.0.1`` to
(73, 46), on a copy in which the pinned site of lane 4 was edited to
(73, 46), and on the outputs of run 5, which have no ``pinned.txt``.

5.5 Result
----------

The pinned floorplan was placed and routed once, on seed 4 with
nextpnr-ecp5 0.11.1 and ``--placer static``, in 741 s. The netlist was that
of run 5, the tree before the PRBS test unit was added (the same synthesis
input stamp and the same JSON). All 24 bank RAMs lay at their pinned sites,
the check reported no PROBLEM and the bitstream packed. Only this seed was
run.

The clock figures are listed below against seed 4 of run 5.

=================  ==========  ================  ================
Clock              Target      Run 5, regions    Pinned banks
=================  ==========  ================  ================
client_word        150 MHz     160.62 MHz        166.83 MHz
core               90 MHz      104.90 MHz        105.98 MHz
line_word          150 MHz     174.40 MHz        171.97 MHz
management         50 MHz      134.93 MHz        159.69 MHz
=================  ==========  ================  ================

Hold was checked on the routed SDF by ``scripts/hold_check.py`` with its
300 ps skew allowance. Of 51,437 checks none failed, and the worst slack was
59 ps.

The pinned sites are listed below with the longest routed connection from
each lane's RAMs to its serializer (the largest INTERCONNECT delay from a
RAM data output in the routed SDF), for both runs on seed 4.

====  ====================  =============  ====================  ===========
Lane  Pinned sites (x, y)   Longest route  Run 5 sites (x, y)    Run 5 route
====  ====================  =============  ====================  ===========
0     (114, 22)             0.81 ns        (107, 22)             1.10 ns
1     (116, 22)             0.99 ns        (109, 46)             1.08 ns
2     (118, 22)             1.00 ns        (78, 46)              0.85 ns
3     (120, 22)             0.85 ns        (100, 46)             1.23 ns
4     (120, 46)             1.24 ns        (98, 46)              1.16 ns
5     (114, 46)             1.30 ns        (80, 46)              0.86 ns
6     (107, 46)             1.31 ns        (120, 22)             0.86 ns
7     (100, 46)             1.40 ns        (116, 46)             0.90 ns
8     (105, 46), (102, 46)  1.55 ns        (89, 46), (96, 46)    1.29 ns
9     (111, 46), (109, 46)  1.33 ns        (114, 46), (111, 46)  1.03 ns
10    (118, 46), (116, 46)  1.28 ns        (100, 70), (118, 70)  1.04 ns
11    (120, 70), (118, 70)  0.79 ns        (102, 46), (73, 46)   1.30 ns
12    (116, 70), (114, 70)  0.88 ns        (91, 70), (120, 46)   1.25 ns
13    (111, 70), (109, 70)  0.95 ns        (93, 46), (84, 46)    1.32 ns
14    (107, 70), (105, 70)  1.04 ns        (105, 46), (91, 46)   1.26 ns
15    (102, 70), (100, 70)  0.96 ns        (118, 46), (107, 46)  1.15 ns
====  ====================  =============  ====================  ===========

The longest route, 1.55 ns (lane 8), is inside the 2.41 ns available,
though longer than the 1.32 ns of run 5. Ten bank RAMs now share the ten
right-hand sites of row 46 (x 100 to 120), where run 5 spread 19 over x 73
to 120. The encoder RAMs took all 36 remaining sites at x >= 78 in rows 22,
46 and 70, as in run 5.

6. Placement left to the placer
===============================

Every cell other than the bank RAMs and the I/O cells, including the 96
encoder RAMs and the 16 ingress FIFO RAMs, is placed by the static placer.
The RAMs among them are only kept off the 24 bank sites, and the logic has no
region. Where run 5 put each unit on seed 4 is listed below. The
logic spans hold the central 90% of each unit's TRELLIS_COMB, TRELLIS_FF and
TRELLIS_RAMW cells.

==================  ==================================  ===========  ===========
Unit                DP16KD by EBR row                   Logic x      Logic y
==================  ==================================  ===========  ===========
Encoder 0           22 (9), 46 (13), 70 (2)             52 to 100    13 to 53
Encoder 1           70 (8), 82 (16)                     73 to 109    60 to 92
Encoder 2           70 (17), 82 (7)                     43 to 88     60 to 89
Encoder 3           22 (22), 46 (2)                     60 to 104    4 to 35
Client link, FIFOs  22 (4), 46 (7), 70 (5)              15 to 62     24 to 69
Framer              none                                50 to 79     31 to 61
Interleaver logic   pinned (section 5)                  93 to 112    38 to 57
Line lanes          none                                78 to 119    26 to 55
Management          none                                23 to 56     15 to 57
==================  ==================================  ===========  ===========

The placer spreads each encoder over two or three EBR rows, and the ingress
FIFO RAMs take sites between x = 28 and x = 60. The encoder RAMs compete with
the banks for the right ends of the rows, and on seed 4 they held 36 of the
60 sites at x >= 78 in rows 22, 46 and 70. Rows 22 and 46 were full there. The
core clock met 90 MHz on every seed of run 5 with this freedom (99.29 to
106.15 MHz), so the encoders carry no constraint.

7. Placement picture
====================

``runs/placement_run13_seed6.png`` shows the release 2.0 placement on the
committed seed 6, and ``runs/placement_seed4.png`` the placement of run 5 on
seed 4 that sections 3, 4 and 6 describe. The
post-route hook ``syn/dump_placement.py`` writes the location of every placed
cell, and ``scripts/plot_placement.py`` draws it. Each tile is 7 by 7 pixels,
with x to the right and row 0 at the top. A logic cell is one pixel in the
colour of its unit, a DP16KD is a square of two by two tiles, and I/O and
clock cells are black. The colours are listed below.

==========  ====================================
Colour      Unit
==========  ====================================
red         encoder 0
orange      encoder 1
green       encoder 2
blue        encoder 3
purple      client link and ingress FIFOs
brown       framer
teal        interleaver and row bus
black       line lanes, I/O and clock cells
grey        management
light grey  other cells (resets, top-level flags)
==========  ====================================

8. What is not fixed or checked
===============================

The items below are outside the floorplan or not checked by the flow.

* The check of section 5.4 compares each bank RAM with the site that the hook
  recorded and with the rows of its half. It does not judge whether the
  sites are good ones, and the route from each RAM to its serializer is read
  from the SDF, outside any script, and not checked.
* Every run after run 5 and both release runs used the pinned floorplan, on
  seeds 4 to 9, and the check found all 24 bank RAMs on their sites each
  time. Sections 3, 4 and 6 still describe run 5.
* The reason that the regions did not hold (section 5.3) was read from the
  nextpnr placer source, not traced inside a run, and the pinning relies on
  that behaviour of nextpnr-ecp5 0.11.1.
* The core and management PLLs and the global buffers are placed by nextpnr
  and are not locked in the LPF, so another nextpnr version may move them.
* The encoders, FIFOs and all logic move with the seed. Section 6 describes
  seed 4 only.
* The placement dumps, ``pinned.txt`` and the routed SDFs that sections 5 and
  6 were read from are not committed. Only the pictures are.
