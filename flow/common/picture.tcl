# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
