.. ============================================================================
.. integration.rst
.. Integration notes for the chip team
.. ============================================================================

=====================================================
Zippeite-TOE congestion-control integration notes
=====================================================

1 Design
========

``cc_top`` is delivered as one hard block that contains eight placed copies of
the hardened ``cc_slice``, each with six SRAMs (48 in all). It takes parsed
ACKs and the transmit scheduler's SENT and TIMEOUT descriptors on two ingress
ports and returns send allowances on two update streams. The behaviour is
given in the specification (*Zippeite-TOE congestion-control subsystem*) and
the ports in *Zippeite-TOE congestion-control interfaces*, section 1.

The layout and clock figures below are measured by ``make
integration-figures`` (``scripts/integration_figures.tcl``, one OpenSTA
session for each corner), and each table names the run it was measured on.
The figures come from run ``top_route_25``, a ``make signoff`` with
``--release`` in a clean clone of db16549 that built both levels from an
empty ``build/`` and passed the slice's release sign-off (SIGNOFF PASS, 29
checks passed), the scan runs of both levels and both tree repeats, and
stopped at the top's GDS check. The same clone, moved to 46989e2 with the
same flow stages, streamed the top's GDS and ran the top's release sign-off, the target checks and flat timing.
The RTL, SDC and flow stages of the run are those of the current tree.
Each level is read with the parasitics that its flow extracted from its
final database (``final.spef``).

The slice and the top of ``top_route_25`` are signed off. The slice's
release sign-off (``signoff run --release``) gave SIGNOFF PASS with 29
checks passed, setup +8.55 ps and hold +4.08 ps. The top's gave SIGNOFF
PASS with 31 checks passed, among them timing with setup 0.0 ps at SS and
hold +9.45 ps, and a static VDD drop of 1.849% against its share of 2%
(section 7). Scan, the sign-off targets and flat timing passed as well.

2 Pins and placement
====================

The block is 358.56 x 767.61 um. It uses M1 to M7 for signals and M8 and M9
for its power grid, and has no supply pins of its own (section 7). All 704
signal pins sit on the south edge in a window centred on the spine, on M5 and
M7, 0.5 um deep. From west to east they follow the data flow, as the following
table gives (run ``top_route_25``, ``make integration-figures``).

=============================================== ====== ========== ========== ====== ============
Pins, west to east                              Count  x from     x to       Layers Clock
                                                       (um)       (um)
=============================================== ====== ========== ========== ====== ============
``ahb_*`` (AHB-Lite slave)                      114    121.356    139.920    M5, M7 fabric_clk
``fabric_rst_n``, ``fabric_clk``                2      140.076    140.268    M5     fabric_clk
``ack0_valid``, ``ack0_ready``, ``ack0_desc``   162    140.432    166.928    M5, M7 core_clk
``ack1_valid``, ``ack1_ready``, ``ack1_desc``   162    167.056    193.552    M5, M7 core_clk
``ts_now``                                      32     193.740    198.828    M5, M7 core_clk
``core_clk``, ``core_rst_n``                    2      199.020    199.184    M5, M7 none
``scan_en``, ``test_mode``                      2      199.312    199.500    M5, M7 static
``scan_in``                                     16     199.692    202.128    M5, M7 per chain
``scan_out``                                    16     202.284    204.780    M5, M7 per chain
``upd0_valid``, ``upd0_ready``, ``upd0_data``   98     204.944    220.908    M5, M7 core_clk
``upd1_valid``, ``upd1_ready``, ``upd1_data``   98     221.072    237.036    M5, M7 core_clk
Total                                           704    121.356    237.036
=============================================== ====== ========== ========== ====== ============

The window is 115.7 um wide about the spine centre at x = 179.256 um. The pins
are spread evenly over it, on every second M5 and M7 track, so that the input
and hold buffers behind them have room in the foot. The order is set in
``flow/top/2_floorplan.tcl``.

The slices stand in four rows of mirrored pairs beside the 60 um spine. The
following table gives their placement (run ``top_route_25``, ``make
integration-figures``). The west copies are R0 and the east copies are the
same layout placed MY, so one pin order serves both (section 10.1).

