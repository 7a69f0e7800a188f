set hooks [file dirname [info script]]
source $hooks/reset_place.tcl
source $hooks/scan_stitch.tcl
source $hooks/pin_buffers.tcl
