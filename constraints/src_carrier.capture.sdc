# src_carrier, capture mode

set sdc_mode capture
source [file join [file dirname [info script]] src_carrier.sdc]
