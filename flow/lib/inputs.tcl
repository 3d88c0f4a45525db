# Record the content of a stage's inputs: tclsh flow/lib/inputs.tcl RECORD FILE..
#
# The record is rewritten only when a hash or the list changes, so make reruns
# a stage when the content of its inputs changes and not when only their
# dates do. A missing input is an error.

set record [lindex $argv 0]
set inputs [lrange $argv 1 end]
if {![llength $inputs]} {
  puts stderr "inputs.tcl: no inputs for $record"
  exit 2
}

set lines {}
foreach input $inputs {
  if {![file isfile $input]} {
    puts stderr "inputs.tcl: missing input $input"
    exit 2
  }
  lappend lines "[lindex [exec sha256sum $input] 0]  $input"
}
set text [join $lines \n]\n

set old ""
if {[file exists $record]} {
  set channel [open $record r]
  set old [read $channel]
  close $channel
}
if {$old ne $text} {
  file mkdir [file dirname $record]
  set channel [open $record.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $record.new $record
  puts "inputs changed: $record"
}
