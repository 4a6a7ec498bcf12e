# src_carrier, shift mode

set sdc_mode shift
source [file join [file dirname [info script]] src_carrier.sdc]
