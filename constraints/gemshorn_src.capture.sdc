# gemshorn_src, capture mode

set sdc_mode capture
source [file join [file dirname [info script]] gemshorn_src.sdc]
