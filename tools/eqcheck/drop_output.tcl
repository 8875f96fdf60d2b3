# =============================================================================
# drop_output.tcl : netlist copy without one output port
# =============================================================================

# tclsh drop_output.tcl PORT IN OUT
# The port leaves the module's port list and its declaration becomes a wire,
# so that the checker compares the netlist with a reference that lacks it.
lassign $argv port source target

set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module" $text]]
set header [string range $text 0 $header_end]
regsub -all "\\s*\\m$port\\M\\s*,|,\\s*\\m$port\\M(?=\\s*\\))" $header "" header
set body [string range $text [expr {$header_end + 1}] end]
regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body

set channel [open $target w]
puts -nonewline $channel "$header$body"
close $channel