========== =========== ========== ==========
Instance   Orientation x (um)     y (um)
========== =========== ========== ==========
u_slice0   R0          4.320      41.472
u_slice1   MY          209.256    41.472
u_slice2   R0          4.320      222.912
u_slice3   MY          209.256    222.912
u_slice4   R0          4.320      404.352
u_slice5   MY          209.256    404.352
u_slice6   R0          4.320      585.792
u_slice7   MY          209.256    585.792
========== =========== ========== ==========

3 Clocks
========

The following table lists the two clocks and their sources.

=========== ========== ======== ===============================================
Clock       Frequency  Shift    Source
=========== ========== ======== ===============================================
core_clk    937.5 MHz  100 MHz  six times the 156.25 MHz Ethernet reference
fabric_clk  250 MHz    100 MHz  AHB-Lite fabric clock, asynchronous to core_clk
=========== ========== ======== ===============================================

Every ``core_clk`` port is synchronous, so the receive parsers, the update
consumers and the transmit scheduler's TSval counter must run on the same
``core_clk``. No phase relation is assumed between the two clocks, in shift
mode either.

3.1 Insertion delay
-------------------

The following table gives the clock latency inside the block at each corner,
from the clock pin to the sinks named. A sink's latency is its rising
arrival midway between the early and the late analysis, which with the
symmetric 5% derate of the SDC is the nominal delay. Spread is the latest
sink less the earliest, and skew is the largest distance of a sink from the
mean. Port registers are the registers on the block's ports, found as the
ECO stage finds them (``flow/top/7_eco.tcl``), and sign-off holds their skew
to 5% of the period (53.3 ps for ``core_clk``). The figures are those of the
final layout of run ``top_route_25`` on the parasitics that its rail-end
stage extracted (``make integration-figures``).

====== ========== ================ ===== ======== ======== ======== ======== ========
Corner Clock      Sinks            Count Min (ps) Mean     Max (ps) Spread   Skew
                                                  (ps)              (ps)     (ps)
====== ========== ================ ===== ======== ======== ======== ======== ========
SS     core_clk   Flip-flops       9995  737.7    785.4    922.7    185.0    137.4
SS     core_clk   Port registers   747   758.8    779.1    807.6    48.8     28.6
SS     core_clk   Slice clock pins 8     510.4    521.4    528.1    17.6     10.9
SS     fabric_clk Flip-flops       419   179.7    188.6    234.6    54.9     46.0
SS     fabric_clk Port registers   262   179.7    188.4    234.6    54.9     46.2
TT     core_clk   Flip-flops       9995  563.5    599.9    725.2    161.7    125.3
TT     core_clk   Port registers   747   582.3    597.5    620.7    38.4     23.2
TT     core_clk   Slice clock pins 8     392.6    402.8    409.5    16.9     10.3
TT     fabric_clk Flip-flops       419   134.1    142.6    181.2    47.1     38.6
TT     fabric_clk Port registers   262   134.1    142.2    181.2    47.1     39.0
FF     core_clk   Flip-flops       9995  465.1    495.5    613.7    148.5    118.2
FF     core_clk   Port registers   747   482.9    495.4    515.4    32.5     20.0
FF     core_clk   Slice clock pins 8     325.9    336.2    344.7    18.8     10.3
FF     fabric_clk Flip-flops       419   108.5    116.8    151.1    42.6     34.3
FF     fabric_clk Port registers   262   108.5    116.4    151.1    42.6     34.8
====== ========== ================ ===== ======== ======== ======== ======== ========

The external delays of the block's ports count from the mean clock arrival at
its registers (the specification, section 11.2). The SDC takes that mean over
the flip-flops of the table and the lockup latches, so the flip-flop mean
stands for it. A chip that times the ports from its own clock must add that
insertion at the corner it checks.

