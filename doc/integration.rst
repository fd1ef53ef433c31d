.. ============================================================================
.. integration.rst
.. Integration notes for the chip team
.. ============================================================================

=====================================================
Zippeite-TOE congestion-control integration notes
=====================================================

1 Design
========

``cc_top`` is delivered as one hard block that contains eight copies of the
hardened ``cc_slice``. It takes parsed ACKs and the transmit scheduler's SENT
and TIMEOUT descriptors on two ingress ports and returns send allowances on
two update streams. The behaviour is given in doc/spec.rst and the ports in
doc/interface.rst.

2 Clocks
========

The following table lists the two clocks and their sources.

=========== ========== ======== ===============================================
Clock       Frequency  Shift    Source
=========== ========== ======== ===============================================
core_clk    937.5 MHz  100 MHz  six times the 156.25 MHz Ethernet reference
fabric_clk  250 MHz    100 MHz  AHB-Lite fabric clock, asynchronous to core_clk
=========== ========== ======== ===============================================

Both clocks enter on the south edge next to the spine. Every ``core_clk``
port is synchronous, so the receive parsers, the update consumers and the
transmit scheduler's TSval counter must run on the same ``core_clk``. No
phase relation is assumed between the two clocks, in shift mode either.

3 Resets
========

``core_rst_n`` may be asserted and released asynchronously. It is
synchronised inside the block.

``fabric_rst_n`` is HRESETn. It may be asserted asynchronously, but it must be
released synchronously to ``fabric_clk`` and meet the 1.6 ns input delay of
the other AHB inputs. The fabric domain uses it as a synchronous reset without
a synchroniser, so an asynchronous release is not allowed.

Each reset must stay low for at least 64 ns with both clocks running (derived
in specification section 13). The two resets are independent and may be
applied in either order or together.

After a core reset every connection is closed, because the slices clear their
contexts, and each connection must be opened again with OPEN. The block
fetches its configuration again, and ``ack0_ready`` and ``ack1_ready`` stay
low for at least 512 ``core_clk`` cycles.

A fabric reset alone returns the AHB registers to their reset values, while
the core keeps running on the configuration it holds. Software must write the
configuration again after a fabric reset if the core is to match what it
reads back.

4 Timestamp input
=================

``ts_now`` must come from the counter that the transmit scheduler writes into
TSval, in the ``core_clk`` domain. It advances by 0 or 1 a cycle and wraps
modulo 2^32. The block keeps no timestamp counter of its own and takes every
RTT sample as ``ts_now - tsecr``, so the RTO values and the ``RTO_*``
registers are in ticks of that counter. ``ts_now`` has a 480 ps input delay.

5 Descriptor sources
====================

The transmit scheduler's SENT and TIMEOUT descriptors are merged into the two
ingress streams upstream of ``cc_top``, alongside the ACKs from the receive
parsers. The scheduler fills ``rwnd`` of SENT and TIMEOUT as given in
specification section 2.1. The block processes the descriptors of one
connection in the order in which it accepts them, with port 0 first within a
cycle. The merge must therefore present each connection's descriptors in the
order of the events, for example a SENT ahead of any ACK of the data it
reports. Descriptors of different connections may be merged in any order.

The slice is chosen by ``conn_id[2:0]``, so spreading the active connections
over consecutive numbers spreads the load over the slices. A load on at least
three slices is needed for the rate of 1,190 M/s (specification section 11.5).

6 Pins and placement
====================

All pins sit on the south edge in a window centred on the spine, on M5 and M7.
The following table counts them.

========================== ====== ============
Group                      Pins   Clock
========================== ====== ============
``ack0_*``, ``ack1_*``     324    core_clk
``upd0_*``, ``upd1_*``     196    core_clk
``ts_now``                 32     core_clk
AHB-Lite                   114    fabric_clk
``scan_in``, ``scan_out``  32     scan
Clocks, resets, test       6
Total                      704
========================== ====== ============

The block is 358.56 x 767.61 um. It uses M1 to M7 for signals and
M8 and M9 for its power grid. The ACK ingress budget gives 65% of the period
to the outside because the receive parsers are expected at the far die edge.
The update egress gives 45% to the outside. The budgets are listed in
specification section 11.2.

The scan pins are timed in shift mode. In functional mode ``scan_en`` and
``test_mode`` must be held low and ``scan_in`` may take any value and is not
timed for setup. ``scan_out[14:0]`` are gated by ``scan_en`` and read 0
outside shift mode; ``scan_out[15]``, the ``fabric_clk`` chain, carries its
last flop in both modes and is timed against ``fabric_clk`` in both.

7 Power
=======

The block's grid is planned against an assumed flip-chip bump grid with one
VDD and one VSS bump in every 50 x 50 um cell on M9, each with a pad 16 um
long on an M9 strap of its rail. The chip's bump plan over the block must be
at least as dense, with pads at least as long, or the IR-drop figures do not
hold. The
static IR drop is limited to 3% of the supply on each rail, 2% in the top and
1% in each slice (specification section 14).

8 Delivered views
=================

The following table lists the views delivered for ``cc_top``. The ``cc_slice``
views come with them, because the top's netlist and parasitics refer to the
slice as a block.

=========== ==========================================================
View        Content
=========== ==========================================================
GDS         layout
LEF         abstract with pins and obstructions
Liberty     timing model at the SS, TT and FF corners
Netlist     gate-level Verilog with the scan chains
SPEF        extracted parasitics
SDC         constraints for the functional and shift modes
=========== ==========================================================

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64`` models.
They have a typical timing view only, which stands in at the SS and FF
corners, and their power is assumed at 3.0 mW and 1.8 mW a macro. Every figure
that rests on them is an estimate. This includes the timing of paths through
the SRAMs at every corner, the Liberty models built from that timing and the
IR-drop results.
