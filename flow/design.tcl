# Prints one entry of the design description: top, files or defines
package require json

set handle [open [lindex $argv 0]]
set design [json::json2dict [read $handle]]
close $handle
set value [dict get $design [lindex $argv 1]]
puts [join $value " "]
