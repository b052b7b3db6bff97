# Layout picture from a stage's DEF in the open viewer, which runs headless with QT_QPA_PLATFORM=offscreen
source [file join [file dirname [info script]] picture_lib.tcl]
read_picture_views

# Supply straps hide the cells, so they are left out
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
