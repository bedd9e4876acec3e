source flow/backend_load.tcl
set set_dir $::env(HANDOFF_SET)
set result_dir $set_dir/readback
file mkdir $result_dir
# READBACK_LEF names another abstract, such as a damaged copy, whose results are kept apart.
set abstract $set_dir/$design_top.lef
set result_name abstract
if {[info exists ::env(READBACK_LEF)]} {
    set abstract $::env(READBACK_LEF)
    set result_name abstract_[file rootname [file tail $abstract]]
}
set out [open $result_dir/$result_name.txt w]
proc say {line} {
    puts $line
    puts $::out $line
}
set failures 0
proc fault {text} {
    say "FAIL $text"
    incr ::failures
}

set timing_view $set_dir/${design_top}_ss_100C_1v60.lib
foreach file [list $abstract $timing_view] {
    if {![file exists $file]} {
        error "readback: $file is missing"
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $abstract
read_liberty $timing_view
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    error "readback: $abstract holds no macro $design_top"
}

# pins of the abstract against the timing view
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        dict set lef_pins [$mterm getName] [$mterm getIoType]
    }
}
set lib_pins {}
foreach port [get_lib_pins */$design_top/*] {
    set name [get_property $port name]
    if {[string match {*\[*\]} $name] || [llength [get_lib_pins -quiet */$design_top/$name\[*\]]] == 0} {
        dict set lib_pins $name [get_property $port direction]
    }
}
set lef_only [lmap name [dict keys $lef_pins] {expr {[dict exists $lib_pins $name] ? [continue] : $name}}]
set lib_only [lmap name [dict keys $lib_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
if {[llength $lef_only] > 0 || [llength $lib_only] > 0} {
    fault "pins only in the abstract: [lrange $lef_only 0 9], only in the timing view: [lrange $lib_only 0 9]"
}
foreach {name direction} $lef_pins {
    set expected [string map {INPUT input OUTPUT output INOUT inout} $direction]
    if {[dict exists $lib_pins $name] && [dict get $lib_pins $name] ne $expected} {
        fault "$name is $direction in the abstract and [dict get $lib_pins $name] in the timing view"
    }
}

# wrapper
# Every pin of the block is a port of the wrapper under the same name, buses whole.
set buses {}
set scalars {}
foreach {name direction} $lef_pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_direction $base $direction
    } else {
        lappend scalars $name
    }
}
set declarations {}
set connections {}
foreach name [lsort $scalars] {
    lappend declarations "    [string tolower [dict get $lef_pins $name]] $name"
    lappend connections "        .$name\($name\)"
}
foreach base [lsort [dict keys $buses]] {
    set high [tcl::mathfunc::max {*}[dict get $buses $base]]
    lappend declarations "    [string tolower [dict get $bus_direction $base]] \[$high:0\] $base"
    lappend connections "        .$base\($base\)"
}
set wrapper $result_dir/${result_name}_wrapper.v
set file [open $wrapper w]
puts $file "module ${design_top}_wrapper ("
puts $file [join [lmap line $declarations {string trim [lindex [split $line] end]}] ",\n"]
puts $file ");"
puts $file [join $declarations ";\n"]\;
puts $file "    $design_top u_block ("
puts $file [join $connections ",\n"]
puts $file "    );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${design_top}_wrapper

# floorplan of the wrapper
# The block stands inside the die by a multiple of every routing pitch, so that its pins stay on the
# wrapper's tracks, and each port faces its pin on the same layer, so that the router has to reach every pin
# from outside the block.
set margin 31.28
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site $site
make_tracks
set inst [[block] findInst u_block]
$inst setOrient R0
$inst setLocation [dbu $margin] [dbu $margin]
$inst setPlacementStatus FIRM

set pins_by_layer {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    dict incr pins_by_layer $layer
    set x [expr {$margin + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$margin + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
say "Abstract read back in the router"
say ""
say "abstract      $abstract, [format %.2f $width] x [format %.2f $height] um, [dict size $lef_pins] signal pins ([join [lmap {layer count} $pins_by_layer {string cat "$count on $layer"}] {, }]), supply pins [join $supplies {, }]"
say "timing view   $timing_view, [dict size $lib_pins] signal pins, the same names and directions as the abstract"
say "wrapper       $wrapper, the block placed $margin um inside the die with a port facing each pin"

# routes from the ports to the pins
set_routing_layers -signal $signal_layers
global_route
detailed_route -output_drc $result_dir/${result_name}_route_drc.rpt -verbose 0
set open_nets 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
        incr open_nets
    }
}
set violations 0
if {[file exists $result_dir/${result_name}_route_drc.rpt]} {
    set file [open $result_dir/${result_name}_route_drc.rpt]
    set violations [llength [lsearch -all -inline [split [read $file] \n] "*violation type*"]]
    close $file
}
say "routing       [llength [[block] getNets]] nets from the wrapper's ports to the block's pins, $open_nets without a wire, $violations rule violations"
if {$open_nets > 0 || $violations > 0} {
    fault "the router did not reach every pin cleanly"
}

close $out

if {$failures > 0} {
    puts "FAIL readback of the abstract: $failures faults"
    exit 1
}
puts "PASS readback of the abstract"
