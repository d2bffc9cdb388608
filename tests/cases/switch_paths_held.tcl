# Bad input for the switch paths check: pma_selected held by case analysis, as the functional modes' constraints
# held it before the enables were left free. The check must find no path through it and fail.
set_case_analysis 1 [get_pins u_clock_switch/u_pma_enable/Y]
