=================================
Closure: setup margin and the ECO
=================================

Sign-off run 1 passed setup by 1.7 ps at SS, and its worst paths were the core reset's
fan-out into engine 0's context registers. The closure flow repairs setup with a 10 ps margin
at the clock tree, global route and ECO stages.

A new miss
==========

The closure run's first ECO stage ended its repair at +11.0 ps on estimated wires for the
changed nets, but the final extraction stood at -44.7 ps, and a sign-off run on that layout
(``--out build/lead/signoff_eco1``, not recorded) gave::

    fail setup/func/SS: -0.044722 ns (at least 0), u_core_reset.sync_reg/QN to
         sta_slot[13]_reg/D; 108 of 15228 endpoints miss, by 1.621 ns in all

The path ran through ``clone2952``, an AND5x1 that the ECO's setup repair had cloned from a
gate of the reset fan-out (``makeBufferedNet failed`` for the original just before). Placed on
estimated wires, the clone drove its four loads with a 145 ps slew and took 142 ps once
routed. The routed database before the ECO had +3.6 ps on the same extraction.

Fix
===

On the routed database the ECO's setup repair now swaps cells for others of the same
footprint only (``-match_cell_footprint``, no clones, buffers or pin swaps), so it changes no
wire. The ECO stage was run again from the same routed database: it resized three cells (two
to a faster flavour), added the same 88 hold buffers, took out the wiring of 99 changed nets
and routed them in 42 minutes to no marker (343, 88, 88, 0).

Result
======

=============================== ========== ============= ===========================
Point (flow extraction, SS)     Setup      Hold FF       Source
=============================== ========== ============= ===========================
Routed, before the ECO          +3.6 ps    +4.7 ps       ``eco.log``, before repair
First ECO, final extraction     -44.7 ps   +9.4 ps       first ``final_report.txt``
Second ECO, final extraction    +12.7 ps   +9.8 ps       ``final_report.txt``
Sign-off run 2                  +12.7 ps   +9.8 ps       ``slack``, both modes
=============================== ========== ============= ===========================

The worst setup paths of the final layout are no longer the reset fan-out: ``u_slots.head_index``
into ``retrigger_valid`` (+12.7 ps), the change monitor's ``magnitude`` into ``groups``
(+13.6 ps) and an engine lane's ``partial_carry`` into ``below`` (+13.7 ps). The reset
distribution change that was prepared against the first run's paths (runs/rtl-freeze.rst)
is therefore not needed, and the RTL stays frozen.

Risk paths
==========

``scripts/risk_paths.tcl`` (run by ``make signoff``) reads the final database and its SPEF at
SS with the functional constraints and reports the worst setup slack of the paths that the
requirements name as risks::

    group                              slack ps  worst path
    precoder three-bank read mux          544.2  u_store.g_bank[2].g_slice[1].u_macro.u_macro/rd_out[57] to cmp_old[121]_reg/D
    change total accumulate loop          100.3  commit_total[2]_reg/QN to commit_total[14]_reg/D
    engine multipliers                     13.7  g_engine[1].u_givens.g_lane[1].u_lane.partial_carry[3]_reg/QN to g_engine[1].u_givens.g_lane[1].u_lane.below_reg/D

The store read path rests on the SRAM's abstract view (218 ps read at every corner), so its
figure is an estimate.
