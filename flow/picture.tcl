# Picture of a placed hamadan_fde DEF

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $env(DEF)

# cells and macros without the power grid; below about 900 pixels the viewer leaves
# standard cells out
save_image -width 900 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    $env(IMAGE)
