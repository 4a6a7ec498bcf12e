# src_carrier, func mode

set sdc_mode func
source [file join [file dirname [info script]] src_carrier.sdc]
