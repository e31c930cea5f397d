# ------------------------------------------------------------------
# clock_gate_views.tcl
# Sequential views whose clock gates pass scan shift
# ------------------------------------------------------------------

# The kit's ICG cells split the CLK to GCLK arc by the state of ENA and SE.
# With scan_en held at 1 the condition (ENA) + (!ENA * SE) is true, and
# OpenSTA then disables the unconditional arc, the only one that carries
# the rising edge, so every register behind a gate loses its active edge.
# The copies written here lack that one condition on GCLK's timing arc and
# are otherwise the kit's files line for line. Its power and check
# conditions are left alone.

set clock_gate_condition {when : "(ENA) + (!ENA * SE)";}

proc clock_gate_view {file directory} {
  if {![string match "*_SEQ_*.lib" [file tail $file]]} {
    return $file
  }
  return [file join $directory [file tail $file]]
}

# Writes the copy of every SEQ view in files and returns the list with
# those replaced. Each ICG cell must lose exactly one line.
proc write_clock_gate_views {files directory} {
  global clock_gate_condition
  file mkdir $directory
  set views {}
  foreach file $files {
    set view [clock_gate_view $file $directory]
    lappend views $view
    if {$view eq $file} {
      continue
    }

    set source [open $file r]
    fconfigure $source -translation lf
    set partial $view.[pid].part
    set target [open $partial w]
    fconfigure $target -translation lf
    set groups {}
    set related ""
    set removed [dict create]
    while {[gets $source line] >= 0} {
      set opens [regexp -all {\{} $line]
      set closes [regexp -all {\}} $line]
      if {$opens && [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
        lappend groups [list $group $name]
        incr opens -1
        if {$group eq "timing"} {
          set related ""
        }
      }
      for {set i 0} {$i < $opens} {incr i} {
        lappend groups {}
      }
      regexp {^\s*related_pin\s*:\s*"(\w+)"\s*;} $line -> related

      set cell [lindex $groups 1 1]
      if {[string match ICG* $cell] && [lindex $groups 1 0] eq "cell"} {
        if {![dict exists $removed $cell]} {
          dict set removed $cell 0
        }
        if {[llength $groups] == 4 && [lindex $groups 2] eq {pin GCLK} && [lindex $groups 3 0] eq "timing" &&
            $related eq "CLK" && [string trim $line] eq $clock_gate_condition} {
          dict incr removed $cell
          continue
        }
      }

      puts $target $line
      for {set i 0} {$i < $closes} {incr i} {
        set groups [lrange $groups 0 end-1]
      }
    }
    close $source
    close $target

    set faults {}
    if {[llength $groups]} {
      lappend faults "[llength $groups] groups left open"
    }
    if {![dict size $removed]} {
      lappend faults "no ICG cell"
    }
    dict for {cell count} $removed {
      if {$count != 1} {
        lappend faults "$cell lost $count lines"
      }
    }
    if {[llength $faults]} {
      file delete $partial
      error "$file: [join $faults {, }]"
    }
    file rename -force $partial $view
  }
  return $views
}
