#!/usr/bin/env tclsh
lassign $argv source target port

set file [open $source]
set text [read $file]
close $file

# MODULE HEADER
set end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $end]
set cut [regsub -all "\[ \t\n\]*,\[ \t\n\]*$port\\M|\\m$port\[ \t\n\]*,\[ \t\n\]*" $header ""]
if {$cut eq $header} {
  error "port $port is not in the module header"
}

# DECLARATION
set body [string range $text [expr {$end + 1}] end]
if {![regsub "\\moutput(\[ \t\]+\\\[\[^\]\]*\\\])?\[ \t\]+$port\[ \t\]*;" $body "wire\\1 $port;" body]} {
  error "no output declaration for $port"
}

set file [open $target w]
puts -nonewline $file $cut$body
close $file
