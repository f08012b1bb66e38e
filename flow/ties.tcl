# Shared tie cells (PRE_DETAIL_PLACE_TCL)

# The flow gives every constant input a tie cell of its own, and each flop
# without a reset ties its RESET_B high, so about one cell in seven is a tie.
# Once placed, the ties of one kind within a bin of TIE_BIN um share one cell
# for up to eight inputs, the fanout limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {$::env(TIE_BIN) * $dbu}]
set removed 0

# Tie cells by their master: one output and no input
set is_tie [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $is_tie $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      } else {
        incr inputs
      }
    }
    dict set is_tie $name [expr {![$master isBlock] && $inputs == 0 && $outputs == 1}]
  }
  if {[dict get $is_tie $name]} {
    dict lappend masters $name $inst
  }
}

dict for {kind insts} $masters {
  set bins [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
  }
  dict for {key ties} $bins {
    set keeper ""
    foreach tie $ties {
      foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal]} {
          set net [$pin getNet]
        }
      }
      set loads {}
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          lappend loads $pin
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      if {$keeper ne "" && $shared + [llength $loads] <= 8} {
        foreach pin $loads {
          $pin disconnect
          $pin connect $keeper
        }
        incr shared [llength $loads]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      } else {
        set keeper $net
        set shared [llength $loads]
      }
    }
  }
}
utl::info FLW 881 "$removed tie cells merged into their neighbours."
