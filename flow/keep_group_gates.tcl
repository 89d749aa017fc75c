# Shift groups 1 to 3 have no loads until the group cut after global placement, so their gates
# are kept from dead-logic removal and repair until then.
set_dont_touch [get_cells u_test_clock.u_group*_gate.u_icg]
