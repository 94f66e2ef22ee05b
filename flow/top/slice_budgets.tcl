# Slice input budgets as path delays, for the stages before the tree
#
# With ideal clocks OpenSTA clocks a slice's registers at the ideal edge and
# takes one figure, the slice's shortest clock tree path, out of every setup
# arc at its inputs. A register deeper in the slice's tree thus gets time
# that it does not have: R18's configuration registers need their data by
# 803 ps (750 ps budget and 53 ps of slack in the slice's own timing), where
# the abstract's arc asks for 919 ps. So until the tree is built, every slice
# input is held to its budget from the specification (Slice port budgets)
# instead, counted from the ideal edge at which the slice's registers are
# clocked. Outputs keep the abstract's arcs, which match the slice's own
# timing within a few ps. The scan inputs keep the abstract's arcs too: they
# carry data only in shift mode, at a tenth of the clock, and held to the
# slice's 300 ps they stopped the placement's repair at -302 ps on the
# northwest slices' chains, 500 um from the scan pins (R22's first try).
# Once the tree is built the arcs are exact, and
# slice_input_budgets_reset takes the path delays away again. The clock's
# setup uncertainty is taken as the 30 ps of the constraints.

set ::slice_input_budgets {
  {hdr_valid hdr_header* hdr_tag* hdr_port_class*} 700
  {cfg_write cfg_read cfg_select} 450
  {cfg_table* cfg_index* cfg_word* cfg_wdata* rst_n} 750
  {res_credit} 600
}

proc slice_input_budget_pins { patterns } {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins u_slice*/$pattern]
  }
  return $pins
}

# Setup time of each slice input in the slow view, the larger of rise and
# fall. A path delay to a pin with a setup arc takes that arc off its limit,
# so the limit is set that much higher, and the clock's uncertainty as well.
proc slice_setup_times { file } {
  set handle [open $file]
  set pin ""
  set in_setup 0
  set setups {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> name] } {
      set pin $name
      set in_setup 0
    } elseif { [regexp {timing_type\s*:\s*(\w+)} $line -> type] } {
      set in_setup [expr { $type eq "setup_rising" }]
    } elseif { $in_setup && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value] } {
      if { ![dict exists $setups $pin] || $value > [dict get $setups $pin] } {
        dict set setups $pin $value
      }
    }
  }
  close $handle
  return $setups
}

proc slice_input_budgets { } {
  set setups [slice_setup_times $::env(SLICE_SLOW_LIB)]
  set uncertainty 30
  set count 0
  set unread 0
  foreach {patterns budget} $::slice_input_budgets {
    set pins [slice_input_budget_pins $patterns]
    if { ![llength $pins] } {
      utl::error FLW 7180 "No slice pins match $patterns."
    }
    foreach pin $pins {
      set port [get_name $pin]
      # Header bits that the slice does not decode have no arc
      if { ![dict exists $setups $port] } {
        incr unread
        continue
      }
      set_max_delay [expr { $budget + $uncertainty + [dict get $setups $port] }] -to $pin
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 7182 "No slice input has a setup time in $::env(SLICE_SLOW_LIB)."
  }
  utl::info FLW 7181 "Slice input budgets on $count pins until the tree is built; $unread pins have no arc."
}

proc slice_input_budgets_reset { } {
  foreach {patterns budget} $::slice_input_budgets {
    unset_path_exceptions -setup -to [slice_input_budget_pins $patterns]
  }
}
