# gemshorn_src, shift mode

set sdc_mode shift
source [file join [file dirname [info script]] gemshorn_src.sdc]
