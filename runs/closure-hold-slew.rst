=======================================================
Closure: hold in both modes, scan enable slew, reset pins
=======================================================

Sign-off run 1 failed hold in both modes and the slew limit at FF::

    fail hold/func/FF: -0.002169 ns (at least 0), u_unpacker.entry0_data[3]_reg/QN to
         u_report_buffer.u_macro/wdata_in[3]; 1 of 15222 endpoints miss
    fail hold/shift/TT: -0.001025 ns (at least 0), rst_reg_n to u_reg_reset.meta_reg/D
    fail hold/shift/FF: -0.006799 ns (at least 0), rst_core_n to u_core_reset.meta_reg/D;
         3 of 15224 endpoints miss, by 0.01562 ns in all
    fail slew/func/FF: 10 pins over; worst sta_threshold[149]_reg/SE 0.3304 ns (at most 0.32)
    fail slew/shift/FF: 10 pins over (the same pins)

Cause
=====

The flow read the functional constraints, which hold ``scan_en`` and ``test_mode`` at 0 by
case analysis and give the reset pins no hold relation. A constant net gets no electrical
repair, so the scan enable tree was buffered only once, on placement estimates, and ten of
its ``SE`` pins ended at 330 ps. The shift mode times the reset pins as tester inputs with a
minimum delay of 0, so their short wires into the synchronizers' first flops missed hold
there, and no stage of the flow saw that path. The functional miss into the report buffer was
left by the last hold repair, which ran at global route, before the extracted parasitics.

Fix
===

Every stage reads ``constraints/flow.sdc``: the functional constraints with ``scan_en`` and
``test_mode`` free and the reset pins given the shift mode's minimum input delay against the
mean clock arrival. The placement repair then built the enable tree (``buffer_ports`` took the
two ports as well), and every hold repair saw the reset pins. The ECO stage repairs slew and
capacitance with a 10% margin, setup with 10 ps and hold with 10 ps on the routed database's
own extraction at both corners. The two hand-placed delay buffers of the earlier ECO trial
are gone: the flow's repair now decides.

Freeing the test pins opened paths that no mode has, and the first attempt at the clock tree
stage showed them::

    slow corner: setup WNS -294.5 ps TNS -90604.0 ps      (before repair, attempt 1)
    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_slots.age[50]_reg
      344.5 ^ u_store.history[0]_reg/CLK ... input external delay
     -335.5   slack (VIOLATED)                             (same path, read again)

With ``test_mode`` free the reset pin reaches every register through the test-mode reset mux,
and the reference pin of its new minimum delay also moved its maximum arrival to the mean
clock arrival, against a bound that ignores the clock. Placement repair had likewise chased a
-1,237 ps path from ``scan_en`` into every ``SE`` pin. Both sign-off modes hold ``scan_en`` and
``test_mode`` constant, and in the functional mode the reset pins reach only their
synchronizers, under the bound that the sign-off checks in ``constraints/func.sdc``. So the
flow constraints give these four ports no setup paths; their hold and slew stay in the repair.
The attempt was stopped and the flow rerun from the floorplan; before repair the clock tree
stage then stood at -31.3 ps.

Result
======

======================================= ======================= ===========================
Figure                                  Before (sign-off run 1) After (closure run)
======================================= ======================= ===========================
Hold, functional mode, FF               -2.2 ps                 +9.8 ps (sign-off run 2)
Hold, shift mode, FF                    -6.8 ps                 +9.8 ps
Hold, shift mode, TT                    -1.0 ps                 +16.4 ps
Slew at FF                              10 pins, 330.4 ps       0 pins, worst 263.4 ps
Hold buffers, clock tree stage          1,795                   1,450
Hold buffers, ECO stage                 (not in the flow)       88
Flow extraction before the ECO, FF hold (not in the flow)       +4.7 ps
Flow extraction before the ECO, slew    (not in the flow)       4 pins at up to 322.9 ps
======================================= ======================= ===========================

The ECO stage, in its committed form, found four slew violations (``_079271_/B`` at 322.9 ps
and three more) and 87 hold endpoints, inserted 7 buffers and 88 hold buffers, resized three
cells, took out the wiring of 99 changed nets and routed them again. Sign-off run 2 gives::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    hold/func/FF: 0.009774 ns, g_engine[1].u_givens.select_y_pick[6]_reg/QN to u_store.buffer_data[375]_reg/SI
    hold/shift/TT: 0.016446 ns, u_core_reset.sync_reg/QN to u_slots.age[18]_reg/SI
    slew/func/FF: 0 pins over; worst sta_slot[25]_reg/SE 0.2634 ns (at most 0.32)

The ``SE`` pins that missed in run 1 are now the worst at FF, 56.6 ps inside the limit.
