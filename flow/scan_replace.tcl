# Every flop becomes its scan twin, with the shift enable on scan_en. The
# chains are stitched after the first global placement.

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Swap by recreating each flop under its own name, since the twin has more
# pins than the database's master swap accepts
set scan_enable [port_net scan_en]
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name]} {
        continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        error "[$inst getName]: no scan twin for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan_replace: $replaced flops replaced"

write_checkpoint_files scan_replace
