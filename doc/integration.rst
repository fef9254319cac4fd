=================================
Dalhousie-BFM Integration Notes
=================================

Dalhousie-BFM is delivered as one hard macro, placed three times in the SoC, once per radio.
This note gives what you need to place, connect, time and power each copy. The ports and the
protocols are defined in the Interface specification, and the function in the
Specification.

Hand-off views
==============

======================= ======================================== ===========================
View                    Built by                                 Notes
======================= ======================================== ===========================
GDS                     ``make gds``                             cells kept as instances,
                                                                 SRAM macros as abstracts
LEF                     ``make views`` (``bfm.lef``)             abstract, 208.71 x 142.83
                                                                 um, occupied layers bloated
Liberty                 ``make views`` (``bfm_SS.lib``,          one view per corner,
                        ``bfm_FF.lib``)                          each written in its own
                                                                 session, from the flow's
                                                                 extraction; ports with a
                                                                 sharp edge (no driver)
Netlist                 ``make gds`` (final database)            scan chains stitched
SPEF                    the sign-off run's extraction            slow and fast corners
SDC                     ``constraints/func.sdc``,                one file per mode
                        ``constraints/shift.sdc``
======================= ======================================== ===========================

Every figure that rests on the SRAM views is an estimate, because the kit's
``fakeram_256x64`` and ``fakeregfile_128x64`` are abstracts with one timing view (218 ps
read, 50 ps setup and hold at every corner) and no layout.

Placement and pins
==================

The MAC interfaces are on the north edge, the precoder port on the east edge and the register
port on the south edge. ``clk_core`` enters at the southwest corner, where the SoC's clock
spine ends, and ``clk_reg`` and ``rst_reg_n`` on the south edge. Scan and test pins are on
the west edge. Signals use M1 to M7 only, so you can route over the block on M8 and above
where the block's M9 straps leave room.

Compared with the first plan of the ports, the block has two more ports on the MAC side:
``mac_rx_tuser`` (input, high on each report's receive header beat) and ``mac_desc_first``
(output, high on each descriptor header word). The MAC must drive ``mac_rx_tuser`` and may
use ``mac_desc_first`` to drop a descriptor cut short by a core reset.

Clocks and resets
=================

``clk_core`` runs at 941 ps and ``clk_reg`` at 4.0 ns, asynchronous to each other. The port
budgets count from the mean arrival of each clock at the block's registers: 424 ps for the
MAC ports, 376 ps for the precoder port and 2.0 ns for the register port. Hold the block's
clock insertion delay in your clock tree budget (at most 350 ps with skew of at most 80 ps,
SRAM clock pins included).

Each reset pin must stay low for at least four cycles of its own clock with the clock
running, and at power-up both pins must be low together for at least eight ``clk_reg``
cycles.

Power
=====

The block's supply pins are its vertical M9 straps, VDD and VSS. Connect every strap from
above. The static drop limit of 3% per rail is the block's own share, taken with its pins as
ideal sources and 4 mW for each SRAM macro. The SoC grid's drop to the straps comes on top
and must be budgeted at the top level.

Test
====

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_reg``. Shift with ``scan_en`` and ``test_mode`` at 1 and
both clocks at 10 ns or slower. In ``test_mode`` each domain's internal reset follows its
pin directly.
