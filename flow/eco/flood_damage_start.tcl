source flow/eco/eco_load.tcl
read_corner_stage $::env(ECO_START) 1 [dict get $mode_sdc func] ss

# Side A's and-or cell of the link-down terms takes tx_up_q in place of rx_down, so that its output is no
# longer the link-down term of go_down.
set tx_up_q [lindex [lmap inst [[block] getInsts] {
    expr {[string first {u_rx_link_a.tx_up_q$} [string map {\\ ""} [$inst getName]]] == 0 ? $inst : [continue]}
}] 0]
set net [[$tx_up_q findITerm Q] getNet]
set cell [lindex [lmap iterm [net_loads $net] {
    expr {[string match *a21o* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
}] 0]
set down [[$cell findITerm B1] getNet]
connect [$cell findITerm B1] $net
puts "damage: [$cell getName]/B1 now on [$net getName] in place of [$down getName]"
write_db $build_dir/damaged_start.odb
