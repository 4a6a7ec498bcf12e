# Partition pins

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set middle [expr {$width / 2}]

# The flow sources this inside a procedure, so the record is global.
proc constrain {ports region} {
    foreach port [get_ports $ports] {
        dict set ::constrained_ports [get_full_name $port] 1
    }
    set_io_pin_constraint -pin_names [get_ports $ports] -region $region
}
set ::constrained_ports {}

# North edge
# The clock enters at the middle. DDC samples land above the history
# macros and the ingress registers, west of the clock.
constrain clk [format "top:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
constrain {ddc_data[*] ddc_valid} [format "top:%.3f-%.3f" 2 [expr {$middle - 4}]]

# Inner (east) edge
# Everything from and to the top's link stages: pilot slopes, samples out,
# settings, status and the synchronized reset.
constrain {pilot_* out_* cfg_* sts_* rst_n} [format "right:%.3f-%.3f" 2 [expr {$height - 2}]]

# South edge
constrain {test_mode scan_en scan_in[*] scan_out[*] mbist_*} \
    [format "bottom:%.3f-%.3f" [expr {$width / 4}] [expr {3 * $width / 4}]]

# A port left out here would land anywhere.
foreach port [get_ports *] {
    if {![dict exists $::constrained_ports [get_full_name $port]]} {
        utl::error FLW 905 "port [get_full_name $port] has no edge"
    }
}
