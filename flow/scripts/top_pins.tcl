# Top pins

set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
set width [microns [$die dx]]
set height [microns [$die dy]]

# The flow sources this inside a procedure, so the record is global.
proc constrain {ports region} {
    foreach port [get_ports $ports] {
        dict set ::constrained_ports [get_full_name $port] 1
    }
    set_io_pin_constraint -pin_names [get_ports $ports] -region $region
}
set ::constrained_ports {}

# North edge
# Each carrier's DDC samples land above its own partition's DDC pins, which
# take the outer half of its north edge, and the core clock and reset at the
# middle. Spread over the whole partition, a quarter of the DDC ports of P1
# ran along the north channel to reach those pins.
set partitions [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CARRIER)} continue
        set inst
    }]]
foreach inst $partitions carrier {0 1 2 3} {
    set xs {}
    foreach pin [$inst getITerms] {
        if {![string match ddc_* [[$pin getMTerm] getName]]} continue
        lassign [$pin getAvgXY] ok x y
        lappend xs [microns $x]
    }
    constrain "ddc${carrier}_*" [format "top:%.3f-%.3f" \
        [expr {[tcl::mathfunc::min {*}$xs] - 2}] [expr {[tcl::mathfunc::max {*}$xs] + 2}]]
}
constrain {clk rst_n} [format "top:%.3f-%.3f" [expr {$width / 2 - 2}] [expr {$width / 2 + 2}]]

# South edge, middle third
constrain {fft_* pilot*} [format "bottom:%.3f-%.3f" [expr {$width / 3}] [expr {2 * $width / 3}]]

# West edge
constrain {apb_* test_mode scan_en scan_in[*] scan_out[*] mbist_*} \
    [format "left:%.3f-%.3f" 2 [expr {$height - 2}]]

# A port left out here would land anywhere.
foreach port [get_ports *] {
    if {![dict exists $::constrained_ports [get_full_name $port]]} {
        utl::error FLW 955 "port [get_full_name $port] has no edge"
    }
}