The slice registers see ``core_clk`` at the arrival at their slice's clock
pin plus the slice's own insertion (section 10.3). Because every slice has the
same insertion, the spread at the slice registers equals the spread of the
slice clock pins. The specification, section 10.1, allows 30 ps, which
``top_route_25`` meets at every corner on these parasitics, with 18.8 ps at FF
the largest.

4 Resets
========

The following table gives the two resets.

============== =========== ============== ================================= ================================
Reset          Domain      Assertion      Release                           Timing at the pin
============== =========== ============== ================================= ================================
core_rst_n     core_clk    asynchronous   asynchronous, synchronised inside no input delay, paths bounded to
                                          (two stages in the foot)          one core_clk period
fabric_rst_n   fabric_clk  asynchronous   synchronous to fabric_clk         1,600 ps input delay, as the
                                                                            other AHB inputs
============== =========== ============== ================================= ================================

``fabric_rst_n`` is HRESETn. The fabric domain uses it as a synchronous reset
without a synchroniser, so an asynchronous release is not allowed.

Each reset must stay low for at least 64 ns with both clocks running, which is
60 ``core_clk`` and 16 ``fabric_clk`` cycles (derived in the specification,
section 13.1). The two resets are independent and may be applied in either
order or together.

After a core reset every connection is closed, because the slices clear their
contexts, and each connection must be opened again with OPEN. The block
fetches its configuration again, and ``ack0_ready`` and ``ack1_ready`` stay
low for at least 512 ``core_clk`` cycles (546 ns). While ``fabric_rst_n`` is
high they rise at most 530 cycles (565 ns) after the release (the
specification, section 13.2).

A fabric reset alone returns the AHB registers to their reset values, while
the core keeps running on the configuration it holds. Software must write the
configuration again after a fabric reset if the core is to match what it
reads back.

5 Timestamp input
=================

``ts_now`` must come from the counter that the transmit scheduler writes into
TSval, in the ``core_clk`` domain. It advances by 0 or 1 a cycle and wraps
modulo 2^32. The block keeps no timestamp counter of its own and takes every
RTT sample as ``ts_now - tsecr``, so the RTO values and the ``RTO_*``
registers are in ticks of that counter. ``ts_now`` has a 480 ps input delay.

6 Descriptor sources and port timing
====================================

The transmit scheduler's SENT and TIMEOUT descriptors are merged into the two
ingress streams upstream of ``cc_top``, alongside the ACKs from the receive
parsers. The scheduler fills ``rwnd`` of SENT and TIMEOUT as given in the
specification, section 2.1. The block processes the descriptors of one
connection in the order in which it accepts them, with port 0 first within a
cycle. The merge must therefore present each connection's descriptors in the
order of the events, for example a SENT ahead of any ACK of the data it
reports. Descriptors of different connections may be merged in any order.

The slice is chosen by ``conn_id[2:0]``, so spreading the active connections
over consecutive numbers spreads the load over the slices. A load on at least
three slices, taken in turn or at random, is needed for the rate of 1,190 M/s
(the specification, section 11.5).

The port budgets are listed in the specification, section 11.2. The ACK
ingress gives 65% of the period to the outside because the receive parsers are
expected at the far die edge, and the update egress gives 45%.

7 Power
=======

The block's grid is planned against an assumed flip-chip bump grid with one
VDD and one VSS bump in every 50 x 50 um cell on M9, the grid starting at the
die's lower left corner, each with a pad 16 um long on an M9 strap of its rail.
The chip's bump plan over the block must be at least as dense, with pads at
least as long, or the IR-drop figures do not hold. ``flow/top/3_pdn.tcl``
writes the feed points of that plan into ``signoff/cc_top_power.toml``, five
points along each pad and 128 bumps a rail.

In the committed list, the bumps of the column cut by the east die edge
(centre x = 354.28 um) have no VDD strap of their own, so their VDD pads fall
on the strap at x = 335.68 um at the same points as the column beside them.
The VDD analysis therefore rests on 112 distinct VDD pads, 16 of them carrying
two bumps. VSS has a strap in that column and 128 distinct pads.

The static IR drop is limited to 3% of the supply on each rail, shared between
the levels as the specification, section 14.1, gives. The following table
gives the shares and the last sign-off results.

