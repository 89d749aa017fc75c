# Writes doc/layout.png from a placed database: cells and macros, no wiring.
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
