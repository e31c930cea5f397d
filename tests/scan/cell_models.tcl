#!/usr/bin/env tclsh
# ============================================================================
# cell_models.tcl
# Functional cell models from the ASAP7 Liberty
# ============================================================================

# Usage: tclsh cell_models.tcl OUTPUT.v LIBERTY_DIR NETLIST...
# Writes one module for every standard cell that the netlists instantiate.
# Modules that a netlist itself defines, and the SRAM macros, are left out.

if {[llength $argv] < 3} {
  puts stderr "usage: cell_models.tcl OUTPUT.v LIBERTY_DIR NETLIST..."
  exit 2
}
lassign $argv output liberty_dir
set netlists [lrange $argv 2 end]

proc fail {message} {
  puts stderr "cell_models: $message"
  exit 1
}

# ---------------------------------------------------------------- netlists
set wanted   [dict create]
set defined  {}
foreach path $netlists {
  if {![file readable $path]} {
    fail "cannot read netlist $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel

  foreach {whole name} [regexp -all -inline -line {^[ \t]*module[ \t]+([^ \t(;]+)} $text] {
    lappend defined $name
  }
  foreach {whole type instance connections} [regexp -all -inline -line {^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*)$} $text] {
    if {$type in {module input output inout wire assign}} continue
    set empty [regexp {^\s*\)\s*;} $connections]
    if {![dict exists $wanted $type]} {
      dict set wanted $type $empty
    } elseif {!$empty} {
      dict set wanted $type 0
    }
  }
}

# ---------------------------------------------------------------- liberty
# Only the lines that carry pins, functions and state are read.
set libraries [lsort [glob -nocomplain -directory $liberty_dir *_TT_*.lib *_TT_*.lib.gz]]
if {![llength $libraries]} {
  fail "no typical Liberty files in $liberty_dir"
}
set filter {^\s*(cell|pin|bus|bundle|ff|latch|statetable|test_cell|direction|function|next_state|clocked_on|clear|preset|clear_preset_var1|clear_preset_var2|data_in|enable|clock_gating_integrated_cell|three_state|state_function)\b}

set cells [dict create]
foreach library $libraries {
  if {[catch {exec zcat -f $library | grep -E $filter} lines]} {
    fail "cannot read $library: $lines"
  }
  set cell ""
  set group ""
  foreach line [split $lines \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell ""
      if {[dict exists $wanted $name] && ![dict exists $cells $name]} {
        set cell $name
        dict set cells $cell [dict create pins {} sequential {} unsupported {} source $library]
      }
      set group ""
      continue
    }
    if {$cell eq ""} continue

    if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set group [list pin $name]
      dict set cells $cell pins $name {}
    } elseif {[regexp {^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> kind first second]} {
      set group [list $kind]
      dict set cells $cell sequential [dict create kind $kind state $first complement $second]
    } elseif {[regexp {^\s*(bus|bundle|test_cell|statetable)\y} $line -> kind]} {
      set group [list other]
      dict lappend cells $cell unsupported $kind
    } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;} $line -> key value]} {
      switch [lindex $group 0] {
        pin {
          dict set cells $cell pins [lindex $group 1] $key $value
        }
        ff - latch {
          dict set cells $cell sequential $key $value
        }
        default {
          dict set cells $cell $key $value
        }
      }
    }
  }
}

# ---------------------------------------------------------------- expressions
# Liberty operators to Verilog; every name must be a pin or a state variable.
proc verilog_expression {cell text names} {
  set result ""
  set rest $text
  set operand 0
  while {[string length [string trim $rest]]} {
    set rest [string trimleft $rest]
    if {[regexp {^([A-Za-z_]\w*|[01])(.*)$} $rest -> name rest]} {
      set token [expr {$name in {0 1} ? "1'b$name" : $name}]
      if {$name ni {0 1} && $name ni $names} {
        fail "$cell: unknown name $name in \"$text\""
      }
      set starts 1
      set ends 1
    } elseif {[regexp {^([!(])(.*)$} $rest -> token rest]} {
      set starts 1
      set ends 0
    } elseif {[regexp {^([*&+|^)])(.*)$} $rest -> token rest]} {
      set starts 0
      set ends [expr {$token eq ")"}]
    } else {
      fail "$cell: cannot translate \"$text\""
    }
    # Liberty allows a bare space for AND; nothing in this kit uses it.
    if {$operand && $starts} {
      fail "$cell: implicit AND in \"$text\""
    }
    set operand $ends
    append result [string map {! ~ * & + |} $token]
  }
  return $result
}

