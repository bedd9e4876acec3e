source flow/eco/eco_load.tcl
read_corners ss
read_def $build_dir/eco_3_splice.def
set_thread_count $thread_count

set report_dir $build_dir/reports
file mkdir $report_dir

# final checks
# Each check writes its report; a fault in any of them stops the stage.
set failures {}
check_placement -report_file_name $report_dir/eco_placement.rpt
set antenna_count [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_count != 0} {
    lappend failures "$antenna_count antenna violations"
}
drt::check_drc -output_file $report_dir/eco_drc.rpt
set file [open $report_dir/eco_drc.rpt]
set drc_lines [llength [lsearch -all -inline [split [read $file] \n] "*violation type*"]]
close $file
if {$drc_lines != 0} {
    lappend failures "$drc_lines routing rule violations"
}
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
set unplaced [llength [lmap inst [[block] getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]]
if {$unplaced != 0} {
    lappend failures "$unplaced unplaced instances"
}
set net_names {}
foreach net [[block] getNets] {
    dict set net_names [$net getName] 1
}
set clashes [llength [lmap inst [[block] getInsts] {expr {[dict exists $net_names [$inst getName]] ? $inst : [continue]}}]]
if {$clashes != 0} {
    lappend failures "$clashes cells named like a net"
}

# scan chains
# Each chain is traced from its scan input through buffers and inverter pairs to the scan data pin of the next flop, and from
# that flop's output on, until the gate at its scan output. The list keeps the released format and each
# chain's header, with the flops found here.
proc chain_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set next {}
        foreach item $nets {
            lassign $item current inverted
            foreach iterm [net_loads $current] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_gate_* [$inst getName]]} {
                    if {$inverted} {
                        error "[pin_name $iterm] takes the chain inverted"
                    }
                    lappend found $iterm
                } elseif {[cell_is is_buffer $inst]} {
                    lappend next [list [output_of $inst] $inverted]
                } elseif {[cell_is is_inverter $inst]} {
                    lappend next [list [output_of $inst] [expr {!$inverted}]]
                }
            }
        }
        set nets $next
    }
    return $found
}
set headers {}
set file [open $eco_start_chains]
foreach line [split [read $file] \n] {
    if {[regexp {^(chain ([0-9]+) .*) flops [0-9]+$} $line -> header number]} {
        dict set headers $number $header
    }
}
close $file
set chain_report [open $build_dir/scan_chains.txt.tmp w]
set chain_summary {}
set seen {}
dict for {number header} $headers {
    set net [port_net scan_in\[$number\]]
    set flops {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "chain $number: [llength $loads] scan loads after [expr {[llength $flops] ? [lindex $flops end] : "scan_in\[$number\]"}]"
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match scan_out_gate_* [$inst getName]]} {
            if {[$inst getName] ne "scan_out_gate_$number"} {
                error "chain $number ends at [$inst getName]"
            }
            break
        }
        if {[dict exists $seen [$inst getName]]} {
            error "chain $number passes [$inst getName] twice"
        }
        dict set seen [$inst getName] 1
        lappend flops [$inst getName]
        set net [[$inst findITerm Q] getNet]
    }
    puts $chain_report "$header flops [llength $flops]"
    foreach name $flops {
        puts $chain_report "  $name"
    }
    lappend chain_summary [llength $flops]
}
close $chain_report
# Scan flops named in the off-chain list stay off the chains and are listed by name; any other scan flop on no
# chain is a fault.
set off_chain {}
set unchained {}
foreach inst [[block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $seen [$inst getName]]} continue
    if {[info exists eco_off_chain] && [llength [lmap pattern $eco_off_chain {
        expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]] > 0} {
        lappend off_chain [$inst getName]
    } else {
        lappend unchained [$inst getName]
    }
}
set scan_flops [expr {[dict size $seen] + [llength $off_chain] + [llength $unchained]}]
if {[llength $unchained] != 0} {
    lappend failures "[llength $unchained] scan flops on no chain: [lrange $unchained 0 4]"
}
if {[info exists eco_off_chain]} {
    set file [open $build_dir/scan_off_chain.txt.tmp w]
    puts $file "# scan flops off the chains: spare registers, which join a chain only when a change uses them"
    foreach name [lsort $off_chain] {
        puts $file "  $name"
    }
    close $file
}

set summary [open $report_dir/eco_final.txt w]
puts $summary "antenna violations $antenna_count, routing rule violations $drc_lines, unplaced $unplaced, name clashes $clashes"
puts $summary "scan chains [dict size $headers], flops [join $chain_summary { }], scan flops $scan_flops"
if {[info exists eco_off_chain]} {
    puts $summary "scan flops off the chains [llength $off_chain], listed in scan_off_chain.txt"
}
close $summary
if {[llength $failures] > 0} {
    error "eco final: [join $failures {, }]"
}

file rename -force $build_dir/scan_chains.txt.tmp $build_dir/scan_chains.txt
if {[info exists eco_off_chain]} {
    file rename -force $build_dir/scan_off_chain.txt.tmp $build_dir/scan_off_chain.txt
}
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final.pg.v
write_stage final
