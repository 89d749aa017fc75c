source $::env(PLATFORM_DIR)/setRC.tcl

# PLACEMENT ESTIMATE
# On the first routed database the extracted wire capacitance of the signal nets was 1.35 times
# the placement estimate, and 1.4 to 1.5 times on nets over 10 fF. The estimate that placement,
# repair and the clock-tree repair see is raised by that factor (the platform's 0.173 fF/um).
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.35 * 1.73323E-01}]