====== ====== ================================ ================ ================ ==============================
Level  Share  Path                             VDD drop         VSS drop         Run
====== ====== ================================ ================ ================ ==============================
Top    2%     bumps to the slices' M6 pins     1.849%           1.486%           ``top_route_25``, sign-off ``ir``
Slice  1%     slice M6 pins to its cells       0.746%           0.523%           slice of ``top_route_25``,
                                                                                 sign-off ``ir``
====== ====== ================================ ================ ================ ==============================

The worst VDD point of the top is the supply pins of ``u_slice4``. The
followpin rails of the spine run up to about 5 um past their last via to
the grid at each row end, and the top flow keeps the clock cells on those
stubs to an estimated 5.5 mV of their own (flow notes, sections 4 and 10).
The worst clock cell, ``core_clk_block_isolate_311476`` at the west end of
the row at y = 269.19 um, reads 1.58% (``top_route_25``, sign-off ``ir``). Cells that chip integration adds to the
spine's row ends draw along those stubs too. The SRAM power in these results is assumed at 3.0 mW
for ``fakeram_256x128`` and 1.8 mW for ``fakeram_256x64``.

8 Test
======

8.1 Modes
---------

Timing is signed off in two modes, set by case analysis in ``sdc/cc_top.sdc``
and ``sdc/cc_slice.sdc`` as the following table gives. Capture cycles are not
timed as a mode of their own.

====== ========= =========== ============ ============
Mode   scan_en   test_mode   core_clk     fabric_clk
====== ========= =========== ============ ============
func   0         0           1066.67 ps   4000 ps
shift  1         1           10000 ps     10000 ps
====== ========= =========== ============ ============

In functional mode ``scan_en`` and ``test_mode`` must be held low. Every clock
gate takes ``scan_en`` as its test enable, so every gate is open during shift.
``test_mode`` reaches only the slices' ``test_mode`` pins, which read nothing,
and must be held with ``scan_en``.

``scan_in[14:0]`` may take any value in functional mode and is not timed for
setup there, while its hold check stays in both modes. ``scan_out[14:0]`` are
gated by ``scan_en`` and read 0 outside shift mode. ``scan_out[15]``, the
``fabric_clk`` chain, carries its last flop in both modes and is timed against
``fabric_clk`` in both. In shift mode every scan pin has half the period of its
chain's clock (5,000 ps) outside the block.

8.2 Scan chains
---------------

The block has 16 chains, from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to
10 each hold four slice chains and chains 11 to 14 five, each followed by a
share of the top's ``core_clk`` flops, and chain 15 holds the AHB unit's
``fabric_clk`` flops only. Each slice has eight chains, 960 flops each and 954
in chain 7 (7,674 in all, stitching log of the slice of run ``top_route_25``).
The following table gives each chain as traced on the netlist of run
``top_route_25`` (``make integration-figures``).

===== ========== ====== ======= ============================
Chain Clock      Flops  Latches Slice chains
===== ========== ====== ======= ============================
0     core_clk   4507   2       u_slice0 chains 0 to 3
1     core_clk   4501   5       u_slice0 chains 4 to 7
2     core_clk   4507   4       u_slice1 chains 0 to 3
3     core_clk   4501   5       u_slice1 chains 4 to 7
4     core_clk   4507   1       u_slice2 chains 0 to 3
5     core_clk   4501   2       u_slice2 chains 4 to 7
6     core_clk   4507   7       u_slice3 chains 0 to 3
7     core_clk   4501   7       u_slice3 chains 4 to 7
8     core_clk   4507   6       u_slice4 chains 0 to 3
9     core_clk   4501   7       u_slice4 chains 4 to 7
10    core_clk   4507   6       u_slice5 chains 0 to 3
11    core_clk   5461   5       u_slice5 chains 4 to 7,
                                u_slice6 chain 0
12    core_clk   5467   1       u_slice6 chains 1 to 5
13    core_clk   5461   1       u_slice6 chains 6 and 7,
                                u_slice7 chains 0 to 2
