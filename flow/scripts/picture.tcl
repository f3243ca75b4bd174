# Layout picture
source [file dirname [info script]]/open.tcl
load_lefs
read_db $::env(PICTURE_DB)

# Draw in the GUI's offscreen session
gui::show "source [file dirname [info script]]/picture_view.tcl" false
