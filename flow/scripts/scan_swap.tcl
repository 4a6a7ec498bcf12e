# Scan flops

# The floorplan step repairs timing after this without reading the list of
# barred cells, so it is set here.
source $::env(DONT_USE_TCL)

set block [ord::get_db_block]

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 910 "no library cell $name"
    }
    return $master
}

# DFFHQN and DFFLQN have a scan flop of the same drive and polarity
# (QN = !D). DFFHQx4 and DFFLQx4 have none: they become SDFHx4 or SDFLx4
# with an inverter that gives Q back. The flop is made anew under its own
# name, because odb swaps only between cells with the same pins.
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
    utl::error FLW 911 "no scan_en port, or nothing on it"
}
set scan_en [$scan_en getNet]
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $name -> edge negated drive vt]} {
        continue
    }
    set scan [find_master SDF${edge}x${drive}_ASAP7_75t_${vt}]
    set flop [$inst getName]
    set d_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$negated eq ""} {
        set q_net [[$inst findITerm Q] getNet]
    } else {
        set q_net [[$inst findITerm QN] getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan $flop]
    [$inst findITerm D] connect $d_net
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $scan_en
    if {$negated eq ""} {
        set qn_net [odb::dbNet_create $block "${flop}_qn"]
        [$inst findITerm QN] connect $qn_net
        set fix [odb::dbInst_create $block [find_master INVx2_ASAP7_75t_${vt}] "${flop}_q"]
        [$fix findITerm A] connect $qn_net
        [$fix findITerm Y] connect $q_net
        incr inverted
    } elseif {$q_net ne "NULL"} {
        [$inst findITerm QN] connect $q_net
    }
    incr swapped
}

# Anything still clocked and not a scan flop would leave a hole in a chain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        utl::error FLW 912 "[$inst getName] ($name) has no scan flop"
    }
}
utl::info FLW 913 "$swapped flops became scan flops, $inverted of them with an inverter for Q"
