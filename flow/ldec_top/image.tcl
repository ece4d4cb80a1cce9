set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
read_lef $::env(TILE_LEF)
read_lef $::env(PHY_LEF)
read_def $::env(IMAGE_DEF)
set name [file rootname $::env(IMAGE_FILE)]

# WHOLE DIE
save_image -width 2000 $name.png

# SIGNAL ROUTING
# The supply mesh covers everything else, so it is hidden.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} ${name}_signals.png

# CLOCK TREE OVER THE SPINE
set spine [list 0 175 [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0}] 250]
save_image -width 2000 -area $spine -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Instances/Physical/Fill\ cell false} ${name}_clock.png
