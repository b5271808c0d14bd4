# Layout picture from a DEF: PICTURE_DEF in, PICTURE_PNG out

source [file join [file dirname [info script]] kit.tcl]

kit_read_lefs
read_def $::env(PICTURE_DEF)

# Without a window only one display option can be set. Hiding Metal1 takes the rails away, so
# the cells show.
save_image -width 2000 -display_option {Layers/Metal1 false} $::env(PICTURE_PNG)
