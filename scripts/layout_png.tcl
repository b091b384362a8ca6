# PNG of a database for the run records
# usage: LAYOUT_DB=x.odb LAYOUT_PNG=/abs/y.png openroad -exit scripts/layout_png.tcl
read_db $::env(LAYOUT_DB)

set width 800
if {[info exists ::env(LAYOUT_WIDTH)]} {
    set width $::env(LAYOUT_WIDTH)
}
# signal and clock wiring with the cells; the supply grid and fill would cover them
save_image -width $width \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    -display_option [list "Instances/Physical/*" false] \
    $::env(LAYOUT_PNG)