14    core_clk   5451   1       u_slice7 chains 3 to 7
15    fabric_clk 419    0       none
Total            71806  60
===== ========== ====== ======= ============================

One load or unload of the longest chain takes 54.7 us at 100 MHz (derived).
The trace found no structural failure. The shift simulation (``make scan``)
passed on all 16 chains of run ``top_route_25`` (SCAN PASS, 71,806 flops,
10,934 shift cycles).

A chain that passes from one clock branch to another does so through a lockup
latch (``DLLx1_ASAP7_75t_L``, named ``scan_lockup_<chain>_<n>``), which is
open while the launching branch's clock is low and drives only the SI pin of
the next flop. Each slice chain ahead of top flops is a branch of its own, so
its latch sits beside the slice and is clocked from the slice's clock pin
net. The latches are placed by the scan stitching of ``flow/top/scan_chains.tcl``
in the placement stage and are allowed as latches in sign-off.

9 Delivered views
=================

``make views`` writes the hand-off views into ``build/views/`` from the
databases that ``make signoff`` leaves in ``build/`` (``flow/views.mk``), and
``make views-check`` checks them. The following table lists them. The
``cc_slice`` views come with the top's, because the top's netlist and
parasitics refer to the slice as a block.

========== ================================== =====================================================
Level      File                               Content
========== ================================== =====================================================
cc_top     ``cc_top.gds``                     layout with all eight slices
cc_top     ``cc_top.v``                       gate-level Verilog with the scan chains
cc_top     ``cc_top_{ss,tt,ff}.spef``         sign-off's extracted parasitics
cc_top     ``cc_top_{func,shift}.sdc``        constraints of each mode, written out resolved
cc_slice   ``cc_slice.gds``                   layout
cc_slice   ``cc_slice.lef``                   abstract with pins and obstructions
cc_slice   ``cc_slice_{ss,tt,ff}.lib``        timing abstract, one session a corner (section 10.4)
cc_slice   ``cc_slice.v``                     gate-level Verilog with the scan chains
cc_slice   ``cc_slice_{ss,tt,ff}.spef``       sign-off's extracted parasitics
cc_slice   ``cc_slice_{func,shift}.sdc``      constraints of each mode, written out resolved
cc_slice   ``cc_slice_budgets.toml``          port budgets of section 10.5
========== ================================== =====================================================

No abstract LEF or Liberty model of ``cc_top`` is written. The kit has one set
of extraction rules, so the three SPEF files of a level are the same file.
``build/views/MANIFEST`` gives each view's size and sha256. Built from the
databases of run ``top_route_25``, the views came to 19 files and
782,807,526 bytes, and ``make views-check`` passed on them.

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64`` models.
They have a typical timing view only, which stands in at the SS and FF
corners behind a 10% derate, and their power is assumed (section 7). Every
figure that rests on them is an estimate. This includes the timing of paths
through the SRAMs at every corner, the Liberty models built from that timing
and the IR-drop results.

10 Slice views
==============

10.1 Orientation and pins
-------------------------

The slice is 144.936 x 177.390 um and routes its signals on M1 to M6. Its 435
signal pins sit on the east edge of the R0 layout, on M4 and M6, so that the
west copies face the spine. The east copies are placed MY, which puts the same
pins on their west edge at the same heights. The following table gives the
pin order from south to north (slice of run ``top_route_25``, ``make
integration-figures``).

=========================================== ====== ========== ========== ======
Pins, south to north                        Count  y from     y to       Layers
                                                   (um)       (um)
=========================================== ====== ========== ========== ======
``scan_out``                                8      2.268      5.072      M4, M6
``evt_ack``, ``evt_rxt``, ``evt_timeout``   3      5.484      6.252      M4, M6
``upd_valid``, ``upd_data``                 97     6.672      44.880     M4, M6
``ack_credit``                              1      45.276     45.276     M4
``core_clk``                                1      45.712     45.712     M6
``rst_n``                                   1      46.092     46.092     M4
``ack_valid``, ``ack_desc``                 161    46.480     110.224    M4, M6
``upd_credit``                              1      110.604    110.604    M4
``cfg_*``                                   152    110.992    171.132    M4, M6
``scan_en``, ``test_mode``                  2      171.536    171.948    M4, M6
``scan_in``                                 8      172.304    175.116    M4, M6
=========================================== ====== ========== ========== ======

