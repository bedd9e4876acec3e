source flow/backend_load.tcl

# The routed layout and the ECO rounds' layouts were each measured on the router's extraction at ss, tt and
# ff, and the one whose worst transmit check over the three corners is best becomes the final layout.
set best {}
foreach layout $::env(ECO_LAYOUTS) {
    set tx_windows {}
    foreach corner $window_corners {
        source $build_dir/${layout}_window_$corner.tcl
    }
    set worst [tcl::mathfunc::min {*}[concat {*}[lmap corner $window_corners {
        concat {*}[lmap side {a b} {tx_checks {*}[dict get $tx_windows $corner $side]}]
    }]]]
    puts [format "%s: worst transmit check %.3f" $layout $worst]
    if {$best eq "" || $worst > [lindex $best 1]} {
        set best [list $layout $worst]
    }
}
lassign $best layout worst
puts [format "final layout %s, worst transmit check %.3f" $layout $worst]
read_corners
read_db $build_dir/$layout.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final.pg.v