# ---------------------------------------------------------------- models
set body {}
foreach type [lsort [dict keys $wanted]] {
  if {$type in $defined} continue
  if {[string match fake* $type]} continue

  if {![dict exists $cells $type]} {
    # Taps, fillers and decaps have no Liberty view and no signal pins.
    if {[dict get $wanted $type]} {
      lappend body "module $type ();\nendmodule\n"
      continue
    }
    fail "$type is used with connections but no typical Liberty file defines it"
  }

  # A clock gate's statetable is replaced by the model below.
  set cell [dict get $cells $type]
  set unsupported [dict get $cell unsupported]
  if {[dict exists $cell clock_gating_integrated_cell]} {
    set unsupported [lsearch -all -inline -not -exact $unsupported statetable]
  }
  if {[llength $unsupported]} {
    fail "$type has [join [lsort -unique $unsupported] {, }], which this generator does not model"
  }

  set ports {}
  set inputs {}
  set outputs {}
  dict for {pin attributes} [dict get $cell pins] {
    if {![dict exists $attributes direction]} {
      fail "$type/$pin has no direction"
    }
    switch [dict get $attributes direction] {
      input    { lappend ports "input  wire $pin"; lappend inputs $pin }
      output   { lappend ports "output wire $pin"; lappend outputs $pin }
      internal { }
      default  { fail "$type/$pin: direction [dict get $attributes direction] is not modelled" }
    }
    if {[dict exists $attributes three_state]} {
      fail "$type/$pin is three-state"
    }
  }
  if {![llength $outputs]} {
    fail "$type has no output pin"
  }

  set lines [list "module $type ([join $ports {, }]);"]
  set names $inputs

  # clock gate
  if {[dict exists $cell clock_gating_integrated_cell]} {
    set style [dict get $cell clock_gating_integrated_cell]
    if {$style ne "latch_posedge_precontrol" || [lsort $inputs] ne {CLK ENA SE} || $outputs ne {GCLK}} {
      fail "$type: clock gate $style with pins $inputs $outputs is not modelled"
    }
    # The enable latch is transparent while CLK is low, so GCLK has no glitch.
    lappend lines "  reg IQ;"
    lappend lines "  always_latch if (!CLK) IQ = ENA | SE;"
    lappend lines "  assign GCLK = CLK & IQ;"
    lappend lines "endmodule\n"
    lappend body [join $lines \n]
    continue
  }

  # flop or latch
  set sequential [dict get $cell sequential]
  if {[dict size $sequential]} {
    set state      [dict get $sequential state]
    set complement [dict get $sequential complement]
    lappend names $state $complement
    lappend lines "  reg $state;"
    set used_complement [lsearch -regexp [lmap pin $outputs {expr {[dict exists $cell pins $pin function] ? [dict get $cell pins $pin function] : ""}}] "\\m$complement\\M"]
    if {$used_complement >= 0} {
      lappend lines "  wire $complement = ~$state;"
    }
    switch [dict get $sequential kind] {
      ff {
        foreach key {clocked_on next_state} {
          if {![dict exists $sequential $key]} {
            fail "$type: flop without $key"
          }
        }
        lappend lines "  wire clocked = [verilog_expression $type [dict get $sequential clocked_on] $inputs];"
        set next [verilog_expression $type [dict get $sequential next_state] $inputs]
        set events "posedge clocked"
        set actions {}
        set clear  [dict exists $sequential clear]
        set preset [dict exists $sequential preset]
        if {$clear} {
          lappend lines "  wire clear = [verilog_expression $type [dict get $sequential clear] $inputs];"
          append events " or posedge clear"
        }
        if {$preset} {
          lappend lines "  wire preset = [verilog_expression $type [dict get $sequential preset] $inputs];"
          append events " or posedge preset"
        }
        if {$clear && $preset} {
          set both [dict get $sequential clear_preset_var1]
          if {$both ni {L H}} {
            fail "$type: clear and preset together give $both"
          }
          lappend actions "if (clear && preset) $state <= 1'b[expr {$both eq {H}}];"
        }
        if {$clear} {
          lappend actions "if (clear) $state <= 1'b0;"
        }
        if {$preset} {
          lappend actions "if (preset) $state <= 1'b1;"
        }
        lappend actions "$state <= $next;"
        lappend lines "  always @($events)"
        lappend lines "    [join $actions "\n    else "]"
      }
      latch {
        foreach key {enable data_in} {
          if {![dict exists $sequential $key]} {
            fail "$type: latch without $key"
          }
        }
        foreach key {clear preset} {
          if {[dict exists $sequential $key]} {
            fail "$type: latch with $key is not modelled"
          }
        }
        set enable [verilog_expression $type [dict get $sequential enable] $inputs]
        set data   [verilog_expression $type [dict get $sequential data_in] $inputs]
        lappend lines "  always_latch if ($enable) $state = $data;"
      }
    }
  }

  # outputs
  foreach pin $outputs {
    set attributes [dict get $cell pins $pin]
    if {![dict exists $attributes function]} {
      fail "$type/$pin has no function"
    }
    lappend lines "  assign $pin = [verilog_expression $type [dict get $attributes function] $names];"
  }
  lappend lines "endmodule\n"
  lappend body [join $lines \n]
}

# ---------------------------------------------------------------- output
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "// Generated from [llength $libraries] Liberty files in $liberty_dir\n"
puts $channel [join $body \n]
close $channel
puts "cell_models: [llength $body] cell modules written to $output"
