foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# cells and macros without the supply grid, which would cover them
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
