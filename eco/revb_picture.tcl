# The picture of the routed revision B in runs/ (make revb-picture): the whole top without its
# supply nets, drawn as the base's final stage draws the base.
read_db $::env(REVB_DB)
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REVB_PICTURE)
