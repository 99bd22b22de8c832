# ----------------------------------------------------------------------------
# image.tcl
# Layout picture of a saved stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(PHYS_STAGE)
set image $::env(PHYS_IMAGE)

read_physical_views
read_def $phys_dir/$stage.def

# Supply straps hidden, so that cells and macros show
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image
