source [file join [file dirname [info script]] .. bist.sdc]
source [file join [file dirname [info script]] spi_select.sdc]
