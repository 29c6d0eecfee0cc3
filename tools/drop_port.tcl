# copy a netlist with one output port turned into an inner wire
lassign $argv source port target
set file [open $source]
set text [read $file]
close $file

set header_pattern "(module\[^;\]*?)\[ \t\n\]*(\\\\?$port\[ \t\n\]*,|,\[ \t\n\]*\\\\?$port\\M)"
if {![regsub $header_pattern $text {\1} text]} {
    error "drop_port: $port is not in the module header of $source"
}
if {![regsub "output(\[ \t\]*\\\[\[0-9:\]+\\\])?\[ \t\]+$port\[ \t\]*;" $text {wire\1 PORT_PLACEHOLDER;} text]} {
    error "drop_port: no output declaration of $port in $source"
}
set text [string map [list PORT_PLACEHOLDER $port] $text]

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
