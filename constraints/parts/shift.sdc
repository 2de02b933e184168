source [file join [file dirname [info script]] .. shift.sdc]
