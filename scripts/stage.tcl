# stage of a database, named by its flow variant and step (eco/6_final, base/4_cts)
proc database_stage {path} {
    if {$path eq ""} {
        return none
    }
    return [file tail [file dirname $path]]/[file rootname [file tail $path]]
}

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
