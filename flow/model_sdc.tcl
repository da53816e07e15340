lassign $argv source_file output_file

# Sourced constraints files are inlined. The set_driving_cell lines are
# left out, because the model would otherwise count the slow library's port
# buffer into every arc at every corner.
proc inline {file} {
  set lines {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line - name]} {
      lappend lines {*}[inline [file join [file dirname $file] $name]]
      continue
    }
    lappend lines $line
  }
  close $handle
  return $lines
}

set lines [inline $source_file]
if {[llength [lsearch -all -regexp $lines {^\s*create_clock\s}]] == 0} {
  error "$source_file gives no clock"
}
set handle [open $output_file w]
puts $handle [join $lines \n]
close $handle
