source flow/eco/eco_load.tcl
read_corner_stage $::env(ECO_START) 1 [dict get $mode_sdc func] ss

# Side A's write enable takes one input of its offset decode in place of the whole decode, so that writes to
# other offsets would set side A's bit.
proc decode_gate {register} {
    set eoc [lindex [lmap inst [[block] getInsts] {
        expr {[string first "$register\$" [string map {\\ ""} [$inst getName]]] == 0 ? $inst : [continue]}
    }] 0]
    set cell [[net_driver [[$eoc findITerm D] getNet]] getInst]
    set enable [[$cell findITerm B1] getNet]
    return [[net_driver [[[[net_driver $enable] getInst] findITerm A] getNet]] getInst]
}
set gate_a [decode_gate {u_config_regs.cfg_eoc[0]}]
set decode [[$gate_a findITerm B] getNet]
set part [[[[net_driver $decode] getInst] findITerm B] getNet]
connect [$gate_a findITerm B] $part
puts "damage: [$gate_a getName]/B now on [$part getName] in place of [$decode getName]"
write_db $build_dir/damaged_start.odb
