source [file join [file dirname [info script]] .. func.sdc]
source [file join [file dirname [info script]] spi_select.sdc]
