# gemshorn_src, func mode

set sdc_mode func
source [file join [file dirname [info script]] gemshorn_src.sdc]
