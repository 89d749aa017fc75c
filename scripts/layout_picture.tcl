# Writes doc/layout.png from the routed database: macros with their names, cells and signal wiring on M1 to M7.
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
