# Layout picture

source [file join [file dirname [info script]] setup.tcl]
read_physical
read_def [file join $layout_dir $::env(STAGE).def]

# Leave the supplies out, since the top's upper straps would hide the cells
save_image -width $picture(width) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