10.2 Power pins
---------------

The slice takes its supply from pins on M6, ``VDD`` (POWER, 77 shapes) and
``VSS`` (GROUND, 78 shapes), which the top's M8 and M9 grid reaches from above
(slice of run ``top_route_25``, ``make integration-figures``).

10.3 Clock insertion
--------------------

The following table gives the latency from the slice's ``core_clk`` pin to its
flip-flops and to the clock pins of its six SRAMs, measured as in section 3.1
on the routed slice with its extracted parasitics, one corner a session. The
clock is taken at the pin without a driving cell, as the views are written.
The last two columns give the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the Liberty view of the same corner, which the top
adds to the pin arrival when it balances the slices. The measured figures
are those of the slice of run ``top_route_25`` (``make integration-figures``),
and the view columns those of its Liberty views (``make views``).

====== =============== ===== ======== ======== ======== ======== ========= =========
Corner Sinks           Count Min (ps) Mean     Max (ps) Spread   View min  View max
                                      (ps)              (ps)     (ps)      (ps)
====== =============== ===== ======== ======== ======== ======== ========= =========
SS     Flip-flops      7674  236.5    295.2    345.4    109.0    230.9     351.6
SS     SRAM clock pins 6     260.9    275.9    293.7    32.8
TT     Flip-flops      7674  181.0    224.0    263.2    82.2     176.9     267.4
TT     SRAM clock pins 6     197.4    210.7    221.9    24.5
FF     Flip-flops      7674  148.4    182.8    215.2    66.8     145.3     218.5
FF     SRAM clock pins 6     160.3    173.2    188.1    27.8
====== =============== ===== ======== ======== ======== ======== ========= =========

The view's clock-tree paths enclose the measured range of flip-flops and
SRAM clock pins by 3.1 to 6.2 ps at each end.

10.4 What the Liberty abstract leaves out
-----------------------------------------

Each view is written by ``scripts/slice_views.tcl`` with
``write_timing_model``, in a session of its own, from the functional-mode
slice SDC and the slice's extracted parasitics. The top reads it in place of
the slice netlist, and the following are not in it.

- Internal paths. The view has setup and hold checks on the inputs and
  clock-to-output arcs on the outputs against ``core_clk``, and no
  combinational arc. Register-to-register paths inside the slice are signed
  off in the slice alone.
- Shift mode. The view is written in functional mode only, and the top uses
  the same arcs in shift mode. ``scan_en`` and ``test_mode`` have no timing
  arc, because case analysis holds them in that mode, so the top times neither
  pin into a slice.
- The clock driving cell. The slice SDC's driving cell is left off
  ``core_clk``, so the clock-tree paths and clock-to-output arcs count from an
  ideal edge at the pin. The clock-tree paths and the setup and hold values
  are scalars, which do not follow the slew that the top's tree delivers at
  the pin.
- Real SRAM corners. The SS and FF views rest on the SRAMs' typical view
  behind the 10% derate (section 9).
- Design rules and power. The view has no maximum transition or capacitance
  on its pins, no power or ground pins, and no leakage or internal power. Slew
  limits at the slice pins come from the top's own rules, and power analysis
  reads the slice netlist.
- Clock pulse checks. There is no minimum pulse width or period on
  ``core_clk``.
- Outline. The ``area`` attribute (13,825.8 um2 in the views of run
  ``top_route_25``) is the slice's cell and macro area, not its 25,710 um2
  outline, which is in the LEF.

The views carry the operating points of the kit's libraries, 0.63 V and 100 C
at SS, 0.70 V and 25 C at TT and 0.77 V and 0 C at FF.

10.5 Port budgets
-----------------

