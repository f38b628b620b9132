source flow/settings.tcl

# The router's own database is not readable here, so the picture is drawn from the DEF.
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# REGION
# The box around the spare cells that the ECO put to use and the pads that they drive, with a margin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set used {}
set shown {}
foreach net [$block getNets] {
    if {![string match scan_out_held_* [$net getName]]} {
        continue
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        lappend shown $inst
        if {[string match spare_* [$inst getName]] && $inst ni $used} {
            lappend used $inst
        }
    }
}
set xs {}
set ys {}
foreach inst $shown {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {40.0 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
puts "PICTURE [llength $used] spare cells in use, area $area um"

# The new nets and the used spares are highlighted over the cells, without the other wires.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Clock" visible false
select -type Net -name scan_out_held_* -highlight 0
foreach inst $used {
    select -type Inst -name [$inst getName] -highlight 1
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
