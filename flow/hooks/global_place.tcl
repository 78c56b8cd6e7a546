source [file dirname [file dirname [file normalize [info script]]]]/spares/insert.tcl
source [file dirname [file dirname [file normalize [info script]]]]/scan/stitch.tcl
