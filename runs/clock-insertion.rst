===============================
Clock insertion delay at SS
===============================

The first back-end pass built a clock tree whose latest sink arrived 355.1 ps after the
``clk_core`` pin at SS, against the specification's 350 ps limit. This record gives the
trace of that sink, the four changes made to the tree stage, and the figures of each trial. All trials below were clock tree builds without
timing repair on the same scan-stitched database (the first pass's), measured by
``scripts/clock_tree_report.tcl`` with ``ESTIMATE=1`` (placement-estimated parasitics, clock
wires on M5), which takes the latest and earliest rising arrival over every ``clk_core``
register clock pin and SRAM clock pin.

Trace of the latest sink
========================

The tree stage's report of the first pass, for the latest sink
``g_engine[0].u_givens.g_lane[3].u_lane.partial_carry[17]_reg``, read::

     1   10.7   86.4   42.4   42.4 ^ clk_core (in)
     1   14.6   33.1   31.1   73.5 ^ wire5111/Y (BUFx6f_ASAP7_75t_SL)
     2   15.0   21.6   23.4  108.5 ^ wire5110/Y (BUFx12f_ASAP7_75t_SL)
     2    9.6   15.1   24.0  141.7 ^ clkbuf_0_clk_core/Y (BUFx16f_ASAP7_75t_SL)
     2   15.5   17.9   21.7  165.6 ^ clkbuf_1_1__f_clk_core/Y (BUFx16f_ASAP7_75t_SL)
     1    2.7   20.7   25.3  197.8 ^ g_engine[0].u_givens.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     ...  five buffer levels under the gate ...
     9    5.3   16.6   29.9  337.8 ^ clkbuf_leaf_64_g_engine[0]...u_lane.clk/Y (BUFx8_ASAP7_75t_SL)

Three things stood out: 42 ps in the port's own delay, because the port's driver
(BUFx2_ASAP7_75t_R, from the constraints) drove the wire to the first repeater; an LVT clock
gate on every gated branch; and five levels of buffers under each engine's gate, where the
tree builder had clustered sinks by buffer load (``CTS-0090``).

Changes to the tree stage
=========================

* A BUFx4f_ASAP7_75t_SL at each clock pin, so that the port's driver sees one small input.
* The clock gates swapped to their SLVT flavour before the tree is built.
* Sinks clustered in groups of at most 20 within 50 um (``CTS-0029``), which gave four
  levels under each engine's gate instead of five.
* Each SRAM's clock buffer placed just outside the macro's halo beside its clock pin. In the
  trial with the three changes above, the buffer had been put on the pin itself, and
  legalisation moved it 43 um to the north; its SRAM became the latest sink at 339.4 ps.

Trials
======

======================================== =========== ========== =========================================
Trial                                    Latest (ps) Skew (ps)  Latest sink
======================================== =========== ========== =========================================
first pass (load clustering)             355.1       53.4       engine 0 lane 3 ``partial_carry[17]``
port buffer, SLVT gates, clusters 20/50  339.4       52.6       store bank 2 slice 2 SRAM ``clk``
same, clusters 30 within 60 um           341.4       62.9       ``cmp_new[119]``
port buffer and SLVT gates only          348.7       --         engine 0 lane 3 ``partial_carry[17]``
all four changes                         338.3       --         ``cmp_new[88]`` (precoder, northeast)
======================================== =========== ========== =========================================

With all four changes the median register arrives at 311 ps and the 99th percentile at
337.5 ps. The latest sinks are now the precoder's registers in the northeast corner, the
farthest from the clock pin; their path is the port buffer, one wire repeater, three delay
buffers that the tree builder adds to balance the register tree against the gated branches,
and five tree levels. These figures are estimates: the limit is judged on the routed,
extracted database (see the runs table).

On the routed layout
====================

The second pass built its tree with all four changes on its own scan-stitched database (the
frozen RTL with port buffers), where the estimate gave 341.8 ps and 45.7 ps of skew. On the
routed, extracted database (``scripts/clock_tree_report.tcl`` on ``build/flow/final.odb``,
parasitics extracted with the platform's rules)::

    CLOCK TREE PASS SS: insertion 311.0 ps (limit 350.0), skew 56.1 ps (limit 80.0)
    CLOCK TREE PASS FF: insertion 218.4 ps (limit 350.0), skew 52.6 ps (limit 80.0)

The latest sink at SS is ``pc_rsp_slot[0]_reg``, the earliest
``g_engine[0].u_givens.context_tag[21]_reg`` (255.0 ps); 7,167 sinks including the 11 SRAM
clock pins. The routed figure is 31 ps below the estimate; the cause of the difference was not
examined.
