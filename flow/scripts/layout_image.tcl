# LAYOUT IMAGE
# A picture of a final DEF for the run records, without the supply grid.
# Runs in openroad, which draws; IMAGE_LEFS lists the technology LEF first.
foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_TARGET)
