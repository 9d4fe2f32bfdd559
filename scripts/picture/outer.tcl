# Layout picture of a database

read_db $::env(PICTURE_ODB)

# draw in an offscreen window, then leave
gui::show "source [file dirname [info script]]/view.tcl" false
exit