The slice is signed off on its own port budgets, which give the top 46 to 67%
of the period in functional mode, counted from the mean ``core_clk`` arrival
at the slice's registers. They were rebudgeted once, from the flat timing of
run ``top_route_3`` after ECO round 2 with the slice of ``slice_route_3``, and
do not change again (*cc_slice port budgets*, sections 2 and 5). The
following table gives the maximum delays of ``sdc/cc_slice_budgets.tcl``,
which ``signoff/cc_slice_budgets.toml`` repeats for sign-off's check of the
slice SDC. Every minimum delay is 0 ps.

============= ====== =================================== ========== ===========
Group         Dir    Ports                               func (ps)  shift (ps)
============= ====== =================================== ========== ===========
ingress       in     ``ack_valid``, ``ack_desc``         541.5      5008.1
egress credit in     ``upd_credit``                      618.6      5085.2
reset         in     ``rst_n``                           496.2      4962.9
configuration in     ``cfg_*``                           508.6      4975.2
credit return out    ``ack_credit``                      710.4      5177.0
updates       out    ``upd_valid``, ``upd_data``         620.1      5086.8
events        out    ``evt_ack``, ``evt_rxt``,           526.6      4993.2
                     ``evt_timeout``
scan enable   in     ``scan_en``, ``test_mode``          640.0      6000.0
scan data in  in     ``scan_in``                         634.0      7588.2
scan data out out    ``scan_out``                        503.7      4970.4
============= ====== =================================== ========== ===========

The budgets bind only the slice's own implementation. At the top every slice
port path is timed whole, through the Liberty view. Flat timing of run
``top_route_25`` (``make flat-timing``) met every slice port in setup and
hold, in both modes at SS and FF, as the following table gives.

====== ====== ============== ==============
Mode   Corner Setup WNS (ps) Hold WNS (ps)
====== ====== ============== ==============
func   SS     0.00           +4.25
func   FF     +121.03        +4.07
shift  SS     +4,099.41      +4.25
shift  FF     +4,328.09      +4.07
====== ====== ============== ==============

The worst flat hold at SS is +4.25 ps, on the port register
``u_output.credit_in`` of ``u_slice1``. The slice alone has no hold slack
below +28.1 ps at SS, so flat timing reads that register at least 23.9 ps
worse than the slice's own sign-off does. At FF the worst flat hold, +4.07
ps, is the slice's own write-data path into its context SRAM
(``g_bank[0].u_context.u_macro/wd_in[85]`` of ``u_slice5``), which the
slice alone reads at +4.08 ps. Every slice port still meets hold, and the
rebudget stands. The same sessions also report the top-only port paths,
with a worst setup of -32.02 ps at ``u_ingress/pin_desc[145]`` at SS. These paths are judged by the top's own
sign-off, which met setup with 0.0 ps at SS.

11 Open items
=============

- The top reads hold at the slice ports on the slice's Liberty view up to
  12.5 ps better than flat timing does (run record top_route_13, section 4).
  The top's hold repairs give the slice clock pins 10 ps more hold margin
  for that reason (72ab499), and flat timing of ``top_route_25`` met every
  slice port.
- Chip integration that times a slice port path on the slice's Liberty
  view should keep 12.5 ps more hold margin at the slice pins than the view
  gives, or time the path flat with the slice's netlist and SPEF.
- The hold window of the budgeted input pins is about 20 to 25 ps wide at
  the pin registers, and where it sits depends on the reference register
  that the SDC picks nearest the mean clock arrival of the final layout
  (run record top_route_10, sections 4 and 5). Chip integration that moves
  the top's clock arrival should time these pins again.
- The slice clock pins of ``top_route_25`` spread 16.7 ps at SS, 17.3 ps
  at TT and 19.5 ps at FF on sign-off's parasitics (``make
  targets-signoff``), within the 30 ps of the specification, section 10.1,
  and 17.6 ps at SS on the parasitics of its rail-end stage (section 3.1).
- No LEF or Liberty view of ``cc_top`` is written.
- The VDD bumps of the east edge column share pads with their neighbours in
  the IR analysis (section 7).
- The SRAM timing and power are estimates (section 9).
