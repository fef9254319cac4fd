# Flow constraints

# Functional mode with the test pins free. Held at 0 by case analysis, the scan enable and
# test mode are constants, so the repair stages would give the enable tree no slew repair
# and the shift paths no hold repair. Sign-off still times each mode with its own case analysis.
source constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# Both modes that the sign-off times hold scan_en and test_mode constant by case analysis
# (0 in the functional mode, 1 in shift), so neither mode has a setup path from them. Left
# free here only for repair, their paths to every scan enable and through the reset muxes
# would otherwise be repaired as 941 ps paths that exist in no mode.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Reset pins as the tester drives them in shift mode, so that hold repair sees the short wire
# into each synchronizer's first flop
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_reg_n}]

# With test mode free, the reset pins also reach every register through the test-mode reset
# mux, and the hold relation's reference pin would put the clock's insertion delay into their
# arrival against the functional bound (-336 ps into u_slots.age at SS). In the functional
# mode the pins reach only their synchronizers, under the bound that the sign-off checks in
# constraints/func.sdc; the mux path exists only in test mode, which the shift mode times at
# 10 ns. So the flow gives the reset pins no setup paths.
set_false_path -setup -from [get_ports {rst_core_n rst_reg_n}]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$reg_clock -min 0 [get_ports rst_reg_n]
